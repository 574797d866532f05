RELEASE_DIR := $(BUILD)/release
RELEASE_TREE := $(RELEASE_DIR)/tree
RELEASE_BUILD := $(abspath $(RELEASE_DIR))/build
RELEASE_STATUS := $(RELEASE_DIR)/status
RELEASE_TIMEOUT ?= 36000
RELEASE_RATE_TARGET ?= rate-full-shift
RELEASE_SCRIPT ?= $(RELEASE_TREE)/scripts/release_summary.py
RELEASE_DRY ?=

# cases goes first, because the later items read the model tools and two makes must never build
# them at once in one build folder, and pnr and the netlist smoke test also wait for synth. The
# whole-memory test and the rate run are the longest chains and start first. Beside them run pnr
# and then the crossing check, unused-pin check, picture and bitstream, the netlist smoke test and
# then the streamed read-back, the model's full-size runs and then the protocol models, the
# four-state run and then sim-cov, and the phase sweep and then the delay sweep, which share one
# testbench build. The three runs at few views follow pnr on its cores. The settings below keep
# about 15 threads busy.
RELEASE_SETTINGS := SIM_JOBS=3 NETLIST_JOBS=3 MODEL_THREADS=4 RATE_JOBS=3
RELEASE_MAKE := env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(RELEASE_TREE) \
                BUILD=$(RELEASE_BUILD) $(RELEASE_SETTINGS)
RELEASE_ITEMS := synth cases memtest-full accuracy envelope accuracy-shift envelope-shift model sim-4state sim-cov \
                 pnr crossing-check unused-pins placement-png bitstream netlist-smoke rate rate-views readback \
                 phase-sweep-full delay-sweep-full

release_synth := $(RELEASE_MAKE) synth
release_cases := $(RELEASE_MAKE) cases $(RELEASE_BUILD)/model/fdk_envelope
release_accuracy := $(RELEASE_MAKE) accuracy
release_envelope := $(RELEASE_MAKE) envelope
release_accuracy-shift := $(RELEASE_MAKE) accuracy-shift
release_envelope-shift := $(RELEASE_MAKE) envelope-shift
release_model := $(RELEASE_MAKE) model
release_sim-4state := $(RELEASE_MAKE) sim-4state
release_sim-cov := $(RELEASE_MAKE) sim-cov
release_pnr := $(RELEASE_MAKE) pnr
release_crossing-check := $(RELEASE_MAKE) crossing-check
release_placement-png := $(RELEASE_MAKE) placement-png
release_netlist-smoke := $(RELEASE_MAKE) netlist-smoke
release_rate := $(RELEASE_MAKE) $(RELEASE_RATE_TARGET)
release_rate-views := $(RELEASE_MAKE) rate-views-release
release_readback := $(RELEASE_MAKE) readback-full
release_memtest-full := $(RELEASE_MAKE) memtest-full
release_phase-sweep-full := $(RELEASE_MAKE) phase-sweep-full
release_delay-sweep-full := $(RELEASE_MAKE) delay-sweep-full
release_unused-pins := $(RELEASE_MAKE) unused-pins
release_bitstream := ecppack --compress $(RELEASE_BUILD)/fpga/pnr/seed$(FPGA_SEED)/routed.config \
                     $(RELEASE_DIR)/oropendola.bit && stat -c 'bitstream: %n, %s bytes' $(RELEASE_DIR)/oropendola.bit

# a dry run replaces every item by a stub that prints what the target prints when it passes
release_command = $(if $(RELEASE_DRY),python3 $(RELEASE_SCRIPT) $(RELEASE_DIR) --stub $(1),$(release_$(1)))

# each item leaves its exit code and seconds, whatever the outcome, and the summary judges them
$(RELEASE_STATUS)/%:
	@mkdir -p $(RELEASE_STATUS) $(RELEASE_DIR)/logs
	@echo "release: $* started $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	timeout $(RELEASE_TIMEOUT) $(call release_command,$*) >$(RELEASE_DIR)/logs/$*.log 2>&1; code=$$?; \
	echo "$$code $$(( $$(date +%s) - start ))" >$@; \
	echo "release: $* ended $$(date -u +%H:%M:%S) with exit $$code"

$(addprefix $(RELEASE_STATUS)/,accuracy sim-4state rate memtest-full phase-sweep-full): $(RELEASE_STATUS)/cases
$(RELEASE_STATUS)/delay-sweep-full: $(RELEASE_STATUS)/phase-sweep-full
$(addprefix $(RELEASE_STATUS)/,pnr netlist-smoke): $(RELEASE_STATUS)/cases $(RELEASE_STATUS)/synth
$(RELEASE_STATUS)/envelope: $(RELEASE_STATUS)/accuracy
$(RELEASE_STATUS)/accuracy-shift: $(RELEASE_STATUS)/envelope
$(RELEASE_STATUS)/envelope-shift: $(RELEASE_STATUS)/accuracy-shift
$(RELEASE_STATUS)/model: $(RELEASE_STATUS)/envelope-shift
$(RELEASE_STATUS)/sim-cov: $(RELEASE_STATUS)/sim-4state
$(addprefix $(RELEASE_STATUS)/,crossing-check unused-pins placement-png bitstream rate-views): $(RELEASE_STATUS)/pnr
$(RELEASE_STATUS)/rate-views: $(RELEASE_STATUS)/cases
$(RELEASE_STATUS)/readback: $(RELEASE_STATUS)/netlist-smoke

# the view counts of the bus bound side by side once the simulator is built, each report kept whole
.PHONY: rate-views-release
rate-views-release: rate-build
	@$(MAKE) --no-print-directory -j 3 -Otarget rate-views-8 rate-views-57 rate-views-64

rate-views-%:
	@$(MAKE) --no-print-directory rate-views VIEWS=$*

.PHONY: release release-selftest release-packages

# The protocol models need rumur, a Debian package that no CI check uses, so .ci/run leaves it out
# and a release on a fresh machine installs it here.
release-packages:
	@command -v rumur >/dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "release: rumur is not installed"; exit 1; }

# Every item runs in an export of the last commit, so edits in the working tree never reach it.
# The schedule may stop early, and the summary then fails on the items that did not run.
release: $(if $(RELEASE_DRY),,release-packages)
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_TREE)
	git archive HEAD | tar -x -C $(RELEASE_TREE)
	git rev-parse --short HEAD >$(RELEASE_DIR)/commit
	touch $(RELEASE_DIR)/started
	-@$(MAKE) --no-print-directory -j 8 $(addprefix $(RELEASE_STATUS)/,$(RELEASE_ITEMS))
	@python3 $(RELEASE_SCRIPT) $(RELEASE_DIR) --rate-target '$(RELEASE_RATE_TARGET)' $(if $(RELEASE_DRY),--dry)

# summary logic, then two dry runs through the schedule with this tree's script
RELEASE_SELFTEST_DIR := $(BUILD)/release_selftest
RELEASE_DRY_MAKE := $(MAKE) --no-print-directory release RELEASE_DRY=1 RELEASE_SCRIPT=scripts/release_summary.py

release-selftest:
	@python3 scripts/release_summary.py --self-test
	@rm -rf $(RELEASE_SELFTEST_DIR) && mkdir -p $(RELEASE_SELFTEST_DIR)
	@if $(RELEASE_DRY_MAKE) RELEASE_DIR=$(RELEASE_SELFTEST_DIR)/clean >$(RELEASE_SELFTEST_DIR)/clean.log 2>&1 \
	    && grep -q '^$(words $(RELEASE_ITEMS)) passed, 0 failed$$' $(RELEASE_SELFTEST_DIR)/clean.log; then \
	    echo "PASS dry run with every stub passing"; \
	else echo "FAIL dry run with every stub passing:"; tail -n 20 $(RELEASE_SELFTEST_DIR)/clean.log; exit 1; fi
	@if RELEASE_DRY_FAIL=pnr RELEASE_DRY_HANG=rate $(RELEASE_DRY_MAKE) RELEASE_TIMEOUT=5 \
	        RELEASE_DIR=$(RELEASE_SELFTEST_DIR)/planted >$(RELEASE_SELFTEST_DIR)/planted.log 2>&1; then \
	    echo "FAIL dry run with pnr failing and rate hanging passed"; exit 1; \
	elif grep -q '^| pnr | .* | FAIL |' $(RELEASE_SELFTEST_DIR)/planted.log \
	    && grep -q '^| rate | .* | FAIL | timed out' $(RELEASE_SELFTEST_DIR)/planted.log \
	    && grep -q '^$(words $(filter-out pnr rate,$(RELEASE_ITEMS))) passed, 2 failed$$' $(RELEASE_SELFTEST_DIR)/planted.log; then \
	    echo "PASS dry run with pnr failing and rate hanging fails on exactly those two"; \
	else echo "FAIL dry run with pnr failing and rate hanging:"; tail -n 20 $(RELEASE_SELFTEST_DIR)/planted.log; exit 1; fi
