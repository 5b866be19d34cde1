Registered strip fetch start
============================

After the commit, abort and reset mends, core_clk fell to 93.21 MHz on seed 2, and the worst path of every seed ran from a copy of the sequencer's run_lines to the strip fetch flops of the configuration tables (runs/2026-12-23-fault-mends). The path took run_lines through the subtraction and compare of need_left, the lanes' space flags and the decode of fetch_start, which loaded fetch_running, fetch_step and fetch_selected in the tables and fetch_ready, fetch_pitch and last_taken in the sequencer. Seven logic levels sat between flops that the placer put up to 8.5 ns of routing apart.

Fix
---

The sequencer keeps three flags with the line position (first_position, last_position and last_angle), set from the values that line_position and line_angle take, so need_right, need_left and last_line_of_set come from flops. The tables register the fetch request and start reading a cycle later, so the decode of fetch_start no longer reaches their flops. A request while a fetch runs replaces it, and the tables drop the replaced fetch's returns from the cycle after the request. Only a completion already on its way can still arrive, in the cycle after the request, and the sequencer ignores fetch_done in that cycle. Without the drop, the extra cycle would widen from two cycles to three the window in which the fetch that a new set's first request replaces could still mark it ready. A count of the abort steps in the RTL, not simulated, puts that request at least 10 cycles after the request of the cut set's fetch, which is outside the old window and at the last cycle of the wider one, so the drop is needed. The specification states the fetch timing under "Table size", and "Commit checks" keeps its bound of 694 cycles with the request in place of the start.

Two simulation checks were added to the sequencer. One compares the flags with line_position, line_angle, run_lines and run_angles while a set runs, and the other requires a loaded strip to belong to the line its fetch was requested for. Each was seen to fail on a planted fault in point_linear_n5 (``make sim-ci SIM_CI_CASES=point_linear_n5`` on a copy of ba2604a):

=================================================================== =========================================================================
Planted fault                                                       Result
=================================================================== =========================================================================
last_position set from run_lines − 1 instead of run_lines − 2       stopped at 487.4 µs: last_position differs from line_position and run_lines
no fetch request at even positions above 0                          stopped at 320.7 µs: strip loaded with the tables of another line
=================================================================== =========================================================================

A first version of the second fault, with no request at odd positions, never loaded a strip and failed on the watchdog instead, because fetch_ready stays clear from the reset.

The strip fetch testbench (``make tables-fetch-sim``) passed 121 of 121 checks at f1f1be3. A completion in the cycle after a second request came only at a spacing of 10 cycles. ``make tables-fetch-bad``, on tables that keep the returns of a replaced fetch, failed 8 checks, each a late completion at a spacing of 8 or 9 cycles.

Sequencer out of context
------------------------

``make seq-timing`` places and routes the sequencer alone at 120 MHz, a third above core_clk.

==== ========================= ========================= =======================================================
Seed Before (RTL of d8c4e78)   After (RTL of f1f1be3)    Worst path after
==== ========================= ========================= =======================================================
1    123.84 MHz                118.18 MHz                tables.commit_state to the address of a table EBR
2    116.12 MHz                132.40 MHz                tables.commit_config to the address of a table EBR
3    131.34 MHz                128.77 MHz                last_tag to the tag_gaps enable
==== ========================= ========================= =======================================================

Before the change the worst path of seed 2 was run_lines to the reset of fetch_step. After it no path from run_lines is the worst of any seed. The address of the table read port, selected among the fetch, the commit check, the register access and the converter, limits the unit alone, and seed 1 stays below 120 MHz.

Run
---

``make full FULL_JOBS=8 FULL_LEAVE_OUT=cine_ring_wrap`` ran on a clean clone of 6373c5f with an empty build folder and an empty HOME. Its RTL is that of f1f1be3, and the later commits change the verification document's rows, the write of the block RAM declaration and documents. cine_ring_wrap ran from a clean clone of f1f1be3 on the plain Verilator build (``make sim-full SIM_FULL_CASES=cine_ring_wrap SIM_JOBS=1``). Place and route used nextpnr-ecp5 0.11.1 with ``--placer static`` and two threads a seed.

Two earlier runs of ``make full`` on this RTL did not count. The run at f1f1be3 was stopped, because the verification document's rows of uncovered blocks still named the sequencer's old line numbers. The run at 0b545c9 ended 88 passed, 1 failed in 3,333 s. The growth check failed without running, because it and synthesis wrote the block RAM declaration at the same time and one took the other's partial file. 6373c5f gives each writer its own partial file. Every other check of that run passed with the figures below.

The run ended 89 passed, 0 failed in 3,340 s.

==================================================== ============================= ==========================================================
Check                                                Result                        Note
==================================================== ============================= ==========================================================
full-size cases on the coverage build                34 passed, 0 failed           cine_ring_wrap left out; pa_overlay_10hz took 3,223.4 s
CI cases on the coverage build                       42 passed, 0 failed           the seven fault cases among them
line coverage merged                                 passed                        95.7% of 5,287 lines; link 89.6%, lanes 89.3%
a reason for every uncovered block                   passed                        60 blocks with a row, 18 rows matching no block
four-state run in Icarus                             passed                        four_state_short in 576.0 s
netlist smoke test and its wrong-frame check         passed                        2 of 2 sets equal; the changed frame was caught
synthesis, growth, seeds, paths, picture, bitstream  passed
cine_ring_wrap, plain build, clone of f1f1be3        passed                        483 sets equal to the model in 6,908.9 s; at most 274.6 µs
==================================================== ============================= ==========================================================

Among the full-size cases, worst_memory_contention put a set in memory 702.6 µs after its last line and every other case at most 295.1 µs. The longest wait of a strip's last request was 3 cycles, and 2 cycles in cine_ring_wrap. The link model held the link only after a clock stop, in core_reset_twice, pa_stop_line60, video_link_stop and once in cine_ring_wrap. The ring case took 1,029 s longer than at 8992436, while two runs of ``make full`` shared the machine with it.

====== ====================== ========== ========== ========== ========== ===== ===============
Seed   core_clk (8992436)     sdram_clk  link_clk   usb_clk    pixel_clk  Hold  Widest crossing
====== ====================== ========== ========== ========== ========== ===== ===============
1      101.64 (102.42)        150.60     143.66     107.72     109.12     0     3.15 ns
2      111.46 (93.21)         147.58     141.58     125.72     119.29     0     2.84 ns
3      99.77 (102.00)         151.33     142.73     116.09     119.13     0     2.62 ns
4      110.83 (101.93)        154.18     141.10     115.70     114.68     0     2.90 ns
====== ====================== ========== ========== ========== ========== ===== ===============

The judge gave "committed seed 1 met, 3 of 3 other seeds met", with no hold violation on any seed. The widest crossing, 3.15 ns on seed 1 against its bound of 10 ns, is the link reset into the line FIFO's core-side reset. Seed 1 placed 52,803 LUT and carry cells (63.1%), 45,253 flip-flops (54.1%), 166 EBRs and 63 multipliers. ``make growth`` passed with every unit within 110% of release 1.0, the link 2.6% and the sequencer 2.5% above it in LUTs.

Every seed now meets the 99 MHz aim, and the worst seed rose from 93.21 to 99.77 MHz. Seeds 1 and 3 are 0.8 and 2.2 MHz below their own figures of 8992436. The worst sequencer path of each seed has 2.16, 2.14, 1.78 and 2.20 ns of slack, against 1.35, 0.38, 1.31 and 1.30 ns before. ``make paths`` agreed with every endpoint of nextpnr's report on all four seeds.

====== ======= ============ ============ ==========================================================================
Seed   Slack   Logic        Routing      Worst path
====== ======= ============ ============ ==========================================================================
1      1.272   1.784 ns     8.055 ns     converter.walk.step_row to the write data of the converter's ray EBR, 7 levels
2      2.139   1.655 ns     7.317 ns     sequencer.tables.access_held_offset to access_rdata, 7 levels
3      1.088   1.115 ns     8.908 ns     lanes[4] walk pixel_z to the enable of pixel_z, 4 levels
4      2.088   1.475 ns     7.548 ns     lanes[4] walk pixel_z to the enable of edge_dl, 6 levels
====== ======= ============ ============ ==========================================================================

The new worst paths of seeds 1 and 3 lie in units that the change did not touch. On seed 1 it is the converter path that was the worst of seed 4 at 4311653, with a register on the EBR's write data as its fix. On seed 3 it is the enable of lane 4's walk, 4 levels with 8.9 ns of routing, where the lanes' worst slack on any seed of 8992436 was 1.54 ns. Neither was changed here.

.. image:: placement-seed-1.png

The picture shows seed 1 in the colours of ``make placement`` (placement-seed-1.txt lists them).
