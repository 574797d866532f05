NETLIST_DIR := $(BUILD)/netlist
NETLIST_JOBS ?= 3
NETLIST_TEST ?= smoke_pacing_a shift_calibration_pacing_a frame_error_register_data memtest_address_lines
NETLIST_TIMEOUT ?= 10800
NETLIST_CFLAGS ?= -O1

# Verilator keeps the first definition of a module, so the cells named before the yosys library
# replace its own. Yosys installs DP16KD only as an empty black box and MULT18X18D only in
# cells_bb.v, and the pads, pll, delay and ddr cells take the stand-ins of the rtl testbench.
NETLIST_LIBRARY := $(YOSYS_SHARE)/ecp5/cells_sim.v
NETLIST_CELLS := tb/netlist/TRELLIS_IO.sv tb/netlist/DP16KD.sv tb/netlist/MULT18X18D.sv \
                 $(addprefix tb/standin/,BB.sv EHXPLLL.sv DELAYF.sv ODDRX1F.sv)
NETLIST_TB := tb/tb_pkg.sv tb/sdram_model.sv tb/bridge_host.sv $(NETLIST_DIR)/tb_top.sv
NETLIST_HEADERS := tb/host.svh tb/host_bringup.svh tb/bench.svh tb/tests.svh tb/tests_faults.svh tb/tests_full.svh \
                   tb/tests_bringup.svh tb/tests_link.svh

NETLIST_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NETLIST_JOBS) \
                 --x-assign unique --x-initial unique -Itb -I$(YOSYS_SHARE)/ecp5 -CFLAGS $(NETLIST_CFLAGS) \
                 --top-module tb_top

.PHONY: netlist netlist-build netlist-smoke netlist-fault

# synthesis netlist as verilog
netlist: $(NETLIST_DIR)/oropendola_top.v

$(NETLIST_DIR)/oropendola_top.v: $(FPGA_DIR)/synth.json
	@mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<; write_verilog -noattr $@.partial" >/dev/null 2>&1 \
	    || { tail -n 20 $(NETLIST_DIR)/write.log; exit 1; }
	mv $@.partial $@

# The monitors and forces of tb_top name signals inside card_core, which the flat netlist does not
# have, so they are cut from a copy. One left outside the cut fails the build here.
$(NETLIST_DIR)/tb_top.sv: tb/tb_top.sv
	@mkdir -p $(NETLIST_DIR)
	awk '/window miss injection/ {skip = 1} /^  int seed = 1;/ {skip = 0} !skip' $< >$@.partial
	@if grep -n 'dut\.' $@.partial; then \
	    echo "netlist testbench: tb_top still reaches inside the design at the lines above"; exit 1; fi
	mv $@.partial $@

# testbench on the netlist
$(NETLIST_DIR)/obj/Vtb_top: $(NETLIST_DIR)/oropendola_top.v $(NETLIST_CELLS) $(NETLIST_TB) $(NETLIST_HEADERS)
	verilator $(NETLIST_FLAGS) -Mdir $(NETLIST_DIR)/obj $(NETLIST_CELLS) -v $(NETLIST_LIBRARY) $< $(NETLIST_TB) \
	    >$(NETLIST_DIR)/build.log 2>&1 || { grep -E '%Error' $(NETLIST_DIR)/build.log | head -n 30; exit 1; }

netlist-build: $(NETLIST_DIR)/obj/Vtb_top

netlist-smoke: cases
	@if ! $(MAKE) --no-print-directory netlist-build; then \
	    for test in $(NETLIST_TEST); do echo "FAIL $$test: the netlist testbench did not build"; done; \
	    echo "0 passed, $(words $(NETLIST_TEST)) failed"; exit 1; fi
	python3 tb/run_tests.py --binary $(NETLIST_DIR)/obj/Vtb_top --log-dir $(NETLIST_DIR)/logs --jobs 2 \
	    --timeout $(NETLIST_TIMEOUT) --plusarg +cases=$(BUILD)/cases \
	    --plusarg +build_id=$$(cat $(FPGA_DIR)/build_id) $(NETLIST_TEST)

# planted fault: the lut of bit 3 of the scaled voxel inverted, which the volume compare must catch
NETLIST_FAULT_DIR := $(NETLIST_DIR)/fault

$(NETLIST_FAULT_DIR)/oropendola_top.v: $(NETLIST_DIR)/oropendola_top.v tb/netlist/plant_fault.py
	@mkdir -p $(NETLIST_FAULT_DIR)
	python3 tb/netlist/plant_fault.py $< $@.partial >$(NETLIST_FAULT_DIR)/planted.txt \
	    || { cat $(NETLIST_FAULT_DIR)/planted.txt; exit 1; }
	@cat $(NETLIST_FAULT_DIR)/planted.txt
	mv $@.partial $@

$(NETLIST_FAULT_DIR)/obj/Vtb_top: $(NETLIST_FAULT_DIR)/oropendola_top.v $(NETLIST_CELLS) $(NETLIST_TB) $(NETLIST_HEADERS)
	verilator $(NETLIST_FLAGS) -Mdir $(NETLIST_FAULT_DIR)/obj $(NETLIST_CELLS) -v $(NETLIST_LIBRARY) $< $(NETLIST_TB) \
	    >$(NETLIST_FAULT_DIR)/build.log 2>&1 || { grep -E '%Error' $(NETLIST_FAULT_DIR)/build.log | head -n 30; exit 1; }

netlist-fault: cases $(NETLIST_FAULT_DIR)/obj/Vtb_top
	@python3 tb/run_tests.py --binary $(NETLIST_FAULT_DIR)/obj/Vtb_top --log-dir $(NETLIST_FAULT_DIR)/logs --jobs 1 \
	    --timeout $(NETLIST_TIMEOUT) --plusarg +cases=$(BUILD)/cases $(NETLIST_TEST) \
	    | tee $(NETLIST_FAULT_DIR)/result.txt; \
	if grep -q '^FAIL $(NETLIST_TEST): .*volume words differ from the model' $(NETLIST_FAULT_DIR)/result.txt; then \
	    echo "PASS planted fault caught by the volume compare"; \
	else echo "FAIL planted fault not caught by the volume compare"; exit 1; fi
