CI_CHECKS = model-test cases pin-check pin-check-negative -- \
            sim-lint engine-unit-test engine-core-unit-test sdram-unit-test link-unit-test sim-test pack -- \
            mutants

.PHONY: ci
ci:
	scripts/run_checks.sh $(CI_CHECKS)

.PHONY: mutants
mutants:
	python3 scripts/mutants.py run --build $(BUILD)
