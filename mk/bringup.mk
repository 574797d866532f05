# bring-up tests of the top-level testbench, their planted faults and bad inputs, and the full-size
# runs outside CI

BRINGUP_TESTS := bringup_phase_sweep_late bringup_phase_sweep_wrap bringup_delay_search \
                 bringup_delay_sweep_late bringup_delay_sweep_early bringup_trial_revert \
                 bringup_trial_revert_clock_stop bringup_interlock bringup_reset_keeps_settings \
                 bringup_frame_error_no_search bringup_delay_write_clock_stop bringup_memtest_resets \
                 bringup_memtest_stuck_dq bringup_memtest_open_address memtest_address_lines

.PHONY: bringup-test
bringup-test: cases
	@if ! $(MAKE) --no-print-directory sim-build; then \
	    for test in $(BRINGUP_TESTS); do echo "FAIL $$test: the testbench did not build"; done; \
	    echo "0 passed, $(words $(BRINGUP_TESTS)) failed"; exit 1; fi
	python3 tb/run_tests.py --binary $(SIM_OBJ)/Vtb_top --log-dir $(SIM_DIR)/bringup_logs --jobs $(SIM_JOBS) \
	    --timeout $(SIM_TIMEOUT) --plusarg +cases=$(BUILD)/cases $(BRINGUP_TESTS)

# Each test run with its own bad input (a board model or host step of the wrong kind), which it
# must fail; a test that passes on it, or no verdict, fails the target.
.PHONY: bringup-negative
bringup-negative: cases
	@$(MAKE) --no-print-directory sim-build
	-python3 tb/run_tests.py --binary $(SIM_OBJ)/Vtb_top --log-dir $(SIM_DIR)/bringup_bad_logs --jobs $(SIM_JOBS) \
	    --timeout $(SIM_TIMEOUT) --plusarg +cases=$(BUILD)/cases --plusarg +bringup_bad $(BRINGUP_TESTS) \
	    >$(SIM_DIR)/bringup_bad.txt
	@missed=0; for test in $(BRINGUP_TESTS); do \
	    line=$$(grep -E "^(PASS|FAIL) $$test[: ]" $(SIM_DIR)/bringup_bad.txt | head -n 1); \
	    case "$$line" in \
	        "FAIL $$test: no verdict"*|"FAIL $$test: timed out"*) echo "MISSED $$line"; missed=1;; \
	        FAIL*) echo "caught $$line";; \
	        *) echo "MISSED $$test passed its bad input"; missed=1;; \
	    esac; done; [ $$missed = 0 ]

# planted faults of the rtl, each built into its own testbench: the named test must fail
BRINGUP_PLANTS := PLANT_MEMTEST_MASK PLANT_TRIAL_NO_REVERT PLANT_MARK_RELEASED PLANT_HEADER_LATE
BRINGUP_PLANT_TEST_PLANT_MEMTEST_MASK := bringup_memtest_stuck_dq
BRINGUP_PLANT_TEST_PLANT_TRIAL_NO_REVERT := bringup_trial_revert
BRINGUP_PLANT_TEST_PLANT_MARK_RELEASED := bringup_phase_sweep_late
BRINGUP_PLANT_TEST_PLANT_HEADER_LATE := header_check_scan_buffer
BRINGUP_PLANT_DIR = $(SIM_DIR)/plant
# the late phase sweep takes about 25 minutes before its COMMIT shows the planted mark rule
BRINGUP_PLANT_TIMEOUT_PLANT_MARK_RELEASED := 3600

.PHONY: bringup-plants $(BRINGUP_PLANTS:%=bringup-plant-%)
bringup-plants: $(BRINGUP_PLANTS:%=bringup-plant-%)

$(BRINGUP_PLANTS:%=bringup-plant-%): bringup-plant-%: cases
	@mkdir -p $(BRINGUP_PLANT_DIR)/$*
	$(MAKE) --no-print-directory SIM_DIR=$(BRINGUP_PLANT_DIR)/$* SIM_OBJ=$(BRINGUP_PLANT_DIR)/$*/obj \
	    SIM_OPT='$(SIM_OPT) +define+$*' sim-build
	@timeout $(or $(BRINGUP_PLANT_TIMEOUT_$*),$(SIM_TIMEOUT)) $(BRINGUP_PLANT_DIR)/$*/obj/Vtb_top +test=$(BRINGUP_PLANT_TEST_$*) \
	    +cases=$(BUILD)/cases >$(BRINGUP_PLANT_DIR)/$*/test.log 2>&1; \
	if grep -q '^PASS' $(BRINGUP_PLANT_DIR)/$*/test.log; then \
	    echo "FAIL $*: $(BRINGUP_PLANT_TEST_$*) passed with the fault planted"; exit 1; fi; \
	if ! grep -q '^FAIL' $(BRINGUP_PLANT_DIR)/$*/test.log; then \
	    echo "FAIL $*: $(BRINGUP_PLANT_TEST_$*) gave no verdict"; exit 1; fi; \
	grep -m 1 '^FAIL' $(BRINGUP_PLANT_DIR)/$*/test.log; \
	echo "PASS $*: caught by $(BRINGUP_PLANT_TEST_$*)"

# Full size. The whole 128 MB memory test at the card's top level, the phase sweep over all 32
# positions with range tests on the board models, and the delay sweep over all 128 values. Each
# prints its result or windows and its wall time.
FULL_BRINGUP_DIR := $(BUILD)/bringup_full
PHASE_SWEEP_BOARDS ?= nominal read_late wrap
DELAY_SWEEP_BOARDS ?= nominal early late

.PHONY: memtest-full phase-sweep-full delay-sweep-full
# The whole-memory test has a testbench build of its own, so that the sweeps can build and run
# beside it in one build folder.
FULL_MEMTEST_DIR := $(FULL_BRINGUP_DIR)/memtest

memtest-full: cases
	@$(MAKE) --no-print-directory SIM_DIR=$(FULL_MEMTEST_DIR) SIM_OBJ=$(FULL_MEMTEST_DIR)/obj sim-build
	@mkdir -p $(FULL_BRINGUP_DIR)
	@started=$$(date +%s); \
	$(FULL_MEMTEST_DIR)/obj/Vtb_top +test=memtest_full +cases=$(BUILD)/cases +limit_us=4000000 \
	    >$(FULL_BRINGUP_DIR)/memtest_full.log 2>&1; status=$$?; \
	grep -E '^memtest-full:|^(PASS|FAIL)' $(FULL_BRINGUP_DIR)/memtest_full.log; \
	echo "memtest-full: wall time $$(($$(date +%s) - started)) s"; \
	grep -q '^PASS memtest_full$$' $(FULL_BRINGUP_DIR)/memtest_full.log && [ $$status = 0 ]

phase-sweep-full: cases
	@$(MAKE) --no-print-directory sim-build
	@mkdir -p $(FULL_BRINGUP_DIR)
	@failed=0; for board in $(PHASE_SWEEP_BOARDS); do \
	    started=$$(date +%s); \
	    $(SIM_OBJ)/Vtb_top +test=phase_sweep_full +board=$$board +cases=$(BUILD)/cases +limit_us=1000000 \
	        >$(FULL_BRINGUP_DIR)/phase_sweep_$$board.log 2>&1 || failed=1; \
	    grep -E 'phase sweep from|phase window|^phase-sweep-full:|^(PASS|FAIL)' $(FULL_BRINGUP_DIR)/phase_sweep_$$board.log; \
	    grep -q '^PASS' $(FULL_BRINGUP_DIR)/phase_sweep_$$board.log || failed=1; \
	    echo "phase-sweep-full: board $$board, wall time $$(($$(date +%s) - started)) s"; \
	done; [ $$failed = 0 ]

delay-sweep-full: cases
	@$(MAKE) --no-print-directory sim-build
	@mkdir -p $(FULL_BRINGUP_DIR)
	@failed=0; for board in $(DELAY_SWEEP_BOARDS); do \
	    started=$$(date +%s); \
	    $(SIM_OBJ)/Vtb_top +test=delay_sweep_full +board=$$board +cases=$(BUILD)/cases +limit_us=2000000 \
	        >$(FULL_BRINGUP_DIR)/delay_sweep_$$board.log 2>&1 || failed=1; \
	    grep -E 'delay sweep, every|delay window|^delay-sweep-full:|^(PASS|FAIL)' $(FULL_BRINGUP_DIR)/delay_sweep_$$board.log; \
	    grep -q '^PASS' $(FULL_BRINGUP_DIR)/delay_sweep_$$board.log || failed=1; \
	    echo "delay-sweep-full: board $$board, wall time $$(($$(date +%s) - started)) s"; \
	done; [ $$failed = 0 ]
