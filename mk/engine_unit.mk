ENGINE_UNIT_DIR := $(BUILD)/engine_lane/unit
ENGINE_UNIT_VECTORS := $(ENGINE_UNIT_DIR)/vectors

ENGINE_UNIT_RTL := rtl/engine/engine_pkg.sv rtl/engine/seed_table.sv rtl/engine/column_math.sv \
                   rtl/engine/coord_unit.sv rtl/engine/gather_unit.sv rtl/engine/lane.sv rtl/engine/acc_tree.sv
ENGINE_UNIT_BENCHES := column_math_tb lane_coord_tb lane_tb lane_acc_tree_tb

# model steps as case:tile:group, a first group, a last group with idle lanes, a second geometry
ENGINE_UNIT_STEPS := smoke:0:0 smoke:3:2 second_geometry:6:1

.PHONY: engine-unit-lint engine-unit-test

engine-unit-lint:
	@for top in column_math lane acc_tree; do \
	    verilator --lint-only --quiet -Wall --top-module $$top $(ENGINE_UNIT_RTL) || exit 1; \
	    echo "lint $$top: clean"; done

$(ENGINE_UNIT_BENCHES:%=$(ENGINE_UNIT_DIR)/%): $(ENGINE_UNIT_DIR)/%: tb/unit/%.sv $(ENGINE_UNIT_RTL)
	@mkdir -p $(ENGINE_UNIT_DIR)/obj_$*
	@verilator --binary --timing --timescale 1ns/1ps -Wall -j 2 -CFLAGS -O1 --top-module $* \
	    -Mdir $(ENGINE_UNIT_DIR)/obj_$* -o ../$* $(ENGINE_UNIT_RTL) $< >$(ENGINE_UNIT_DIR)/$*.build.log 2>&1 \
	    || { tail -n 30 $(ENGINE_UNIT_DIR)/$*.build.log; exit 1; }

# every run must end as listed, the three corrupted inputs with their own failure message
engine-unit-test: engine-unit-lint engine-reset-test $(ENGINE_UNIT_BENCHES:%=$(ENGINE_UNIT_DIR)/%) $(BUILD)/model/fdk_vectors
	@rm -rf $(ENGINE_UNIT_VECTORS) && mkdir -p $(ENGINE_UNIT_VECTORS)
	@$(BUILD)/model/fdk_vectors column $(ENGINE_UNIT_VECTORS)/column_math.hex 4096 1 >/dev/null
	@for step in $(ENGINE_UNIT_STEPS); do \
	    set -- $$(echo $$step | tr : ' '); \
	    $(BUILD)/model/fdk_vectors step tests/cases/$$1.cfg $(ENGINE_UNIT_VECTORS)/$$1_$$2_$$3 $$2 $$3 >/dev/null || exit 1; \
	done
	@awk 'NR == 100 { $$22 = ($$22 == "0") ? "1" : "0" } { print }' $(ENGINE_UNIT_VECTORS)/column_math.hex \
	    >$(ENGINE_UNIT_VECTORS)/column_math_bad.hex
	@cp -r $(ENGINE_UNIT_VECTORS)/smoke_3_2 $(ENGINE_UNIT_VECTORS)/smoke_3_2_bad
	@python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().split(); \
	    lines[5000] = '%07x' % (int(lines[5000], 16) ^ 1); open(path, 'w').write('\n'.join(lines) + '\n')" \
	    $(ENGINE_UNIT_VECTORS)/smoke_3_2_bad/contrib1.memh
	@passed=0; failed=0; \
	run() { expect=$$1; name=$$2; message=$$3; shift 3; \
	    "$$@" >$(ENGINE_UNIT_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$expect = pass ] && [ $$status = 0 ] && grep -qE '^[a-z_]+: [1-9][0-9]* passed, 0 failed$$' $(ENGINE_UNIT_DIR)/$$name.log; then \
	        echo "pass  $$name"; passed=$$((passed + 1)); \
	    elif [ $$expect = fail ] && [ $$status != 0 ] && grep -q "$$message" $(ENGINE_UNIT_DIR)/$$name.log; then \
	        echo "pass  $$name (rejected as it must be)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$name"; tail -n 12 $(ENGINE_UNIT_DIR)/$$name.log; failed=$$((failed + 1)); \
	    fi; }; \
	run pass column_math - $(ENGINE_UNIT_DIR)/column_math_tb +vectors=$(ENGINE_UNIT_VECTORS)/column_math.hex; \
	run pass coord_unit - $(ENGINE_UNIT_DIR)/lane_coord_tb; \
	for step in $(ENGINE_UNIT_STEPS); do \
	    name=$$(echo $$step | tr : _); \
	    run pass lane_$$name - $(ENGINE_UNIT_DIR)/lane_tb +step=$(ENGINE_UNIT_VECTORS)/$$name; \
	done; \
	run pass acc_tree - $(ENGINE_UNIT_DIR)/lane_acc_tree_tb +step=$(ENGINE_UNIT_VECTORS)/smoke_3_2; \
	run fail column_math_bad_vector "FAIL vector 99" \
	    $(ENGINE_UNIT_DIR)/column_math_tb +vectors=$(ENGINE_UNIT_VECTORS)/column_math_bad.hex; \
	run fail lane_bad_contribution "lane 1 has 2 wrong contributions" \
	    $(ENGINE_UNIT_DIR)/lane_tb +step=$(ENGINE_UNIT_VECTORS)/smoke_3_2_bad; \
	run fail lane_window_moved_too_little "lane 0 has [1-9][0-9]* wrong contributions" \
	    $(ENGINE_UNIT_DIR)/lane_tb +step=$(ENGINE_UNIT_VECTORS)/second_geometry_6_1 +shift_columns=2; \
	run fail acc_tree_rewound_address "reads inside a write window" \
	    $(ENGINE_UNIT_DIR)/lane_acc_tree_tb +step=$(ENGINE_UNIT_VECTORS)/smoke_3_2 +rewind_address; \
	echo "engine-unit-test: $$passed passed, $$failed failed"; [ $$failed = 0 ]

# the lane as yosys elaborates it, in gates with behavioural memories, against the same model steps
# (outside CI, the build takes about five minutes)
ENGINE_UNIT_NETLIST := $(ENGINE_UNIT_DIR)/netlist

.PHONY: engine-unit-netlist

engine-unit-netlist: $(BUILD)/model/fdk_vectors
	@mkdir -p $(ENGINE_UNIT_NETLIST) $(ENGINE_UNIT_VECTORS)
	@yosys -q -l $(ENGINE_UNIT_NETLIST)/yosys.log -p "read_slang $(filter-out rtl/engine/acc_tree.sv,$(ENGINE_UNIT_RTL)) --top lane; \
	    hierarchy -top lane; proc; flatten; opt; memory -nomap; opt; techmap; opt -fast; \
	    write_verilog -noattr $(ENGINE_UNIT_NETLIST)/lane.v" >/dev/null 2>&1 \
	    || { tail -n 30 $(ENGINE_UNIT_NETLIST)/yosys.log; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O1 \
	    --top-module lane_tb -Mdir $(ENGINE_UNIT_NETLIST)/obj -o ../lane_tb rtl/engine/engine_pkg.sv \
	    $(ENGINE_UNIT_NETLIST)/lane.v rtl/engine/acc_tree.sv tb/unit/lane_tb.sv >$(ENGINE_UNIT_NETLIST)/build.log 2>&1 \
	    || { tail -n 30 $(ENGINE_UNIT_NETLIST)/build.log; exit 1; }
	@passed=0; failed=0; \
	for step in $(ENGINE_UNIT_STEPS); do \
	    set -- $$(echo $$step | tr : ' '); name=$$1_$$2_$$3; \
	    [ -f $(ENGINE_UNIT_VECTORS)/$$name/acc_out.memh ] \
	        || $(BUILD)/model/fdk_vectors step tests/cases/$$1.cfg $(ENGINE_UNIT_VECTORS)/$$name $$2 $$3 >/dev/null; \
	    if $(ENGINE_UNIT_NETLIST)/lane_tb +step=$(ENGINE_UNIT_VECTORS)/$$name >$(ENGINE_UNIT_NETLIST)/$$name.log 2>&1 \
	        && grep -qE '^lane: [1-9][0-9]* passed, 0 failed$$' $(ENGINE_UNIT_NETLIST)/$$name.log; then \
	        echo "pass  netlist $$name"; passed=$$((passed + 1)); \
	    else echo "FAIL  netlist $$name"; tail -n 12 $(ENGINE_UNIT_NETLIST)/$$name.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "engine-unit-netlist: $$passed passed, $$failed failed"; [ $$failed = 0 ]

# engine reset and run-start waits against window reads in flight, with the card's reset control,
# crossings and sdram side, and two planted faults in reset_ctrl that the bench must catch
ENGINE_RESET_DIR := $(BUILD)/engine_reset
ENGINE_RESET_SOURCES := tb/unit/sdram_tb_pkg.sv tb/unit/sdram_part.sv tb/unit/engine_reset_tb.sv \
                        rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/xing_reset.sv rtl/lib/async_fifo.sv \
                        rtl/top/memory_crossings.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_window_port.sv \
                        rtl/sdram/sdram_writeback_port.sv rtl/sdram/sdram_dma_write.sv rtl/sdram/sdram_dma_read.sv \
                        rtl/sdram/sdram_memtest.sv rtl/sdram/sdram_subsystem.sv
ENGINE_RESET_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
                       --x-assign unique --x-initial unique --top-module engine_reset_tb

# planted faults: build name, sed edit of reset_ctrl, the check that must fail
ENGINE_RESET_FAULT_counts_init_edit := s/if (!sdram_settled || window_idle_ctrl/if (!sdram_ready || window_idle_ctrl/
ENGINE_RESET_FAULT_counts_init_check := engine reset in the power-up init, no bound
ENGINE_RESET_FAULT_no_sdram_reset_edit := s/if (sdram_reset || link_sdram_reset || bound_fire)/if (sdram_reset || link_sdram_reset)/
ENGINE_RESET_FAULT_no_sdram_reset_check := bound fires on a lost window read
ENGINE_RESET_FAULTS := counts_init no_sdram_reset

.PHONY: engine-reset-test engine-reset-negative

$(ENGINE_RESET_DIR)/good/Vengine_reset_tb: $(ENGINE_RESET_SOURCES) rtl/link/reset_ctrl.sv
	@mkdir -p $(ENGINE_RESET_DIR)
	@verilator $(ENGINE_RESET_VFLAGS) -Mdir $(ENGINE_RESET_DIR)/good -o Vengine_reset_tb $^ \
	    >$(ENGINE_RESET_DIR)/good.build.log 2>&1 || { tail -n 30 $(ENGINE_RESET_DIR)/good.build.log; exit 1; }

$(ENGINE_RESET_FAULTS:%=$(ENGINE_RESET_DIR)/%/Vengine_reset_tb): $(ENGINE_RESET_DIR)/%/Vengine_reset_tb: \
        $(ENGINE_RESET_SOURCES) rtl/link/reset_ctrl.sv
	@mkdir -p $(ENGINE_RESET_DIR)/$*_src
	@sed -e '$(ENGINE_RESET_FAULT_$*_edit)' rtl/link/reset_ctrl.sv >$(ENGINE_RESET_DIR)/$*_src/reset_ctrl.sv
	@! cmp -s rtl/link/reset_ctrl.sv $(ENGINE_RESET_DIR)/$*_src/reset_ctrl.sv \
	    || { echo "engine-reset-negative: the $* edit no longer matches reset_ctrl.sv"; exit 1; }
	@verilator $(ENGINE_RESET_VFLAGS) -Mdir $(ENGINE_RESET_DIR)/$* -o Vengine_reset_tb $(ENGINE_RESET_SOURCES) \
	    $(ENGINE_RESET_DIR)/$*_src/reset_ctrl.sv >$(ENGINE_RESET_DIR)/$*.build.log 2>&1 \
	    || { tail -n 30 $(ENGINE_RESET_DIR)/$*.build.log; exit 1; }

engine-reset-test: $(ENGINE_RESET_DIR)/good/Vengine_reset_tb engine-reset-negative
	@timeout 300 $< >$(ENGINE_RESET_DIR)/good.log 2>&1; status=$$?; grep -E '^(pass|FAIL) |passed' $(ENGINE_RESET_DIR)/good.log; \
	[ $$status = 0 ] && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(ENGINE_RESET_DIR)/good.log

engine-reset-negative: $(ENGINE_RESET_FAULTS:%=$(ENGINE_RESET_DIR)/%/Vengine_reset_tb)
	@failed=0; \
	for fault in $(ENGINE_RESET_FAULTS); do \
	    case $$fault in \
	        counts_init) check='$(ENGINE_RESET_FAULT_counts_init_check)';; \
	        no_sdram_reset) check='$(ENGINE_RESET_FAULT_no_sdram_reset_check)';; \
	    esac; \
	    if timeout 300 $(ENGINE_RESET_DIR)/$$fault/Vengine_reset_tb >$(ENGINE_RESET_DIR)/$$fault.log 2>&1; then \
	        echo "FAIL  $$fault passed the engine reset bench"; failed=1; \
	    elif grep -q "^FAIL  $$check" $(ENGINE_RESET_DIR)/$$fault.log; then \
	        grep "^FAIL  $$check" $(ENGINE_RESET_DIR)/$$fault.log; echo "pass  $$fault caught"; \
	    else \
	        echo "FAIL  $$fault failed without '$$check'"; tail -n 5 $(ENGINE_RESET_DIR)/$$fault.log; failed=1; \
	    fi; \
	done; \
	[ $$failed = 0 ]
