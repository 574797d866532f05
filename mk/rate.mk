RATE_CFG ?= model/full_size.cfg
RATE_DIR := $(BUILD)/rate
RATE_CASE := $(RATE_DIR)/case
RATE_OBJ := $(RATE_DIR)/obj
RATE_STEPS ?= 304
RATE_JOBS ?= 4

# Single-threaded was the fastest build measured. --threads 2 took more than twice as long per step
# and --threads 4 longer still, because the delayed events of the SDRAM models run on one thread.
RATE_VERILATOR_OPT ?= --threads 1 -O3 -CFLAGS -O3

RATE_RTL := rtl/engine/engine_pkg.sv $(filter-out rtl/engine/engine_pkg.sv,$(sort $(wildcard rtl/engine/*.sv))) \
            $(sort $(wildcard rtl/sdram/*.sv)) $(sort $(wildcard rtl/lib/*.sv)) \
            rtl/top/memory_crossings.sv rtl/top/sdram_pads.sv rtl/link/reset_ctrl.sv
RATE_STANDIN := $(addprefix tb/standin/,ODDRX1F.sv OFS1P3DX.sv OFS1P3BX.sv IFS1P3DX.sv BB.sv)
RATE_TB := tb/tb_pkg.sv tb/sdram_model.sv tb/rate/rate_top.sv

.PHONY: rate-case rate-build rate-run rate-check rate-check-engine rate-full rate-full-shift rate-views

# the full-size case is large, so it stays out of tests/cases and the CI case set
$(RATE_CASE)/expect.memh: $(RATE_CFG) $(MODEL_BUILD)/fdk_cases
	@mkdir -p $(RATE_CASE)
	$(MODEL_BUILD)/fdk_cases $(RATE_CFG) --threads $(RATE_JOBS) --out $(RATE_CASE) > $(RATE_DIR)/case.txt

rate-case: $(RATE_CASE)/expect.memh

$(RATE_OBJ)/Vrate_top: $(RATE_RTL) $(RATE_STANDIN) $(RATE_TB)
	@mkdir -p $(RATE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(RATE_JOBS) \
	    --x-assign unique --x-initial unique $(RATE_VERILATOR_OPT) -Itb +define+TB_WITHOUT_CARD --top-module rate_top \
	    -Mdir $(RATE_OBJ) \
	    $(RATE_STANDIN) $(RATE_RTL) $(RATE_TB) >$(RATE_DIR)/build.log 2>&1 \
	    || { grep -E '%Error' $(RATE_DIR)/build.log | head -n 30; exit 1; }

rate-build: $(RATE_OBJ)/Vrate_top

# the next scan is uploaded from this step on, none when empty
RATE_UPLOAD_STEP ?=
RATE_UPLOAD := $(if $(RATE_UPLOAD_STEP),+upload_step=$(RATE_UPLOAD_STEP))

# full-size rate run, outside CI
rate-run: rate-case rate-build
	$(RATE_OBJ)/Vrate_top +case=$(RATE_CASE) +steps=$(RATE_STEPS) $(RATE_UPLOAD) +report=$(RATE_DIR)/steps_$(RATE_STEPS).txt \
	    > $(RATE_DIR)/run_$(RATE_STEPS).log 2>&1; status=$$?; \
	  grep -v '^\[' $(RATE_DIR)/run_$(RATE_STEPS).log; \
	  grep -q '^PASS rate run$$' $(RATE_DIR)/run_$(RATE_STEPS).log && [ $$status = 0 ]

# Whole reconstruction, with the next scan uploaded from the first step of the busiest 40 tiles by
# the window estimate, which lie in the slabs with the widest windows. It takes hours and stays out
# of CI.
rate-full: rate-case rate-build
	@step=$$(python3 tb/rate/fetch_estimate.py --step $(RATE_CASE)/upload.memh) || exit 1; \
	  echo "rate-full: upload from step $$step, log $(RATE_DIR)/run_full.log, started $$(date -u '+%F %T') UTC"; \
	  $(RATE_OBJ)/Vrate_top +case=$(RATE_CASE) +steps=38912 +upload_step=$$step +report=$(RATE_DIR)/steps_full.txt \
	    > $(RATE_DIR)/run_full.log 2>&1; status=$$?; \
	  grep -v '^\[' $(RATE_DIR)/run_full.log > $(RATE_DIR)/report_full.txt; \
	  cat $(RATE_DIR)/report_full.txt; \
	  grep -q '^PASS rate run$$' $(RATE_DIR)/report_full.txt && [ $$status = 0 ]

# one tile with every sample of view 0 disturbed, one uploaded word flipped, the read words of the
# bus attribution misplaced, the three limits set below the figures of that tile and no slack for
# the step period during the upload: each check must fail
rate-check: rate-case rate-build
	$(RATE_OBJ)/Vrate_top +case=$(RATE_CASE) +steps=38 +corrupt_view=0 +cycle_limit=640000000 +busy_limit=15 \
	    +upload_step=0 +upload_views=2 +corrupt_upload=32800 +shadow_capture=0 +period_slack=-1 +link_limit=16 \
	    > $(RATE_DIR)/check.log 2>&1; \
	  missed=0; \
	  for check in volume rate 'sdram occupancy' upload 'upload period' 'bus attribution' 'link wait'; do \
	    if grep -q "^FAIL $$check:" $(RATE_DIR)/check.log; then echo "planted fault caught by the $$check check"; \
	    else echo "FAIL planted fault not caught by the $$check check"; missed=1; fi; \
	  done; \
	  [ $$missed = 0 ]

# One tile whose window reads in flight at the engine reset never return: the reset controller's
# own bound must fire and fail the run. It is kept out of rate-check because the sdram reset that
# the bound raises clears the subsystem's busy counter, which fails the bus attribution as well
# and would hide whether that check catches its own planted fault.
rate-check-engine: rate-case rate-build
	$(RATE_OBJ)/Vrate_top +case=$(RATE_CASE) +steps=38 +withhold_idle > $(RATE_DIR)/check_engine.log 2>&1; \
	  grep -v '^\[' $(RATE_DIR)/check_engine.log; \
	  if grep -q '^FAIL engine bound:.* [1-9][0-9]* engine time-outs$$' $(RATE_DIR)/check_engine.log && \
	     grep -q '^FAIL rate run$$' $(RATE_DIR)/check_engine.log; then \
	    echo "planted fault caught by the engine bound check"; \
	  else echo "FAIL planted fault not caught by the engine bound check"; exit 1; fi

# the whole reconstruction of a scan with per-view detector shifts, in folders of its own so that
# it can run beside rate-full
rate-full-shift:
	$(MAKE) rate-full RATE_CFG=model/full_size_calibration.cfg RATE_DIR=$(BUILD)/rate_shift

# Whole reconstruction of a scan with VIEWS views (model/full_size_views_<VIEWS>.cfg), no upload.
# The runs share the simulator of rate-full, so make rate-build first when several are started
# side by side.
VIEWS ?= 8
RATE_VIEWS_DIR := $(BUILD)/rate_views_$(VIEWS)

rate-views: rate-build
	$(MAKE) RATE_CFG=model/full_size_views_$(VIEWS).cfg RATE_DIR=$(RATE_VIEWS_DIR) RATE_OBJ=$(RATE_OBJ) \
	    $(RATE_VIEWS_DIR)/case/expect.memh
	@steps=$$((1024 * (($(VIEWS) + 7) / 8))); \
	  echo "rate-views: $(VIEWS) views, $$steps steps, log $(RATE_VIEWS_DIR)/run.log, started $$(date -u '+%F %T') UTC"; \
	  $(RATE_OBJ)/Vrate_top +case=$(RATE_VIEWS_DIR)/case +steps=$$steps +report=$(RATE_VIEWS_DIR)/steps.txt \
	    > $(RATE_VIEWS_DIR)/run.log 2>&1; status=$$?; \
	  grep -v '^\[' $(RATE_VIEWS_DIR)/run.log > $(RATE_VIEWS_DIR)/report.txt; \
	  cat $(RATE_VIEWS_DIR)/report.txt; \
	  grep -q '^PASS rate run$$' $(RATE_VIEWS_DIR)/report.txt && [ $$status = 0 ]
