.PHONY: crossing-check fpga-check-selftest

crossing-check:
	@python3 scripts/crossing_check.py $(PNR_DIR)/seed$(FPGA_SEED)/routed.json $(PNR_DIR)/seed$(FPGA_SEED)/report.json

# the report, crossing and packing checks against good and bad inputs of their own
fpga-check-selftest:
	@python3 scripts/test_fpga_checks.py
