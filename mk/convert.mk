# Overlay converter unit testbench and stand-alone timing

.PHONY: unit-convert convert-timing

CONVERT_BUILD := $(BUILD)/unit/convert
CONVERT_RTL := rtl/lane/lane_pkg.sv rtl/lane/lane_delay.sv rtl/lane/lane_ray_setup.sv rtl/lane/lane_divider.sv \
	rtl/convert/overlay_ray_setup.sv rtl/drain/word_handshake_send.sv rtl/drain/word_handshake_receive.sv \
	rtl/convert/overlay_window_ram.sv rtl/convert/overlay_ray_ram.sv rtl/convert/overlay_pixel.sv \
	rtl/convert/overlay_walk.sv rtl/convert/overlay_converter.sv
CONVERT_TB := tb/unit/convert/overlay_converter_tb.sv
CONVERT_DEVICE := --85k --package CABGA381 --speed 8
CONVERT_SEED ?= 1
CONVERT_THREADS ?= 2

# Vectors from the reference model, then one Verilator build and every run
unit-convert:
	@mkdir -p $(CONVERT_BUILD)
	@echo "unit-convert: writing vectors with the reference model"
	$(PYTHON) tb/unit/convert/vectors.py $(CONVERT_BUILD)/vectors
	@echo "unit-convert: building the testbench, log $(CONVERT_BUILD)/build.log"
	@rm -rf $(CONVERT_BUILD)/obj
	-@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
		--top-module overlay_converter_tb -Mdir $(CONVERT_BUILD)/obj -o Vtb \
		$(CONVERT_RTL) tb/unit/convert/overlay_notice_hold.sv $(CONVERT_TB) > $(CONVERT_BUILD)/build.log 2>&1 \
		|| tail -n 20 $(CONVERT_BUILD)/build.log
	$(PYTHON) tb/unit/convert/run.py --simulator $(CONVERT_BUILD)/obj/Vtb --vectors $(CONVERT_BUILD)/vectors

# Out of context at 120 MHz
convert-timing:
	@mkdir -p $(CONVERT_BUILD)/timing
	@echo "convert-timing: synthesis"
	yosys -q -l $(CONVERT_BUILD)/timing/yosys.log -p "read_slang -D SYNTHESIS $(CONVERT_RTL) \
		--top overlay_converter; synth_ecp5 -top overlay_converter -json $(CONVERT_BUILD)/timing/convert.json; \
		tee -q -o $(CONVERT_BUILD)/timing/stat.txt stat"
	@echo "convert-timing: place and route, seed $(CONVERT_SEED)"
	nextpnr-ecp5 $(CONVERT_DEVICE) --out-of-context --json $(CONVERT_BUILD)/timing/convert.json \
		--sdc rtl/convert/timing/overlay_timing.sdc --seed $(CONVERT_SEED) --threads $(CONVERT_THREADS) \
		--report $(CONVERT_BUILD)/timing/report.json -q -l $(CONVERT_BUILD)/timing/nextpnr.log
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:" $(CONVERT_BUILD)/timing/nextpnr.log
	@grep "Max frequency" $(CONVERT_BUILD)/timing/nextpnr.log | tail -n 1 | grep "PASS at 120.00 MHz" 
