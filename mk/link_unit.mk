LINK_BUILD := $(BUILD)/link
LINK_VERILATOR ?= verilator
LINK_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-ZERODLY

LIB_SOURCES := rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv rtl/lib/xing_reset.sv \
               rtl/lib/async_fifo.sv rtl/lib/handshake_xing.sv rtl/lib/snapshot_xing.sv

.PHONY: link-unit-test link-lint lib-fifo-test lib-fifo-negative

link-unit-test: link-lint lib-fifo-test lib-fifo-negative

link-lint:
	$(LINK_VERILATOR) --lint-only -Wall $(LIB_SOURCES) --top-module async_fifo
	$(LINK_VERILATOR) --lint-only -Wall $(LIB_SOURCES) --top-module handshake_xing
	$(LINK_VERILATOR) --lint-only -Wall $(LIB_SOURCES) --top-module snapshot_xing

$(LINK_BUILD)/fifo/Vlib_async_fifo_tb: tb/unit/lib_async_fifo_tb.sv $(LIB_SOURCES)
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) $(LINK_VFLAGS) --top-module lib_async_fifo_tb -Mdir $(LINK_BUILD)/fifo $^

lib-fifo-test: $(LINK_BUILD)/fifo/Vlib_async_fifo_tb
	timeout 300 $<

# the same test on a crossing whose sides are reset separately must fail
$(LINK_BUILD)/fifo_bad/Vlib_async_fifo_tb: tb/unit/lib_async_fifo_tb.sv $(LIB_SOURCES)
	@mkdir -p $(LINK_BUILD)/fifo_bad_src
	sed -e 's/rst_n_in(both_rst_n), .rst_n_out(a_side_rst_n)/rst_n_in(a_rst_n), .rst_n_out(a_side_rst_n)/' \
	    -e 's/rst_n_in(both_rst_n), .rst_n_out(b_side_rst_n)/rst_n_in(b_rst_n), .rst_n_out(b_side_rst_n)/' \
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
