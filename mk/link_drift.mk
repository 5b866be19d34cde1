# Link edge drift: the drift case beyond its tolerance, where it must fail, and the bisection of the tolerance

.PHONY: link-drift link-drift-bisect

LINK_DRIFT_CASE ?= link_drift_400
LINK_DRIFT_POINTS ?= 900,-900
LINK_DRIFT_BISECT ?= --eyes budget,model --low 400 --high 1800
LINK_DRIFT_RUNNER = $(PYTHON) scripts/link_drift.py --simulator $(SIM_DIR)/verilator/Vstraiten_tb \
	--cases-dir $(SIM_CASES_DIR) --case $(LINK_DRIFT_CASE) --jobs $(SIM_JOBS) --seed $(SIM_SEED) --timeout $(SIM_CASE_TIMEOUT)

link-drift: $(BUILD)/cases/$(LINK_DRIFT_CASE)/expect.txt
	-@$(MAKE) --no-print-directory $(SIM_DIR)/verilator/Vstraiten_tb
	$(LINK_DRIFT_RUNNER) --out-dir $(SIM_DIR)/link-drift --points $(LINK_DRIFT_POINTS)

link-drift-bisect: $(BUILD)/cases/$(LINK_DRIFT_CASE)/expect.txt
	-@$(MAKE) --no-print-directory $(SIM_DIR)/verilator/Vstraiten_tb
	$(LINK_DRIFT_RUNNER) --out-dir $(SIM_DIR)/link-drift-bisect --bisect $(LINK_DRIFT_BISECT)
