# Planted bugs

PLANTED_TABLE ?= tests/planted/table.tsv
PLANTED_JOBS ?= 3

.PHONY: planted

# Show the flow and timing checks failing on bad input, then run the table
planted:
	$(PYTHON) scripts/check_flow.py --self-test
	$(PYTHON) scripts/check_timing.py --self-test
	$(PYTHON) scripts/worst_paths.py --self-test $(BUILD)/flow/paths-selftest
	$(PYTHON) scripts/plant.py run --table $(PLANTED_TABLE) --work $(BUILD)/planted --jobs $(PLANTED_JOBS)
