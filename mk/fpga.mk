FPGA_DIR := $(BUILD)/fpga
FPGA_TOP := oropendola_top
FPGA_LPF := constraints/oropendola.lpf
FPGA_FLOORPLAN := constraints/floorplan.py
FPGA_SOURCES := $(sort $(shell find rtl -name '*.sv'))
FPGA_EXTRA_SOURCES ?=
FPGA_SEED := 1
FPGA_SEEDS := $(wordlist 1,4,$(FPGA_SEED) $(filter-out $(FPGA_SEED),1 2 3 4))
FPGA_DEVICE := --85k --package CABGA381 --speed 8
# synth_ecp5 maps with abc9 and pfu muxes by default, and both are kept
FPGA_SYNTH_FLAGS ?=

YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
TRELLIS_DB := $(abspath $(dir $(shell command -v ecppack))/../share/trellis/database)
IODB := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json

# the i/o register primitives come from the simulation library as black boxes, the rest
# from the black-box library, which read_slang must parse itself to see their parameters
FPGA_SLANG_FLAGS ?=
FPGA_READ = read_verilog -lib -specify +/ecp5/cells_sim.v; \
            read_slang -v $(YOSYS_SHARE)/ecp5/cells_bb.v --ignore-assertions $(FPGA_SLANG_FLAGS)

.PHONY: synth pack pin-check pin-check-negative ooc pnr pnr-report placement-png

# BUILD_ID is the commit of the checkout, or in a tree made by git archive the commit that
# export-subst wrote into build_id.txt. the file is rewritten only when the commit changes
BUILD_ID_FILE := $(FPGA_DIR)/build_id

.PHONY: build-id
$(BUILD_ID_FILE): build-id
	@mkdir -p $(FPGA_DIR)
	@if prefix=$$(git rev-parse --show-prefix 2>/dev/null) && [ -z "$$prefix" ]; then \
	    id=$$(git rev-parse --short=8 HEAD | cut -c1-8); \
	else \
	    id=$$(grep -xE '[0-9a-f]{40}' build_id.txt 2>/dev/null | cut -c1-8); \
	fi; \
	[ -n "$$id" ] || { echo "BUILD_ID: no commit"; exit 1; }; \
	[ "$$(cat $@ 2>/dev/null)" = "$$id" ] || echo "$$id" >$@

# synthesis
synth: $(FPGA_DIR)/synth.json

$(FPGA_DIR)/synth.json: $(FPGA_SOURCES) $(FPGA_EXTRA_SOURCES) mk/fpga.mk $(BUILD_ID_FILE)
	@mkdir -p $(FPGA_DIR)
	@echo "synth: BUILD_ID $$(cat $(BUILD_ID_FILE))"
	@yosys -q -l $(FPGA_DIR)/synth.log -p "$(FPGA_READ) $(FPGA_SOURCES) $(FPGA_EXTRA_SOURCES) --top $(FPGA_TOP) \
	    -G BUILD_ID=32'h$$(cat $(BUILD_ID_FILE)); \
	    synth_ecp5 -top $(FPGA_TOP) $(FPGA_SYNTH_FLAGS) -json $@.partial; \
	    tee -q -o $(FPGA_DIR)/utilization.txt stat" >/dev/null 2>&1 \
	    || { tail -n 30 $(FPGA_DIR)/synth.log; exit 1; }
	@mv $@.partial $@
	@python3 scripts/synth_summary.py $(FPGA_DIR)/utilization.txt $(FPGA_TOP)

# packing
pack: $(FPGA_DIR)/packed.json

$(FPGA_DIR)/packed.json: $(FPGA_DIR)/synth.json $(FPGA_LPF)
	@nextpnr-ecp5 $(FPGA_DEVICE) --json $< --lpf $(FPGA_LPF) --pack-only --write $@.partial \
	    -q -l $(FPGA_DIR)/pack.log >/dev/null 2>&1 \
	    || { grep -E 'ERROR|Warning' $(FPGA_DIR)/pack.log | head -n 30; exit 1; }
	@python3 scripts/check_pack.py $@.partial $(FPGA_DIR)/pack.log
	@mv $@.partial $@

# pins
$(FPGA_DIR)/top_ports.json: $(FPGA_SOURCES) $(FPGA_EXTRA_SOURCES)
	@mkdir -p $(FPGA_DIR)
	@yosys -q -l $(FPGA_DIR)/top_ports.log -p "$(FPGA_READ) $^ --top $(FPGA_TOP) --blackboxed-module card_core; \
	    select -module $(FPGA_TOP); write_json -selected $@" >/dev/null 2>&1 \
	    || { tail -n 30 $(FPGA_DIR)/top_ports.log; exit 1; }

pin-check: $(FPGA_DIR)/top_ports.json
	@python3 scripts/check_pins.py --ports $< --top $(FPGA_TOP) --lpf $(FPGA_LPF) --iodb $(IODB)

# each bad input must fail with its own message
PIN_NEGATIVE_DIR := $(FPGA_DIR)/pin_negative

pin-check-negative: $(FPGA_DIR)/top_ports.json
	@mkdir -p $(PIN_NEGATIVE_DIR)
	@sed 's/"bd_clk" SITE "H2"/"bd_clk" SITE "G5"/; s/"bd_oe_n" SITE "G5"/"bd_oe_n" SITE "H2"/' \
	    $(FPGA_LPF) >$(PIN_NEGATIVE_DIR)/clock_pin.lpf
	@sed 's/"sd_dq\[3\]" SITE "J16"/"sd_dq[3]" SITE "H16"/' $(FPGA_LPF) >$(PIN_NEGATIVE_DIR)/shared_pin.lpf
	@sed '/IOBUF PORT "sd_we_n"/s/IO_TYPE=LVCMOS33 //' $(FPGA_LPF) >$(PIN_NEGATIVE_DIR)/no_io_type.lpf
	@sed '/IOBUF PORT "led\[2\]"/s/LVCMOS33/LVCMOS25/' $(FPGA_LPF) >$(PIN_NEGATIVE_DIR)/bank_voltage.lpf
	@sed '/LOCATE COMP "sd_cke"/d' $(FPGA_LPF) >$(PIN_NEGATIVE_DIR)/missing_pin.lpf
	@sed 's/^LOCATE COMP "sd_cs_n" SITE "L19";/LOCATE COMP "sd_cs_n" SITE "L19"/' $(FPGA_LPF) \
	    >$(PIN_NEGATIVE_DIR)/unparsed.lpf
	@passed=0; failed=0; \
	for case in "tests/cases/bad_pins.lpf:bd_data\[5\]: pin T18 is in bank 3" \
	            "$(PIN_NEGATIVE_DIR)/clock_pin.lpf:bd_clk: pin G5 has function" \
	            "$(PIN_NEGATIVE_DIR)/shared_pin.lpf:pin H16 used by" \
	            "$(PIN_NEGATIVE_DIR)/no_io_type.lpf:sd_we_n: IOBUF without IO_TYPE" \
	            "$(PIN_NEGATIVE_DIR)/bank_voltage.lpf:bank 1: I/O standards need" \
	            "$(PIN_NEGATIVE_DIR)/missing_pin.lpf:sd_cke: 0 LOCATE statements" \
	            "$(PIN_NEGATIVE_DIR)/unparsed.lpf:cannot parse statement"; do \
	    lpf=$${case%%:*}; expected=$${case#*:}; \
	    if python3 scripts/check_pins.py --ports $< --top $(FPGA_TOP) --lpf $$lpf --iodb $(IODB) \
	            >$(PIN_NEGATIVE_DIR)/out.txt 2>&1; then \
	        echo "FAIL $$lpf passed the pin check"; failed=$$((failed + 1)); \
	    elif grep -q "$$expected" $(PIN_NEGATIVE_DIR)/out.txt; then \
	        echo "PASS $$lpf rejected"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$lpf rejected without '$$expected':"; cat $(PIN_NEGATIVE_DIR)/out.txt; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# one unit out of context, for example make ooc UNIT=lane FREQ=133
FREQ ?= 133
OOC_DIR ?= $(FPGA_DIR)/ooc/$(UNIT)

ooc:
	@[ -n "$(UNIT)" ] || { echo "ooc: set UNIT to a module name"; exit 1; }
	@mkdir -p $(OOC_DIR)
	@yosys -q -l $(OOC_DIR)/synth.log -p "$(FPGA_READ) $(FPGA_SOURCES) $(FPGA_EXTRA_SOURCES) --top $(UNIT); \
	    synth_ecp5 -top $(UNIT) $(FPGA_SYNTH_FLAGS) -json $(OOC_DIR)/synth.json; \
	    tee -q -o $(OOC_DIR)/utilization.txt stat" >/dev/null 2>&1 \
	    || { tail -n 30 $(OOC_DIR)/synth.log; exit 1; }
	@python3 scripts/synth_summary.py $(OOC_DIR)/utilization.txt $(UNIT)
	@nextpnr-ecp5 $(FPGA_DEVICE) --out-of-context --freq $(FREQ) --placer static --threads 1 --seed $(FPGA_SEED) \
	    --json $(OOC_DIR)/synth.json --write $(OOC_DIR)/routed.json --report $(OOC_DIR)/report.json \
	    -q -l $(OOC_DIR)/nextpnr.log >/dev/null 2>&1; echo $$? >$(OOC_DIR)/nextpnr.rc
	@python3 scripts/pnr_report.py --ooc --freq $(FREQ) $(OOC_DIR)

# full place and route, the committed seed and three others side by side
PNR_DIR := $(FPGA_DIR)/pnr

# a seed takes 15 to 30 min on a shared machine. the static placer's legaliser has been seen to
# spin without end under region constraints, so a seed is stopped after two hours and fails.
PNR_TIMEOUT ?= 7200

pnr: $(FPGA_DIR)/synth.json $(FPGA_LPF) $(FPGA_FLOORPLAN)
	@rm -rf $(PNR_DIR)
	@for seed in $(FPGA_SEEDS); do \
	    run=$(PNR_DIR)/seed$$seed; mkdir -p $$run; \
	    ( start=$$(date +%s); \
	      FLOORPLAN_REPORT=$$run/floorplan.json timeout $(PNR_TIMEOUT) \
	      nextpnr-ecp5 $(FPGA_DEVICE) --json $< --lpf $(FPGA_LPF) --pre-place $(FPGA_FLOORPLAN) \
	        --placer static --threads 1 --seed $$seed \
	        --write $$run/routed.json --textcfg $$run/routed.config \
	        --report $$run/report.json --detailed-timing-report \
	        -q -l $$run/nextpnr.log >$$run/nextpnr.out 2>&1; echo $$? >$$run/nextpnr.rc; \
	      echo $$(( $$(date +%s) - start )) >$$run/seconds ) & \
	done; wait
	@if [ -f $(PNR_DIR)/seed$(FPGA_SEED)/routed.config ]; then \
	    ecppack --compress $(PNR_DIR)/seed$(FPGA_SEED)/routed.config $(PNR_DIR)/seed$(FPGA_SEED)/oropendola.bit \
	    && echo "pnr: bitstream $(PNR_DIR)/seed$(FPGA_SEED)/oropendola.bit"; \
	fi
	@$(MAKE) --no-print-directory pnr-report

pnr-report:
	@python3 scripts/pnr_report.py --committed $(FPGA_SEED) --floorplan $(addprefix $(PNR_DIR)/seed,$(FPGA_SEEDS))

placement-png:
	@python3 scripts/placement_png.py $(PNR_DIR)/seed$(FPGA_SEED)/routed.json $(PNR_DIR)/seed$(FPGA_SEED)/placement.png \
	    --group card.memory --group card.crossings --group card.link

# primitive stand-ins for simulation, in both simulators
STANDIN_DIR := $(FPGA_DIR)/standin
STANDIN_SOURCES := $(sort $(wildcard tb/standin/*.sv)) tb/standin/check/standin_tb.sv

.PHONY: standin-check
standin-check:
	@mkdir -p $(STANDIN_DIR)
	@iverilog -g2012 -o $(STANDIN_DIR)/icarus.vvp $(STANDIN_SOURCES)
	@vvp -n $(STANDIN_DIR)/icarus.vvp >$(STANDIN_DIR)/icarus.log
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module standin_tb \
	    -Mdir $(STANDIN_DIR)/verilator -o standin_tb $(STANDIN_SOURCES) >$(STANDIN_DIR)/verilator.log 2>&1 \
	    || { tail -n 30 $(STANDIN_DIR)/verilator.log; exit 1; }
	@$(STANDIN_DIR)/verilator/standin_tb >$(STANDIN_DIR)/verilator_run.log
	@status=0; for simulator in icarus verilator_run; do \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(STANDIN_DIR)/$$simulator.log | tail -n 1); \
	    grep FAIL $(STANDIN_DIR)/$$simulator.log; \
	    echo "$${simulator%_run}: $${line:-no result line}"; \
	    case "$$line" in *" 0 failed") ;; *) status=1;; esac; \
	done; exit $$status

