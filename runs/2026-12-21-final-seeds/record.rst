Place and route of the final RTL
================================

The RTL of commit fb47f9d was synthesized once and placed and routed on seeds 1 to 4 side by side with ``make seeds`` (nextpnr-ecp5 0.11.1, ``--placer static``, two threads a seed, no floorplan), on a clean copy of the tracked files. Every clock is met on every seed with no hold violation printed, and ``scripts/judge_seeds.py`` gives "committed seed 1 met, 3 of 3 other seeds met". ``make bit SEED=1`` packed the bitstream in 4.4 s.

Results
-------

====== ========== ========== ========== ========== ========== ====== ============
Seed   core_clk   sdram_clk  link_clk   usb_clk    pixel_clk  Hold   Widest
                                                              lines  crossing (ns)
====== ========== ========== ========== ========== ========== ====== ============
1      102.43     148.30     131.13     129.60     109.47     0      2.60
2      101.58     153.89     137.19     126.09     110.98     0      3.11
3      105.72     158.63     137.16     129.92     114.73     0      3.41
4      102.99     148.04     147.32     130.53     109.63     0      2.56
Target 90         125        100        100        74.25
====== ========== ========== ========== ========== ========== ====== ============

Frequencies are in MHz, from ``make timing`` on each seed. The widest crossing is the largest routed delay between two clocks that ``scripts/check_timing.py`` lists, each within its bound (3.41 ns on seed 3, the link reset into the line FIFO's core-side reset synchronizer, against 10 ns). The router took 872 to 1,369 s a seed and the static placer 535 to 653 s, with full-size simulations loading the machine.

Utilization on seed 1: 52,658 LUT and carry cells (TRELLIS_COMB, 63.0%), 45,047 flip-flops (53.9%), 331 distributed RAM slices, 166 DP16KD (79.8%), 63 MULT18X18D (40.4%), 4 EHXPLLL, 8 DCCA and 148 I/O.

The worst core_clk paths are now short in logic and long in routing, between units that sit apart (1.48 to 1.78 ns of logic, 7.98 to 8.29 ns of routing)::

    seed 1  sequencer.drain_valid          -> drain.abort_count (data)
    seed 2  sequencer.link_up_before       -> sequencer.accepted_k (enable)
    seed 3  sdram.core.core_rst            -> converter.walk.command_member (enable)
    seed 4  sdram.core.core_rst            -> converter.walk.command_member (enable)

How the RTL got here
--------------------

The first place and route of this round, on the RTL of df25ba8 with the same command, missed on every seed:

====== ========== ========== =============================================================
Seed   core_clk   sdram_clk  Worst failing path
====== ========== ========== =============================================================
1      92.97      121.43     SDRAM arbiter credit to the enable of port 4's command counter
2      91.16      116.74     SDRAM arbiter credit through the grant to port 4's ready
3      74.23      130.68     bank clear, next dirty block (11.27 ns routing)
4      58.19      129.67     bank clear, next dirty block (14.98 ns routing)
====== ========== ========== =============================================================

Two changes followed. 75687b8 registers the SDRAM grant before the per-port command counters, which sit with the status registers 42 tiles from the arbiter. fb47f9d chooses the clear's next dirty block in two registered stages, first within groups of eight and then among the groups, because the one-stage choice of 846b86f still synthesized into a 32-deep priority chain. ``make accum-timing`` gives 130.16 MHz for the banks out of context at fb47f9d, against 122.17 MHz with the one-stage choice and 110.19 MHz with the choice of 6085bab. The RTL of fb47f9d is the final RTL of this round.

.. image:: placement-seed-1.png

The picture shows seed 1, coloured by instance as listed in placement-seed-1.txt. ``make spread SEED=1`` gives the centre and spread of every instance: the lanes have a spread of 15.9 to 33.5 tiles in x, the sequencer sits at (75, 38), and the banks' arbiter and crossbar at x = 20 on the left.

Unchecked
---------

The anchored lane floorplan of runs/2026-12-21-floorplan was not placed on this RTL. The hold figure is the one nextpnr-ecp5 prints, with the tool gap described in the specification ("Hold"). The margins of the later build were not measured.
