Place and route of the commit, abort, reset and I/O register mends
==================================================================

Five RTL faults found at the top-level ports were mended on top of d1806d7, and the I/O register check was widened to every pin of the SDRAM and USB budgets, which found the 36 USB bus enables in the fabric. The mends and their unit runs are recorded in runs/2026-12-23-commit-and-abort, runs/2026-12-23-domain-reset-faults and runs/2026-12-23-io-registers, and the seven top-level cases in runs/2026-12-23-fault-cases. This record holds the one place-and-route run of all of them together, with the sign-off of ``make full``.

========================================== ==========================================================================
Change                                     RTL
========================================== ==========================================================================
commit write during the other check        sequencer_tables: a commit write waits while a check of either configuration runs
abort behind an owed release               set_sequencer and drain_unit: aborts on their own channel and credit (da_valid, da_taken)
older set counted twice in 0x0210          set_sequencer: older_abort only while abort_older is clear
converter replay after a core reset        overlay_converter: restart after port_lost only for a job taken since the reset
0x0408 counting a core reset               sdram_status: counts the SDRAM reset itself through a synchronizer
USB bus enables in the fabric              usb_fifo_port: a tristate register in the I/O cell of every usb_data and usb_be pin
========================================== ==========================================================================

No ECO or metal patch was used. The layout is a full place and route of the new netlist, and no earlier layout had one.

Fault cases
-----------

Each of the seven cases failed on the RTL of d1806d7 for its own fault (testbench of 1aac662, runs/2026-12-23-fault-cases) and passed at ac1746c, whose RTL is that of this run (``make sim-ci SIM_JOBS=4`` with the seven cases in ``SIM_CI_CASES``).

============================= ================================================================= ==================================================
Case                          On the RTL of d1806d7                                             At ac1746c
============================= ================================================================= ==================================================
commit_during_other_check     0x200C read 0x00000000, expected valid                            passed, 59.3 s
abort_owed_release_rate       link_fc_p fell once (105.3 µs), FIFO fill and 0x012C 980 words    passed, link_fc_p high, fill 237 words, 151.0 s
abort_owed_release_commit     0x0208 read 2, expected 1                                         passed, 23.3 s
older_error_abort_count       0x0210 read 3, expected 2                                         passed, 171.5 s
overlay_core_reset_held       header of overlay buffer 0 written while video holds it           passed, 173.7 s
overlay_core_reset_converting overlay buffer 0 opened for a frame published before the reset    passed, 112.3 s
core_reset_sdram_count        0x0408 read 1 after a core reset, expected 0                      passed, 20.0 s
============================= ================================================================= ==================================================

Run
---

``make full FULL_JOBS=8 FULL_LEAVE_OUT=cine_ring_wrap`` ran on a clean clone of 8992436 with an empty build folder and an empty HOME. cine_ring_wrap ran beside it from a second clean clone of the same commit on the plain Verilator build (``make sim-full SIM_FULL_CASES=cine_ring_wrap SIM_JOBS=1``). Later commits change documents and this record only. Place and route used nextpnr-ecp5 0.11.1 with ``--placer static`` and two threads a seed.

The run ended 89 passed, 0 failed in 3,048 s.

==================================================== ============================= ==========================================================
Check                                                Result                        Note
==================================================== ============================= ==========================================================
full-size cases on the coverage build                34 passed, 0 failed           cine_ring_wrap left out; pa_overlay_10hz took 2,946.6 s
CI cases on the coverage build                       42 passed, 0 failed           the seven fault cases among them
line coverage merged                                 passed                        95.7% of 5,263 lines; link 89.6%, lanes 89.3%
a reason for every uncovered block                   passed                        60 blocks with a row, 18 rows matching no block
four-state run in Icarus                             passed                        four_state_short in 414.6 s
netlist smoke test and its wrong-frame check         passed                        2 of 2 sets equal; the changed frame was caught
synthesis, growth, seeds, paths, picture, bitstream  passed
cine_ring_wrap, plain build, second clone            passed                        483 sets equal to the model in 5,880.3 s; at most 274.6 µs
==================================================== ============================= ==========================================================

Among the full-size cases, worst_memory_contention put a set in memory 702.6 µs after its last line and every other case at most 295.1 µs. The longest wait of a strip's last request was 3 cycles. The link model held the link only after a clock stop, in core_reset_twice, pa_stop_line60 and video_link_stop. CI on a clean clone of 59d8fe7 with an empty HOME ended 164 passed, 0 failed in 751 s, beside this run.

The link and the lanes stay below 90% line coverage as units, for the ``return`` arms that Verilator never counts (Verification document, "Link faults"). The reset probe and port monitors of the netlist run stay unjudged, as before.

====== ====================== ========== ========== ========== ========== ===== ===============
Seed   core_clk (4311653)     sdram_clk  link_clk   usb_clk    pixel_clk  Hold  Widest crossing
====== ====================== ========== ========== ========== ========== ===== ===============
1      102.42 (104.16)        156.47     138.77     129.48     110.72     0     2.60 ns
2      93.21 (108.45)         141.46     141.22     121.08     112.03     0     4.03 ns
3      102.00 (106.56)        149.95     137.89     124.81     110.20     0     2.87 ns
4      101.93 (96.81)         157.70     139.57     138.26     111.63     0     3.17 ns
====== ====================== ========== ========== ========== ========== ===== ===============

The judge gave "committed seed 1 met, 3 of 3 other seeds met", with no hold violation on any seed. The widest crossing, 4.03 ns on seed 2 against its bound of 10 ns, is the link reset into the line FIFO's core-side reset. Seed 1 placed 52,673 LUT and carry cells (63.0%), 45,249 flip-flops (54.1%), 166 EBRs and 63 multipliers. ``make growth`` passed with every unit within 110% of release 1.0, the sequencer 3.0% and the link 2.5% above it in LUTs.

On every seed the worst core_clk path starts at a copy of the sequencer's run_lines and ends in the strip fetch of the configuration tables (fetch_running, fetch_selected or the reset of fetch_step), through seven logic levels. ``make paths`` agreed with every endpoint of nextpnr's report on all four seeds.

====== ======= ============ ============ ==================================================================
Seed   Slack   Logic        Routing      End
====== ======= ============ ============ ==================================================================
1      1.347   2.479 ns     7.285 ns     sequencer.tables.fetch_step (reset)
2      0.382   2.240 ns     8.489 ns     sequencer.tables.fetch_running
3      1.307   2.591 ns     7.213 ns     sequencer.tables.fetch_step (reset)
4      1.300   2.458 ns     7.353 ns     sequencer.tables.fetch_step (reset)
====== ======= ============ ============ ==================================================================

Seed 2 meets 90 MHz with 3.6% to spare, well below the 99 MHz that the earlier closure aimed at. Its path spends 8.49 ns in routing from run_lines to the fetch flops of the tables. The same pair was already the worst path of seed 3 at 4311653, and the wider access wait of the tables now makes it the worst on every seed, although whether the wait is the cause was not traced. A registered copy of the fetch start inside the tables is the fix that the path points to, and it was not made, because every RTL change needs all four seeds and all cases again.

.. image:: placement-seed-1.png

The picture shows seed 1 in the colours of ``make placement`` (placement-seed-1.txt lists them).
