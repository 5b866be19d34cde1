# Host bridge unit testbench and stand-alone timing

.PHONY: host-sim host-timing

HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/top/level_synchronizer.sv rtl/top/domain_reset_sync.sv rtl/top/clock_pll.sv \
	rtl/drain/word_handshake_receive.sv $(sort $(wildcard rtl/host/*.sv)) \
	$(filter rtl/sdram/%,$(shell cat rtl/files.f 2>/dev/null))
HOST_TB := tb/tb_clock.sv tb/sdram_model.sv tb/unit/host/usb_host_model.sv tb/unit/host/host_bridge_tb.sv
HOST_SEED ?= 1

# Build the testbench, then require its closing count with no failure
# The RTL is read before the testbench modules, so it keeps the default timescale and not theirs.
$(HOST_BUILD)/sim/Vhost_bridge_tb: tb/tb_pkg.sv $(HOST_RTL) $(HOST_TB) mk/host.mk
	@echo "host-sim: building the unit testbench, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --build-jobs 2 --top-module host_bridge_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Mdir $(@D) -o Vhost_bridge_tb \
		tb/tb_pkg.sv $(HOST_RTL) $(HOST_TB) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }

host-sim: $(HOST_BUILD)/sim/Vhost_bridge_tb
	@$< +seed=$(HOST_SEED) | tee $(HOST_BUILD)/sim/run.log
	@grep -Eq "^[0-9]+ passed, 0 failed$$" $(HOST_BUILD)/sim/run.log

# Out of context at a third above the clocks: usb_clk at 133 MHz, core_clk at 120 MHz
host-timing:
	@mkdir -p $(HOST_BUILD)/ooc
	@echo "host-timing: synthesis"
	yosys -q -l $(HOST_BUILD)/ooc/yosys.log -p "read_slang -D SYNTHESIS \
		rtl/top/level_synchronizer.sv rtl/drain/word_handshake_receive.sv \
		$(filter-out rtl/host/usb_clock_pll.sv,$(sort $(wildcard rtl/host/*.sv))) \
		tb/unit/host/host_timing_top.sv --top host_timing_top; \
		synth_ecp5 -top host_timing_top -json $(HOST_BUILD)/ooc/host.json; tee -q -o $(HOST_BUILD)/ooc/stat.txt stat"
	@echo "host-timing: place and route, seed $(HOST_SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(HOST_BUILD)/ooc/host.json \
		--sdc tb/unit/host/host_timing.sdc --seed $(HOST_SEED) --threads 2 \
		--report $(HOST_BUILD)/ooc/report.json -q -l $(HOST_BUILD)/ooc/nextpnr.log
	@grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" $(HOST_BUILD)/ooc/nextpnr.log
