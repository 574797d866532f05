SIM_DIR := $(BUILD)/tb
SIM_JOBS ?= 4
VERILATOR ?= verilator

# SIM_ROOT=$(SIM_DIR)/snapshot builds the design of the last commit, see sim-snapshot
SIM_ROOT ?= .
SIM_PACKAGES := $(sort $(shell find $(SIM_ROOT)/rtl -name '*_pkg.sv'))
SIM_RTL := $(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES),$(sort $(shell find $(SIM_ROOT)/rtl -name '*.sv')))
SIM_STANDIN := $(sort $(wildcard $(SIM_ROOT)/tb/standin/*.sv))
SIM_OBJ := $(SIM_DIR)/obj$(if $(filter .,$(SIM_ROOT)),,_snapshot)
SIM_COV_OBJ := $(SIM_DIR)/cov_obj$(if $(filter .,$(SIM_ROOT)),,_snapshot)
SIM_TB := tb/tb_pkg.sv tb/sdram_model.sv tb/bridge_host.sv tb/tb_top.sv
SIM_HEADERS := tb/host.svh tb/host_bringup.svh tb/bench.svh tb/tests.svh tb/tests_faults.svh tb/tests_full.svh \
               tb/tests_bringup.svh tb/tests_link.svh

SIM_OPT ?= -CFLAGS -O2
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
             --x-assign unique --x-initial unique -Itb +define+CARD_PROBES $(SIM_OPT) --top-module tb_top

# longest first, so that four workers finish together
SIM_CI_TESTS := release_behind_read commit_during_run start_before_release smoke_pacing_b \
                start_while_start_pending volume_write_during_engine_start smoke_pacing_a window_miss_count \
                ownership_refusals memory_lengths clock_stop_mid_write reset_each_domain reset_engine_mid_fetch \
                reset_engine_with_sdram_reset reset_engine_during_sdram_reset reset_sdram_mid_fetch \
                clock_stop_twice_before_host_sync window_error_late clock_drift window_error geometry_error \
                geometry_error_r6_range geometry_error_out_mul_range \
                clock_stop_mid_read geometry_error_source_inside clock_stop_register resync_after_cut \
                partial_rewrite_keeps_mark clock_stop_after_write_header clock_stop_after_write_received \
                clock_stop_before_first_header stale_host_sync bridge_reset_mid_write commit_twice \
                write_sdram_reset_mid_write write_failed_then_stop read_sdram_reset_mid_read \
                read_sdram_reset_before_data read_stop_before_trailer
SIM_CI_TESTS += reset_engine_mid_writeback start_during_sdram_reset start_pending_across_sdram_reset
SIM_CI_TESTS := shift_commit_during_run shift_rule_edges $(SIM_CI_TESTS) shift_calibration_pacing_b \
                shift_reset_engine_mid_fetch shift_off_detector shift_calibration_pacing_a
SIM_CI_TESTS := checksum_after_next_start stream_readback_pacing_b $(SIM_CI_TESTS) \
                frame_error_header frame_error_address frame_error_register_data frame_error_payload_stop \
                stream_readback_pacing_a lost_dma_completion lost_payload_word lost_read_word \
                window_read_lost_engine_reset malformed_writeback_full run_start_after_error volume_checksum_mismatch link_timeout_twice \
                host_pause_mid_read host_pause_mid_write clock_stop_completion_owed stream_mode_switch \
                stream_order_error engine_reset_during_sdram_reset engine_reset_during_init frame_error_crc \
                frame_error_response frame_error_event_crc
SIM_CI_TESTS := header_check_held_volume bringup_interlock link_bound_command_not_taken header_check_scan_buffer \
                bringup_trial_revert bringup_delay_search bringup_reset_keeps_settings bad_frame_header_bit_error \
                engine_bound_twice $(SIM_CI_TESTS) frame_error_event_e0 frame_error_event_e2 link_bound_completion_taken \
                bringup_frame_error_no_search bringup_memtest_resets memtest_address_lines bringup_memtest_stuck_dq \
                bringup_memtest_open_address bringup_trial_revert_clock_stop bringup_delay_write_clock_stop \
                link_seq_after_bad_frame_reset bridge_reset_before_bad_frame_sync
# the sweeps take 7 to 30 minutes each, so they run outside CI with make sim-long
SIM_LONG_TESTS := bringup_phase_sweep_late bringup_phase_sweep_wrap bringup_delay_sweep_late bringup_delay_sweep_early \
                  header_check_free_volume
# failing, listed in the known issues of the README, and kept out of CI until mended (none at present)
SIM_FAILING_TESTS :=
SIM_CI_TESTS := $(filter-out $(SIM_FAILING_TESTS),$(SIM_CI_TESTS))
SIM_TESTS ?= $(SIM_CI_TESTS)
SIM_TIMEOUT ?= 900

# full design
$(SIM_OBJ)/Vtb_top: $(SIM_RTL) $(SIM_STANDIN) $(SIM_TB) $(SIM_HEADERS)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_FLAGS) -Mdir $(SIM_OBJ) $(SIM_STANDIN) $(SIM_RTL) $(SIM_TB) \
	    >$(SIM_DIR)/build.log 2>&1 || { grep -E '%Error' $(SIM_DIR)/build.log | head -n 30; exit 1; }

# the committed rtl/ and stand-ins, away from edits in progress in a shared tree
.PHONY: sim-snapshot
sim-snapshot:
	rm -rf $(SIM_DIR)/snapshot && mkdir -p $(SIM_DIR)/snapshot
	git archive HEAD rtl tb/standin | tar -x -C $(SIM_DIR)/snapshot
	git rev-parse HEAD > $(SIM_DIR)/snapshot/commit

.PHONY: sim-build sim-test sim-run sim-long sim-failing
sim-build: $(SIM_OBJ)/Vtb_top

# a build or case failure fails every test
sim-test: cases
	@if ! $(MAKE) --no-print-directory sim-build; then \
	    for test in $(SIM_TESTS); do echo "FAIL $$test: the testbench did not build"; done; \
	    echo "0 passed, $(words $(SIM_TESTS)) failed"; exit 1; fi
	python3 tb/run_tests.py --binary $(SIM_OBJ)/Vtb_top --log-dir $(SIM_DIR)/logs --jobs $(SIM_JOBS) \
	    --timeout $(SIM_TIMEOUT) --plusarg +cases=$(BUILD)/cases $(SIM_TESTS)

# planted fault: the coordinate unit reads the fetch engine's live per-lane origin instead of the
# one latched at step_start, which shift_calibration_pacing_a must catch in the run's result
SHIFT_FAULT_DIR := $(SIM_DIR)/shift_fault
SHIFT_FAULT_FILE := rtl/engine/coord_unit.sv
SHIFT_FAULT_EDIT := s/\.u_origin *(u_origin_step)/.u_origin(u_origin)/; s/\.v_origin *(v_origin_step)/.v_origin(v_origin)/
SHIFT_FAULT_SEEN := \.[uv]_origin *([uv]_origin)
SHIFT_FAULT_TEST := shift_calibration_pacing_a

.PHONY: sim-shift-fault
sim-shift-fault: cases
	rm -rf $(SHIFT_FAULT_DIR) && mkdir -p $(SHIFT_FAULT_DIR)/src
	git archive HEAD rtl tb/standin | tar -x -C $(SHIFT_FAULT_DIR)/src
	sed -e '$(SHIFT_FAULT_EDIT)' $(SHIFT_FAULT_DIR)/src/$(SHIFT_FAULT_FILE) > $(SHIFT_FAULT_DIR)/fault.sv
	! cmp -s $(SHIFT_FAULT_DIR)/src/$(SHIFT_FAULT_FILE) $(SHIFT_FAULT_DIR)/fault.sv
	test $$(grep -c '$(SHIFT_FAULT_SEEN)' $(SHIFT_FAULT_DIR)/fault.sv) = 2
	mv $(SHIFT_FAULT_DIR)/fault.sv $(SHIFT_FAULT_DIR)/src/$(SHIFT_FAULT_FILE)
	$(MAKE) --no-print-directory SIM_ROOT=$(SHIFT_FAULT_DIR)/src SIM_OBJ=$(SHIFT_FAULT_DIR)/obj \
	    SIM_DIR=$(SHIFT_FAULT_DIR) sim-build
	@if ! timeout $(SIM_TIMEOUT) $(SHIFT_FAULT_DIR)/obj/Vtb_top +test=$(SHIFT_FAULT_TEST) +cases=$(BUILD)/cases \
	        > $(SHIFT_FAULT_DIR)/test.log 2>&1 || grep -q '^PASS' $(SHIFT_FAULT_DIR)/test.log; then \
	    echo "sim-shift-fault: the live origin passed $(SHIFT_FAULT_TEST) or the test did not run"; exit 1; fi
	@grep -E '^FAIL|ERROR' $(SHIFT_FAULT_DIR)/test.log | head -n 4
	@grep -qE 'ERROR .*(volume words differ from the model|WINDOW_MISS_COUNT is)' $(SHIFT_FAULT_DIR)/test.log \
	    || { echo "sim-shift-fault: the test failed, but not on the volume or the miss count"; exit 1; }
	@echo "sim-shift-fault: the live origin caught"

TEST ?= smoke_pacing_a
sim-run: cases sim-build
	$(SIM_OBJ)/Vtb_top +test=$(TEST) +cases=$(BUILD)/cases

# sdram model against its own violations
SDRAM_CHECK_CASES := none trcd trp tras trc trrd twr trfc tmrd closed_bank open_bank mode_open \
                     refresh_open cas_latency refresh_interval setup power_up init_order
SDRAM_CHECK_SOURCES := tb/tb_pkg.sv tb/sdram_model.sv tb/sdram_model_check.sv

$(SIM_DIR)/sdram_check/sdram_check: $(SDRAM_CHECK_SOURCES) $(SIM_HEADERS)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(SIM_JOBS) -Itb +define+TB_WITHOUT_CARD --top-module sdram_model_check \
	    -Mdir $(SIM_DIR)/sdram_check -o sdram_check $(SDRAM_CHECK_SOURCES) >$(SIM_DIR)/sdram_check.log 2>&1 \
	    || { tail -n 30 $(SIM_DIR)/sdram_check.log; exit 1; }

.PHONY: sim-sdram-check
sim-sdram-check: $(SIM_DIR)/sdram_check/sdram_check
	@passed=0; failed=0; \
	for violation in $(SDRAM_CHECK_CASES); do \
	    line=$$($< +violation=$$violation | grep -E '^(PASS|FAIL)' | head -n 1); \
	    [ -n "$$line" ] || line="FAIL sdram model, violation $$violation produced no verdict"; \
	    echo "$$line"; \
	    case "$$line" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# lint of the whole design, every warning on
.PHONY: sim-lint
sim-lint:
	$(VERILATOR) --lint-only -Wall --timing --top-module oropendola_top tb/lint_standin.vlt $(SIM_STANDIN) $(SIM_RTL)

# line coverage of rtl/ over the CI set
SIM_COV_DIR := $(SIM_DIR)/coverage

$(SIM_COV_OBJ)/Vtb_top: $(SIM_RTL) $(SIM_STANDIN) $(SIM_TB) $(SIM_HEADERS)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_FLAGS) --coverage-line -Mdir $(SIM_COV_OBJ) $(SIM_STANDIN) $(SIM_RTL) $(SIM_TB) \
	    >$(SIM_DIR)/cov_build.log 2>&1 || { grep -E '%Error' $(SIM_DIR)/cov_build.log | head -n 30; exit 1; }

.PHONY: sim-cov
sim-cov: cases $(SIM_COV_OBJ)/Vtb_top
	rm -rf $(SIM_COV_DIR) && mkdir -p $(SIM_COV_DIR)
	python3 tb/run_tests.py --binary $(SIM_COV_OBJ)/Vtb_top --log-dir $(SIM_COV_DIR) --jobs $(SIM_JOBS) \
	    --timeout $(SIM_TIMEOUT) --plusarg +cases=$(BUILD)/cases --coverage-dir $(SIM_COV_DIR) $(SIM_TESTS) \
	    || echo "some tests failed, their coverage is counted all the same"
	verilator_coverage --write-info $(SIM_COV_DIR)/merged.info $(SIM_COV_DIR)/*.dat
	python3 tb/coverage_summary.py --under rtl/ --target 90 $(SIM_COV_DIR)/merged.info

# four-state run of reset and a register read
.PHONY: sim-4state
sim-4state:
	@mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/tb_4state.vvp -s tb_4state $(SIM_STANDIN) $(SIM_RTL) tb/tb_4state.sv
	vvp -n $(SIM_DIR)/tb_4state.vvp | tee $(SIM_DIR)/tb_4state.log
	grep -q '^PASS' $(SIM_DIR)/tb_4state.log

sim-long:
	@$(MAKE) --no-print-directory sim-test SIM_TESTS="$(SIM_LONG_TESTS)" SIM_TIMEOUT=3600

sim-failing:
	@$(if $(strip $(SIM_FAILING_TESTS)),$(MAKE) --no-print-directory sim-test SIM_TESTS="$(SIM_FAILING_TESTS)",echo "sim-failing: no top-level test is listed as failing")
