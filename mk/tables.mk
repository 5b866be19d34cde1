# Configuration table unit testbench

.PHONY: tables-sim tables-sim-bad

TABLES_BUILD := $(BUILD)/tables
TABLES_RTL := rtl/seq/sequencer_table_ram.sv rtl/seq/sequencer_tilt_check.sv
TABLES_TB := tb/unit/tables/commit_order_tb.sv

define tables_build
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --build-jobs 2 --top-module commit_order_tb -Wno-fatal -Wno-lint -Wno-style \
		-Mdir $(@D) -o Vcommit_order_tb $(TABLES_RTL) $(1) $(TABLES_TB) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }
endef

$(TABLES_BUILD)/sim/Vcommit_order_tb: rtl/seq/sequencer_tables.sv $(TABLES_RTL) $(TABLES_TB) mk/tables.mk
	@echo "tables-sim: building the unit testbench, log $(@D)/build.log"
	$(call tables_build,rtl/seq/sequencer_tables.sv)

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
	$(call tables_build,$<)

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
