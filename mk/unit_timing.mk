# Accumulation banks timing out of context

.PHONY: accum-timing

ACCUM_BUILD := $(BUILD)/accum
ACCUM_RTL := $(addprefix rtl/accum/,$(shell cat rtl/accum/accum.f 2>/dev/null))
ACCUM_SEED ?= 1
ACCUM_MHZ ?= 120

# Out of context at a third above core_clk. nextpnr exits nonzero when the clock is missed.
accum-timing: $(EBR_DECLARATION)
	@mkdir -p $(ACCUM_BUILD)
	@echo "accum-timing: synthesis"
	yosys -q -l $(ACCUM_BUILD)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
		read_slang -D SYNTHESIS --empty-blackboxes -v $(CELL_LIBRARY) -v $(EBR_DECLARATION) \
		$(ACCUM_RTL) --top accumulation_banks; \
		synth_ecp5 -top accumulation_banks -json $(ACCUM_BUILD)/accum.json; \
		tee -q -o $(ACCUM_BUILD)/stat.txt stat"
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD)$$" $(ACCUM_BUILD)/stat.txt
	@echo "accum-timing: place and route, seed $(ACCUM_SEED)"
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(ACCUM_BUILD)/accum.json --placer static \
		--freq $(ACCUM_MHZ) --seed $(ACCUM_SEED) --threads $(THREADS) \
		--report $(ACCUM_BUILD)/report.json -q -l $(ACCUM_BUILD)/nextpnr.log
	@grep -E "Max frequency" $(ACCUM_BUILD)/nextpnr.log | tail -n 1

# Set sequencer timing out of context
.PHONY: seq-timing

SEQ_BUILD := $(BUILD)/seq
SEQ_RTL := $(addprefix rtl/seq/,sequencer_table_ram.sv sequencer_tilt_check.sv sequencer_tables.sv set_tracker.sv \
	pa_raw_path.sv set_sequencer.sv)
SEQ_SEED ?= 1
SEQ_MHZ ?= 120

seq-timing: $(EBR_DECLARATION)
	@mkdir -p $(SEQ_BUILD)
	@echo "seq-timing: synthesis"
	yosys -q -l $(SEQ_BUILD)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
		read_slang -D SYNTHESIS --empty-blackboxes -v $(CELL_LIBRARY) -v $(EBR_DECLARATION) \
		$(SEQ_RTL) --top set_sequencer; \
		synth_ecp5 -top set_sequencer -json $(SEQ_BUILD)/seq.json; \
		tee -q -o $(SEQ_BUILD)/stat.txt stat"
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD)$$" $(SEQ_BUILD)/stat.txt
	@echo "seq-timing: place and route, seed $(SEQ_SEED)"
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(SEQ_BUILD)/seq.json --placer static \
		--freq $(SEQ_MHZ) --seed $(SEQ_SEED) --threads $(THREADS) \
		--report $(SEQ_BUILD)/report.json -q -l $(SEQ_BUILD)/nextpnr.log
	@grep -E "Max frequency" $(SEQ_BUILD)/nextpnr.log | tail -n 1
