Hold probe
==========

This run asks whether nextpnr-ecp5 0.11.1 reports hold on every path. The probe, tests/cases/flow/hold_probe.v, launches a flip-flop on the pin clock and captures its output in a flip-flop whose clock is the same pin taken through eight LUTs. ``make hold-probe`` synthesized it with Yosys and placed and routed it with nextpnr-ecp5 0.11.1 (``--85k --package CABGA381 --speed 8``, 50 MHz on the pin).

The capture clock arrives 4.84 ns after the launch clock (1.44 ns of LUTs and 3.40 ns of general routing), and the data reach the capturing flip-flop 0.94 ns after the launch edge, so the path fails hold by about 3.9 ns. nextpnr printed the two clock delays in its cross-domain report but no hold violation, and the log holds no "Hold/min" line at all::

    Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge chain[8]':
    Info: clk-to-clk  1.44  1.44 Net  (2,27) -> (2,26)
    Info:   clk-skew  3.40  4.84 Net  (2,27) -> (2,26)
    Info:   clk-to-q  0.40  5.23 Source launch_TRELLIS_FF_Q.Q
    Info:    routing  0.54  5.78 Net launch (2,27) -> (2,26)
    Info:      setup  0.00  5.78 Source q_TRELLIS_FF_Q.M

The timing analyser in the nextpnr sources read for this run (common/kernel/timing.cc) adds the delay between two clocks that share a driver to the hold slack with the sign that suits setup, and it leaves the insertion delay of a global clock out of both arrival and required times. The earlier link run out of context (runs/2026-12-20-unit-timing) did print hold violations, for skew on clocks in general routing. nextpnr therefore reports hold on some paths but not on every path.

The design now has a clock source check in CI (``make clockcheck``, scripts/check_clocks.py), which fails if any clock pin of the synthesized netlist is driven by logic. Its self-test synthesizes the probe and rejects it::

    check_clocks self-test: PASS probe rejected (TRELLIS_FF q_TRELLIS_FF_Q.CLK is clocked from LUT4.Z (delay[7].invert), a clock through logic)

The seed judge (scripts/judge_seeds.py) now fails a seed whose timing check lacks its hold figure, and a hold count of zero is read only from the log of a routed run. What stands in place of a complete hold analysis is given in the specification, section "Hold".

Not checked: hold between a global clock's far branches (the tool models no global skew), and the I/O paths, which have paper budgets.
