Place and route after the reset gating fix
===========================================

The whole design at commit 5573f02 was synthesized once and placed and routed with ``make pnr`` on seeds 1 and 2 side by side and then on seeds 3 and 4, on a clean copy of the tracked files (nextpnr-ecp5 0.11.1, ``--placer static``, three threads a seed). This commit drives lane_flush, lw_valid and sc_valid straight from the sequencer's flip-flops instead of gating them with the reset, and it aborts a set on a tag gap that a PA line reveals. Each run took about 32 minutes.

On the committed seed 1 and on seed 3 every clock is met, core_clk included, and nextpnr printed no hold violation. Seeds 2 and 4 miss core_clk. ``scripts/judge_seeds.py`` gives "committed seed 1 met, 1 of 3 other seeds met", so the release rule holds. ``make bit`` packed the bitstream from seed 1 in 5 seconds.

Results
-------

====== ========== ========== ========== ========== ========== =======
Seed   core_clk   sdram_clk  link_clk   usb_clk    pixel_clk  Result
====== ========== ========== ========== ========== ========== =======
1      91.54      152.63     123.21     145.99     205.17     met
2      87.15      179.15     128.09     147.60     195.85     not met
3      90.50      183.76     125.91     144.68     218.34     met
4      82.95      165.67     134.17     138.73     208.81     not met
Target 90         125        100        100        74.25
====== ========== ========== ========== ========== ========== =======

Before and after, for core_clk on the same seed:

====== ===================================== ====================
Seed   99350fa (runs/2026-12-20-four-seeds)  5573f02
====== ===================================== ====================
1      80.57                                 91.54
2      82.08                                 87.15
3      82.98                                 90.50
4      86.51                                 82.95
====== ===================================== ====================

Utilization: 43,487 LUT4 and carry cells (52.0%), 37,009 flip-flops (44.2%), 152 EBRs (73.1%), 53 multipliers (34.0%), 148 I/O (40.5%). The largest routed delay of a crossing between two clocks is 2.82 ns (seed 4) against a bound of one period of the faster clock.

Remaining paths
---------------

The worst path on seed 1 still starts at a copy of the core reset, now in the lanes, with 1.65 ns of logic and 9.27 ns of routing (5.12 ns on the reset net alone)::

    lanes[3].resampler.rst (core_reset[6]) -> 5.12 ns -> lanes[3] output stage -> lanes[3] setup cycle counter

On seeds 2 and 3 the worst path (2.12 and 1.94 ns of logic, 9.35 and 9.11 ns of routing) runs from the sequencer's held line header through the PA path's bad-frame decode into the route logic. Both are routing across the die rather than logic depth. The next fixes are more copies of the core reset placed near their units (or the reset on a global clock buffer), a register stage on the header decode that feeds the PA path, and the bank-group EBR path that limited seed 4 of the earlier run.

The picture shows seed 1.

.. image:: placement-seed-1.png

Unchecked
---------

The critical path of seed 4 was not read. The margin on the seeds that meet core_clk is small (91.54 and 90.50 MHz), so two of four seeds still miss. link_eclk has no fabric path and is not timed by nextpnr.
