# Full-size runs outside CI

FULL_SEEDS ?= 1 2 3 4
FULL_DIR := $(BUILD)/full$(if $(FLOORPLAN),-floorplan)

.PHONY: full seeds seed-% growth

FULL_JOBS ?= 6
FULL_RING_CASES ?= cine_ring_wrap
FULL_LEAVE_OUT ?=

# The release set: every full-size case, the four-state run, coverage merged over the CI and full-size cases,
# the netlist smoke test, place and route on every seed judged together, the placement picture and the
# bitstream, side by side as scripts/run_checks.py orders them. It does not stop at a failure, ends with one
# line of passed and failed counts, and fails if any check failed or did not run. The whole output of every
# check is kept in $(BUILD)/full-logs.
full:
	$(PYTHON) scripts/run_checks.py --set full --jobs $(FULL_JOBS) --ring "$(FULL_RING_CASES)" --leave-out "$(FULL_LEAVE_OUT)" --log-dir $(BUILD)/full-logs

# Place and route every seed side by side, then judge them together
seeds: $(NETLIST)
	@mkdir -p $(FULL_DIR)
	$(MAKE) --no-print-directory -j $(words $(FULL_SEEDS)) $(FULL_SEEDS:%=seed-%)
	$(PYTHON) scripts/judge_seeds.py --committed 1 $(foreach seed,$(FULL_SEEDS),--run $(seed)=$(FULL_DIR)/seed-$(seed).txt)

seed-%: $(NETLIST)
	-$(MAKE) --no-print-directory pnr SEED=$* > $(FULL_DIR)/seed-$*.log 2>&1
	-$(MAKE) --no-print-directory timing SEED=$* > $(FULL_DIR)/seed-$*.txt 2>&1

# Every unit within 110% of its release 1.0 LUTs, EBRs and multipliers. The self-test first shows the
# check failing on a baseline cut to 80% and on a unit missing from it.
GROWTH_BASELINE := tests/cases/flow/unit_baseline.tsv

growth: $(UNITS_DIR)/stat.txt
	$(PYTHON) scripts/check_growth.py $(UNITS_DIR)/stat.txt --baseline $(GROWTH_BASELINE) --self-test
