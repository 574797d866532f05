# planted faults of the top level, each built from the working tree with one define and run on one
# test, which must fail with the named message. the top-level rules come from mk/sim.mk
FAULT_DIR := $(BUILD)/faults

FAULT_gray_define := PLANT_BINARY_POINTER
FAULT_gray_test   := smoke_pacing_a
FAULT_gray_seen   := dma_write_fifo.*write gray pointer .* changes more than one bit
FAULT_gray_what   := binary pointer in the dma write crossing

FAULT_origin_define := PLANT_NEXT_ORIGIN
FAULT_origin_test   := shift_calibration_pacing_a
FAULT_origin_seen   := ERROR .*volume words differ from the model
FAULT_origin_what   := next step's origin in the last columns

# the test's own failure is not known in advance, so any FAIL of a test that exists is taken
FAULT_crc_define := PLANT_CRC_IGNORED
FAULT_crc_test   := frame_error_register_data
FAULT_crc_seen   := ^FAIL frame_error_register_data
FAULT_crc_what   := request executed after its CRC failed

define sim_fault
.PHONY: sim-$(1)-fault
sim-$(1)-fault: cases
	@mkdir -p $$(FAULT_DIR)/$(1)
	@grep -q '$$(FAULT_$(1)_define)' $$(SIM_RTL) \
	    || { echo "sim-$(1)-fault: no RTL file defines a fault under $$(FAULT_$(1)_define)"; exit 1; }
	@grep -q '"$$(FAULT_$(1)_test)"' $$(SIM_HEADERS) \
	    || { echo "sim-$(1)-fault: the bench has no test $$(FAULT_$(1)_test)"; exit 1; }
	$$(VERILATOR) $$(SIM_FLAGS) +define+$$(FAULT_$(1)_define) -Mdir $$(FAULT_DIR)/$(1)/obj \
	    $$(SIM_STANDIN) $$(SIM_RTL) $$(SIM_TB) >$$(FAULT_DIR)/$(1)/build.log 2>&1 \
	    || { grep -E '%Error' $$(FAULT_DIR)/$(1)/build.log | head -n 30; \
	         echo "sim-$(1)-fault: the planted design did not build"; exit 1; }
	@if timeout $$(SIM_TIMEOUT) $$(FAULT_DIR)/$(1)/obj/Vtb_top +test=$$(FAULT_$(1)_test) +cases=$$(BUILD)/cases \
	        >$$(FAULT_DIR)/$(1)/test.log 2>&1 && ! grep -q '^FAIL' $$(FAULT_DIR)/$(1)/test.log; then \
	    echo "sim-$(1)-fault: the $$(FAULT_$(1)_what) passed $$(FAULT_$(1)_test)"; exit 1; fi
	@grep -E '^FAIL|ERROR|%Error' $$(FAULT_DIR)/$(1)/test.log | head -n 4
	@grep -qE '$$(FAULT_$(1)_seen)' $$(FAULT_DIR)/$(1)/test.log \
	    || { echo "sim-$(1)-fault: $$(FAULT_$(1)_test) failed, but not with '$$(FAULT_$(1)_seen)'"; exit 1; }
	@echo "sim-$(1)-fault: the $$(FAULT_$(1)_what) caught by $$(FAULT_$(1)_test)"
endef

$(foreach fault,gray origin crc,$(eval $(call sim_fault,$(fault))))

# the fifo bench alone: the binary pointer must trip the gray check, and a check left armed
# through the resets must trip on the asynchronous clear
FAULT_FIFO_SOURCES := rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv rtl/lib/xing_reset.sv tb/unit/lib_async_fifo_tb.sv
FAULT_FIFO_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-ZERODLY --output-split-cfuncs 0 --top-module lib_async_fifo_tb

.PHONY: lib-fifo-gray-fault
lib-fifo-gray-fault:
	@mkdir -p $(FAULT_DIR)/fifo_ungated_src
	sed -e 's/assign check_rst_n  = wr_side_rst_n && rd_side_rst_n;/assign check_rst_n  = 1'"'"'b1;/' \
	    rtl/lib/async_fifo.sv >$(FAULT_DIR)/fifo_ungated_src/async_fifo.sv
	! cmp -s rtl/lib/async_fifo.sv $(FAULT_DIR)/fifo_ungated_src/async_fifo.sv
	verilator $(FAULT_FIFO_FLAGS) +define+PLANT_BINARY_POINTER -Mdir $(FAULT_DIR)/fifo_binary \
	    $(FAULT_FIFO_SOURCES) rtl/lib/async_fifo.sv >$(FAULT_DIR)/fifo_binary.build.log 2>&1
	verilator $(FAULT_FIFO_FLAGS) -Mdir $(FAULT_DIR)/fifo_ungated \
	    $(FAULT_FIFO_SOURCES) $(FAULT_DIR)/fifo_ungated_src/async_fifo.sv >$(FAULT_DIR)/fifo_ungated.build.log 2>&1
	@failed=0; \
	for case in "binary:ebr_fifo.dut: write gray pointer" "ungated:gray pointer [01]* to 0* changes"; do \
	    variant=$${case%%:*}; expected=$${case#*:}; \
	    if timeout 300 $(FAULT_DIR)/fifo_$$variant/Vlib_async_fifo_tb >$(FAULT_DIR)/fifo_$$variant.log 2>&1; then \
	        echo "lib-fifo-gray-fault: the $$variant fifo passed the bench"; failed=1; \
	    elif grep -q "$$expected" $(FAULT_DIR)/fifo_$$variant.log; then \
	        grep -m 1 "Assertion failed" $(FAULT_DIR)/fifo_$$variant.log; \
	        echo "lib-fifo-gray-fault: the $$variant fifo caught"; \
	    else \
	        echo "lib-fifo-gray-fault: the $$variant fifo failed without '$$expected'"; \
	        tail -n 5 $(FAULT_DIR)/fifo_$$variant.log; failed=1; \
	    fi; \
	done; \
	exit $$failed
