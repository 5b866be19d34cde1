Lane floorplan trials
=====================

The worst core_clk path of the clear fix (commit 6085bab, seed 1, 89.47 MHz) ran from lane 0's output stage at tile (30, 51) to a LUT of the same lane at (104, 50) and back, 8.94 ns of routing in an 11.18 ns path. ``scripts/placement_spread.py`` on that run showed why: the static placer spreads every lane across the die. Lane 0 has a standard deviation of 37.1 tiles in x and spans x = 12 to 124, and its eight multipliers sit between x = 22 and x = 118 in two DSP rows. Two floorplans were tried on the synthesized netlist of 6085bab with nextpnr-ecp5 0.11.1 (``--placer static``, the options of ``make pnr``, two threads a seed).

Regions
-------

constraints/floorplan_regions.py gives each lane a region of 20 columns side by side across the die, rows 18 to 66, which holds two DSP rows and one EBR row. A first version also put the banks in rows 40 to 95 and the lanes in rows 26 to 62. Both versions stopped in the final strict legalisation of all 63,052 cells with no further output: the first for 50 minutes on seed 1 and 2, the second for 25 minutes, and both were stopped by hand. A lane holds 3,608 flip-flops, 2,912 LUTs, four EBRs and eight multipliers, about 66% of the flip-flop sites of its region, so the regions are not too small. The cause inside the tool was not analysed. The nextpnr report "Region constraints are hard to use on a large design" (YosysHQ/nextpnr on GitHub) describes the same stop: the strict legaliser searches around a cell's current position and cannot bring back a cell that the analytic placement has left outside its region.

Anchors
-------

constraints/floorplan_lanes.py places each lane's eight multipliers on eight neighbouring sites of DSP row 58 and its four line-store EBRs on the four sites of EBR row 46 nearest their middle, lane 0 at x = 8 to 23 and lane 5 at x = 100 to 115. Every other cell is placed freely.

====== ======================= ======================= =====================================
Seed   core_clk, free (MHz)    core_clk, anchored      Worst core_clk path, anchored
====== ======================= ======================= =====================================
1      89.47                   88.55                   bank clear, next dirty block
2      98.69                   69.01                   bank clear, next dirty block
====== ======================= ======================= =====================================

Every other clock was met on both anchored seeds (seed 2: sdram_clk 159.21, link_clk 133.55, usb_clk 127.65, pixel_clk 101.25 MHz). The lanes became compact (standard deviation 6.8 to 13.7 tiles in x, against 16.1 to 37.1), but the placer then moved the crossbar and the arbiter of the banks from the bottom left (centre at y = 81.9 and 71.6) to the upper half (y = 34.4 and 47.0), away from the bank groups, and the bank clear's choice of the next dirty block, which spans the whole bank array, became the worst path with 11.62 ns of routing on seed 2.

.. image:: anchored-6085bab-seed-1.png

The picture shows the anchored placement of seed 1, coloured as in ``make placement`` (lanes red, banks blue, sequencer yellow).

Outcome
-------

Neither floorplan was kept for these runs. The regions cannot be placed by the tool, and the anchors cost 1% and 30% of core_clk on the two seeds. The fix that followed went into the RTL instead: the clear's next block is chosen a cycle ahead from registered masks (commit 846b86f), and the lane output stage's full flag is registered. The anchored floorplan is compared again with the free placement at the release RTL below.

Anchors at the release RTL
--------------------------

``make seeds FLOORPLAN=constraints/floorplan_lanes.py`` placed and routed the synthesized netlist of release 1.0 (commit 4ba625f, in the clone of the release set) with the anchors on seeds 1 to 4, side by side, in 3,189 s. The judge failed it, because seeds 1 and 3 missed a clock.

====== ========== ========== ========== ========== ========== ==========================
Seed   core_clk   core_clk   sdram_clk  sdram_clk  Anchored   Worst path, anchored
       free       anchored   free       anchored   verdict
====== ========== ========== ========== ========== ========== ==========================
1      102.43     101.14     148.30     123.05     not met    sdram_clk, read data return
2      101.58     96.64      153.89     147.93     met        core_clk, SDRAM core reset
3      105.72     85.37      158.63     140.86     not met    core_clk, set tracker
4      102.99     97.81      148.04     162.60     met        core_clk, SDRAM core reset
====== ========== ========== ========== ========== ========== ==========================

Frequencies are in MHz. The free figures are those of the release set (runs/2026-12-21-release-set). The other clocks were met on every anchored seed (link_clk 139.30 to 145.18, usb_clk 121.76 to 129.43 and pixel_clk 99.71 to 115.07 MHz), and no hold violation was printed. The worst paths, from the logs::

    seed 1  sdram.core.returning       -> g_port[0] read FIFO write_gray     1.57 ns logic, 6.56 ns routing  (sdram_clk)
    seed 3  trackers[1].set_angles     -> trackers[1].completed (LSR)       2.69 ns logic, 9.02 ns routing  (core_clk)
    seed 2  sdram.core.core_rst        -> g_port[4] write FIFO write_gray    2.11 ns logic, 8.24 ns routing  (core_clk)

The anchors lower core_clk on every seed, by 1.3 to 20.4 MHz, and on seed 1 they push the SDRAM controller's read return apart far enough to miss 125 MHz. The free placement stays, and the anchored floorplan is not kept.

.. image:: anchored-4ba625f-seed-3.png

The picture shows the anchored placement of seed 3, the worst, coloured as in ``make placement``.
