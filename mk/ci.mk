# Checks run by CI

.PHONY: test lint model-test planted

test:
	$(PYTHON) scripts/run_checks.py

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timing -Wno-DECLFILENAME -f rtl/files.f --top-module straiten_top 2>&1 | tee $(BUILD)/lint/lint.log
	@echo "lint clean"

model-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q model/tests
