Hold probe
==========

This run asks whether nextpnr-ecp5 0.11.1 reports hold on every path. The probe, tests/cases/flow/hold_probe.v, launches a flip-flop on the pin clock and captures its output in a flip-flop whose clock is the same pin taken through sixteen LUTs. ``make hold-probe`` synthesized it with Yosys and placed and routed it with nextpnr-ecp5 0.11.1 (``--85k --package CABGA381 --speed 8``, 50 MHz on the pin, every port placed by tests/cases/flow/hold_probe.lpf).

The capture clock arrives 3.33 ns after the launch clock (2.88 ns of LUTs and 0.45 ns of general routing), and the data reach the capturing flip-flop 0.95 ns after the launch edge, so the path fails hold by about 2.4 ns. nextpnr printed the two clock delays in its cross-domain report but no hold violation, and the log holds no "Hold/min" line at all::

    Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge chain[16]':
    Info: clk-to-clk  2.88  2.88 Net  (2,89) -> (2,88)
    Info:   clk-skew  0.45  3.33 Net  (2,89) -> (2,88)
    Info:   clk-to-q  0.40  3.73 Source launch_TRELLIS_FF_Q.Q
    Info:    routing  0.55  4.27 Net launch (2,89) -> (2,88)
    Info:      setup  0.00  4.27 Source q_TRELLIS_FF_Q.M

The timing analyser in the nextpnr sources read for this run (common/kernel/timing.cc) adds the delay between two clocks that share a driver to the hold slack with the sign that suits setup, and it leaves the insertion delay of a global clock out of both arrival and required times. The earlier link run out of context (runs/2026-12-20-unit-timing) did print hold violations, for skew on clocks in general routing. nextpnr therefore reports hold on some paths but not on every path.

The design now has a clock source check in CI (``make clockcheck``, scripts/check_clocks.py), which fails if any clock pin of the synthesized netlist is driven by logic. Its self-test synthesizes the probe and rejects it::

    check_clocks self-test: PASS probe rejected (TRELLIS_FF q_TRELLIS_FF_Q.CLK is clocked from LUT4.Z (delay[15].invert), a clock through logic)

The seed judge (scripts/judge_seeds.py) now fails a seed whose timing check lacks its hold figure, and a hold count of zero is read only from the log of a routed run. What stands in place of a complete hold analysis is given in the specification, section "Hold".

Not checked: hold between a global clock's far branches (the tool models no global skew), and the I/O paths, which have paper budgets.
