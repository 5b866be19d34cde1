Release set of release 1.0
==========================

``make full`` ran once from a clean clone of commit 4ba625f with an empty build folder, from 17:45 to 20:35 UTC on 2026-12-21, with its checks side by side and nothing else on the machine. It ended with ``70 passed, 0 failed`` after 10,195 s. 4ba625f has the RTL of db9ab2c and the ring case of 39184d7 (217.9 ms of stimulus), so this is the release set of release 1.0 at its release commit.

=================================================== ======== ========= ==========================================================
Check                                               Verdict  Wall (s)  Result
=================================================== ======== ========= ==========================================================
Expected results of every case                      pass     33        60 cases
Coverage testbench build                            pass     168
Synthesis                                           pass     398       35,394 LUT4, 45,263 TRELLIS_FF, 166 DP16KD, 63 MULT18X18D
Four-state run in Icarus (four_state_short)         pass     1,010     planted unknown on vid_de failed its run, case passed in 978.1 s
CI cases on the coverage build                      pass     1,675     27 of 27, three at a time
Full-size cases on the coverage build               pass     5,069     31 of 31, six at a time
cine_ring_wrap on the coverage build                pass     10,025    483 sets published equal to the model, ring wrapped
Line coverage merged                                pass     1         95.1% of 5,134 lines over 59 coverage files
A reason for every uncovered block                  pass     0         70 of 70 blocks with a row, 43 rows matching no block
Netlist smoke test (point_linear_n5)                pass     1,929     2 of 2 publishes equal to the model
Netlist smoke test against a wrong frame            pass     1,101     the changed frame was caught
Place and route on seeds 1 to 4, judged together    pass     2,685     committed seed 1 met, 3 of 3 other seeds met
Placement picture of seed 1                         pass     6         picture below
Bitstream of seed 1                                 pass     5         ecppack packed it
=================================================== ======== ========= ==========================================================

The run printed the ring check as "full-size cases of four hours", the label the check runner had at 4ba625f; fcae21d renamed it "full-size cases started on their own" and changed only that label and the comment above it.

Place and route
---------------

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

Frequencies are in MHz, from ``make timing`` on each seed. "Hold lines" counts the hold violations that nextpnr printed after routing. Every figure equals that of db9ab2c (runs/2026-12-21-release-1.0), as it must for the same netlist, placer and seeds, so core_clk keeps 12.9% to 17.5% over its 90 MHz. Utilization on seed 1 is 52,658 LUT and carry cells (63.0%), 45,047 flip-flops (53.9%), 166 DP16KD (79.8%), 63 MULT18X18D (40.4%), 4 EHXPLLL and 148 I/O (40.5%). The worst core_clk path of each seed, from its log::

    seed 1  sequencer.drain_valid        -> drain.abort_count               1.48 ns logic, 8.29 ns routing
    seed 2  sequencer.link_up_before     -> sequencer.accepted_k (CE)       1.78 ns logic, 8.06 ns routing
    seed 3  sdram.core.core_rst          -> converter.walk.command_member   1.48 ns logic, 7.98 ns routing
    seed 4  sdram.core.core_rst          -> converter.walk.command_member   1.48 ns logic, 8.23 ns routing

Line coverage
-------------

``make coverage`` merged the 27 CI cases and all 32 full-size cases, cine_ring_wrap among them. The figures are those of the merge without the ring case at 4bc1a67 and 39184d7, so the ring case reaches no line that the other cases leave.

======== ===== ==== ======
Unit     Lines Hit  Share
======== ===== ==== ======
accum    485   482  99.4%
convert  650   608  93.5%
drain    285   280  98.2%
host     346   338  97.7%
lane     429   382  89.0%
link     648   566  87.3%
sdram    565   557  98.6%
seq      1170  1133 96.8%
top      200   197  98.5%
video    356   341  95.8%
total    5134  4884 95.1%
======== ===== ==== ======

``make coverage-reasons`` found a row for each of the 70 uncovered blocks (4 of kind a, 24 of kind b, 32 of kind c, 4 of kind d, 6 of kind e) and 43 rows that match no block, because cases now cover them.

Full-size cases
^^^^^^^^^^^^^^^

Every published frame equalled the model in all 122,880 bytes, every displayed video frame in every active pixel, every overlay in all its bytes and every DMA word the model's. No line was dropped. The forwarding counters read zero in all 32 cases.

========================= ========== ======== ======== ===== ==============
Case                      Sim (µs)   Wall (s) Frame in Holds Longest hold
                                              memory         (µs)
                                              (µs)
========================= ========== ======== ======== ===== ==============
abort_all_blocks          7,992.8    370      113.7    0
cine_ring_wrap            219,918.5  10,024   274.6    1     14.60
convex11_swap             15,458.0   680      114.9    0
core_reset_after_set      10,616.3   469      113.7    0
core_reset_twice          18,223.2   840      114.3    1     14.65
first_cycle_sdram         3,793.3    166      295.0    0
first_cycle_usb           2,793.2    145      295.3    0
full_rate_traffic         31,583.6   1,703    266.5    0
group_conflict_n11_full   11,478.8   522      46.1     0
group_conflict_n9_full    9,478.3    436      46.1     0
host_dma_sdram_reset      4,005.4    184      295.0    0
host_dma_usb_reset        2,875.1    143      295.0    0
pa_at_set_end             16,213.0   742      164.7    0
pa_error_line60           29,046.9   1,457    173.0    0
pa_host_traffic           23,752.9   1,279    132.7    0
pa_overlay_100hz          27,442.5   1,226    -        0
pa_overlay_10hz           105,711.1  4,884    114.0    0
pa_overlay_sdram_reset    16,643.7   686      -        0
pa_overlay_speckle        19,800.9   872      167.7    0
pa_stop_line60            29,312.6   1,422    172.8    2     13.12
point_linear_n5_full      5,544.1    283      113.7    0
release_position_readback 833.2      41       295.0    0
sdram_reset_pa            18,731.4   931      164.8    0
speckle_convex_n9_full    9,547.9    452      114.8    0
speckle_linear_n11_full   11,546.3   503      113.7    0
tilt_limit                18,491.9   805      220.5    0
video_aborted_set         66,494.1   1,678    113.7    0
video_link_stop           66,508.0   1,632    113.7    1     14.65
video_offset_limits       66,496.3   1,504    113.7    0
video_overlay             33,200.6   768      166.0    0
video_pixel_reset         74,104.8   1,636    113.7    0
video_probe_swap          66,655.1   1,685    114.9    0
========================= ========== ======== ======== ===== ==============

The simulated times and every figure but the wall times equal those of 4bc1a67 and 39184d7, and for the ring case those of 39184d7 alone. The host got at least 147.2 MB/s in every DMA command of full_rate_traffic and 149.4 MB/s in pa_host_traffic. A hold is a line that the link model held back after link_fc_p fell, after a clock stop or a reset. The ring case ran at 45.6 s of wall time per simulated millisecond with the other checks on the machine for its first 85 minutes, at a niceness of -5 against their 10. Its end, from its log::

     217157.304 us  publish: set 482 in cine slot 0: all 122880 bytes match
     217607.288 us  publish: set 483 in cine slot 1: all 122880 bytes match
     219918.544 us  case: 483 cine publishes, 0 PA headers judged, 29040 lines on the link (1 while link_fc_p was low, 1 holds of the link, longest 14.60 us, 0 dips of link_fc_p under 1 us)
    CASE cine_ring_wrap PASS at 219918.544 us

Netlist and four-state runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    netlist verdict: PASS, 2 of 2 publishes matched the model, 5 errors of the reset probe and port monitors not judged
    netlist verdict: FAIL, 1 of 2 publishes matched the model; 2 judged errors
    sim-icarus: the planted unknown failed the run as it must
    four_state_short             PASS        711.1    978.1

The second verdict is that of the wrong-frame check, which must fail. The netlist smoke test leaves the reset probe and port monitors unjudged, as the known issues of the README say.

CI
--

``.ci/run`` on a clean clone of eeb2faa, which adds this record to 4ba625f and renames the ring check's label, ran with an empty HOME and ended with ``86 passed, 0 failed`` in 1,538 s, with one simulation beside it on the machine. It gave 155 model unit tests, 11 of 11 pin plan checks, 27 of 27 short cases, 4 of 4 SDRAM window runs, 7 of 7 live planted rows, 22 of 22 checker self-tests and 6 of 6 runner self-tests, the Icarus testbench build and 1,358 cell inputs taking a signal from another clock. The planted-bug chain was the longest at 1,536 s. On a clean clone of b24fc12, which changes documents only, CI gave the same counts in 1,254 s.

.. image:: placement-seed-1.png

The picture shows seed 1 of this run, coloured by instance as listed in placement-seed-1.txt. It is the same picture as that of db9ab2c.

Unchecked
---------

The release set covers what ``make full`` runs. ``make model``, ``make planted`` and the other CI checks are not part of it. They ran in CI (runs/2026-12-21-release-1.0). The unit timing out of context, the link drift runs and the floorplan trials were not repeated at 4ba625f.
