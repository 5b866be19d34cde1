# Hold probe

.PHONY: hold-probe

HOLD_PROBE_LPF := tests/cases/flow/hold_probe.lpf

# Place and route the hold probe, whose path fails hold by about 2.4 ns, to see what nextpnr reports
hold-probe:
	@rm -rf $(FLOW)/hold-probe && mkdir -p $(FLOW)/hold-probe
	yosys -q -p "read_verilog $(HOLD_PROBE); synth_ecp5 -top hold_probe -json $(FLOW)/hold-probe/hold_probe.json"
	nextpnr-ecp5 $(DEVICE) --json $(FLOW)/hold-probe/hold_probe.json --lpf $(HOLD_PROBE_LPF) \
		--report $(FLOW)/hold-probe/report.json -l $(FLOW)/hold-probe/nextpnr.log > /dev/null 2>&1
	@grep -E "clk-to-clk|clk-skew|Hold/min" $(FLOW)/hold-probe/nextpnr.log || true

