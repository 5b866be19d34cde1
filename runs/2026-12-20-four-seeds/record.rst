Place and route on four seeds after the bank rework
====================================================

The whole design at commit 99350fa (reworked accumulation arbiter and banks, drain commands issued only from registered state) was synthesized once and placed and routed on seeds 1 to 4 side by side with ``make seeds`` (nextpnr-ecp5 0.11.1, ``--placer static``, two threads a seed). Each run took about 30 minutes. No seed meets core_clk at 90 MHz. Every other clock passes on every seed, and nextpnr printed no hold violation after routing. The verdict of ``scripts/judge_seeds.py`` is "committed seed 1 not met, 0 of 3 other seeds met".

Seeds 2 and 3 were routed twice: the first time their folders were left partial because nextpnr exits nonzero on a missed clock, and the timing step started them again. The flow now keeps a failed run with its exit status. The figures below are from the kept runs, read by ``scripts/check_timing.py``.

Results
-------

====== ========== ========== ========== ========== ==========
Seed   core_clk   sdram_clk  link_clk   usb_clk    pixel_clk
====== ========== ========== ========== ========== ==========
1      80.57      151.17     139.55     146.01     217.63
2      82.08      166.69     134.95     144.84     204.04
3      82.98      176.62     138.83     152.98     214.55
4      86.51      183.22     137.87     140.29     197.01
Target 90         125        100        100        74.25
====== ========== ========== ========== ========== ==========

Utilization is the same on every seed: 43,510 LUT4 and carry cells (52.0%), 37,009 flip-flops (44.2%), 152 EBRs (73.1%), 53 multipliers (34.0%) and 148 I/O (40.5%). Every crossing between two clocks has at most 1.66 ns of routed delay against its bound of one period of the faster clock.

Causes
------

Against the first place and route (80.52 MHz), the drain handshake no longer appears. On seeds 1, 2 and 3 the worst path now starts at the sequencer's copy of the core reset and runs through the reset gating of lane_flush into the setup logic of a lane on the far side of the die::

    sequencer.pa.rst (core_reset[2]) -> 3.37 ns -> sequencer.flush gate -> 2.27 ns -> lanes[0] ...
    seed 1: 1.85 ns logic, 10.56 ns routing

The lanes take the same reset edge, so the gating is not needed. It was removed in the next commit, together with the gating of lw_valid and sc_valid.

On seed 4 the worst path is the read-modify-write loop of one bank group::

    banks.groups[18].group.banks[2] EBR DOB1 (4.26 ns clock to output) -> 2.82 ns -> bank select
      -> 2.07 ns -> 18-bit adder -> write register
    5.61 ns logic, 5.95 ns routing

This is the limit that the unit timing found (107.9 MHz alone). The placer spreads each group's five EBRs, which adds the routing. Two fixes remain: the EBR output register, which needs a third forwarding source and a new run of the group protocol model, and a floorplan that keeps each group's EBRs in one column.

The picture shows seed 1: lanes in red, banks in blue, sequencer in yellow, link in purple, SDRAM controller in orange, drain in green.

.. image:: placement-seed-1.png

Unchecked
---------

link_eclk has no fabric path and is not timed by nextpnr. The bitstream was not packed from these runs, because ``make bit`` refuses a run that missed timing.
