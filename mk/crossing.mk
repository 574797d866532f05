.PHONY: crossing-check crossing-check-planted crossing-check-planted-reset fpga-check-selftest

CROSSING_TIMING = $(TRELLIS_DB)/ECP5/timing/speed_8/cells.json
CROSSING_LIST = doc/spec/clocks_io.rst

crossing-check:
	@python3 scripts/crossing_check.py $(PNR_DIR)/seed$(FPGA_SEED)/routed.json $(PNR_DIR)/seed$(FPGA_SEED)/report.json \
	    --synth $(FPGA_DIR)/synth.json --list $(CROSSING_LIST) --timing $(CROSSING_TIMING)

# the committed rtl/ with one clk_sdram register fed straight from clk_ctrl, routed on one seed
PLANTED_DIR = $(BUILD)/crossing_planted
PLANTED_RUN = $(PLANTED_DIR)/fpga/pnr/seed$(FPGA_SEED)
PLANTED_FILE = $(PLANTED_DIR)/rtl/top/memory_crossings.sv
PLANTED_LINE = mem_link_lost <= link_lost_sdram | link_lost_ctrl;
PLANTED_EDIT = s/mem_link_lost <= link_lost_sdram;/$(PLANTED_LINE)/
# the source keeps either of its two names in the netlist
PLANTED_MESSAGE = unsynchronized crossing clk_ctrl -> clk_sdram into .* from card\.crossings\.(link_lost_ctrl|lost_sync\.d)

# the same register cleared asynchronously by the core domain reset. the committed rtl/ may fail the
# check on reset paths through the crossing synchronizers, so only a direct path from rst_core_n counts
crossing-check-planted-reset: PLANTED_DIR = $(BUILD)/crossing_planted_reset
crossing-check-planted-reset: PLANTED_LINE = if (!rst_core_n) mem_link_lost <= 1'b0;
crossing-check-planted-reset: PLANTED_EDIT = N; s/negedge rst_sdram_n) begin\n    if (!rst_sdram_n) mem_link_lost <= 1.b0;/negedge rst_core_n) begin\n    $(PLANTED_LINE)/; P; D
crossing-check-planted-reset: PLANTED_MESSAGE = unsynchronized reset assertion clk_core -> clk_sdram into [^ ]+\.LSR from [^ ]*rst_core_n$$

crossing-check-planted crossing-check-planted-reset:
	@rm -rf $(PLANTED_DIR) && mkdir -p $(PLANTED_RUN)
	@git archive HEAD rtl | tar -x -C $(PLANTED_DIR)
	@sed -i "$(PLANTED_EDIT)" $(PLANTED_FILE)
	@grep -qF "$(PLANTED_LINE)" $(PLANTED_FILE) || { echo "$@: fault not planted"; exit 1; }
	@$(MAKE) --no-print-directory synth BUILD=$(PLANTED_DIR) \
	    FPGA_SOURCES="$$(find $(PLANTED_DIR)/rtl -name '*.sv' | LC_ALL=C sort | tr '\n' ' ')"

# only the crossing check is under test here, so a seed that misses a clock still gives its routed design
	@FLOORPLAN_REPORT=$(PLANTED_RUN)/floorplan.json timeout $(PNR_TIMEOUT) \
	    nextpnr-ecp5 $(FPGA_DEVICE) --json $(PLANTED_DIR)/fpga/synth.json --lpf $(FPGA_LPF) \
	    --pre-place $(FPGA_FLOORPLAN) --placer static --threads 1 --seed $(FPGA_SEED) --timing-allow-fail \
	    --write $(PLANTED_RUN)/routed.json --report $(PLANTED_RUN)/report.json --detailed-timing-report \
	    -q -l $(PLANTED_RUN)/nextpnr.log >$(PLANTED_RUN)/nextpnr.out 2>&1 \
	    || { tail -n 20 $(PLANTED_RUN)/nextpnr.log; exit 1; }

	@if python3 scripts/crossing_check.py $(PLANTED_RUN)/routed.json $(PLANTED_RUN)/report.json \
	        --synth $(PLANTED_DIR)/fpga/synth.json --list $(CROSSING_LIST) --timing $(CROSSING_TIMING) \
	        >$(PLANTED_RUN)/crossing.txt 2>&1; then \
	    cat $(PLANTED_RUN)/crossing.txt; echo "FAIL the planted fault passed the crossing check"; exit 1; \
	fi
	@grep "crossing check: FAIL, " $(PLANTED_RUN)/crossing.txt
	@if grep -qE '$(PLANTED_MESSAGE)' $(PLANTED_RUN)/crossing.txt; then \
	    echo "PASS the planted fault was caught"; \
	else \
	    echo "FAIL the check failed, but not on the planted path"; exit 1; \
	fi

# the report, crossing and packing checks against good and bad inputs of their own
fpga-check-selftest:
	@python3 scripts/test_fpga_checks.py
