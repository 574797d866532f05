READBACK_CFG ?= model/full_size_views_8.cfg
READBACK_NAME := $(basename $(notdir $(READBACK_CFG)))
READBACK_DIR := $(BUILD)/readback
READBACK_CASES := $(READBACK_DIR)/cases
READBACK_OBJ := $(READBACK_DIR)/obj
READBACK_LOG := $(READBACK_DIR)/$(READBACK_NAME)
READBACK_JOBS ?= 4
READBACK_LIMIT_US ?= 3000000
READBACK_PLUSARGS ?=

# the settings that the rate bench found fastest
READBACK_OPT ?= --threads 1 -O3 -CFLAGS -O3

.PHONY: readback-case readback-build readback-full readback-check

# the full-size case stays out of tests/cases and the CI case set
$(READBACK_CASES)/$(READBACK_NAME)/expect.memh: $(READBACK_CFG) $(MODEL_BUILD)/fdk_cases
	@mkdir -p $(READBACK_CASES)
	$(MODEL_BUILD)/fdk_cases $(READBACK_CFG) --threads $(READBACK_JOBS) --out $(@D) > $(@D).txt

readback-case: $(READBACK_CASES)/$(READBACK_NAME)/expect.memh

readback-build:
	$(MAKE) --no-print-directory SIM_DIR=$(READBACK_DIR) SIM_OBJ=$(READBACK_OBJ) SIM_JOBS=$(READBACK_JOBS) \
	    SIM_OPT='$(READBACK_OPT)' sim-build

# Whole volume of one scan reconstructed on the card and streamed back over the link. The 8-view
# case takes about 80 minutes and stays out of CI.
readback-full: readback-case readback-build
	@echo "readback-full: case $(READBACK_NAME), log $(READBACK_LOG).log, started $$(date -u '+%F %T') UTC"
	@started=$$(date +%s); \
	  $(READBACK_OBJ)/Vtb_top +test=readback_full +cases=$(READBACK_CASES) +readback_case=$(READBACK_NAME) \
	    +readback_report=$(READBACK_LOG)_reads.txt +limit_us=$(READBACK_LIMIT_US) $(READBACK_PLUSARGS) \
	    > $(READBACK_LOG).log 2>&1; status=$$?; \
	  grep -v '^\[' $(READBACK_LOG).log > $(READBACK_LOG)_report.txt; \
	  echo "wall time $$(($$(date +%s) - started)) s" >> $(READBACK_LOG)_report.txt; \
	  cat $(READBACK_LOG)_report.txt; \
	  grep -q '^PASS readback_full$$' $(READBACK_LOG)_report.txt && [ $$status = 0 ]

# one read-back word flipped in the host on the smoke case: the volume comparison and the CRC walk
# must both report it
readback-check: $(BUILD)/cases/smoke/expect.memh readback-build
	-$(READBACK_OBJ)/Vtb_top +test=readback_full +cases=$(BUILD)/cases +readback_case=smoke +readback_flip=1000 \
	    > $(READBACK_DIR)/check.log 2>&1
	@missed=0; \
	  grep -q '^FAIL readback_full' $(READBACK_DIR)/check.log || { echo "FAIL the flipped word passed"; missed=1; }; \
	  for check in 'volume streamed back: 1 of [0-9]* volume words differ from the model' \
	               'volume streamed back: VOLUME_CRC 0x[0-9a-f]* over [0-9]* words, the volume read back gives'; do \
	    if grep -q "ERROR $$check" $(READBACK_DIR)/check.log; then echo "flipped word caught: $$check"; \
	    else echo "FAIL flipped word not caught: $$check"; missed=1; fi; \
	  done; \
	  [ $$missed = 0 ]
