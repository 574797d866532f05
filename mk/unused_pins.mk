UNUSED_PINS_DIR := $(FPGA_DIR)/unused_pins
comma := ,
UNUSED_PINS_RING := $(UNUSED_PINS_DIR)/io_ring
TRELLIS_DATABASE := $(TRELLIS_DB)

# the routed bitstream of the committed seed once make pnr has built it. Without it the i/o ring
# of the synthesized design is placed and routed on its own, because nextpnr writes nothing into
# the pio of an unconstrained pin and the rest of the design does not reach those tiles.
UNUSED_PINS_ROUTED := $(PNR_DIR)/seed$(FPGA_SEED)/oropendola.bit
UNUSED_PINS_BIT ?= $(if $(wildcard $(UNUSED_PINS_ROUTED)),$(UNUSED_PINS_ROUTED),$(UNUSED_PINS_RING).bit)
UNUSED_PINS_SOURCE = $(if $(filter $(UNUSED_PINS_ROUTED),$(UNUSED_PINS_BIT)),routed bitstream of seed $(FPGA_SEED),I/O ring bitstream (the synthesized pads$(comma) I/O registers$(comma) delays and PLL$(comma) placed and routed alone with the same constraints))

UNUSED_PINS_CHECK = python3 scripts/unused_pins.py --database $(TRELLIS_DATABASE) --lpf $(FPGA_LPF)

.PHONY: unused-pins unused-pins-doc unused-pins-negative

# pads, i/o registers, delays, ddr outputs and the pll, everything else cut
$(UNUSED_PINS_RING).bit: $(FPGA_DIR)/synth.json $(FPGA_LPF)
	@mkdir -p $(UNUSED_PINS_DIR)
	@yosys -q -l $(UNUSED_PINS_RING).yosys.log -p "read_json $<; hierarchy -top $(FPGA_TOP); \
	    select -set pads t:TRELLIS_IO t:DELAYG t:ODDRX1F t:EHXPLLL; \
	    select -set registers @pads %ci2:+[I,T,D0,D1,A,Q] @pads %co2:+[O,Z,Q,D] %u t:TRELLIS_FF %i; \
	    delete t:* @pads @registers %u %d; setundef -undriven -zero; write_json $(UNUSED_PINS_RING).json" \
	    >/dev/null 2>&1 || { tail -n 20 $(UNUSED_PINS_RING).yosys.log; exit 1; }
	@nextpnr-ecp5 $(FPGA_DEVICE) --json $(UNUSED_PINS_RING).json --lpf $(FPGA_LPF) --threads 1 --seed $(FPGA_SEED) \
	    --textcfg $(UNUSED_PINS_RING).config -q -l $(UNUSED_PINS_RING).nextpnr.log >/dev/null 2>&1 \
	    || { grep -E 'ERROR' $(UNUSED_PINS_RING).nextpnr.log | head -n 20; exit 1; }
	@ecppack --compress $(UNUSED_PINS_RING).config $@

$(UNUSED_PINS_DIR)/unpacked.config: $(UNUSED_PINS_BIT)
	@mkdir -p $(UNUSED_PINS_DIR)
	@ecpunpack $< $@ >$(UNUSED_PINS_DIR)/ecpunpack.log 2>&1 || { tail -n 20 $(UNUSED_PINS_DIR)/ecpunpack.log; exit 1; }

unused-pins: $(UNUSED_PINS_DIR)/unpacked.config
	@echo "unused pins: reading $(UNUSED_PINS_BIT)"
	@$(UNUSED_PINS_CHECK) --config $< --source "$(UNUSED_PINS_SOURCE)" --report $(UNUSED_PINS_DIR)/pins.json

# the same check, with the per-bank table written into the pin and bank plan
unused-pins-doc: $(UNUSED_PINS_DIR)/unpacked.config
	@$(UNUSED_PINS_CHECK) --config $< --source "$(UNUSED_PINS_SOURCE)" \
	    --report $(UNUSED_PINS_DIR)/pins.json --rst doc/pinout.rst

# A6 (pio A of MIB_R0C4) becomes a 3.3 V output with 8 mA drive and goes through ecppack and
# ecpunpack again, so the check sees it as it would in a real bitstream. A line that is not
# trellis text must fail as well.
UNUSED_PINS_NEGATIVE := $(UNUSED_PINS_DIR)/negative

unused-pins-negative: $(UNUSED_PINS_DIR)/unpacked.config
	@mkdir -p $(UNUSED_PINS_NEGATIVE)
	@{ cat $<; printf '\n.tile MIB_R0C4:PIOT0\nenum: PIOA.BASE_TYPE OUTPUT_LVCMOS33\nenum: PIOA.DRIVE 8\n'; \
	   printf '\n.tile MIB_R1C4:PICT0\nenum: PIOA.BASE_TYPE OUTPUT_LVCMOS33\n'; } >$(UNUSED_PINS_NEGATIVE)/driven.config
	@ecppack --compress $(UNUSED_PINS_NEGATIVE)/driven.config $(UNUSED_PINS_NEGATIVE)/driven.bit
	@ecpunpack $(UNUSED_PINS_NEGATIVE)/driven.bit $(UNUSED_PINS_NEGATIVE)/driven.unpacked >/dev/null 2>&1
	@sed '0,/^\.tile /s//bogus line\n&/' $< >$(UNUSED_PINS_NEGATIVE)/unparsed.config
	@passed=0; failed=0; \
	for case in "driven.unpacked:A6 (bank 0): left driving, output" "unparsed.config:cannot parse 'bogus line'"; do \
	    config=$${case%%:*}; expected=$${case#*:}; \
	    if $(UNUSED_PINS_CHECK) --config $(UNUSED_PINS_NEGATIVE)/$$config --source negative \
	            >$(UNUSED_PINS_NEGATIVE)/out.txt 2>&1; then \
	        echo "FAIL $$config passed the unused pin check"; failed=$$((failed + 1)); \
	    elif grep -qF "$$expected" $(UNUSED_PINS_NEGATIVE)/out.txt; then \
	        echo "PASS $$config rejected: $$(grep -F "$$expected" $(UNUSED_PINS_NEGATIVE)/out.txt | head -n 1)"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$config rejected without '$$expected':"; cat $(UNUSED_PINS_NEGATIVE)/out.txt; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]
