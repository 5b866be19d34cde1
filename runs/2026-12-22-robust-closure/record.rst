core_clk closure on registered cross-unit paths
===============================================

Release 1.0 met core_clk at 102.43 to 105.72 MHz, and its worst paths were routes across the die between units: the sequencer's drain_valid into the drain's abort count, link_up_before into the sequencer's intake enables, and the SDRAM copy of the core reset into the overlay converter's walk. ``make paths`` (scripts/worst_paths.py, checked against every endpoint arrival of nextpnr's report) listed the 20 worst core_clk paths of each release seed (runs/2026-12-22-worst-paths). They fell into seven unit pairs, among them sequencer to drain, SDRAM to converter and banks to sequencer.

Two rounds of RTL changes registered these paths at the receiving unit (runs/2026-12-22-cross-unit-registers). The drain command channel became a registered pulse with a one-credit return, every core-side SDRAM port got its own core reset flop, the sequencer folds its abort sources into registered flops and registers the arbiter's strip completions and the banks' lane_held at its input, the PA raw path drives word_ready from flops with a spare word, and the table access decides its go a cycle ahead in a flop. The same RTL holds the bounded strip-end token, the owed answers of the register decode, the deskew that counts a skewed line once and the abort credit kept until the last read of a cut row.

Run
---

``make full FULL_JOBS=8 FULL_LEAVE_OUT=cine_ring_wrap`` ran on a clean clone of commit 4311653 with an empty build folder, beside other runs on the machine. Later commits change the testbench, documents and the planted-bug table only, and the RTL of the final commit is that of 4311653. Place and route used nextpnr-ecp5 0.11.1 with ``--placer static`` and two threads a seed.

====== ====================== ========== ========== ========== ========== ===== ==============
Seed   core_clk (release 1.0) sdram_clk  link_clk   usb_clk    pixel_clk  Hold  Widest crossing
====== ====================== ========== ========== ========== ========== ===== ==============
1      104.16 (102.43)        158.76     134.26     128.50     112.16     0     3.36 ns
2      108.45 (101.58)        162.60     141.70     124.52     115.75     0     2.61 ns
3      106.56 (105.72)        152.60     141.64     112.78     106.17     0     3.29 ns
4      96.81 (102.99)         155.52     138.77     129.25     109.41     0     3.03 ns
====== ====================== ========== ========== ========== ========== ===== ==============

The judge gave "committed seed 1 met, 3 of 3 other seeds met". Seed 1 placed 52,499 LUT and carry cells (62.8%), 45,454 flip-flops, 166 EBRs and 63 multipliers. ``make growth`` passed with every unit within 110% of release 1.0: the sequencer grew 3.6%, the link 2.9%, the registers and resets 2.4% and the banks 1.7% in LUTs, and no EBR or multiplier was added.

Worst paths
-----------

On every seed the worst core_clk path now starts and ends in one unit. ``make paths`` agreed with nextpnr on all 78,972 core_clk endpoints of seed 1 and on every critical path segment and clock of all four seeds.

====== =========================================================================== ========== ====================================================
Seed   Worst path                                                                   Slack      Unit pairs of the 20 worst
====== =========================================================================== ========== ====================================================
1      lanes[3] walk, pixel_dr to the enables of row_z and pixel_z                  1.510 ns   lanes 18, banks 2
2      banks group 10, last_forward_value to return_value                           1.890 ns   banks 11, sequencer 5, converter 3, SDRAM to converter 1
3      sequencer run_lines to the reset of tables.fetch_step                        1.727 ns   sequencer 10, lanes 7, decode to drain 2, converter 1
4      converter walk, zero_more to the write data of the ray RAM (rays.storage)    0.781 ns   converter 14, sequencer 5, banks 1
====== =========================================================================== ========== ====================================================

Seed 4 stays below the aim of 99 MHz. Its path runs through eight logic levels (2.01 ns) and 8.32 ns of routing from the converter walk's zero_more flag to the data inputs of the EBR that holds the converter's rays, so the EBR site and the walk's logic lie far apart. The converter was not changed in either round. A register on the ray RAM's write data, which adds a cycle to each ray write of the converter's setup, is the fix that the path points to, and it was not made.

Cases
-----

The run ended 76 passed, 6 failed in 6,166 s. Every failure lies outside the RTL.

==================================================== ============================= ==========================================================
Check                                                Result                        Note
==================================================== ============================= ==========================================================
full-size cases on the coverage build                34 passed, 0 failed           cine_ring_wrap left out; pa_overlay_10hz took 5,945 s
CI cases on the coverage build                       33 passed, 2 failed           see below
line coverage merged                                 failed                        the runner status of the CI cases was not 0
a reason for every uncovered block                   not run                       followed the merge
four-state run in Icarus                             passed                        1,751 s
synthesis, growth, seeds, paths, picture, bitstream  passed
netlist smoke test and its wrong-frame check         failed, not run               the testbench did not build on the netlist
==================================================== ============================= ==========================================================

table_access_timeout stopped on the sequencer tables' assertion that access_go equals its sources, which the testbench's commit hold tripped by forcing commit_active, and video_first_switch reached its wall-clock limit of 1,200 s while the machine was loaded. 1b03b1b changes the hold to force commit_busy and then commit_active a cycle later. Both cases then passed on the coverage build of 205341a, whose RTL is that of 4311653 (``tb/run_cases.py --coverage``, 125.5 s and 699.8 s). Their coverage files merged with the 33 other CI cases and the 34 full-size cases of the run (``verilator_coverage --write-info`` and tb/coverage_summary.py, as ``make coverage`` does) gave 95.5% of 5,247 lines, with the link at 89.6% and the lanes at 89.3%. After the rows of the uncovered blocks had been moved to their new line numbers, tb/coverage_reasons.py found a row for all 64 blocks.

The strip-end monitor read the arbiter's package, which the netlist build does not compile. e321391 reads the heads through head_valid and head_last. ``make sim-netlist`` then published 2 of 2 sets equal to the model, and ``make sim-netlist-bad`` caught the changed frame, both at e321391 with the RTL of 4311653.

Among the full-size cases, worst_memory_contention put a set in memory 702.6 µs after its last line and every other case at most 295.1 µs. The longest wait of a strip's last request was 3 cycles. The link model held the link only after a clock stop, as at release 1.0.

.. image:: placement-seed-1.png

The picture shows seed 1 in the colours of ``make placement`` (placement-seed-1.txt lists them).
