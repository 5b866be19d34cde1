# Bank group forwarding test

.PHONY: group-test

GROUP_TEST_DIR := $(BUILD)/group_test
GROUP_TEST_SOURCES := rtl/accum/accum_pkg.sv rtl/accum/accum_bank.sv rtl/accum/accum_group.sv tb/accum_group_tb.sv

# Pass only on the closing line, so a build failure, a crash or a missing verdict fails
group-test:
	@rm -rf $(GROUP_TEST_DIR) && mkdir -p $(GROUP_TEST_DIR)
	@echo "group-test: building with Verilator, log $(GROUP_TEST_DIR)/build.log"
	@verilator --binary --timing --build-jobs 2 --top-module accum_group_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(GROUP_TEST_DIR) $(GROUP_TEST_SOURCES) \
		> $(GROUP_TEST_DIR)/build.log 2>&1 || { tail -n 20 $(GROUP_TEST_DIR)/build.log; echo "0 passed, 1 failed"; exit 1; }
	@$(GROUP_TEST_DIR)/Vaccum_group_tb > $(GROUP_TEST_DIR)/run.log 2>&1; cat $(GROUP_TEST_DIR)/run.log
	@grep -qx "1 passed, 0 failed" $(GROUP_TEST_DIR)/run.log || { grep -qx "0 passed, 1 failed" $(GROUP_TEST_DIR)/run.log \
		|| echo "0 passed, 1 failed"; exit 1; }
