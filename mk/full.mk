# Full-size runs outside CI

FULL_SEEDS ?= 1 2 3 4
FULL_DIR := $(BUILD)/full$(if $(FLOORPLAN),-floorplan)

.PHONY: full seeds seed-% later

# The full-size cases run on the coverage build, so that coverage merges them with its own cases
full: SIM_FULL_COVERAGE = 1
full: sim-full sim-icarus sim-netlist coverage seeds bit

# Place and route every seed side by side, then judge them together
seeds: $(NETLIST)
	@mkdir -p $(FULL_DIR)
	$(MAKE) --no-print-directory -j $(words $(FULL_SEEDS)) $(FULL_SEEDS:%=seed-%)
	$(PYTHON) scripts/judge_seeds.py --committed 1 $(foreach seed,$(FULL_SEEDS),--run $(seed)=$(FULL_DIR)/seed-$(seed).txt)

seed-%: $(NETLIST)
	-$(MAKE) --no-print-directory pnr SEED=$* > $(FULL_DIR)/seed-$*.log 2>&1
	-$(MAKE) --no-print-directory timing SEED=$* > $(FULL_DIR)/seed-$*.txt 2>&1

later:
	@echo "later: the depth-dependent weight variant is not built yet"
	@exit 1
