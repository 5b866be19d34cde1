# Checks run by CI

.PHONY: test lint model-test planted

# Run six cases and four planted rows at a time
CI_SIM_JOBS ?= 6
CI_PLANTED_JOBS ?= 4

test:
	SIM_JOBS=$(CI_SIM_JOBS) PLANTED_JOBS=$(CI_PLANTED_JOBS) $(PYTHON) scripts/run_checks.py

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Wno-DECLFILENAME -f rtl/files.f --top-module straiten_top \
		> $(BUILD)/lint/lint.log 2>&1 || { cat $(BUILD)/lint/lint.log; exit 1; }
	@echo "lint clean"

model-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q model/tests
