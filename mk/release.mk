RELEASE_DIR := $(BUILD)/release
RELEASE_TREE := $(RELEASE_DIR)/tree
RELEASE_BUILD := $(abspath $(RELEASE_DIR))/build
RELEASE_TIMEOUT ?= 36000
RELEASE_RATE_TARGET ?= rate-run RATE_STEPS=38912
RELEASE_DRY ?=

# Schedule on 15 cores. synth and cases run first, side by side, because every later item reads
# the netlist or the model tools and two makes must never build them at once. Then five chains run
# side by side: the rate run (one simulation thread, about 5 h, so it sets the length of the
# release); synth's netlist through pnr (four seeds on four cores, about 20 min) and then the
# crossing check, placement picture and bitstream; the netlist smoke test (three compile jobs,
# then one simulation); accuracy, envelope and the protocol models (four, four and three threads,
# about 20 min together); the four-state run and then sim-cov (three tests at a time, about
# 15 min). At most 15 threads are busy.
RELEASE_SETTINGS := SIM_JOBS=3 NETLIST_JOBS=3 MODEL_THREADS=4 RATE_JOBS=3
RELEASE_MAKE := env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(RELEASE_TREE) \
                BUILD=$(RELEASE_BUILD) $(RELEASE_SETTINGS)
RELEASE_ITEMS := synth cases accuracy envelope model sim-4state sim-cov pnr crossing-check placement-png \
                 bitstream netlist-smoke rate

release_synth := $(RELEASE_MAKE) synth
release_cases := $(RELEASE_MAKE) cases $(RELEASE_BUILD)/model/fdk_envelope
release_accuracy := $(RELEASE_MAKE) accuracy
release_envelope := $(RELEASE_MAKE) envelope
release_model := $(RELEASE_MAKE) model
release_sim-4state := $(RELEASE_MAKE) sim-4state
release_sim-cov := $(RELEASE_MAKE) sim-cov
release_pnr := $(RELEASE_MAKE) pnr
release_crossing-check := $(RELEASE_MAKE) crossing-check
release_placement-png := $(RELEASE_MAKE) placement-png
release_netlist-smoke := $(RELEASE_MAKE) netlist-smoke
release_rate := $(RELEASE_MAKE) $(RELEASE_RATE_TARGET)
release_bitstream := ecppack --compress $(RELEASE_BUILD)/fpga/pnr/seed$(FPGA_SEED)/routed.config \
                     $(RELEASE_DIR)/oropendola.bit && stat -c 'bitstream: %n, %s bytes' $(RELEASE_DIR)/oropendola.bit

# the dry run replaces every item by a stub that prints what the target prints when it passes
release_command = $(if $(RELEASE_DRY),python3 scripts/release_summary.py $(RELEASE_DIR) --stub $(1),$(release_$(1)))

RELEASE_STATUS := $(RELEASE_DIR)/status

$(RELEASE_STATUS)/%:
	@mkdir -p $(RELEASE_STATUS) $(RELEASE_DIR)/logs
	@echo "release: $* started $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	timeout $(RELEASE_TIMEOUT) $(call release_command,$*) >$(RELEASE_DIR)/logs/$*.log 2>&1; code=$$?; \
	echo "$$code $$(( $$(date +%s) - start ))" >$@; \
	echo "release: $* ended $$(date -u +%H:%M:%S) with exit $$code"

$(addprefix $(RELEASE_STATUS)/,accuracy sim-4state rate): $(RELEASE_STATUS)/cases $(RELEASE_STATUS)/synth
$(addprefix $(RELEASE_STATUS)/,pnr netlist-smoke): $(RELEASE_STATUS)/cases $(RELEASE_STATUS)/synth
$(RELEASE_STATUS)/envelope: $(RELEASE_STATUS)/accuracy
$(RELEASE_STATUS)/model: $(RELEASE_STATUS)/envelope
$(RELEASE_STATUS)/sim-cov: $(RELEASE_STATUS)/sim-4state
$(addprefix $(RELEASE_STATUS)/,crossing-check placement-png bitstream): $(RELEASE_STATUS)/pnr

.PHONY: release
# every item from an export of the last commit, so that edits in the working tree never reach it
release:
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_TREE)
	git archive HEAD | tar -x -C $(RELEASE_TREE)
	git rev-parse --short HEAD >$(RELEASE_DIR)/commit
	@$(MAKE) --no-print-directory -j 8 $(addprefix $(RELEASE_STATUS)/,$(RELEASE_ITEMS))
	@python3 scripts/release_summary.py $(RELEASE_DIR) --rate-target '$(RELEASE_RATE_TARGET)' $(if $(RELEASE_DRY),--dry)
