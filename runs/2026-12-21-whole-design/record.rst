Whole design on four seeds
==========================

This is the first place and route of the whole engine with the video unit, the PA overlay converter and the host DMA, after the bank groups moved to the EBR output register and the lanes and banks took local reset stages. The RTL of commit 58140d8 was synthesized once and placed and routed with ``make seeds`` on seeds 1 to 4 side by side (nextpnr-ecp5 0.11.1, ``--placer static``, two threads a seed), on a clean copy of the tracked files. A first round on the RTL of commit f4ba976, which lacks only the SDRAM counter registers 0x0408 and 0x040C, was run the same way an hour before.

Every clock is met on every seed, and nextpnr printed no hold violation. ``scripts/judge_seeds.py`` gives "committed seed 1 met, 3 of 3 other seeds met", each with its hold figure read. ``make bit`` packed the bitstream of seed 1 in 6 seconds.

Results
-------

====== ========== ========== ========== ========== ========== =======
Seed   core_clk   sdram_clk  link_clk   usb_clk    pixel_clk  Result
====== ========== ========== ========== ========== ========== =======
1      92.45      148.72     140.39     118.36     108.25     met
2      93.54      166.53     133.49     123.02     113.11     met
3      92.23      148.59     146.97     119.66     114.60     met
4      102.33     137.72     132.45     129.03     116.85     met
Target 90         125        100        100        74.25
====== ========== ========== ========== ========== ========== =======

core_clk in MHz on the same seeds, before and after:

====== =========================== =============================== ===============
Seed   5573f02, without video,     f4ba976, whole design           58140d8
       converter and DMA
====== =========================== =============================== ===============
1      91.54                       96.51                           92.45
2      87.15                       94.27                           93.54
3      90.50                       102.06                          92.23
4      82.95                       93.70                           102.33
====== =========================== =============================== ===============

Utilization on every seed: 52,114 LUT4 and carry cells (62.3%), 44,876 flip-flops (53.7%), 164 EBRs (78.8%), 63 multipliers (40.4%) and 148 I/O. The largest routed delay of a crossing between two clocks is 3.05 ns (seed 2, the link reset into the line FIFO's core-side reset synchronizer) against a bound of 10 ns. The router took 1,758 s on seed 1 and the static placer's refinement 531 s.

Remaining paths
---------------

On seeds 1 and 3 the worst core_clk path starts at the sequencer's held line header and runs through the k = 0 decode and the sequencer's route_start into set_start, which the arbiter uses to reset its record of touched blocks. It has 1.96 ns of logic and 8.86 ns of routing, from tile (81, 40) in the middle of the die to (11, 88) at the bottom left::

    sequencer.header[5] (81,40) -> k_zero decode -> route_start (70,43) -> 2.32 ns -> set_start (46,69)
      -> 2.69 ns -> banks.arbiter touched_by_epoch reset (11,88), 10.82 ns with setup

On seed 4 the worst path runs from the sequencer's flush to the arbiter's release_error (1.63 ns of logic, 8.15 ns of routing). Both are control signals that the sequencer drives combinationally to the arbiter, which sits with the banks at the left and bottom edges. A register stage on set_start and flush at the sequencer's output would remove the longest route from the cycle. It was not made, because the arbiter's reaction to them would then move one cycle and the set protocol model would have to follow.

The picture shows seed 1. The lanes (red) fill the lower half and the middle, the banks (blue) the left and bottom, and the sequencer (yellow) sits in the middle between the link (purple, top left) and the SDRAM controller (orange, right).

.. image:: placement-seed-1.png

After the clear fix
-------------------

Commit 6085bab changed the bank clear (blocks of an aborted set cleared back to back under one pause). Its RTL was placed and routed on seeds 1 and 2 only, with ``make seeds FULL_SEEDS="1 2"``. Seed 1 missed core_clk at 89.47 MHz, with the worst path inside lane 0's output stage (2.23 ns of logic, 8.94 ns of routing), and seed 2 met every clock (core_clk 98.69, sdram_clk 126.94, link_clk 135.17, usb_clk 110.91, pixel_clk 108.41 MHz), both with no hold violation. The release rule is therefore not shown for 6085bab.

Unchecked
---------

The margins are 2.5% to 13.7% on core_clk. No floorplan was applied. nextpnr-ecp5 0.11.1 places internal cells only through a pre-place script that sets BEL attributes, and pinning the EBRs of each bank group side by side lowered the banks alone from 128.75 to 119.70 MHz in a trial out of context (runs/2026-12-20-bank-output-register). Hold is as described in the specification, section "Hold". link_eclk has no fabric path and is not timed by nextpnr.
