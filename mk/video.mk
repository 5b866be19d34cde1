# Video unit testbench and stand-alone timing

.PHONY: video-unit video-timing

VIDEO_BUILD := $(BUILD)/video
VIDEO_RTL := rtl/drain/word_handshake_send.sv rtl/drain/word_handshake_receive.sv rtl/top/clock_forward.sv \
	rtl/video/video_raster.sv rtl/video/video_line_buffer.sv rtl/video/video_colour_table.sv \
	rtl/video/video_registers.sv rtl/video/video_fetch.sv rtl/video/video_scaler.sv rtl/video/video_output.sv \
	rtl/video/video_unit.sv
VIDEO_TB := tb/unit/video/video_unit_tb.sv
VIDEO_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
VIDEO_SEED ?= 1

$(VIDEO_BUILD)/sim/Vvideo_unit_tb: $(VIDEO_RTL) $(VIDEO_TB) mk/video.mk
	@echo "video-unit: building the unit testbench, log $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --build-jobs 2 --top-module video_unit_tb -Wno-fatal -Wno-lint -Wno-style \
		-Mdir $(@D) -o Vvideo_unit_tb $(VIDEO_RTL) $(VIDEO_TB) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }

# Nine frames against the reference model, ending with N passed, N failed
video-unit: $(VIDEO_BUILD)/sim/Vvideo_unit_tb
	@rm -rf $(VIDEO_BUILD)/run && mkdir -p $(VIDEO_BUILD)/run
	PYTHONPATH=model $(PYTHON) tb/unit/video/video_unit_check.py prepare --dir $(VIDEO_BUILD)/run
	@echo "video-unit: simulating nine frames, log $(VIDEO_BUILD)/run/sim.log"
	@$(VIDEO_BUILD)/sim/Vvideo_unit_tb +dir=$(VIDEO_BUILD)/run > $(VIDEO_BUILD)/run/sim.log 2>&1; \
		grep -E "ERROR|video_unit_tb:" $(VIDEO_BUILD)/run/sim.log | head -n 20; \
		grep -q "video_unit_tb: PASS" $(VIDEO_BUILD)/run/sim.log
	PYTHONPATH=model $(PYTHON) tb/unit/video/video_unit_check.py compare --dir $(VIDEO_BUILD)/run

# Out of context, pixel_clk at 99 MHz and core_clk at 120 MHz, a third above their targets
video-timing:
	@mkdir -p $(VIDEO_BUILD)/ooc
	@echo "video-timing: synthesis"
	yosys -q -l $(VIDEO_BUILD)/ooc/yosys.log -p "read_slang -D SYNTHESIS -D VIDEO_OUT_OF_CONTEXT \
		--empty-blackboxes -v $(VIDEO_CELLS) $(VIDEO_RTL) --top video_unit; \
		synth_ecp5 -top video_unit -json $(VIDEO_BUILD)/ooc/video.json; \
		tee -q -o $(VIDEO_BUILD)/ooc/stat.txt stat"
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)$$" $(VIDEO_BUILD)/ooc/stat.txt
	@echo "video-timing: place and route, seed $(VIDEO_SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(VIDEO_BUILD)/ooc/video.json \
		--sdc rtl/video/timing/video_timing.sdc --seed $(VIDEO_SEED) --threads $(THREADS) \
		--report $(VIDEO_BUILD)/ooc/report.json -q -l $(VIDEO_BUILD)/ooc/nextpnr.log
	@grep -E "Max frequency|TRELLIS_COMB:|DP16KD:|MULT18X18D:" $(VIDEO_BUILD)/ooc/nextpnr.log
