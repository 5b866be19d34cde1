# Top-level testbench builds and case runs

SIM_DIR := $(BUILD)/sim
SIM_CASES_DIR ?= $(BUILD)/cases
SIM_RTL_LIST ?= rtl/files.f
SIM_SEED ?= 1
SIM_JOBS ?= 2
SIM_CASE_TIMEOUT ?= 1200
SIM_FULL_TIMEOUT ?= 21600
SIM_PLUSARGS ?=
SIM_CASE_DEPS ?= cases-ci
SIM_FULL_DEPS ?= cases
SIM_COVERAGE_MIN ?= 90

# Case lists follow the suites of mk/model.mk, with fixed names if it defines none
SIM_CI_CASES ?= $(or $(MODEL_CI_CASES),point_linear_n5 speckle_convex_n9 pileup_group probe_swap \
	pa_midset link_stop_midset link_soft_reset core_reset_midset sdram_reset_drain \
	gap_reveals_new_set crc_error_midset)
SIM_FULL_CASES ?= $(or $(filter-out $(MODEL_CI_CASES),$(MODEL_CASES)),point_linear_n5_full \
	speckle_convex_n9_full speckle_linear_n11_full pa_at_set_end core_reset_after_set \
	core_reset_twice sdram_reset_pa pa_error_line60 pa_stop_line60 tilt_limit convex11_swap \
	cine_ring_wrap)
SIM_COVERAGE_CASES ?= $(SIM_CI_CASES)
SIM_FULL_COVERAGE ?= 0
SIM_FULL_BINARY = $(SIM_DIR)/$(if $(filter 1,$(SIM_FULL_COVERAGE)),coverage,verilator)/Vstraiten_tb
SIM_ICARUS_CASE ?= four_state_short
SIM_ICARUS_TIMEOUT ?= 2700
SIM_ICARUS_PLANT_US ?= 25
SIM_ICARUS_PLANT_STOP_US ?= 30

SIM_TB_PACKAGE := tb/tb_pkg.sv
SIM_TB_MODULES := tb/tb_clock.sv tb/link_model.sv tb/usb_bridge_model.sv tb/sdram_model.sv \
	tb/publish_checker.sv tb/port_monitor.sv tb/contention_meter.sv tb/port_monitors.sv tb/video_standin.sv tb/video_sink.sv tb/straiten_tb.sv
SIM_RTL_SOURCES := $(wildcard rtl/*/*.sv rtl/*/*.svh rtl/*/*.v \
	$(shell sed -e 's:#.*::' -e 's://.*::' $(SIM_RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]'))
SIM_INPUTS := $(SIM_TB_PACKAGE) $(SIM_TB_MODULES) $(SIM_RTL_SOURCES) $(wildcard $(SIM_RTL_LIST)) mk/sim.mk
SIM_RUNNER := $(PYTHON) tb/run_cases.py --seed $(SIM_SEED) --jobs $(SIM_JOBS) \
	$(foreach arg,$(SIM_PLUSARGS),--plusarg=$(arg))

SIM_BUILD_JOBS ?= 4
SIM_VERILATOR := verilator --binary --timing --build-jobs $(SIM_BUILD_JOBS) --top-module straiten_tb \
	--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

.PHONY: sim-build sim-ci sim-full sim-icarus sim-icarus-build coverage coverage-cases coverage-cases-any sim-selftest

# Verilator build, removed first so a failed build leaves no stale binary
$(SIM_DIR)/verilator/Vstraiten_tb: $(SIM_INPUTS)
	@echo "sim: building the testbench with Verilator, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f $(SIM_RTL_LIST) || { echo "sim: $(SIM_RTL_LIST) is missing"; exit 1; }
	@$(SIM_VERILATOR) -Mdir $(@D) -o Vstraiten_tb $(SIM_TB_PACKAGE) -f $(SIM_RTL_LIST) $(SIM_TB_MODULES) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }
	@echo "sim: testbench built"

sim-build: $(SIM_DIR)/verilator/Vstraiten_tb

# A failed build still reaches the runner, which then counts every case as failed
sim-ci: $(SIM_CASE_DEPS)
	-@$(MAKE) --no-print-directory $(SIM_DIR)/verilator/Vstraiten_tb
	$(SIM_RUNNER) --simulator $(SIM_DIR)/verilator/Vstraiten_tb --cases-dir $(SIM_CASES_DIR) \
		--out-dir $(SIM_DIR)/ci --timeout $(SIM_CASE_TIMEOUT) $(SIM_CI_CASES)

# With SIM_FULL_COVERAGE=1 the full-size cases run on the coverage build, so that coverage can merge them
sim-full: $(SIM_FULL_DEPS)
	-@$(MAKE) --no-print-directory $(SIM_FULL_BINARY)
	@rm -f $(SIM_FULL_CASES:%=$(SIM_DIR)/full/%/coverage.dat)
	$(SIM_RUNNER) $(if $(filter 1,$(SIM_FULL_COVERAGE)),--coverage) --simulator $(SIM_FULL_BINARY) \
		--cases-dir $(SIM_CASES_DIR) --out-dir $(SIM_DIR)/full --timeout $(SIM_FULL_TIMEOUT) $(SIM_FULL_CASES)

# Icarus build for the four-state check after reset.
# Only three kinds of message are known to be harmless, so any other line in the log fails the build:
# a wider sensitivity list, ignored unique qualifiers, and $$error inside always_ff.
ICARUS_HARMLESS := sorry: constant selects in always_\* processes are not fully supported|vvp.tgt sorry: Case unique/unique0 qualities are ignored|warning: System task [(][$$]error[)] cannot be synthesized in an always_ff process

$(SIM_DIR)/icarus/straiten_tb.vvp: $(SIM_INPUTS)
	@echo "sim: building the testbench with Icarus, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f $(SIM_RTL_LIST) || { echo "sim: $(SIM_RTL_LIST) is missing"; exit 1; }
	@{ echo "+timescale+1ns/1ps"; echo $(SIM_TB_PACKAGE); cat $(SIM_RTL_LIST); \
		for file in $(SIM_TB_MODULES); do echo $$file; done; } > $(@D)/sources.f
	@iverilog -g2012 -s straiten_tb -o $@ -c $(@D)/sources.f > $(@D)/build.log 2>&1 \
		|| { grep -Ev "$(ICARUS_HARMLESS)" $(@D)/build.log | tail -n 40; rm -f $@; exit 1; }
	@! grep -Ev "$(ICARUS_HARMLESS)" $(@D)/build.log || { echo "sim: unexpected Icarus messages"; rm -f $@; exit 1; }
	@echo "sim: testbench built"

# Icarus four-state run: a planted unknown must fail a short run, then the case runs to its end
ICARUS_VVP := $(SIM_DIR)/icarus/straiten_tb.vvp
ICARUS_PLANTED_LOG := $(SIM_DIR)/icarus-planted/sim.log

# The build alone, which CI runs so that a construct Icarus rejects is found before the release run
sim-icarus-build: $(ICARUS_VVP)

sim-icarus: $(BUILD)/cases/$(SIM_ICARUS_CASE)/expect.txt
	-@$(MAKE) --no-print-directory $(ICARUS_VVP)
	@test -f $(ICARUS_VVP) || { echo "sim-icarus: no Icarus build"; echo "0 passed, 1 failed"; exit 1; }
	@rm -rf $(dir $(ICARUS_PLANTED_LOG)) && mkdir -p $(dir $(ICARUS_PLANTED_LOG))
	@echo "sim-icarus: planted unknown on vid_de at $(SIM_ICARUS_PLANT_US) us, log $(ICARUS_PLANTED_LOG)"
	-@vvp -n $(ICARUS_VVP) +case=$(SIM_ICARUS_CASE) +case_dir=$(abspath $(SIM_CASES_DIR)/$(SIM_ICARUS_CASE)) \
		+plant_unknown_us=$(SIM_ICARUS_PLANT_US) +stop_after_us=$(SIM_ICARUS_PLANT_STOP_US) > $(ICARUS_PLANTED_LOG) 2>&1
	@grep -m 1 "pins: ERROR unknown level after reset: .* de x" $(ICARUS_PLANTED_LOG) \
		&& grep -q "^CASE $(SIM_ICARUS_CASE) FAIL" $(ICARUS_PLANTED_LOG) \
		|| { echo "sim-icarus: the planted unknown was not caught"; echo "0 passed, 1 failed"; exit 1; }
	@echo "sim-icarus: the planted unknown failed the run as it must"
	$(SIM_RUNNER) --simulator "vvp -n $(ICARUS_VVP)" --cases-dir $(SIM_CASES_DIR) \
		--out-dir $(SIM_DIR)/icarus-runs --timeout $(SIM_ICARUS_TIMEOUT) $(SIM_ICARUS_CASE)

# Line coverage of the RTL over the coverage cases
$(SIM_DIR)/coverage/Vstraiten_tb: $(SIM_INPUTS)
	@echo "sim: building the coverage testbench with Verilator, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f $(SIM_RTL_LIST) || { echo "sim: $(SIM_RTL_LIST) is missing"; exit 1; }
	@$(SIM_VERILATOR) --coverage-line -Mdir $(@D) -o Vstraiten_tb $(SIM_TB_PACKAGE) -f $(SIM_RTL_LIST) $(SIM_TB_MODULES) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }
	@echo "sim: coverage testbench built"

# Merge the full-size runs as well when they were made on the coverage build. Every expected coverage file
# must exist and be newer than that build, so a case that timed out or an older run fails the check.
SIM_COVERAGE_FILES = $(SIM_COVERAGE_CASES:%=$(SIM_DIR)/coverage-runs/%/coverage.dat) \
	$(if $(filter 1,$(SIM_FULL_COVERAGE)),$(SIM_FULL_CASES:%=$(SIM_DIR)/full/%/coverage.dat))

# The cases run first, unless SIM_COVERAGE_RUN=0 says that coverage-cases has run them already; their
# status file then carries the runner's verdict into the merge.
SIM_COVERAGE_RUN ?= 1

coverage-cases: $(SIM_CASE_DEPS)
	-@$(MAKE) --no-print-directory $(SIM_DIR)/coverage/Vstraiten_tb
	@rm -rf $(SIM_DIR)/coverage-runs && mkdir -p $(SIM_DIR)/coverage-runs
	$(SIM_RUNNER) --coverage --simulator $(SIM_DIR)/coverage/Vstraiten_tb --cases-dir $(SIM_CASES_DIR) \
		--out-dir $(SIM_DIR)/coverage-runs --timeout $(SIM_CASE_TIMEOUT) $(SIM_COVERAGE_CASES); \
	status=$$?; echo $$status > $(SIM_DIR)/coverage-runs/status; exit $$status

coverage: $(if $(filter 0,$(SIM_COVERAGE_RUN)),,coverage-cases-any)
	@rm -f $(SIM_DIR)/coverage.info $(SIM_DIR)/coverage-uncovered.txt
	@runs=$$(cat $(SIM_DIR)/coverage-runs/status 2>/dev/null || echo missing); \
	test "$$runs" = 0 || echo "coverage: the coverage cases did not all pass (runner status $$runs)"; \
	found=""; missing=0; \
	for file in $(SIM_COVERAGE_FILES); do \
		if test -s $$file -a $$file -nt $(SIM_DIR)/coverage/Vstraiten_tb; then found="$$found $$file"; \
		else echo "coverage: $$file is missing or older than the coverage build"; missing=1; fi; \
	done; \
	echo "coverage: merging $$(echo $$found | wc -w) coverage files"; \
	test -n "$$found" && verilator_coverage --write-info $(SIM_DIR)/coverage.info $$found \
		&& $(PYTHON) tb/coverage_summary.py --info $(SIM_DIR)/coverage.info --under rtl --list $(SIM_RTL_LIST) \
			--minimum $(SIM_COVERAGE_MIN) --uncovered $(SIM_DIR)/coverage-uncovered.txt \
			--units $(SIM_DIR)/coverage-units.tsv; \
	summary=$$?; \
	test "$$runs" = 0 -a $$missing -eq 0 -a $$summary -eq 0

# Run the cases and go on to the merge even when one of them fails, so the figure is still printed
coverage-cases-any:
	-@$(MAKE) --no-print-directory coverage-cases

# Self-test of the checkers: each one is fed a good and a bad input and must report exactly the errors expected
SIM_SELFTEST_MODULES := tb/usb_bridge_model.sv tb/sdram_model.sv tb/publish_checker.sv tb/port_monitor.sv \
	tb/checker_selftest.sv

$(SIM_DIR)/selftest/Vchecker_selftest: $(SIM_TB_PACKAGE) $(SIM_SELFTEST_MODULES) mk/sim.mk
	@echo "sim: building the checker self-test, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --build-jobs 2 --top-module checker_selftest --timescale 1ns/1ps -Wno-fatal \
		-Wno-lint -Wno-style -Wno-ZERODLY -Mdir $(@D) -o Vchecker_selftest $(SIM_TB_PACKAGE) $(SIM_SELFTEST_MODULES) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }

sim-selftest: $(SIM_DIR)/selftest/Vchecker_selftest
	@rm -rf $(SIM_DIR)/selftest/run && mkdir -p $(SIM_DIR)/selftest/run
	$< +usb_no_stall +selftest_dir=$(abspath $(SIM_DIR)/selftest/run) > $(SIM_DIR)/selftest/run.log 2>&1; \
		status=$$?; grep "^selftest: " $(SIM_DIR)/selftest/run.log; tail -n 1 $(SIM_DIR)/selftest/run.log | grep -q "^Verilator\|finish" ; \
		grep -q "^selftest: [0-9]* passed, 0 failed" $(SIM_DIR)/selftest/run.log && test $$status -eq 0

# One short case at both edges of the SDRAM clock window, where it must pass, and just outside, where it must fail
.PHONY: sdram-window

SDRAM_WINDOW_CASE ?= point_linear_n5

sdram-window: $(SIM_CASE_DEPS)
	-@$(MAKE) --no-print-directory $(SIM_DIR)/verilator/Vstraiten_tb
	$(PYTHON) scripts/sdram_window.py --simulator $(SIM_DIR)/verilator/Vstraiten_tb --cases-dir $(SIM_CASES_DIR) \
		--out-dir $(SIM_DIR)/sdram-window --case $(SDRAM_WINDOW_CASE) --jobs $(SIM_JOBS) --timeout $(SIM_CASE_TIMEOUT)
