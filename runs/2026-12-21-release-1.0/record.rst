Release 1.0
===========

This record holds the release runs up to 39184d7. The release set later passed as one run of ``make full`` at 4ba625f, whose RTL is that of db9ab2c (runs/2026-12-21-release-set), and release 1.0 is that commit. Up to 39184d7 the release set did not pass as one run of ``make full``. The run at 4bc1a67 passed every simulation that ended, but place and route missed core_clk, and cine_ring_wrap could not reach its end within the time-out at the speed of this machine. db9ab2c restores the synthesized netlist of the earlier release RTL, and its place and route, netlist smoke test, four-state run and bitstream were run again on it from a clean clone. The full-size and coverage results below come from the Verilator build of 4bc1a67, whose RTL differs from db9ab2c only in the form of the two release byte selects, and were repeated at 39184d7, which has the RTL of db9ab2c. 39184d7 also shortens the ring case to 217.9 ms, and it passed there, with the ring wrapped.

Release set at 4bc1a67
----------------------

``make full`` ran from a clean clone with an empty build folder, from 12:10 to 13:55 UTC, with its checks side by side. It ended with ``64 passed, 6 failed`` after 6,258 s. A first start of the run at e7406b1, on the RTL of 29895d5, was stopped after its four-state run failed to build, because Icarus 13 rejects the select ``config_release[c][s]`` ("Array index expressions must be constant here"). 4bc1a67 rewrote the select, and the run was started again.

=================================================== ======== ========= ==========================================================
Check                                               Verdict  Wall (s)  Result
=================================================== ======== ========= ==========================================================
Expected results of every case                      pass     17        60 cases
Coverage testbench build                            pass     117
Synthesis                                           pass     306
Four-state run in Icarus (four_state_short)         pass     883       planted unknown on vid_de caught, case passed in 866.5 s
CI cases on the coverage build                      pass     1,442     27 of 27
Full-size cases on the coverage build               pass     5,416     31 of 31
cine_ring_wrap on the coverage build                fail     6,140     stopped by hand at 127.7 of 485.45 ms, every frame matched
Line coverage merged                                fail     1         ring coverage file missing, 95.1% without it
A reason for every uncovered block                  not run            follows the coverage check
Netlist smoke test (point_linear_n5)                pass     1,930     2 of 2 publishes equal to the model
Netlist smoke test against a wrong frame            pass     1,226     the changed byte was caught
Place and route on seeds 1 to 4, judged together    fail     2,642     core_clk missed on seeds 1 and 3
Placement picture and bitstream of seed 1           not run            follow place and route
=================================================== ======== ========= ==========================================================

Place and route. Seeds 1 to 4 gave core_clk 86.69, 93.82, 81.61 and 91.88 MHz, every other clock met, and no hold violation printed. The RTL of 4bc1a67 selects the release byte between ``config_release[1][s]`` and ``config_release[0][s]``. Yosys proves the module equal to that of 31ac2e3, but maps it into a different netlist (35,706 LUT4 and 295 L6MUX against 35,394 and 201), and the worst paths moved to routing between the arbiter, the set trackers and the drain::

    seed 1  banks.arbiter.strip_done_lane   -> sequencer.trackers[0].tracker.done_window  1.96 ns logic, 9.57 ns routing
    seed 3  sequencer.drain_valid           -> drain.abort_count                          1.48 ns logic, 10.78 ns routing
    seed 4  sequencer.tables.commit_state   -> sequencer.tables.memories[1].ram           2.04 ns logic, 8.85 ns routing

db9ab2c keeps the shift of the earlier select and wraps the selected word in a concatenation, ``8'({config_release[c]} >> (8 * s))``, which Verilator sizes as the whole word. Its netlist is byte for byte that of 31ac2e3 apart from the source columns of two attributes.

Ring case. cine_ring_wrap was stopped at 13:54, after 1 h 42 min, at 127.7 ms, which is 48 s of wall time per simulated millisecond with the other checks loading the machine. The first run gave about 30 s in its last hour and 42 s on average (runs/2026-12-21-release-trial). At 48 s it would have reached about 362 ms at its time-out of 4 h 50 min, short of the 481 publishes that wrap the ring. Its 128 frames up to that point had matched the model in all their bytes. The coverage check failed because the ring's coverage file was missing, as it must.

Line coverage without the ring case. ``make coverage`` then merged the 27 CI cases and the 31 other full-size cases of this run. ``make coverage-reasons`` on that list passed, with every one of the 70 blocks in its row (4 of kind a, 24 of kind b, 32 of kind c, 4 of kind d, 6 of kind e) and 43 rows matching no block, because the cases now cover them.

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

Full-size cases
^^^^^^^^^^^^^^^

Every published frame equalled the model in all 122,880 bytes, every displayed video frame in every active pixel, every overlay in all its bytes and every DMA word the model's. No line was dropped. The forwarding counters read zero in all 31 cases.

========================= ========== ======== ======== ===== ==============
Case                      Sim (µs)   Wall (s) Frame in Holds Longest hold
                                              memory         (µs)
                                              (µs)
========================= ========== ======== ======== ===== ==============
abort_all_blocks          7,992.8    483      113.7    0
convex11_swap             15,458.0   809      114.9    0
core_reset_after_set      10,616.3   578      113.7    0
core_reset_twice          18,223.2   985      114.3    1     14.65
first_cycle_sdram         3,793.3    261      295.0    0
first_cycle_usb           2,793.2    188      295.3    0
full_rate_traffic         31,583.6   1,826    266.5    0
group_conflict_n11_full   11,478.8   584      46.1     0
group_conflict_n9_full    9,478.3    581      46.1     0
host_dma_sdram_reset      4,005.4    214      295.0    0
host_dma_usb_reset        2,875.1    151      295.0    0
pa_at_set_end             16,213.0   879      164.7    0
pa_error_line60           29,046.9   1,619    173.0    0
pa_host_traffic           23,752.9   1,376    132.7    0
pa_overlay_100hz          27,442.5   1,352    -        0
pa_overlay_10hz           105,711.1  5,012    114.0    0
pa_overlay_sdram_reset    16,643.7   791      -        0
pa_overlay_speckle        19,800.9   1,052    167.7    0
pa_stop_line60            29,312.6   1,467    172.8    2     13.12
point_linear_n5_full      5,544.1    369      113.7    0
release_position_readback 833.2      49       295.0    0
sdram_reset_pa            18,731.4   1,036    164.8    0
speckle_convex_n9_full    9,547.9    582      114.8    0
speckle_linear_n11_full   11,546.3   590      113.7    0
tilt_limit                18,491.9   1,032    220.5    0
video_aborted_set         66,494.1   1,434    113.7    0
video_link_stop           66,508.0   1,409    113.7    1     14.65
video_offset_limits       66,496.3   1,300    113.7    0
video_overlay             33,200.6   927      166.0    0
video_pixel_reset         74,104.8   1,458    113.7    0
video_probe_swap          66,655.1   1,515    114.9    0
========================= ========== ======== ======== ===== ==============

The host got at least 147.2 MB/s in every DMA command of full_rate_traffic and 149.4 MB/s in pa_host_traffic. A hold is a line that the link model held back after link_fc_p fell, after a clock stop or a reset.

Runs at db9ab2c
---------------

The first three checks ran in the working copy that became db9ab2c. The others ran on a clean clone of db9ab2c in two chains, place and route with its picture and bitstream, and the netlist runs followed by the four-state run, while the release set above was still running.

=============================================================== ======== ========================================================
Check                                                           Verdict  Result
=============================================================== ======== ========================================================
scripts/check_equivalence.sh 31ac2e3 sequencer_tables           pass     75,790 cells proven
commit_rejections, register_sweep and release_position_readback pass     3 of 3 on the Verilator build
make sim-icarus-build                                           pass
make seeds                                                      pass     committed seed 1 met, 3 of 3 other seeds met
make placement SEED=1 and make bit SEED=1                       pass     picture below, bitstream packed
make sim-netlist                                                pass     2 of 2 publishes equal to the model
make sim-netlist-bad                                            pass     the changed byte was caught
make sim-icarus                                                 pass     planted unknown caught, four_state_short passed in 876.9 s
=============================================================== ======== ========================================================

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

Frequencies are in MHz, from ``make timing`` on each seed. Every figure equals that of fb47f9d (runs/2026-12-21-final-seeds), whose netlist this is apart from two source attributes, so core_clk keeps 12.9% to 17.5% over its 90 MHz. Utilization on seed 1 is 52,658 LUT and carry cells (63.0%), 45,047 flip-flops (53.9%), 166 DP16KD (79.8%), 63 MULT18X18D (40.4%), 4 EHXPLLL and 148 I/O.

Cases at 39184d7
----------------

39184d7 has the RTL of db9ab2c and the shortened ring case. On a clean clone of it, the 27 CI cases (two at a time) and the 31 other full-size cases (five at a time) ran on the coverage build, and ``make coverage`` merged them, in 6,253 s. Every case passed with the same simulated times as at 4bc1a67, the frame was in memory at most 295.3 µs after its set's last line, the host got 147.2 and 149.4 MB/s, the link was held in the same three cases for the same times, and the forwarding counters read zero in all 31 full-size cases. Coverage gave 95.1% of 5,134 lines with the same 70 uncovered blocks, and ``make coverage-reasons`` passed on them with 43 rows matching no block.

The shortened ring case ran on the plain Verilator build in the working copy that became 39184d7 (``make sim-full SIM_FULL_CASES=cine_ring_wrap``), with the runs above and CI on the machine for most of it. It passed in 10,292.8 s, 46.8 s a simulated millisecond, for 219.9 ms::

    publish: newest published set 483, still in cine slot 1 at the end: all 122880 bytes match
    case: 483 cine publishes, 0 PA headers judged, 29040 lines on the link (1 while link_fc_p was low, 1 holds of the link, longest 14.60 us, 0 dips of link_fc_p under 1 us)
    CASE cine_ring_wrap PASS at 219918.544 us

Each of the 483 sets was checked in its slot when it was published, and sets 482 and 483 went to slots 0 and 1, so the ring wrapped. The frame was in memory at most 274.6 µs after its set's last line, and the set cut by the 100 µs clock stop was never published. The case was not run on the coverage build, so its lines are not in the coverage figure.

CI
--

``.ci/run`` on a clean clone of 2ae8402, whose RTL is that of db9ab2c, with an empty HOME, ended with ``86 passed, 0 failed`` in 1,793 s while the release runs loaded the machine. On a clean clone of 39184d7 it gave the same counts in 1,663 s. The chains gave 155 model unit tests, 11 of 11 pin plan checks, 27 of 27 short cases, 4 of 4 SDRAM window runs, 7 of 7 live planted rows, 22 of 22 checker self-tests and 6 of 6 runner self-tests, and the crossing check matched all 52 rows of the clock plan with 1,358 cell inputs taking a signal from another clock. The planted-bug chain was the longest at 1,791 s.

.. image:: placement-seed-1.png

The picture shows seed 1 of db9ab2c, coloured by instance as listed in placement-seed-1.txt.

Unchecked
---------

Up to 39184d7 no run of ``make full`` passed at the release commit, and none had been run with the shortened ring case; the run at 4ba625f is in runs/2026-12-21-release-set. The ring case ran on the plain build and outside a release set, so the coverage figure leaves it out. The seeds of db9ab2c were judged on their own, not within one release run.
