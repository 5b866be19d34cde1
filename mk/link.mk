# Link receiver lint and stand-alone timing

.PHONY: link-lint link-timing link-timing-ooc link-timing-pads

LINK_RTL := rtl/link/link_pkg.sv $(filter-out rtl/link/link_pkg.sv,$(sort $(wildcard rtl/link/*.sv)))
LINK_BUILD := $(BUILD)/link
LINK_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
LINK_DEVICE := --85k --package CABGA381 --speed 8
LINK_SEED ?= 1

# Lint the simulation models, then the primitives against the Yosys cell declarations.
link-lint:
	@mkdir -p $(LINK_BUILD)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(LINK_RTL) --top-module link_receiver
	printf '`verilator_config\nlint_off -file "$(LINK_CELLS)"\n' > $(LINK_BUILD)/cells.vlt
	verilator --lint-only -Wall -DSYNTHESIS $(LINK_BUILD)/cells.vlt $(LINK_RTL) -v $(LINK_CELLS) \
		--top-module link_receiver
	@echo "link-lint: clean"

link-timing: link-timing-pads

# Out of context, with the link pads placed by the wrapper, because the input delays and
# DDR cells only pack next to a placed pad. nextpnr routes the clocks in fabric here, so
# this run fails on skew that the in-context run does not have.
link-timing-ooc:
	@mkdir -p $(LINK_BUILD)/ooc
	@echo "link-timing-ooc: synthesis"
	yosys -q -l $(LINK_BUILD)/ooc/yosys.log -p "read_slang -D SYNTHESIS --empty-blackboxes \
		-v $(LINK_CELLS) $(LINK_RTL) --top link_receiver; \
		read_verilog -sv rtl/link/timing/link_timing_top.sv; \
		synth_ecp5 -top link_timing_top -json $(LINK_BUILD)/ooc/link.json; \
		tee -q -o $(LINK_BUILD)/ooc/stat.txt stat"
	@echo "link-timing-ooc: place and route, seed $(LINK_SEED)"
	nextpnr-ecp5 $(LINK_DEVICE) --out-of-context --json $(LINK_BUILD)/ooc/link.json \
		--sdc rtl/link/timing/link_timing.sdc --seed $(LINK_SEED) --threads 2 \
		--report $(LINK_BUILD)/ooc/report.json -q -l $(LINK_BUILD)/ooc/nextpnr.log
	@grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_RAMW:|DP16KD:" $(LINK_BUILD)/ooc/nextpnr.log

# In context on pads, with global clocks and a scan chain around the core-side ports
link-timing-pads:
	@mkdir -p $(LINK_BUILD)/pads
	@echo "link-timing-pads: synthesis"
	yosys -q -l $(LINK_BUILD)/pads/yosys.log -p "read_slang -D SYNTHESIS --empty-blackboxes \
		-v $(LINK_CELLS) $(LINK_RTL) rtl/link/timing/link_timing_pads.sv --top link_timing_pads; \
		synth_ecp5 -top link_timing_pads -json $(LINK_BUILD)/pads/link.json; \
		tee -q -o $(LINK_BUILD)/pads/stat.txt stat"
	@echo "link-timing-pads: place and route, seed $(LINK_SEED)"
	nextpnr-ecp5 $(LINK_DEVICE) --json $(LINK_BUILD)/pads/link.json \
		--lpf rtl/link/timing/link_timing_pads.lpf --seed $(LINK_SEED) --threads 2 \
		--report $(LINK_BUILD)/pads/report.json --detailed-timing-report -q -l $(LINK_BUILD)/pads/nextpnr.log
	@grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_RAMW:|DP16KD:" $(LINK_BUILD)/pads/nextpnr.log
