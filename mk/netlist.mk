NETLIST_DIR := $(BUILD)/netlist
NETLIST_JOBS ?= 3
NETLIST_TEST ?= smoke_pacing_a
NETLIST_TIMEOUT ?= 10800
NETLIST_CFLAGS ?= -O1

# yosys's cell library is read as a library, so that a module defined here replaces its own: the
# pads and the pll, delay and clock output cells get the stand-ins of the rtl testbench, and the
# block ram and multiplier, which yosys has only as empty black boxes, models of their own
NETLIST_LIBRARY := $(YOSYS_SHARE)/ecp5/cells_sim.v
NETLIST_CELLS := tb/netlist/TRELLIS_IO.sv tb/netlist/DP16KD.sv tb/netlist/MULT18X18D.sv \
                 $(addprefix tb/standin/,BB.sv EHXPLLL.sv DELAYG.sv ODDRX1F.sv)
NETLIST_TB := tb/tb_pkg.sv tb/sdram_model.sv tb/bridge_host.sv tb/tb_top.sv
NETLIST_HEADERS := tb/host.svh tb/bench.svh tb/tests.svh

NETLIST_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NETLIST_JOBS) \
                 --x-assign unique --x-initial unique -Itb -I$(YOSYS_SHARE)/ecp5 -CFLAGS $(NETLIST_CFLAGS) \
                 --top-module tb_top

.PHONY: netlist netlist-build netlist-smoke netlist-fault

# the netlist that the place and route reads, as verilog
netlist: $(NETLIST_DIR)/oropendola_top.v

$(NETLIST_DIR)/oropendola_top.v: $(FPGA_DIR)/synth.json
	@mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<; write_verilog -noattr $@.partial" >/dev/null 2>&1 \
	    || { tail -n 20 $(NETLIST_DIR)/write.log; exit 1; }
	mv $@.partial $@

$(NETLIST_DIR)/obj/Vtb_top: $(NETLIST_DIR)/oropendola_top.v $(NETLIST_CELLS) $(NETLIST_TB) $(NETLIST_HEADERS)
	verilator $(NETLIST_FLAGS) -Mdir $(NETLIST_DIR)/obj $(NETLIST_CELLS) -v $(NETLIST_LIBRARY) $< $(NETLIST_TB) \
	    >$(NETLIST_DIR)/build.log 2>&1 || { grep -E '%Error' $(NETLIST_DIR)/build.log | head -n 30; exit 1; }

netlist-build: $(NETLIST_DIR)/obj/Vtb_top

netlist-smoke: cases
	@if ! $(MAKE) --no-print-directory netlist-build; then \
	    echo "FAIL $(NETLIST_TEST): the netlist testbench did not build"; exit 1; fi
	python3 tb/run_tests.py --binary $(NETLIST_DIR)/obj/Vtb_top --log-dir $(NETLIST_DIR)/logs --jobs 1 \
	    --timeout $(NETLIST_TIMEOUT) --plusarg +cases=$(BUILD)/cases $(NETLIST_TEST)

# one lut of the output scaler inverted: the same test must fail on the volume
NETLIST_FAULT_DIR := $(NETLIST_DIR)/fault

$(NETLIST_FAULT_DIR)/oropendola_top.v: $(NETLIST_DIR)/oropendola_top.v tb/netlist/plant_fault.py
	@mkdir -p $(NETLIST_FAULT_DIR)
	python3 tb/netlist/plant_fault.py $< $@ >$(NETLIST_FAULT_DIR)/planted.txt
	@cat $(NETLIST_FAULT_DIR)/planted.txt

$(NETLIST_FAULT_DIR)/obj/Vtb_top: $(NETLIST_FAULT_DIR)/oropendola_top.v $(NETLIST_CELLS) $(NETLIST_TB) $(NETLIST_HEADERS)
	verilator $(NETLIST_FLAGS) -Mdir $(NETLIST_FAULT_DIR)/obj $(NETLIST_CELLS) -v $(NETLIST_LIBRARY) $< $(NETLIST_TB) \
	    >$(NETLIST_FAULT_DIR)/build.log 2>&1 || { grep -E '%Error' $(NETLIST_FAULT_DIR)/build.log | head -n 30; exit 1; }

netlist-fault: cases $(NETLIST_FAULT_DIR)/obj/Vtb_top
	@python3 tb/run_tests.py --binary $(NETLIST_FAULT_DIR)/obj/Vtb_top --log-dir $(NETLIST_FAULT_DIR)/logs --jobs 1 \
	    --timeout $(NETLIST_TIMEOUT) --plusarg +cases=$(BUILD)/cases $(NETLIST_TEST); \
	if grep -q 'volume words differ from the model' $(NETLIST_FAULT_DIR)/logs/$(NETLIST_TEST).log; then \
	    echo "PASS planted fault caught by the volume compare"; \
	else echo "FAIL planted fault not caught by the volume compare"; exit 1; fi
