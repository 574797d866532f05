SDRAM_RTL := rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_window_port.sv rtl/sdram/sdram_writeback_port.sv \
             rtl/sdram/sdram_dma_write.sv rtl/sdram/sdram_dma_read.sv rtl/sdram/sdram_subsystem.sv
SDRAM_TB := tb/unit/sdram_tb_pkg.sv tb/unit/sdram_model.sv tb/unit/sdram_tb.sv
SDRAM_BUILD := $(BUILD)/sdram

.PHONY: sdram-lint sdram-unit-test sdram-ooc
test: sdram-unit-test

sdram-lint:
	verilator --lint-only -Wall --top-module sdram_subsystem $(SDRAM_RTL)

$(SDRAM_BUILD)/unit/Vsdram_tb: $(SDRAM_RTL) $(SDRAM_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -j 3 --top-module sdram_tb \
	  --Mdir $(SDRAM_BUILD)/unit -o Vsdram_tb $(SDRAM_TB) $(SDRAM_RTL)

sdram-unit-test: sdram-lint $(SDRAM_BUILD)/unit/Vsdram_tb
	$(SDRAM_BUILD)/unit/Vsdram_tb

# out of context, a third above the 125 MHz clock
sdram-ooc: $(SDRAM_RTL)
	mkdir -p $(SDRAM_BUILD)/ooc
	yosys -q -l $(SDRAM_BUILD)/ooc/yosys.log -p "read_slang $(SDRAM_RTL); synth_ecp5 -top sdram_subsystem -json $(SDRAM_BUILD)/ooc/sdram_subsystem.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 166 --placer static --seed 1 \
	  --json $(SDRAM_BUILD)/ooc/sdram_subsystem.json --report $(SDRAM_BUILD)/ooc/report.json \
	  --log $(SDRAM_BUILD)/ooc/nextpnr.log
