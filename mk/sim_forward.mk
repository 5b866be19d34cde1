# Forwarding checks of the top-level testbench

FORWARD_CASE := forward_next_set_hold
FORWARD_BAD_DIR := $(SIM_DIR)/forward-bad
FORWARD_BAD_CASE := forward_spaced
FORWARD_BAD_LOG := $(FORWARD_BAD_DIR)/runs/$(FORWARD_BAD_CASE)/sim.log

.PHONY: forward-bad forward-pairs

# Run the forwarding case with the default set period of short sets, which leaves no next-set hold and so no
# forwarding. It passes only if the case fails, and on the forwarding floor alone.
forward-bad: tests/cases/$(FORWARD_CASE).json $(MODEL_SOURCES)
	-@$(MAKE) --no-print-directory $(SIM_DIR)/verilator/Vstraiten_tb
	rm -rf $(FORWARD_BAD_DIR) && mkdir -p $(FORWARD_BAD_DIR)
	$(PYTHON) -c 'import json, sys; case = json.load(open(sys.argv[1])); del case["set_period_us"]; \
		case["name"] = sys.argv[2]; json.dump(case, open(sys.argv[3], "w"), indent=1)' \
		tests/cases/$(FORWARD_CASE).json $(FORWARD_BAD_CASE) $(FORWARD_BAD_DIR)/$(FORWARD_BAD_CASE).json
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONPATH=model $(PYTHON) -m straiten_model.cases \
		--case $(FORWARD_BAD_DIR)/$(FORWARD_BAD_CASE).json --out $(FORWARD_BAD_DIR)/cases/$(FORWARD_BAD_CASE)
	-$(SIM_RUNNER) --simulator $(SIM_DIR)/verilator/Vstraiten_tb --cases-dir $(FORWARD_BAD_DIR)/cases \
		--out-dir $(FORWARD_BAD_DIR)/runs --timeout $(SIM_CASE_TIMEOUT) $(FORWARD_BAD_CASE)
	@grep -E "^CASE $(FORWARD_BAD_CASE) FAIL at [0-9.]+ us: 1 errors, first: forwarding: operands from WR 0, RT 0, LT 0," \
		$(FORWARD_BAD_LOG) || { echo "forward-bad: $(FORWARD_BAD_CASE) did not fail on the forwarding floor alone"; exit 1; }
	@echo "forward-bad: the case without a hold failed on its forwarding floor"

# Log every bank grant of one case in a build with tb/grant_log.sv bound into the banks, and find the forwarding
# pairs in the log, which must give the testbench's own counts
FORWARD_PAIRS_CASE ?= $(FORWARD_CASE)
FORWARD_PAIRS_DIR := $(SIM_DIR)/grant-runs

$(SIM_DIR)/grants/Vstraiten_tb: $(SIM_INPUTS) tb/grant_log.sv mk/sim_forward.mk
	@echo "sim: building the testbench with the grant log, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(SIM_VERILATOR) -Mdir $(@D) -o Vstraiten_tb $(SIM_TB_PACKAGE) -f $(SIM_RTL_LIST) $(SIM_TB_MODULES) tb/grant_log.sv \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }
	@echo "sim: grant log testbench built"

forward-pairs: $(SIM_CASES_DIR)/$(FORWARD_PAIRS_CASE)/expect.txt
	-@$(MAKE) --no-print-directory $(SIM_DIR)/grants/Vstraiten_tb
	rm -rf $(FORWARD_PAIRS_DIR)/$(FORWARD_PAIRS_CASE)
	$(SIM_RUNNER) --simulator $(SIM_DIR)/grants/Vstraiten_tb --cases-dir $(SIM_CASES_DIR) \
		--out-dir $(FORWARD_PAIRS_DIR) --timeout $(SIM_CASE_TIMEOUT) \
		--plusarg=+grant_log=$(abspath $(FORWARD_PAIRS_DIR)/$(FORWARD_PAIRS_CASE))/grants.txt $(FORWARD_PAIRS_CASE)
	$(PYTHON) tb/forward_pairs.py --log $(FORWARD_PAIRS_DIR)/$(FORWARD_PAIRS_CASE)/grants.txt \
		--sim-log $(FORWARD_PAIRS_DIR)/$(FORWARD_PAIRS_CASE)/sim.log
