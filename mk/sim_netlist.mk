# Smoke test of the synthesized netlist in the top-level testbench

NETLIST_SIM_DIR := $(SIM_DIR)/netlist
NETLIST_SIM_CASE ?= point_linear_n5
NETLIST_SIM_TIMEOUT ?= 14400
NETLIST_SIM_BUILD_JOBS ?= 3

# Compile the generated C++ without optimization. At -Os, GCC had not finished the three largest files of the
# flat netlist after 50 minutes, while at -O0 the largest takes about six.
NETLIST_SIM_OPT ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

# Yosys's ECP5 models, read where they are installed. NO_INCLUDES leaves out the Diamond wrappers, which the
# netlist does not use. tb/netlist_cells.sv is read first and stands in for the primitives that have no usable
# model there; Verilator keeps the first declaration of a module and warns (MODDUP) about the second, and the
# build fails if any other module is declared twice.
NETLIST_CELL_DIR := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETLIST_CELL_MODELS := $(NETLIST_CELL_DIR)/cells_sim.v
NETLIST_OVERRIDES := DP16KD TRELLIS_IO

.PHONY: sim-netlist sim-netlist-bad

# Write the flow's netlist as Verilog, keeping every ECP5 cell instance
$(NETLIST_SIM_DIR)/straiten_netlist.v: $(NETLIST)
	@mkdir -p $(@D)
	@echo "sim-netlist: writing $(NETLIST) as Verilog"
	yosys -q -l $(@D)/write.log -p "read_json $(NETLIST); delete t:\$$scopeinfo; rename $(TOP) straiten_netlist; \
		write_verilog -noattr $@.partial"
	mv $@.partial $@

# Shell with the top-level ports and the internal names that the testbench reads
$(NETLIST_SIM_DIR)/straiten_top_shell.sv: $(NETLIST) tb/netlist_shell.py $(SIM_TB_MODULES)
	@mkdir -p $(@D)
	$(PYTHON) tb/netlist_shell.py --netlist $(NETLIST) --top $(TOP) --out $@.partial --report $(@D)/probes.txt \
		$(SIM_TB_MODULES)
	mv $@.partial $@

$(NETLIST_SIM_DIR)/verilator/Vstraiten_tb: $(NETLIST_SIM_DIR)/straiten_netlist.v $(NETLIST_SIM_DIR)/straiten_top_shell.sv \
		tb/netlist_cells.sv $(SIM_TB_PACKAGE) $(SIM_TB_MODULES) mk/sim_netlist.mk
	@echo "sim-netlist: building the netlist testbench with Verilator, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f $(NETLIST_CELL_MODELS) || { echo "sim-netlist: $(NETLIST_CELL_MODELS) is missing"; exit 1; }
	@verilator --binary --timing --build-jobs $(NETLIST_SIM_BUILD_JOBS) --top-module straiten_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN +incdir+$(NETLIST_CELL_DIR) +define+NO_INCLUDES \
		$(foreach flag,$(NETLIST_SIM_OPT),-MAKEFLAGS $(flag)) \
		-Mdir $(@D) -o Vstraiten_tb $(SIM_TB_PACKAGE) tb/netlist_cells.sv $(NETLIST_CELL_MODELS) \
		$(NETLIST_SIM_DIR)/straiten_netlist.v $(NETLIST_SIM_DIR)/straiten_top_shell.sv $(SIM_TB_MODULES) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }
	@duplicates="$$(sed -n "s/.*Duplicate declaration of module: '\(.*\)'.*/\1/p" $(@D)/build.log | sort -u | xargs)"; \
		test "$$duplicates" = "$(sort $(NETLIST_OVERRIDES))" || { \
		echo "sim-netlist: modules declared twice: '$$duplicates', expected '$(sort $(NETLIST_OVERRIDES))'"; rm -f $@; exit 1; }
	@echo "sim-netlist: testbench built"

# A failed build still reaches the runner, which then counts the case as failed. The verdict is taken from the
# log, because the reset probe and the port monitors read signals that the shell may tie low.
sim-netlist: $(SIM_CASES_DIR)/$(NETLIST_SIM_CASE)/expect.txt
	-@$(MAKE) --no-print-directory $(NETLIST_SIM_DIR)/verilator/Vstraiten_tb
	-$(SIM_RUNNER) --simulator $(NETLIST_SIM_DIR)/verilator/Vstraiten_tb --cases-dir $(SIM_CASES_DIR) \
		--out-dir $(NETLIST_SIM_DIR)/runs --timeout $(NETLIST_SIM_TIMEOUT) $(NETLIST_SIM_CASE)
	$(PYTHON) tb/netlist_verdict.py --case $(NETLIST_SIM_CASE) $(NETLIST_SIM_DIR)/runs/$(NETLIST_SIM_CASE)/sim.log

# Run the same case against a copy whose first expected frame has one byte changed. It passes only if the
# case reaches a failing verdict and exactly that one byte differs.
NETLIST_BAD_DIR := $(NETLIST_SIM_DIR)/bad-cases
NETLIST_BAD_LOG := $(NETLIST_SIM_DIR)/bad-runs/$(NETLIST_SIM_CASE)/sim.log

sim-netlist-bad: $(SIM_CASES_DIR)/$(NETLIST_SIM_CASE)/expect.txt
	-@$(MAKE) --no-print-directory $(NETLIST_SIM_DIR)/verilator/Vstraiten_tb
	rm -rf $(NETLIST_BAD_DIR) $(NETLIST_SIM_DIR)/bad-runs && mkdir -p $(NETLIST_BAD_DIR)
	cp -r $(SIM_CASES_DIR)/$(NETLIST_SIM_CASE) $(NETLIST_BAD_DIR)/
	$(PYTHON) tb/corrupt_frame.py $(NETLIST_BAD_DIR)/$(NETLIST_SIM_CASE)
	-$(SIM_RUNNER) --simulator $(NETLIST_SIM_DIR)/verilator/Vstraiten_tb --cases-dir $(NETLIST_BAD_DIR) \
		--out-dir $(NETLIST_SIM_DIR)/bad-runs --timeout $(NETLIST_SIM_TIMEOUT) $(NETLIST_SIM_CASE)
	@grep -E "^CASE $(NETLIST_SIM_CASE) FAIL at" $(NETLIST_BAD_LOG) && grep -E ": 1 of [0-9]+ bytes differ" $(NETLIST_BAD_LOG) \
		|| { echo "sim-netlist-bad: no failing verdict on the one changed byte in $(NETLIST_BAD_LOG)"; exit 1; }
	@! $(PYTHON) tb/netlist_verdict.py --case $(NETLIST_SIM_CASE) $(NETLIST_BAD_LOG) \
		|| { echo "sim-netlist-bad: the netlist verdict passed the changed frame"; exit 1; }
	@echo "sim-netlist-bad: the changed frame was caught"
