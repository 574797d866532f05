LINK_BUILD := $(BUILD)/link
LINK_VERILATOR ?= verilator
# no function splitting, because verilator 5.046 loses a fork's sync variable when it splits the
# subsystem test's long initial block. the one function is then too large for gcc's optimizer
# (over an hour at -Os), so the benches are compiled at -O0 and take 2.5 min to build
LINK_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-ZERODLY --output-split-cfuncs 0 \
               -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

LIB_SOURCES := rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv rtl/lib/xing_reset.sv \
               rtl/lib/async_fifo.sv rtl/lib/handshake_xing.sv rtl/lib/snapshot_xing.sv \
               rtl/lib/fifo_sync.sv
LINK_SOURCES := $(LIB_SOURCES) rtl/lib/crc32_word.sv rtl/link/link_pkg.sv rtl/link/bridge_if.sv rtl/link/link_parser.sv \
                rtl/link/bridge_delay.sv rtl/link/ctrl_regs.sv rtl/link/clock_monitor.sv rtl/link/reset_ctrl.sv \
                rtl/link/phase_ctrl.sv \
                rtl/link/link_subsystem.sv
LINK_TB := tb/unit/link_chip_model.sv tb/unit/link_subsystem_tb.sv

.PHONY: link-unit-test link-lint lib-fifo-test lib-fifo-negative lib-fifo-negative-queue lib-handshake-test lib-handshake-negative \
        link-subsystem-test link-subsystem-negative link-subsystem-negative-resend \
        link-subsystem-negative-trailer link-subsystem-negative-crc link-dma-write-test link-dma-write-negative link-ooc link-xcheck

LINK_UNIT_PARTS := link-lint lib-fifo-test lib-fifo-negative lib-fifo-negative-queue lib-handshake-test \
                   lib-handshake-negative lib-xing-reset-test lib-xing-reset-negative link-subsystem-test link-subsystem-negative link-subsystem-negative-resend \
                   link-subsystem-negative-trailer link-subsystem-negative-crc link-dma-write-test \
                   link-dma-write-negative link-xcheck

# the subsystem benches build one large file each, so they are built side by side
link-unit-test:
	$(MAKE) --no-print-directory -j 4 -O $(LINK_UNIT_PARTS)

link-lint:
	$(LINK_VERILATOR) --lint-only -Wall $(LIB_SOURCES) --top-module async_fifo
	$(LINK_VERILATOR) --lint-only -Wall $(LIB_SOURCES) --top-module async_fifo -GDEPTH_LOG2=9 -GOUTPUT_QUEUE=1
	$(LINK_VERILATOR) --lint-only -Wall $(LIB_SOURCES) --top-module handshake_xing
	$(LINK_VERILATOR) --lint-only -Wall $(LIB_SOURCES) --top-module snapshot_xing
	$(LINK_VERILATOR) --lint-only -Wall $(LINK_SOURCES) --top-module link_subsystem

$(LINK_BUILD)/fifo/Vlib_async_fifo_tb: tb/unit/lib_async_fifo_tb.sv $(LIB_SOURCES)
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_async_fifo_tb -Mdir $(LINK_BUILD)/fifo $^

lib-fifo-test: $(LINK_BUILD)/fifo/Vlib_async_fifo_tb
	timeout 300 $<

# a reset of one side against the other side's outputs, both fifo forms and the handshake
.PHONY: lib-xing-reset-test
$(LINK_BUILD)/xing_reset/Vlib_xing_reset_tb: tb/unit/lib_xing_reset_tb.sv $(LIB_SOURCES)
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_xing_reset_tb -Mdir $(LINK_BUILD)/xing_reset $^

lib-xing-reset-test: $(LINK_BUILD)/xing_reset/Vlib_xing_reset_tb
	timeout 60 $<

# the same test on the crossings as they were at 9ff7af4, whose sides were cleared asynchronously by
# either domain's reset, must fail
.PHONY: lib-xing-reset-negative
XING_OLD := 9ff7af4
$(LINK_BUILD)/xing_reset_bad/Vlib_xing_reset_tb: tb/unit/lib_xing_reset_tb.sv
	@mkdir -p $(LINK_BUILD)/xing_reset_bad_src
	for file in $(notdir $(LIB_SOURCES)); do \
	    git show $(XING_OLD):rtl/lib/$$file > $(LINK_BUILD)/xing_reset_bad_src/$$file || exit 1; done
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_xing_reset_tb -Mdir $(LINK_BUILD)/xing_reset_bad \
	    $< $(addprefix $(LINK_BUILD)/xing_reset_bad_src/,$(notdir $(LIB_SOURCES)))

lib-xing-reset-negative: $(LINK_BUILD)/xing_reset_bad/Vlib_xing_reset_tb
	@if timeout 60 $< > $(LINK_BUILD)/xing_reset_bad.log 2>&1; then \
	    echo "lib-xing-reset-negative: crossing with asynchronous side resets passed the test"; exit 1; \
	elif grep -q "timing errors" $(LINK_BUILD)/xing_reset_bad.log && grep -q "FAIL lib-xing-reset" $(LINK_BUILD)/xing_reset_bad.log; then \
	    grep -m 2 "changed at" $(LINK_BUILD)/xing_reset_bad.log; \
	    echo "lib-xing-reset-negative: crossing with asynchronous side resets caught"; \
	else \
	    echo "lib-xing-reset-negative: the test failed without its verdict line"; exit 1; \
	fi

# the same test on a crossing whose sides are reset separately must fail
$(LINK_BUILD)/fifo_bad/Vlib_async_fifo_tb: tb/unit/lib_async_fifo_tb.sv $(LIB_SOURCES)
	@mkdir -p $(LINK_BUILD)/fifo_bad_src
	sed -e 's/rst_n_in(both_rst_n), .rst_n_out(a_request_n)/rst_n_in(a_rst_n), .rst_n_out(a_request_n)/' \
	    -e 's/rst_n_in(both_rst_n), .rst_n_out(b_request_n)/rst_n_in(b_rst_n), .rst_n_out(b_request_n)/' \
	    rtl/lib/xing_reset.sv > $(LINK_BUILD)/fifo_bad_src/xing_reset.sv
	! cmp -s rtl/lib/xing_reset.sv $(LINK_BUILD)/fifo_bad_src/xing_reset.sv
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_async_fifo_tb -Mdir $(LINK_BUILD)/fifo_bad \
	    $(filter-out rtl/lib/xing_reset.sv,$^) $(LINK_BUILD)/fifo_bad_src/xing_reset.sv

lib-fifo-negative: $(LINK_BUILD)/fifo_bad/Vlib_async_fifo_tb
	@if timeout 300 $< > $(LINK_BUILD)/fifo_bad.log 2>&1; then \
	    echo "lib-fifo-negative: separately reset crossing passed the test"; exit 1; \
	else \
	    grep -E "stale word|passed," $(LINK_BUILD)/fifo_bad.log | head -3; \
	    echo "lib-fifo-negative: separately reset crossing caught"; \
	fi

# an output queue fetched one word too far ahead overruns its three places and must fail
$(LINK_BUILD)/fifo_overrun/Vlib_async_fifo_tb: tb/unit/lib_async_fifo_tb.sv $(LIB_SOURCES)
	@mkdir -p $(LINK_BUILD)/fifo_overrun_src
	sed -e "s/<= 3'd2;/<= 3'd3;/" rtl/lib/async_fifo.sv > $(LINK_BUILD)/fifo_overrun_src/async_fifo.sv
	! cmp -s rtl/lib/async_fifo.sv $(LINK_BUILD)/fifo_overrun_src/async_fifo.sv
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_async_fifo_tb -Mdir $(LINK_BUILD)/fifo_overrun \
	    $(filter-out rtl/lib/async_fifo.sv,$^) $(LINK_BUILD)/fifo_overrun_src/async_fifo.sv

lib-fifo-negative-queue: $(LINK_BUILD)/fifo_overrun/Vlib_async_fifo_tb
	@if timeout 300 $< > $(LINK_BUILD)/fifo_overrun.log 2>&1; then \
	    echo "lib-fifo-negative-queue: overrun output queue passed the test"; exit 1; \
	elif grep -q "FAIL fifo9 queued" $(LINK_BUILD)/fifo_overrun.log; then \
	    grep -E "FAIL|passed," $(LINK_BUILD)/fifo_overrun.log | head -3; \
	    echo "lib-fifo-negative-queue: overrun output queue caught"; \
	else \
	    echo "lib-fifo-negative-queue: test failed without a queued fifo failure"; exit 1; \
	fi

HANDSHAKE_SOURCES := rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv rtl/lib/xing_reset.sv \
                     rtl/lib/handshake_xing.sv rtl/lib/snapshot_xing.sv

$(LINK_BUILD)/handshake/Vlib_handshake_tb: tb/unit/lib_handshake_tb.sv $(HANDSHAKE_SOURCES)
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_handshake_tb -Mdir $(LINK_BUILD)/handshake $^

lib-handshake-test: $(LINK_BUILD)/handshake/Vlib_handshake_tb
	timeout 300 $<

# the separately reset crossing from the fifo check must fail here too
$(LINK_BUILD)/handshake_bad/Vlib_handshake_tb: tb/unit/lib_handshake_tb.sv $(HANDSHAKE_SOURCES) \
        $(LINK_BUILD)/fifo_bad/Vlib_async_fifo_tb
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_handshake_tb -Mdir $(LINK_BUILD)/handshake_bad \
	    $(filter-out rtl/lib/xing_reset.sv $(LINK_BUILD)/fifo_bad/Vlib_async_fifo_tb,$^) \
	    $(LINK_BUILD)/fifo_bad_src/xing_reset.sv

lib-handshake-negative: $(LINK_BUILD)/handshake_bad/Vlib_handshake_tb
	@if timeout 300 $< > $(LINK_BUILD)/handshake_bad.log 2>&1; then \
	    echo "lib-handshake-negative: separately reset crossing passed the test"; exit 1; \
	else \
	    grep -E "stale|FAIL" $(LINK_BUILD)/handshake_bad.log | head -3; \
	    echo "lib-handshake-negative: separately reset crossing caught"; \
	fi

$(LINK_BUILD)/subsystem/Vlink_subsystem_tb: $(LINK_SOURCES) $(LINK_TB)
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) $(LINK_VFLAGS) --timescale 1ns/1ps --top-module link_subsystem_tb -Mdir $(LINK_BUILD)/subsystem $^

link-subsystem-test: $(LINK_BUILD)/subsystem/Vlink_subsystem_tb $(LINK_BUILD)/subsystem_one/Vlink_subsystem_tb
	timeout 600 $(LINK_BUILD)/subsystem/Vlink_subsystem_tb
	timeout 600 $(LINK_BUILD)/subsystem_one/Vlink_subsystem_tb

# the same cases with one transmit word in flight, against a chip that refuses for single edges
$(LINK_BUILD)/subsystem_one/Vlink_subsystem_tb: $(LINK_SOURCES) $(LINK_TB)
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) $(LINK_VFLAGS) --timescale 1ns/1ps --top-module link_subsystem_tb -GONE_WORD_TX=1 \
	    -Mdir $(LINK_BUILD)/subsystem_one $^

# planted faults that the subsystem test must catch: target, build name, file, sed edit, fault
LINK_FAULT_negative_build := subsystem_bad
LINK_FAULT_negative_file  := rtl/link/ctrl_regs.sv
LINK_FAULT_negative_edit  := s/incomplete\[check_region\[0\]\] <= 1.b1;/incomplete[check_region[0]] <= 1'"'"'b0;/
LINK_FAULT_negative_what  := unmarked cut write

LINK_FAULT_negative-resend_build := subsystem_resend
LINK_FAULT_negative-resend_file  := rtl/link/ctrl_regs.sv
LINK_FAULT_negative-resend_edit  := s/ && !(req_data.kind == MSG_CHECK_WRITE && link_lost);/;/
LINK_FAULT_negative-resend_what  := early write check

LINK_FAULT_negative-trailer_build := subsystem_trailer
LINK_FAULT_negative-trailer_file  := rtl/link/link_parser.sv
LINK_FAULT_negative-trailer_edit  := s/tag, good_count\[15:0\]}/tag, good_count[15:0] + 16'"'"'d1}/
LINK_FAULT_negative-trailer_what  := good count one too high

LINK_FAULT_negative-crc_build := subsystem_crc
LINK_FAULT_negative-crc_file  := rtl/link/link_parser.sv
LINK_FAULT_negative-crc_edit  := 1i `define PLANT_CRC_IGNORED
LINK_FAULT_negative-crc_what  := request executed despite its crc

define link_fault
$$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build)/Vlink_subsystem_tb: $$(LINK_SOURCES) $$(LINK_TB)
	@mkdir -p $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build)_src
	sed -e '$$(LINK_FAULT_$(1)_edit)' $$(LINK_FAULT_$(1)_file) \
	    > $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build)_src/$$(notdir $$(LINK_FAULT_$(1)_file))
	! cmp -s $$(LINK_FAULT_$(1)_file) $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build)_src/$$(notdir $$(LINK_FAULT_$(1)_file))
	$$(LINK_VERILATOR) $$(LINK_VFLAGS) --timescale 1ns/1ps --top-module link_subsystem_tb \
	    -Mdir $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build) $$(filter-out $$(LINK_FAULT_$(1)_file),$$^) \
	    $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build)_src/$$(notdir $$(LINK_FAULT_$(1)_file))

link-subsystem-$(1): $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build)/Vlink_subsystem_tb
	@if timeout 600 $$< > $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build).log 2>&1; then \
	    echo "link-subsystem-$(1): $$(LINK_FAULT_$(1)_what) passed the test"; exit 1; \
	else \
	    grep -E "FAIL|passed," $$(LINK_BUILD)/$$(LINK_FAULT_$(1)_build).log | head -3; \
	    echo "link-subsystem-$(1): $$(LINK_FAULT_$(1)_what) caught"; \
	fi
endef

$(foreach fault,negative negative-resend negative-trailer negative-crc,$(eval $(call link_fault,$(fault))))

# dma write channel alone: a fault part way through a write
$(LINK_BUILD)/dma_write/Vdma_write_fault_tb: rtl/sdram/sdram_dma_write.sv tb/unit/dma_write_fault_tb.sv
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) $(LINK_VFLAGS) --timescale 1ns/1ps --top-module dma_write_fault_tb -Mdir $(LINK_BUILD)/dma_write $^

link-dma-write-test: $(LINK_BUILD)/dma_write/Vdma_write_fault_tb
	timeout 120 $<

# a channel that stops taking words after the fault must fail
$(LINK_BUILD)/dma_write_bad/Vdma_write_fault_tb: rtl/sdram/sdram_dma_write.sv tb/unit/dma_write_fault_tb.sv
	@mkdir -p $(LINK_BUILD)/dma_write_bad_src
	sed -e 's/(failed || !fill_full)/(!failed \&\& !fill_full)/' \
	    rtl/sdram/sdram_dma_write.sv > $(LINK_BUILD)/dma_write_bad_src/sdram_dma_write.sv
	! cmp -s rtl/sdram/sdram_dma_write.sv $(LINK_BUILD)/dma_write_bad_src/sdram_dma_write.sv
	$(LINK_VERILATOR) $(LINK_VFLAGS) --timescale 1ns/1ps --top-module dma_write_fault_tb -Mdir $(LINK_BUILD)/dma_write_bad \
	    $(LINK_BUILD)/dma_write_bad_src/sdram_dma_write.sv tb/unit/dma_write_fault_tb.sv

link-dma-write-negative: $(LINK_BUILD)/dma_write_bad/Vdma_write_fault_tb
	@if timeout 120 $< > $(LINK_BUILD)/dma_write_bad.log 2>&1; then \
	    echo "link-dma-write-negative: channel that stops after a fault passed the test"; exit 1; \
	else \
	    grep -E "FAIL|passed," $(LINK_BUILD)/dma_write_bad.log | head -3; \
	    echo "link-dma-write-negative: channel that stops after a fault caught"; \
	fi

# out of context: bridge side at 133 MHz, ctrl side at 66 MHz
LINK_OOC_DIR := $(LINK_BUILD)/ooc
LINK_OOC_SEED ?= 1

link-ooc: $(LINK_SOURCES)
	@mkdir -p $(LINK_OOC_DIR)
	yosys -q -l $(LINK_OOC_DIR)/synth.log -p "read_slang $(LINK_SOURCES) --top link_subsystem; \
	    synth_ecp5 -top link_subsystem -abc9 -json $(LINK_OOC_DIR)/synth.json; \
	    tee -q -o $(LINK_OOC_DIR)/utilization.txt stat"
	printf '%s\n' 'ctx.addClock("clk_bridge", 133)' 'ctx.addClock("clk_ctrl", 66)' \
	    'ctx.addClock("clk_core", 133)' 'ctx.addClock("clk_sdram", 166)' > $(LINK_OOC_DIR)/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 \
	    --seed $(LINK_OOC_SEED) --pre-pack $(LINK_OOC_DIR)/clocks.py --json $(LINK_OOC_DIR)/synth.json \
	    --write $(LINK_OOC_DIR)/routed.json --report $(LINK_OOC_DIR)/report.json \
	    -l $(LINK_OOC_DIR)/nextpnr.log > /dev/null 2>&1; echo $$? > $(LINK_OOC_DIR)/nextpnr.rc
	grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" \
	    $(LINK_OOC_DIR)/nextpnr.log | tail -n 8
	test "$$(cat $(LINK_OOC_DIR)/nextpnr.rc)" = 0

# four-state run: no unknown control output after reset, and a planted unreset flop is caught
LINK_IVERILOG ?= iverilog
LINK_XCHECK_TOP := -s link_xcheck_tb tb/unit/link_xcheck_tb.sv

link-xcheck: $(LINK_SOURCES) tb/unit/link_xcheck_tb.sv
	@mkdir -p $(LINK_BUILD)/xcheck_bad
	$(LINK_IVERILOG) -g2012 -o $(LINK_BUILD)/xcheck.vvp $(LINK_SOURCES) $(LINK_XCHECK_TOP) 2>&1 | { grep -v sorry || true; }
	timeout 300 vvp -n $(LINK_BUILD)/xcheck.vvp | grep -E "PASS|FAIL|passed"
	sed "/      bridge_hold        <= 1'b0;/d" rtl/link/ctrl_regs.sv > $(LINK_BUILD)/xcheck_bad/ctrl_regs.sv
	! cmp -s rtl/link/ctrl_regs.sv $(LINK_BUILD)/xcheck_bad/ctrl_regs.sv
	$(LINK_IVERILOG) -g2012 -o $(LINK_BUILD)/xcheck_bad.vvp $(filter-out rtl/link/ctrl_regs.sv,$(LINK_SOURCES)) \
	    $(LINK_BUILD)/xcheck_bad/ctrl_regs.sv $(LINK_XCHECK_TOP) 2>&1 | { grep -v sorry || true; }
	@if timeout 300 vvp -n $(LINK_BUILD)/xcheck_bad.vvp > $(LINK_BUILD)/xcheck_bad.log 2>&1; then \
	    echo "link-xcheck: unreset hold flop passed"; exit 1; \
	else \
	    grep -E "FAIL" $(LINK_BUILD)/xcheck_bad.log | head -2; echo "link-xcheck: unreset hold flop caught"; \
	fi
