MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -O2 -g -std=c++20 -Wall -Wextra -Werror -pthread
MODEL_THREADS ?= 4

MODEL_LIB_SOURCES := model/fdk_fixed.cpp model/scan.cpp model/phantom.cpp model/reference.cpp
MODEL_LIB_OBJECTS := $(MODEL_LIB_SOURCES:model/%.cpp=$(MODEL_BUILD)/%.o)
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_LIB := $(MODEL_BUILD)/libfdkmodel.a
MODEL_TOOLS := model_test fdk_vectors fdk_cases fdk_envelope fdk_ablation
MODEL_PLANTS := outward inward low24 fraction offset

.PHONY: model-lib model-test model-vectors

$(MODEL_BUILD)/%.o: model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c -o $@ $<

$(MODEL_LIB): $(MODEL_LIB_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_TOOLS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ $< $(MODEL_LIB)

model-lib: $(MODEL_LIB)

model-test: $(MODEL_BUILD)/model_test $(MODEL_PLANTS:%=model-plant-%)
	$(MODEL_BUILD)/model_test
	@$(MODEL_BUILD)/model_test --plant >$(MODEL_BUILD)/model_test_planted.txt; status=$$?; \
	  if [ $$status = 1 ] && grep -q '^FAIL out.m22: got 4196826, expected 4196827$$' $(MODEL_BUILD)/model_test_planted.txt; then \
	    echo "planted wrong m22 expectation: rejected as it must be"; \
	  else echo "FAIL planted wrong m22 expectation was not caught (status $$status)"; exit 1; fi

# planted model faults, each an edit of fdk_fixed.cpp that the unit tests must report with every listed line
MODEL_PLANT_outward_edit := s/u >= 0 && u < int64_t(h.nu) << 12 && v >= 0 && v < int64_t(h.nv) << 12/u >= -1 \&\& u <= int64_t(h.nu) << 12 \&\& v >= -1 \&\& v <= int64_t(h.nv) << 12/
MODEL_PLANT_outward_fails := u origin -1 refused|u origin nu 2^12 refused|v origin -1 refused|v origin nv 2^12 refused
MODEL_PLANT_inward_edit := s/u >= 0 && u < int64_t(h.nu) << 12 && v >= 0 && v < int64_t(h.nv) << 12/u > 0 \&\& u < (int64_t(h.nu) << 12) - 1 \&\& v > 0 \&\& v < (int64_t(h.nv) << 12) - 1/
MODEL_PLANT_inward_fails := u origin 0 accepted|u origin nu 2^12 - 1 accepted|v origin 0 accepted|v origin nv 2^12 - 1 accepted
MODEL_PLANT_low24_edit := s/const int64_t u = u_origin(h, terms), v = v_origin(h, terms);/const int64_t u = h.u0 + (terms.du << 8 >> 8), v = h.v0 + (terms.dv << 8 >> 8);/
MODEL_PLANT_low24_fails := du 0x01000800 refused before the first step|dv 0xFF000800 refused before the first step
MODEL_PLANT_fraction_edit := s/out.u_q = in.u_origin + /out.u_q = (in.u_origin >> 1 << 1) + /; s/(in.v_origin << 11)/(in.v_origin >> 1 << 12)/
MODEL_PLANT_fraction_fails := columns whose u_q moves by other than du|voxels whose v_q moves by other than dv
MODEL_PLANT_offset_edit := s/(int64_t(1) << 10)/(int64_t(1) << 9)/
MODEL_PLANT_offset_fails := zero shifts give the release 1.0 accumulators

define model_plant
$$(MODEL_BUILD)/plant_$(1)/model_test: model/fdk_fixed.cpp $$(MODEL_LIB_SOURCES) model/model_test.cpp $$(MODEL_HEADERS)
	@mkdir -p $$(MODEL_BUILD)/plant_$(1)
	sed -e '$$(MODEL_PLANT_$(1)_edit)' model/fdk_fixed.cpp >$$(MODEL_BUILD)/plant_$(1)/fdk_fixed.cpp
	! cmp -s model/fdk_fixed.cpp $$(MODEL_BUILD)/plant_$(1)/fdk_fixed.cpp
	$$(MODEL_CXX) -O1 -std=c++20 -pthread -Imodel -o $$@ model/model_test.cpp $$(MODEL_BUILD)/plant_$(1)/fdk_fixed.cpp \
	    $$(filter-out model/fdk_fixed.cpp,$$(MODEL_LIB_SOURCES))

.PHONY: model-plant-$(1)
model-plant-$(1): $$(MODEL_BUILD)/plant_$(1)/model_test
	@$$< >$$(MODEL_BUILD)/plant_$(1)/result.txt; status=$$$$?; missing=0; \
	  echo '$$(MODEL_PLANT_$(1)_fails)' | tr '|' '\n' >$$(MODEL_BUILD)/plant_$(1)/expected.txt; \
	  while IFS= read -r line; do \
	    grep -qF "FAIL $$$$line:" $$(MODEL_BUILD)/plant_$(1)/result.txt || { echo "plant $(1): no failure of $$$$line"; missing=1; }; \
	  done <$$(MODEL_BUILD)/plant_$(1)/expected.txt; \
	  if [ $$$$status = 1 ] && [ $$$$missing = 0 ]; then echo "planted model fault $(1): caught"; \
	  else echo "FAIL planted model fault $(1) not caught (status $$$$status)"; exit 1; fi
endef
$(foreach plant,$(MODEL_PLANTS),$(eval $(call model_plant,$(plant))))

model-vectors: $(MODEL_BUILD)/fdk_vectors
	@mkdir -p $(MODEL_BUILD)/vectors
	$(MODEL_BUILD)/fdk_vectors column $(MODEL_BUILD)/vectors/column_math.hex 4096 1
	$(MODEL_BUILD)/fdk_vectors step tests/cases/smoke.cfg $(MODEL_BUILD)/vectors/smoke_step 3 2

CASE_CONFIGS := $(wildcard tests/cases/*.cfg)
CASE_NAMES := $(CASE_CONFIGS:tests/cases/%.cfg=%)

.PHONY: cases
cases: $(CASE_NAMES:%=$(BUILD)/cases/%/expect.memh)

$(BUILD)/cases/%/expect.memh: tests/cases/%.cfg $(MODEL_BUILD)/fdk_cases
	@mkdir -p $(BUILD)/cases
	$(MODEL_BUILD)/fdk_cases $< --out $(BUILD)/cases/$* --accuracy

.PHONY: accuracy envelope accuracy-budget
MODEL_RUNS := $(MODEL_BUILD)/runs

accuracy: $(MODEL_BUILD)/fdk_cases
	@mkdir -p $(MODEL_RUNS)
	$(MODEL_BUILD)/fdk_cases model/full_size.cfg --threads $(MODEL_THREADS) --require 99.5 \
	  > $(MODEL_RUNS)/accuracy.txt; status=$$?; cat $(MODEL_RUNS)/accuracy.txt; exit $$status

envelope: $(MODEL_BUILD)/fdk_envelope
	@mkdir -p $(MODEL_RUNS)
	$(MODEL_BUILD)/fdk_envelope model/full_size.cfg --threads $(MODEL_THREADS) --expect fit --full-run \
	  --shifts 16 > $(MODEL_RUNS)/envelope_832.txt; status=$$?; cat $(MODEL_RUNS)/envelope_832.txt; exit $$status
	$(MODEL_BUILD)/fdk_envelope model/full_size.cfg --threads $(MODEL_THREADS) --radius 640 \
	  --expect window-error --full-run --shifts 16 > $(MODEL_RUNS)/envelope_640.txt; \
	  status=$$?; cat $(MODEL_RUNS)/envelope_640.txt; exit $$status

# the same runs with per-view detector shifts
.PHONY: accuracy-shift envelope-shift
accuracy-shift: $(MODEL_BUILD)/fdk_cases
	@mkdir -p $(MODEL_RUNS)
	$(MODEL_BUILD)/fdk_cases model/full_size_calibration.cfg --threads $(MODEL_THREADS) --require 99.5 \
	  > $(MODEL_RUNS)/accuracy_calibration.txt; status=$$?; cat $(MODEL_RUNS)/accuracy_calibration.txt; exit $$status
	$(MODEL_BUILD)/fdk_cases model/full_size_extreme.cfg --threads $(MODEL_THREADS) --require 99.5 \
	  > $(MODEL_RUNS)/accuracy_extreme.txt; status=$$?; cat $(MODEL_RUNS)/accuracy_extreme.txt; exit $$status

envelope-shift: $(MODEL_BUILD)/fdk_envelope
	@mkdir -p $(MODEL_RUNS)
	$(MODEL_BUILD)/fdk_envelope model/full_size_extreme.cfg --threads $(MODEL_THREADS) --expect fit --full-run \
	  > $(MODEL_RUNS)/envelope_extreme.txt; status=$$?; cat $(MODEL_RUNS)/envelope_extreme.txt; exit $$status

accuracy-budget: $(MODEL_BUILD)/fdk_ablation
	@mkdir -p $(MODEL_RUNS)
	$(MODEL_BUILD)/fdk_ablation model/full_size.cfg $(MODEL_THREADS) 8 > $(MODEL_RUNS)/accuracy_budget.txt; \
	  status=$$?; cat $(MODEL_RUNS)/accuracy_budget.txt; exit $$status

# case volumes of release 1.0, which zero shifts must reproduce bit for bit
RELEASE_1_0 := 1b7fb51
RELEASE_1_0_DIR := $(MODEL_BUILD)/release_1_0
RELEASE_1_0_SUMS := tests/cases/release_1_0_volumes.txt

.PHONY: release-1-0-volumes zero-shift-check zero-shift-check-planted
release-1-0-volumes:
	rm -rf $(RELEASE_1_0_DIR) && mkdir -p $(RELEASE_1_0_DIR)/src $(RELEASE_1_0_DIR)/cases
	git archive $(RELEASE_1_0) model tests/cases | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $(RELEASE_1_0_DIR)/fdk_cases $(RELEASE_1_0_DIR)/src/model/fdk_cases.cpp \
	    $(MODEL_LIB_SOURCES:%=$(RELEASE_1_0_DIR)/src/%)
	for config in $(RELEASE_1_0_DIR)/src/tests/cases/*.cfg; do \
	    name=$$(basename $$config .cfg); \
	    $(RELEASE_1_0_DIR)/fdk_cases $$config --out $(RELEASE_1_0_DIR)/cases/$$name >$(RELEASE_1_0_DIR)/$$name.log || exit 1; \
	done
	{ echo "# sha256 of volume.memh and expect.memh of every case of release 1.0 ($(RELEASE_1_0)), written by"; \
	  echo "# make release-1-0-volumes from the model and tests/cases/*.cfg of that commit"; \
	  cd $(RELEASE_1_0_DIR)/cases && sha256sum */volume.memh */expect.memh | LC_ALL=C sort -k 2; } >$(RELEASE_1_0_SUMS)

# the current case writer on the same case files, every listed checksum must match
define zero_shift_run
	rm -rf $(2) && mkdir -p $(2)
	@cases=$$(sed -n 's|^[0-9a-f]\{64\}  \(.*\)/volume.memh$$|\1|p' $(RELEASE_1_0_SUMS)); \
	  listed=$$(grep -vc '^#' $(RELEASE_1_0_SUMS)); \
	  if [ -z "$$cases" ] || [ $$listed != $$((2 * $$(echo $$cases | wc -w))) ]; then \
	    echo "FAIL $(RELEASE_1_0_SUMS) does not list a volume and an expectation for every case"; exit 1; fi; \
	  for name in $$cases; do \
	    $(1) tests/cases/$$name.cfg --out $(2)/$$name >$(2)/$$name.log 2>&1 || { echo "FAIL case $$name not written"; exit 1; }; \
	  done
	cd $(2) && grep -v '^#' $(CURDIR)/$(RELEASE_1_0_SUMS) | sha256sum --strict -c -
endef

zero-shift-check: $(MODEL_BUILD)/fdk_cases
	$(call zero_shift_run,$(MODEL_BUILD)/fdk_cases,$(MODEL_BUILD)/zero_shift)

$(MODEL_BUILD)/zero_shift_planted/fdk_cases: model/fdk_fixed.cpp $(MODEL_LIB_SOURCES) model/fdk_cases.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)/zero_shift_planted
	sed -e '$(MODEL_PLANT_offset_edit)' model/fdk_fixed.cpp >$(MODEL_BUILD)/zero_shift_planted/fdk_fixed.cpp
	! cmp -s model/fdk_fixed.cpp $(MODEL_BUILD)/zero_shift_planted/fdk_fixed.cpp
	$(MODEL_CXX) -O1 -std=c++20 -pthread -Imodel -o $@ model/fdk_cases.cpp $(MODEL_BUILD)/zero_shift_planted/fdk_fixed.cpp \
	    $(filter-out model/fdk_fixed.cpp,$(MODEL_LIB_SOURCES))

zero-shift-check-planted: $(MODEL_BUILD)/zero_shift_planted/fdk_cases
	@if $(MAKE) --no-print-directory zero-shift-run-planted >$(MODEL_BUILD)/zero_shift_planted/zero_shift.txt 2>&1; then \
	    echo "FAIL zero-shift-check passed the model with the rounding offset of v halved"; exit 1; fi
	@differ=$$(grep -c ': FAILED$$' $(MODEL_BUILD)/zero_shift_planted/zero_shift.txt); \
	  if [ $$differ -gt 0 ]; then echo "zero-shift-check on the planted model: $$differ checksums differ, caught"; \
	  else echo "FAIL zero-shift-check failed on the planted model without a differing checksum"; exit 1; fi

.PHONY: zero-shift-run-planted
zero-shift-run-planted:
	$(call zero_shift_run,$(MODEL_BUILD)/zero_shift_planted/fdk_cases,$(MODEL_BUILD)/zero_shift_planted/zero_shift)
