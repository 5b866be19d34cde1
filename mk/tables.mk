# Configuration table unit testbench

.PHONY: tables-sim tables-sim-bad tables-fetch-sim tables-fetch-bad

TABLES_BUILD := $(BUILD)/tables
TABLES_RTL := rtl/seq/sequencer_table_ram.sv rtl/seq/sequencer_tilt_check.sv
TABLES_TB := tb/unit/tables/commit_order_tb.sv
TABLES_FETCH_TB := tb/unit/tables/fetch_tb.sv

# Build testbench $(2), top module $(3), on the tables source $(1)
define tables_build
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --build-jobs 2 --top-module $(3) -Wno-fatal -Wno-lint -Wno-style \
		-Mdir $(@D) -o V$(3) $(TABLES_RTL) $(1) $(2) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }
endef

$(TABLES_BUILD)/sim/Vcommit_order_tb: rtl/seq/sequencer_tables.sv $(TABLES_RTL) $(TABLES_TB) mk/tables.mk
	@echo "tables-sim: building the unit testbench, log $(@D)/build.log"
	$(call tables_build,rtl/seq/sequencer_tables.sv,$(TABLES_TB),commit_order_tb)

tables-sim: $(TABLES_BUILD)/sim/Vcommit_order_tb
	@$< | tee $(TABLES_BUILD)/sim/run.log
	@grep -Eq "^[0-9]+ passed, 0 failed$$" $(TABLES_BUILD)/sim/run.log

# Let a commit write pass a running check of the other configuration, which must fail the run
$(TABLES_BUILD)/bad/sequencer_tables.sv: rtl/seq/sequencer_tables.sv mk/tables.mk
	@mkdir -p $(@D)
	@sed -e 's/access_go <= wait_next \&\& !(commit_busy \&\& commit_next)/access_go <= wait_next/' \
		-e 's/&& !(commit_active \&\& decode_write \&\& kind == KIND_STATUS \&\& value\[0\])//' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "tables-sim-bad: the planted change did not apply"; rm -f $@; exit 1; }

$(TABLES_BUILD)/bad/sim/Vcommit_order_tb: $(TABLES_BUILD)/bad/sequencer_tables.sv $(TABLES_RTL) $(TABLES_TB)
	@echo "tables-sim-bad: building the unit testbench on tables that let a commit overtake a check"
	$(call tables_build,$<,$(TABLES_TB),commit_order_tb)

tables-sim-bad: $(TABLES_BUILD)/bad/sim/Vcommit_order_tb
	@$< +verilator+error+limit+1000 > $(TABLES_BUILD)/bad/sim/run.log 2>&1; true
	@grep -E "^(FAIL|%Error)" $(TABLES_BUILD)/bad/sim/run.log | head -n 5
	@if grep -Eq "^[0-9]+ passed, 0 failed$$" $(TABLES_BUILD)/bad/sim/run.log; then \
		echo "tables-sim-bad: the run passed on the planted fault"; exit 1; fi
	@grep -q "^FAIL .*configuration" $(TABLES_BUILD)/bad/sim/run.log \
		|| { echo "tables-sim-bad: no configuration result check failed"; exit 1; }
	@grep -q "commit started while a check runs" $(TABLES_BUILD)/bad/sim/run.log \
		|| { echo "tables-sim-bad: the tables' own check did not fire"; exit 1; }
	@echo "tables-sim-bad: the planted fault fails the run"

$(TABLES_BUILD)/fetch/Vfetch_tb: rtl/seq/sequencer_tables.sv $(TABLES_RTL) $(TABLES_FETCH_TB) mk/tables.mk
	@echo "tables-fetch-sim: building the strip fetch testbench, log $(@D)/build.log"
	$(call tables_build,rtl/seq/sequencer_tables.sv,$(TABLES_FETCH_TB),fetch_tb)

tables-fetch-sim: $(TABLES_BUILD)/fetch/Vfetch_tb
	@$< | tee $(TABLES_BUILD)/fetch/run.log
	@grep -Eq "^[0-9]+ passed, 0 failed$$" $(TABLES_BUILD)/fetch/run.log

# Keep the returns of a replaced fetch, which must fail the replacement checks
$(TABLES_BUILD)/fetch-bad/sequencer_tables.sv: rtl/seq/sequencer_tables.sv mk/tables.mk
	@mkdir -p $(@D)
	@sed -e '/fetch_done <=/s/ \&\& !fetch_requested//' \
		-e '/fetch_returning <=/s/ \&\& !fetch_requested//' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "tables-fetch-bad: the planted change did not apply"; rm -f $@; exit 1; }

$(TABLES_BUILD)/fetch-bad/sim/Vfetch_tb: $(TABLES_BUILD)/fetch-bad/sequencer_tables.sv $(TABLES_RTL) $(TABLES_FETCH_TB)
	@echo "tables-fetch-bad: building the strip fetch testbench on tables that keep a replaced fetch's returns"
	$(call tables_build,$<,$(TABLES_FETCH_TB),fetch_tb)

tables-fetch-bad: $(TABLES_BUILD)/fetch-bad/sim/Vfetch_tb
	@$< +verilator+error+limit+1000 > $(TABLES_BUILD)/fetch-bad/sim/run.log 2>&1; true
	@grep -E "^(FAIL|%Error)" $(TABLES_BUILD)/fetch-bad/sim/run.log | head -n 5
	@if grep -Eq "^[0-9]+ passed, 0 failed$$" $(TABLES_BUILD)/fetch-bad/sim/run.log; then \
		echo "tables-fetch-bad: the run passed on the planted fault"; exit 1; fi
	@grep -q "^FAIL replacement, .*, no late completion" $(TABLES_BUILD)/fetch-bad/sim/run.log \
		|| { echo "tables-fetch-bad: no late completion of a replaced fetch was found"; exit 1; }
	@echo "tables-fetch-bad: the planted fault fails the run"
