# SDRAM core timing out of context and the status unit testbench

.PHONY: sdram-timing

SDRAM_BUILD := $(BUILD)/sdram
SDRAM_RTL := $(addprefix rtl/sdram/,sdram_sync_bit.sv sdram_gray_sync.sv sdram_port_reset.sv sdram_command_fifo.sv \
	sdram_write_fifo.sv sdram_read_fifo.sv sdram_port.sv sdram_arbiter.sv sdram_engine.sv sdram_status.sv sdram_core.sv)
SDRAM_SEED ?= 1

# The core without its pads, at a third above every clock. nextpnr exits nonzero when a clock is missed.
sdram-timing:
	@mkdir -p $(SDRAM_BUILD)
	@echo "sdram-timing: synthesis"
	yosys -q -l $(SDRAM_BUILD)/yosys.log -p "read_slang -D SYNTHESIS --empty-blackboxes -v $(CELL_LIBRARY) \
		$(SDRAM_RTL) --top sdram_core; \
		synth_ecp5 -top sdram_core -json $(SDRAM_BUILD)/sdram.json; \
		tee -q -o $(SDRAM_BUILD)/stat.txt stat"
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD)$$" $(SDRAM_BUILD)/stat.txt
	@echo "sdram-timing: place and route, seed $(SDRAM_SEED)"
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(SDRAM_BUILD)/sdram.json \
		--sdc rtl/sdram/timing/sdram_timing.sdc --seed $(SDRAM_SEED) --threads $(THREADS) \
		--report $(SDRAM_BUILD)/report.json -q -l $(SDRAM_BUILD)/nextpnr.log
	@grep -E "Max frequency" $(SDRAM_BUILD)/nextpnr.log

# Reset count of the status block
.PHONY: unit-sdram-status

SDRAM_STATUS_BUILD := $(BUILD)/unit/sdram_status
SDRAM_STATUS_RTL ?= rtl/sdram/sdram_sync_bit.sv rtl/sdram/sdram_status.sv

unit-sdram-status:
	@rm -rf $(SDRAM_STATUS_BUILD) && mkdir -p $(SDRAM_STATUS_BUILD)
	@echo "unit-sdram-status: building the testbench, log $(SDRAM_STATUS_BUILD)/build.log"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 --timescale 1ns/1ps \
		--top-module sdram_status_tb -Mdir $(SDRAM_STATUS_BUILD)/obj -o Vtb $(SDRAM_STATUS_RTL) tb/unit/sdram/sdram_status_tb.sv \
		> $(SDRAM_STATUS_BUILD)/build.log 2>&1 || { tail -n 20 $(SDRAM_STATUS_BUILD)/build.log; exit 1; }
	$(SDRAM_STATUS_BUILD)/obj/Vtb | tee $(SDRAM_STATUS_BUILD)/run.log
	@grep -qx "status tb: PASS" $(SDRAM_STATUS_BUILD)/run.log || { echo "unit-sdram-status: FAIL"; exit 1; }
