# The case generator and the pin check go first, because the model library and the port list they
# build are shared by later checks. Four checks run at a time in list order, so the longest start
# first, and the planted faults start once the unit benches have freed their slots.
CI_CHECKS = cases pin-check -- \
            sim-test engine-core-unit-test link-unit-test sdram-unit-test \
            release-selftest \
            model-test zero-shift-check zero-shift-check-planted pin-check-negative pin-plan-check \
            pin-plan-check-negative \
            standin-check fpga-check-selftest sim-4state sim-sdram-check sim-lint engine-unit-test \
            bridge-tx-checks lib-fifo-gray-fault pack mutants rate-build -- \
            unused-pins unused-pins-negative

.PHONY: ci
# one seed of the engine bench in CI, the other two stay with the unit's own target
ci:
	ENGINE_CORE_SEEDS=1 SIM_JOBS=8 scripts/run_checks.sh $(CI_CHECKS)

.PHONY: mutants
mutants:
	python3 scripts/mutants.py run --build $(BUILD)

# the lpf against the pin tables of the pin and bank plan, and a moved pin that must be caught
.PHONY: pin-plan-check pin-plan-check-negative
pin-plan-check:
	python3 scripts/check_pin_plan.py --plan doc/pinout.rst --lpf constraints/oropendola.lpf

pin-plan-check-negative:
	@mkdir -p $(BUILD)/checks
	sed 's/"sd_cke" SITE "L18"/"sd_cke" SITE "L20"/' constraints/oropendola.lpf >$(BUILD)/checks/moved_pin.lpf
	@if python3 scripts/check_pin_plan.py --plan doc/pinout.rst --lpf $(BUILD)/checks/moved_pin.lpf; then \
	    echo "FAIL a moved sd_cke pin passed the pin plan check"; exit 1; fi
	@echo "PASS a moved sd_cke pin was caught"
