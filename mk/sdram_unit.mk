SDRAM_RTL := rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_window_port.sv rtl/sdram/sdram_writeback_port.sv \
             rtl/sdram/sdram_dma_write.sv rtl/sdram/sdram_dma_read.sv rtl/sdram/sdram_memtest.sv \
             rtl/sdram/sdram_subsystem.sv
SDRAM_TB := tb/unit/sdram_tb_pkg.sv tb/unit/sdram_part.sv tb/unit/sdram_tb.sv
SDRAM_BUILD := $(BUILD)/sdram
SDRAM_SEEDS := 1 2 3 4 5

.PHONY: sdram-lint sdram-unit-test sdram-unit-negative sdram-ooc sdram-unit-coverage
sdram-lint:
	verilator --lint-only -Wall --top-module sdram_subsystem $(SDRAM_RTL)
	yosys -q -p "read_slang $(SDRAM_RTL) --top sdram_subsystem"

# testbench builds: the default, a capture one edge later with a slower round trip, and three
# planted faults that the testbench must catch
SDRAM_VARIANT_unit :=
SDRAM_VARIANT_late_capture := -GCAPTURE_DELAY=6 -GROUND_TRIP=1
SDRAM_VARIANT_bad_capture := -GCAPTURE_DELAY=6
SDRAM_VARIANT_bad_init := -GINIT_REFRESHES=1
SDRAM_VARIANT_bad_refresh := -GREFRESH_INTERVAL_PS=9000000

# over 64 ms with the full power-up wait and resets of the domain alone, and the same with every
# reset taken as a power-up, which must lose rows
SDRAM_VARIANT_retention := -GRETENTION=1 -GINIT_WAIT_CYCLES=12500
SDRAM_VARIANT_bad_retention := -GRETENTION=1 -GINIT_WAIT_CYCLES=12500 -GCOLD_RESETS=1

# the late refresh case forces a controller flop, and verilator reports the force logic as
# SYNCASYNCNET. sdram-lint still lints the RTL alone with every warning
$(SDRAM_BUILD)/%/Vsdram_tb: $(SDRAM_RTL) $(SDRAM_TB) mk/sdram_unit.mk
	@mkdir -p $(SDRAM_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -j 2 \
	  --x-assign unique --x-initial unique --top-module sdram_tb $(SDRAM_VARIANT_$*) --Mdir $(SDRAM_BUILD)/$* -o Vsdram_tb \
	  $(SDRAM_TB) $(SDRAM_RTL) >$(SDRAM_BUILD)/$*.build.log 2>&1 || { tail -n 30 $(SDRAM_BUILD)/$*.build.log; exit 1; }

# engine reset against window reads in flight, with the card's reset control and crossings
ENGINE_RESET_RTL := rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/xing_reset.sv rtl/lib/async_fifo.sv \
                    rtl/link/reset_ctrl.sv rtl/top/memory_crossings.sv $(SDRAM_RTL)
ENGINE_RESET_TB := tb/unit/sdram_tb_pkg.sv tb/unit/sdram_part.sv tb/unit/engine_reset_tb.sv

$(SDRAM_BUILD)/engine_reset/Vengine_reset_tb: $(ENGINE_RESET_RTL) $(ENGINE_RESET_TB) mk/sdram_unit.mk
	@mkdir -p $(SDRAM_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --x-assign unique --x-initial unique --top-module engine_reset_tb --Mdir $(SDRAM_BUILD)/engine_reset \
	  -o Vengine_reset_tb $(ENGINE_RESET_TB) $(ENGINE_RESET_RTL) >$(SDRAM_BUILD)/engine_reset.build.log 2>&1 \
	  || { tail -n 30 $(SDRAM_BUILD)/engine_reset.build.log; exit 1; }

# dma crossings and write-back crossing with the subsystem: flush, abort, drain and forced faults
DMA_CROSSING_RTL := rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/xing_reset.sv rtl/lib/async_fifo.sv \
                    rtl/top/memory_crossings.sv $(SDRAM_RTL)
DMA_CROSSING_TB := tb/unit/sdram_tb_pkg.sv tb/unit/sdram_part.sv tb/unit/dma_crossing_tb.sv

$(SDRAM_BUILD)/crossing/Vdma_crossing_tb: $(DMA_CROSSING_RTL) $(DMA_CROSSING_TB) mk/sdram_unit.mk
	@mkdir -p $(SDRAM_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --x-assign unique --x-initial unique --top-module dma_crossing_tb --Mdir $(SDRAM_BUILD)/crossing \
	  -o Vdma_crossing_tb $(DMA_CROSSING_TB) $(DMA_CROSSING_RTL) >$(SDRAM_BUILD)/crossing.build.log 2>&1 \
	  || { tail -n 30 $(SDRAM_BUILD)/crossing.build.log; exit 1; }

# planted: a dma write that starts under a late refresh is not failed before its first word
$(SDRAM_BUILD)/bad_late_write/Vsdram_tb: $(SDRAM_RTL) $(SDRAM_TB) mk/sdram_unit.mk
	@mkdir -p $(SDRAM_BUILD)/bad_late_write_src
	sed 's/failed <= fault;/failed <= 1'"'"'b0;/' rtl/sdram/sdram_dma_write.sv >$(SDRAM_BUILD)/bad_late_write_src/sdram_dma_write.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module sdram_tb \
	  --Mdir $(SDRAM_BUILD)/bad_late_write -o Vsdram_tb $(SDRAM_TB) \
	  $(filter-out rtl/sdram/sdram_dma_write.sv,$(SDRAM_RTL)) $(SDRAM_BUILD)/bad_late_write_src/sdram_dma_write.sv \
	  >$(SDRAM_BUILD)/bad_late_write.build.log 2>&1 || { tail -n 30 $(SDRAM_BUILD)/bad_late_write.build.log; exit 1; }

sdram-unit-test: sdram-lint $(SDRAM_BUILD)/unit/Vsdram_tb $(SDRAM_BUILD)/late_capture/Vsdram_tb \
                 $(SDRAM_BUILD)/retention/Vsdram_tb $(SDRAM_BUILD)/engine_reset/Vengine_reset_tb \
                 $(SDRAM_BUILD)/crossing/Vdma_crossing_tb sdram-unit-negative sdram-unit-coverage
	for seed in $(SDRAM_SEEDS); do \
	  echo "seed $$seed"; $(SDRAM_BUILD)/unit/Vsdram_tb +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	  $(SDRAM_BUILD)/unit/Vsdram_tb +verilator+seed+$$seed +verilator+rand+reset+2 +dma_read_errors || exit 1; \
	done
	$(SDRAM_BUILD)/late_capture/Vsdram_tb
	$(SDRAM_BUILD)/retention/Vsdram_tb
	$(SDRAM_BUILD)/engine_reset/Vengine_reset_tb
	$(SDRAM_BUILD)/unit/Vsdram_tb +write_error_drained
	$(SDRAM_BUILD)/crossing/Vdma_crossing_tb

sdram-unit-negative: $(SDRAM_BUILD)/bad_capture/Vsdram_tb $(SDRAM_BUILD)/bad_init/Vsdram_tb \
                     $(SDRAM_BUILD)/bad_refresh/Vsdram_tb $(SDRAM_BUILD)/bad_retention/Vsdram_tb \
                     $(SDRAM_BUILD)/bad_late_write/Vsdram_tb
	@failed=0; \
	for case in "bad_capture:FAIL  dma write and read" "bad_init:FAIL  init sequence" \
	            "bad_refresh:FAIL  refresh under load" "bad_retention:FAIL  every row restored within 64 ms"; do \
	  variant=$${case%%:*}; expected=$${case#*:}; \
	  if $(SDRAM_BUILD)/$$variant/Vsdram_tb >$(SDRAM_BUILD)/$$variant.out 2>&1; then \
	    echo "FAIL $$variant passed the unit test"; failed=1; \
	  elif grep -q "$$expected" $(SDRAM_BUILD)/$$variant.out; then \
	    echo "pass $$variant caught: $$expected"; \
	  else \
	    echo "FAIL $$variant failed without '$$expected'"; tail -n 5 $(SDRAM_BUILD)/$$variant.out; failed=1; \
	  fi; \
	done; \
	expected="FAIL  dma write after a late refresh writes no word"; \
	if $(SDRAM_BUILD)/bad_late_write/Vsdram_tb +dma_read_errors >$(SDRAM_BUILD)/bad_late_write.out 2>&1; then \
	  echo "FAIL bad_late_write passed the unit test"; failed=1; \
	elif grep -q "$$expected" $(SDRAM_BUILD)/bad_late_write.out; then \
	  echo "pass bad_late_write caught: $$expected"; \
	else \
	  echo "FAIL bad_late_write failed without '$$expected'"; tail -n 5 $(SDRAM_BUILD)/bad_late_write.out; failed=1; \
	fi; \
	exit $$failed

# out of context, a third above the 125 MHz clock
sdram-ooc: $(SDRAM_RTL)
	rm -rf $(SDRAM_BUILD)/ooc
	mkdir -p $(SDRAM_BUILD)/ooc
	yosys -q -l $(SDRAM_BUILD)/ooc/yosys.log -p "read_slang $(SDRAM_RTL); synth_ecp5 -top sdram_subsystem -json $(SDRAM_BUILD)/ooc/sdram_subsystem.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 166 --placer static --seed 1 \
	  --json $(SDRAM_BUILD)/ooc/sdram_subsystem.json --report $(SDRAM_BUILD)/ooc/report.json \
	  --log $(SDRAM_BUILD)/ooc/nextpnr.log

# line coverage of rtl/sdram by the unit testbench, below 90 % fails
sdram-unit-coverage: $(SDRAM_RTL) $(SDRAM_TB)
	rm -rf $(SDRAM_BUILD)/coverage
	@mkdir -p $(SDRAM_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --coverage-line -j 2 --top-module sdram_tb \
	  --Mdir $(SDRAM_BUILD)/coverage -o Vsdram_tb $(SDRAM_TB) $(SDRAM_RTL) >$(SDRAM_BUILD)/coverage.build.log 2>&1
	cd $(SDRAM_BUILD)/coverage && ./Vsdram_tb >run.log
	verilator_coverage --write-info $(SDRAM_BUILD)/coverage/lines.info $(SDRAM_BUILD)/coverage/coverage.dat
	awk -F'[:,]' '/^SF:/ { rtl = $$2 ~ /^rtl\/sdram\// } rtl && /^DA:/ { total++; hit += ($$3 > 0) } \
	  END { if (!total) { print "no rtl/sdram lines in the coverage data"; exit 1 } \
	        printf "rtl/sdram line coverage %d of %d, %.1f %%\n", hit, total, 100 * hit / total; \
	        exit (100 * hit < 90 * total) }' $(SDRAM_BUILD)/coverage/lines.info
