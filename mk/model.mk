MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -O2 -g -std=c++20 -Wall -Wextra -Werror -pthread
MODEL_THREADS ?= 4

MODEL_LIB_SOURCES := model/fdk_fixed.cpp model/scan.cpp model/phantom.cpp model/reference.cpp
MODEL_LIB_OBJECTS := $(MODEL_LIB_SOURCES:model/%.cpp=$(MODEL_BUILD)/%.o)
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_LIB := $(MODEL_BUILD)/libfdkmodel.a
MODEL_TOOLS := model_test fdk_vectors fdk_cases fdk_envelope fdk_ablation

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

model-test: $(MODEL_BUILD)/model_test
	$(MODEL_BUILD)/model_test
	@$(MODEL_BUILD)/model_test --plant >$(MODEL_BUILD)/model_test_planted.txt; status=$$?; \
	  if [ $$status = 1 ] && grep -q '^FAIL out.m22: got 4196826, expected 4196827$$' $(MODEL_BUILD)/model_test_planted.txt; then \
	    echo "planted wrong m22 expectation: rejected as it must be"; \
	  else echo "FAIL planted wrong m22 expectation was not caught (status $$status)"; exit 1; fi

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

accuracy-budget: $(MODEL_BUILD)/fdk_ablation
	@mkdir -p $(MODEL_RUNS)
	$(MODEL_BUILD)/fdk_ablation model/full_size.cfg $(MODEL_THREADS) 8 > $(MODEL_RUNS)/accuracy_budget.txt; \
	  status=$$?; cat $(MODEL_RUNS)/accuracy_budget.txt; exit $$status
