# Reasons for the uncovered line blocks

COVERAGE_UNCOVERED ?= $(BUILD)/sim/coverage-uncovered.txt

.PHONY: coverage-reasons coverage-reasons-selftest

coverage-reasons:
	$(PYTHON) tb/coverage_reasons.py --uncovered $(COVERAGE_UNCOVERED) --table doc/verification.rst

coverage-reasons-selftest:
	$(PYTHON) tb/coverage_reasons.py --self-test --table doc/verification.rst
