SIM_DIR := $(BUILD)/tb
SIM_JOBS ?= 4
VERILATOR ?= verilator
VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -j $(SIM_JOBS) \
                   -CFLAGS -O1 --x-initial unique --x-assign unique

# sdram model against its own violations
SDRAM_CHECK_CASES := none trcd trp tras trc trrd twr trfc tmrd closed_bank open_bank mode_open \
                     refresh_open cas_latency refresh_interval setup power_up init_order
SDRAM_CHECK_SOURCES := tb/tb_pkg.sv tb/sdram_model.sv tb/sdram_model_check.sv

$(SIM_DIR)/sdram_check/sdram_check: $(SDRAM_CHECK_SOURCES)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary $(VERILATOR_FLAGS) --top-module sdram_model_check \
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
