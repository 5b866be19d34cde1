# FPGA build flow

.PHONY: synth pack pnr bit pinplan pincheck timing placement spread clockcheck ioregcheck units paths paths-selftest

TOP := straiten_top
RTL_LIST ?= rtl/files.f
LPF := constraints/straiten.lpf
SEED ?= 1
THREADS ?= 2
FLOW := $(BUILD)/flow

# Key each stage on the content of its inputs, its options and its tool version
flow_key = $(shell { printf '%s\n' '$(2)'; cat $(1); } 2>/dev/null | sha256sum | cut -c1-16)

RTL_SOURCES := $(shell cat $(RTL_LIST) 2>/dev/null) $(sort $(shell find rtl -name '*.svh' -o -name '*.vh' 2>/dev/null))
CELL_LIBRARY := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
DEVICE := --85k --package CABGA381 --speed 8

# Synthesis
SYNTH_SCRIPT := read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang -D SYNTHESIS --empty-blackboxes -v $(CELL_LIBRARY) -v $(EBR_DECLARATION) -f $(RTL_LIST) --top $(TOP); synth_ecp5 -top $(TOP)
SYNTH_KEY := $(call flow_key,$(RTL_LIST) $(RTL_SOURCES),$(SYNTH_SCRIPT) $(shell yosys -V 2>/dev/null))
SYNTH_DIR := $(FLOW)/synth-$(SYNTH_KEY)
NETLIST := $(SYNTH_DIR)/$(TOP).json

synth: $(NETLIST)
	@echo "synth: $(NETLIST)"
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL)$$" $(SYNTH_DIR)/stat.txt

$(NETLIST): | $(EBR_DECLARATION)
	@echo "synth: running yosys on $(RTL_LIST) into $(SYNTH_DIR)"
	rm -rf $(SYNTH_DIR).partial && mkdir -p $(SYNTH_DIR).partial
	yosys -q -l $(SYNTH_DIR).partial/yosys.log \
		-p "$(SYNTH_SCRIPT) -json $(SYNTH_DIR).partial/$(TOP).json; tee -q -o $(SYNTH_DIR).partial/stat.txt stat" \
		|| { grep -E ": error:" $(SYNTH_DIR).partial/yosys.log; exit 1; }
	mv $(SYNTH_DIR).partial $(SYNTH_DIR)

# Packing
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1)
PACK_OPTIONS := $(DEVICE) --lpf $(LPF) --pack-only
PACK_KEY := $(call flow_key,$(LPF),$(SYNTH_KEY) $(PACK_OPTIONS) --write $(NEXTPNR_VERSION))
PACK_DIR := $(FLOW)/pack-$(PACK_KEY)
PACKED := $(PACK_DIR)/$(TOP)_packed.json

pack: $(PACK_DIR)/pack.log
	@echo "pack: $(PACK_DIR)"
	@grep -E "(TRELLIS_IO|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL):" $(PACK_DIR)/pack.log

$(PACK_DIR)/pack.log: | $(NETLIST)
	@echo "pack: running nextpnr-ecp5 --pack-only into $(PACK_DIR)"
	rm -rf $(PACK_DIR).partial && mkdir -p $(PACK_DIR).partial
	nextpnr-ecp5 $(PACK_OPTIONS) --json $(NETLIST) --threads $(THREADS) -q -l $(PACK_DIR).partial/pack.log \
		--write $(PACK_DIR).partial/$(TOP)_packed.json
	mv $(PACK_DIR).partial $(PACK_DIR)

# Place and route
FLOORPLAN ?=
PNR_OPTIONS := $(DEVICE) --lpf $(LPF) --placer static --seed $(SEED) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))
PNR_KEY := $(call flow_key,$(LPF) $(FLOORPLAN) scripts/route_delays_hook.py,$(SYNTH_KEY) $(PNR_OPTIONS) --detailed-timing-report $(NEXTPNR_VERSION))
PNR_DIR := $(FLOW)/pnr-$(PNR_KEY)
ROUTED := $(PNR_DIR)/$(TOP).config

pnr: $(ROUTED)
	@echo "pnr: $(PNR_DIR) (seed $(SEED))"
	@sed -n '/Routing complete/,$$p' $(PNR_DIR)/pnr.log | grep "Max frequency for clock"
	@test "$$(cat $(PNR_DIR)/exit_status)" = 0 || { echo "pnr: nextpnr-ecp5 failed, see $(PNR_DIR)/pnr.log"; exit 1; }

# The route delay hook writes to the file named by ROUTE_DELAYS_OUT
$(ROUTED): export ROUTE_DELAYS_OUT = $(PNR_DIR).partial/route_delays.jsonl
$(ROUTED): | $(NETLIST)
	@echo "pnr: running nextpnr-ecp5 with seed $(SEED) into $(PNR_DIR)"
	rm -rf $(PNR_DIR).partial && mkdir -p $(PNR_DIR).partial
	nextpnr-ecp5 $(PNR_OPTIONS) --json $(NETLIST) --threads $(THREADS) -q -l $(PNR_DIR).partial/pnr.log \
		--report $(PNR_DIR).partial/report.json --detailed-timing-report --post-route scripts/route_delays_hook.py \
		--textcfg $(PNR_DIR).partial/$(TOP).config \
		--write $(PNR_DIR).partial/$(TOP)_routed.json; echo $$? > $(PNR_DIR).partial/exit_status
	mv $(PNR_DIR).partial $(PNR_DIR)

# Timing and placement of the routed run
timing: $(ROUTED)
	$(PYTHON) scripts/check_timing.py --report $(PNR_DIR)/report.json --log $(PNR_DIR)/pnr.log

placement: $(ROUTED)
	$(PYTHON) scripts/placement_png.py --out $(PNR_DIR)/placement.png $(PNR_DIR)/$(TOP)_routed.json

spread: $(ROUTED)
	$(PYTHON) scripts/placement_spread.py $(PNR_DIR)/$(TOP)_routed.json

# Worst paths of one clock, rebuilt from the routed delays and checked against nextpnr's report.
# A run routed before the hook was added has no route_delays.jsonl, so the check fails on it.
PATHS_CLOCK ?= core_clk
PATHS_COUNT ?= 20

paths: $(ROUTED)
	$(PYTHON) scripts/worst_paths.py --netlist $(PNR_DIR)/$(TOP)_routed.json --delays $(PNR_DIR)/route_delays.jsonl \
		--report $(PNR_DIR)/report.json --clock $(PATHS_CLOCK) --count $(PATHS_COUNT) \
		--out $(PNR_DIR)/worst_paths.txt --json $(PNR_DIR)/worst_paths.json

paths-selftest:
	$(PYTHON) scripts/worst_paths.py --self-test $(FLOW)/paths-selftest

# Bitstream
BIT_OPTIONS := --compress
BIT_KEY := $(call flow_key,/dev/null,$(PNR_KEY) $(BIT_OPTIONS) $(shell ecppack --version 2>&1))
BIT_DIR := $(FLOW)/bit-$(BIT_KEY)
BITSTREAM := $(BIT_DIR)/$(TOP).bit

bit: $(BITSTREAM)
	@echo "bit: $(BITSTREAM)"

$(BITSTREAM): | $(ROUTED)
	@test "$$(cat $(PNR_DIR)/exit_status)" = 0 || { echo "bit: the routed run failed, see $(PNR_DIR)/pnr.log"; exit 1; }
	@echo "bit: running ecppack into $(BIT_DIR)"
	rm -rf $(BIT_DIR).partial && mkdir -p $(BIT_DIR).partial
	ecppack $(BIT_OPTIONS) --input $(ROUTED) --bit $(BIT_DIR).partial/$(TOP).bit
	mv $(BIT_DIR).partial $(BIT_DIR)

# Pin plan
pinplan:
	$(PYTHON) scripts/pinplan.py

pincheck:
	$(PYTHON) scripts/pinplan.py --check
	$(PYTHON) scripts/pinplan.py --self-test

# Clock sources: nextpnr does not report hold on a path between two clocks
# when one is derived through logic, so no clock may come from logic
HOLD_PROBE := tests/cases/flow/hold_probe.v

clockcheck: $(NETLIST)
	$(PYTHON) scripts/check_clocks.py --self-test $(HOLD_PROBE)
	$(PYTHON) scripts/check_clocks.py --netlist $(NETLIST) --top $(TOP)

# I/O registers of the pin budgets. The pack log names only the first register that
# opens an IOLOGIC, so the registers are read from the packed netlist.
ioregcheck: $(PACK_DIR)/pack.log
	$(PYTHON) scripts/check_ioregs.py --self-test --pack-log $(PACK_DIR)/pack.log --netlist $(PACKED) --lpf $(LPF)

# Resources per unit, from a synthesis that keeps the hierarchy. Units are not
# optimized across their boundaries here, so the total is above the flat netlist's.
UNITS_DIR := $(FLOW)/units-$(SYNTH_KEY)

units: $(UNITS_DIR)/stat.txt
	$(PYTHON) scripts/unit_resources.py $(UNITS_DIR)/stat.txt --top $(TOP)

$(UNITS_DIR)/stat.txt: | $(EBR_DECLARATION)
	rm -rf $(UNITS_DIR).partial && mkdir -p $(UNITS_DIR).partial
	yosys -q -l $(UNITS_DIR).partial/yosys.log -p "$(subst read_slang,read_slang --keep-hierarchy,$(SYNTH_SCRIPT)) -noflatten; tee -q -o $(UNITS_DIR).partial/stat.txt stat"
	mv $(UNITS_DIR).partial $(UNITS_DIR)
