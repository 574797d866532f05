ENGINE_CORE_DIR := $(BUILD)/engine_core

ENGINE_CORE_RTL := rtl/engine/engine_pkg.sv rtl/engine/seed_table.sv rtl/engine/column_math.sv \
                   rtl/engine/term_store.sv rtl/engine/window_bound.sv rtl/engine/fetch_engine.sv \
                   rtl/engine/window_broadcast.sv rtl/engine/engine_seq.sv rtl/lib/crc32_word.sv rtl/engine/output_scaler.sv \
                   rtl/engine/writeback.sv rtl/engine/engine_core.sv

# lanes and accumulators, replaceable by behavioural models for a run without them
ENGINE_CORE_LANES ?= rtl/engine/coord_unit.sv rtl/engine/gather_unit.sv rtl/engine/lane.sv \
                     rtl/engine/acc_tree.sv

ENGINE_CORE_TB := tb/unit/engine_core_tb.sv
ENGINE_CORE_SCALER := rtl/lib/crc32_word.sv rtl/engine/output_scaler.sv rtl/engine/writeback.sv tb/unit/engine_core_scaler_tb.sv
ENGINE_CORE_INCLUDE := tb/unit/volume_compare.svh
ENGINE_CORE_SEEDS ?= 1 2 3

.PHONY: engine-core-lint engine-core-unit-test FORCE

engine-core-lint:
	@for file in $(ENGINE_CORE_RTL) $(ENGINE_CORE_LANES); do \
	    [ -f $$file ] || { echo "engine-core-lint: missing $$file"; exit 1; }; done
	verilator --lint-only -Wall --top-module engine_core $(ENGINE_CORE_RTL) $(ENGINE_CORE_LANES)

# rebuilt whenever the source list changes, for example to behavioural lanes and back
$(ENGINE_CORE_DIR)/sim/sources: FORCE
	@mkdir -p $(@D)
	@echo "$(ENGINE_CORE_RTL) $(ENGINE_CORE_LANES) $(ENGINE_CORE_TB)" | cmp -s - $@ \
	    || echo "$(ENGINE_CORE_RTL) $(ENGINE_CORE_LANES) $(ENGINE_CORE_TB)" >$@

$(ENGINE_CORE_DIR)/sim/engine_core_tb: $(ENGINE_CORE_RTL) $(ENGINE_CORE_LANES) $(ENGINE_CORE_TB) $(ENGINE_CORE_INCLUDE) \
                                      $(ENGINE_CORE_DIR)/sim/sources
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 -CFLAGS -O1 -Itb/unit --top-module engine_core_tb \
	    -Mdir $(ENGINE_CORE_DIR)/sim/obj -o ../engine_core_tb $(filter %.sv,$^) >$(ENGINE_CORE_DIR)/sim/build.log 2>&1 \
	    || { tail -n 30 $(ENGINE_CORE_DIR)/sim/build.log; exit 1; }

$(ENGINE_CORE_DIR)/scaler/engine_core_scaler_tb: $(ENGINE_CORE_SCALER) $(ENGINE_CORE_INCLUDE)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 -CFLAGS -O1 -Itb/unit --top-module engine_core_scaler_tb \
	    -Mdir $(@D)/obj -o ../engine_core_scaler_tb $(filter %.sv,$^) >$(@D)/build.log 2>&1 \
	    || { tail -n 30 $(@D)/build.log; exit 1; }

# the scaler against a reference without rounding must fail, and the run with a flipped expected
# word likewise, or the compares prove nothing
engine-core-unit-test: $(ENGINE_CORE_DIR)/sim/engine_core_tb $(ENGINE_CORE_DIR)/scaler/engine_core_scaler_tb cases
	@$(ENGINE_CORE_DIR)/scaler/engine_core_scaler_tb +floor >$(ENGINE_CORE_DIR)/scaler/negative.log 2>&1; status=$$?; \
	    if [ $$status != 0 ] && grep -q '^FAIL  smoke case scale: scaled words' $(ENGINE_CORE_DIR)/scaler/negative.log; \
	    then echo "negative scaler run: rounding dropped from the reference, caught"; \
	    else echo "engine-core-unit-test: the scaler compare did not catch a wrong reference"; exit 1; fi
	@echo "output scaler"; $(ENGINE_CORE_DIR)/scaler/engine_core_scaler_tb >$(ENGINE_CORE_DIR)/scaler/run.log 2>&1; \
	    grep -E '^(pass|FAIL)|passed, ' $(ENGINE_CORE_DIR)/scaler/run.log; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $(ENGINE_CORE_DIR)/scaler/run.log
	@$< +smoke=$(BUILD)/cases/smoke +flip=1000 >$(ENGINE_CORE_DIR)/sim/negative.log 2>&1; status=$$?; \
	    if [ $$status != 0 ] && grep -q '^FAIL  smoke with a flipped expected word' $(ENGINE_CORE_DIR)/sim/negative.log; \
	    then echo "negative run: flipped expected word caught"; \
	    else echo "engine-core-unit-test: a corrupted expected volume was not caught"; \
	         tail -n 20 $(ENGINE_CORE_DIR)/sim/negative.log; exit 1; fi
	@args="+smoke=$(BUILD)/cases/smoke"; index=0; \
	    for name in $(filter-out smoke,$(CASE_NAMES)); do \
	        args="$$args +case$$index=$(BUILD)/cases/$$name"; index=$$((index + 1)); done; \
	    status=0; for seed in $(ENGINE_CORE_SEEDS); do \
	        $< +verilator+seed+$$seed $$args >$(ENGINE_CORE_DIR)/sim/run$$seed.log 2>&1; \
	        echo "seed $$seed"; grep -E '^(pass|FAIL|  )|passed, ' $(ENGINE_CORE_DIR)/sim/run$$seed.log; \
	        grep -qE '^[0-9]+ passed, 0 failed$$' $(ENGINE_CORE_DIR)/sim/run$$seed.log || status=1; \
	    done; exit $$status

# out of context with register shells in place of the lanes and the accumulator tree; the whole
# engine with its lanes is make ooc UNIT=engine_core
ENGINE_CORE_OOC := $(ENGINE_CORE_DIR)/ooc
ENGINE_CORE_SEED ?= 1

.PHONY: engine-core-ooc-shell
engine-core-ooc-shell:
	@mkdir -p $(ENGINE_CORE_OOC)
	@yosys -q -l $(ENGINE_CORE_OOC)/synth.log -p "read_slang $(ENGINE_CORE_RTL) tb/unit/engine_core_shells.sv \
	    --top engine_core; synth_ecp5 -top engine_core -abc9 -json $(ENGINE_CORE_OOC)/synth.json; \
	    tee -q -o $(ENGINE_CORE_OOC)/utilization.txt stat" >/dev/null 2>&1 \
	    || { tail -n 30 $(ENGINE_CORE_OOC)/synth.log; exit 1; }
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 133 --placer static --threads 1 \
	    --seed $(ENGINE_CORE_SEED) --json $(ENGINE_CORE_OOC)/synth.json --report $(ENGINE_CORE_OOC)/report.json \
	    --detailed-timing-report -q -l $(ENGINE_CORE_OOC)/nextpnr.log >/dev/null 2>&1; \
	    echo $$? >$(ENGINE_CORE_OOC)/nextpnr.rc
	@python3 scripts/pnr_report.py --ooc --freq 133 $(ENGINE_CORE_OOC)
