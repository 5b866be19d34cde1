Requests into a stripe the drain has taken
==========================================

The runs below were made on the working tree on top of 2c91079, committed as 8584613, and, for the figures marked before, on the RTL of 2c91079 itself with the same case files and the same reference model. Every case ran in the Verilator testbench with ``tb/run_cases.py --seed 1``.

Cause and fix
-------------

The arbiter reported a lane request only into a stripe that the drain had passed. With R[s] below the geometry's value, a strip with u > R[s] could still send requests into stripe s while the drain was reading it. A request landing on a row that the drain had already read and zeroed was lost, and the set was published without it and without an error.

The arbiter now counts, per epoch, the releases that the drain has taken (``dc_valid``, ``dc_ready`` and not ``dc_abort``, registered once), and reports every granted request into a counted stripe of its own set on ``release_error``. The sequencer aborts the set as before. A request granted before the count rises enters its group before the stripe's first drain read, and a testbench assertion in the arbiter fails any drain read accepted in a stripe that the count does not yet include.

The reference model now aborts a set when a late strip's line starts after the latest time the drain can have taken the stripe, instead of after the latest time it can have passed it, and it refuses a case whose late strip can meet the take.

Results
-------

============================= ================================================================== =====
Case                          Before (RTL of 2c91079)                                            After
============================= ================================================================== =====
release_error_stripe_draining FAIL, 22 errors, set 1 published with 2,647 of 122,880 bytes wrong PASS
release_error_last_strip      not run                                                            PASS
============================= ================================================================== =====

Lines from the log before the change::

    717.939 us  publish: ERROR set 1 is published, but it must never be
    717.939 us  publish: ERROR set 1 in cine slot 0: 2647 of 122880 bytes differ

and after it::

    307.131 us  publish: cine slot 0 header: status bad, number 1, N 5, configuration 0, U 2, sequence 1
   1751.411 us  publish: set 2 in cine slot 0: all 122880 bytes match
    CASE release_error_stripe_draining PASS at 1751.577 us

Before the change, the read of the last abort register (0x0214) returned zero where set 1 with reason 4 was expected. With the change, ``make sim-ci SIM_JOBS=2`` gave 21 passed, 0 failed in 28 min 12 s.

The assertion on drain reads was seen to fail once. In a copy of the tree whose count was made one stripe low, point_linear_n5 stopped at 293.0 µs with ``drain read in stripe 0 of epoch 0 before its release is counted``.

``make synth`` gave 34,707 LUT4, 5,964 CCU2C and 45,106 flip-flops, against 34,707, 5,964 and 45,092 for the RTL of 2c91079 synthesized the same way, so the count costs 14 flip-flops and no LUT.

``make pnr SEED=1`` on that netlist missed core_clk at 63.49 MHz against 90 MHz and met every other clock (sdram_clk 161.32, link_clk 125.23, usb_clk 127.36, pixel_clk 110.07 MHz). The worst path lies inside the bank clear, from its block counter through the search for the first eligible block to its block register (3.23 ns of logic, 12.52 ns of routing, 15.75 ns), and does not pass through the new count. The RTL of 6085bab, whose clear is the same, gave 89.47 MHz on seed 1 with its worst path in lane 0 (runs/2026-12-21-whole-design), so the clear's search is as long as this only in some placements.

The set protocol model asserts the same count. ``sh formal/murphi/check.sh formal/murphi/set_protocol.m build/murphi set_protocol pass`` gave 4,083,543 states in 161 s, and the planted fault with stripe 0 released at the set start was caught after 551 states.

Unchecked
---------

The full-size cases and ``make model`` as a whole were not run after the change. Place and route ran to the end only on seed 1. Seed 2 was stopped after 42 minutes while the router still had about 13,500 overused wires. The routed delay of the new path from the drain to the arbiter's register was not read out, because nextpnr reports one path per clock. No case has a late request of the older set while a younger set runs.
