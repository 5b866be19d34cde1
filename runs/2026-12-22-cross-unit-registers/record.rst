Registered paths between units
==============================

Release 1.0 met core_clk at 102.43, 101.58, 105.72 and 102.99 MHz on seeds 1 to 4, but a netlist change that Yosys proves equal lost up to 24 MHz. The 20 worst core_clk paths of each release seed, rebuilt from the routed netlists with the route delays of every net and checked against nextpnr's own report, fell into these groups (worst slack at 90 MHz):

========================= ============================================================ ============ ===========
Start and end unit        Registers                                                    Seeds        Worst slack
========================= ============================================================ ============ ===========
sequencer, sequencer      link_up_before and release_error_seen to the intake's CEs    1, 2         1.267 ns
sequencer, drain          drain_valid to abort_count                                   1            1.348 ns
SDRAM, converter          sdram.core.core_rst to the converter walk                    2, 3, 4      1.401 ns
SDRAM, SDRAM              sdram.core.core_rst to port 4's write pointers               2            1.441 ns
lanes, lanes              lane 5 walk, lane 4 pixel stage                              2, 3         1.551 ns
sequencer, sequencer      sequencer.tables.commit_state to the table EBR addresses     3            1.720 ns
SDRAM, sequencer          sdram.core.core_rst to write_phase                           3            1.787 ns
lanes, sequencer          lanes[2].resampler.ready to set_state and the intake's CEs   3            1.881 ns
========================= ============================================================ ============ ===========

Below the 20 worst, the arbiter's strip completions reached the sequencer's trackers at 1.905 ns slack (seed 1). Apart from the lane 4 pixel stage, each of these paths has about 1.5 to 1.9 ns of logic and 7.4 to 8.3 ns of routing, because its end lies in another unit or its start drives clock enables spread over one.

Changes
-------

- The drain command channel carries a one-cycle pulse of dc_valid and returns one credit (dc_taken) from a flop of the drain. The drain registers the command at its input, takes it from there and tells the arbiter of each release take itself. No ready crosses between the two units, and at most one command is owed, as in the set protocol model. A testbench assertion in the drain fails a case if a command arrives while one is owed.
- Each of SDRAM ports 1 to 4 has its own flop of the core reset on its client side (sdram.core.g_core_reset[p]). The ports enter and leave reset one core cycle after their clients.
- The sequencer forms the intake's abort term from one flop (external_seen), which equals line_cut_seen, link_down and error_seen together, and loads a strip command only while none is pending, so neither link_up nor a lane's ready reaches the intake's clock enables.
- The sequencer registers strip_done, strip_done_lane and strip_done_epoch at its input.

Cycles that the set protocol relies on moved as follows. They were read from the RTL and, for the abort steps, from cycle numbers printed in a probe build of gap_reveals_new_set and crc_error_midset that was not kept.

====================================================== ============= ==========
Step                                                   1.0           This RTL
====================================================== ============= ==========
abort decided to abort_valid at the banks (no wait)    7 cycles      8 cycles
abort steps in the worst hold                          8 cycles      9 cycles
worst hold after an abort, all 32 blocks dirty         1,044 cycles  1,045 cycles
release decided to release taken by an idle drain      1 cycle       2 cycles
second abort after the first is taken, at the earliest 2 cycles      4 cycles
strip's last grant to the tracker's count              1 cycle       2 cycles
====================================================== ============= ==========

The probe printed abort_now, bank_flush, abort_load, dc_valid, the drain's take and abort_valid in cycles 0, 2, 5, 6, 7 and 8 of both aborts in crc_error_midset and of the abort in gap_reveals_new_set.

Runs
----

Every run used the commits on top of dd9ab09 named below. The machine ran other engineers' simulations and place-and-route runs at a load average of 17 to 20 throughout.

=================================================== ========= =====================================================
Command                                             Commit    Result
=================================================== ========= =====================================================
``make lint``                                       cddc4ec   lint clean
``make sim-ci SIM_JOBS=4``                          ae0b556   27 passed, 0 failed
``make sim-ci SIM_JOBS=4``                          cddc4ec   27 passed, 0 failed
``make sim-full SIM_JOBS=2 SIM_FULL_CASES=...``     cddc4ec   5 passed, 0 failed
``make model``                                      cddc4ec   all 11 runs passed in 13 min 30 s
``make sdram-timing``                               cddc4ec   clk 166.28 MHz against 166.67, not met
planted fault, release loaded without the credit    cddc4ec   point_linear_n5 fails at 293 µs on the new assertion
``make pnr SEED=n`` and ``make timing SEED=n``      cddc4ec   seeds 1 to 4, see "Result"
=================================================== ========= =====================================================

The full-size cases were abort_all_blocks, video_probe_swap, core_reset_twice, first_cycle_sdram and pa_overlay_sdram_reset. sdram_reset_drain is a CI case and passed in the CI run. abort_all_blocks cleared 32 dirty blocks 1,040 cycles after the abort (1,037 at 5187901) with a line FIFO fill of 440 words, and video_probe_swap cleared 26 blocks in 848 cycles (845) with 378 words. No line started while link_fc_p was low. The three extra cycles from abort_valid to clear_done were not traced.

The model's runs took 191 s (group_rmw, 1,984,014 states) and 125 s (set_protocol, 4,755,831 states), and the planted faults 0 s to 235 s. The slowest planted fault, set_protocol_symmetric_hold, took 235 s of the 300 s limit at this load. The model was not changed, because its drain command channel already holds one command and its messages carry no time.

The planted fault removed ``!drain_owed`` from release_load in a copy of the tree and ran point_linear_n5. The case ended with ``drain command sent while one is owed`` from the drain.

In ``make sdram-timing`` the SDRAM clock missed its target in the engine (head_valid to can_activate, 6.01 ns), which this change does not touch, and core_clk reached 150.08 MHz against 120. The release figures were 165.37 and 163.85 MHz.

Result
------

Place and route ran from one synthesis of cddc4ec (``make pnr SEED=n``, nextpnr-ecp5 0.11.1, ``--placer static``, two threads each, all four side by side) and was read with ``make timing SEED=n``. Every clock met its target on every seed, and no hold violation was printed. The 20 worst core_clk paths of each seed were rebuilt with scripts/worst_paths.py and scripts/reload_routed.py of the paths branch, run from a copy outside the tree, and each check agreed with nextpnr's report.

====== ========== ========== ========== ========== ==========
Seed   core_clk   sdram_clk  link_clk   usb_clk    pixel_clk
====== ========== ========== ========== ========== ==========
1      99.93      157.23     144.65     132.50     103.76
2      104.98     165.40     109.96     116.86     101.18
3      103.01     160.05     148.63     103.71     115.19
4      95.08      155.98     143.04     129.58     116.16
Target 90         125        100        100        74.25
====== ========== ========== ========== ========== ==========

core_clk in MHz:

====== ============== ==========
Seed   1.0 (4ba625f)  cddc4ec
====== ============== ==========
1      102.43         99.93
2      101.58         104.98
3      105.72         103.01
4      102.99         95.08
====== ============== ==========

Utilization: 52,846 LUT4 and carry cells (63.2%), 45,143 flip-flops (54.0%), 166 EBRs (79.8%), 63 multipliers (40.4%) and 148 I/O.

================================================================ ====== ======= ======= =====
Worst core_clk path                                              Seed   Total   Logic   Route
================================================================ ====== ======= ======= =====
sequencer.run_config to sequencer.lane_left (CE)                 1      10.01   1.67    8.34
sequencer.run_config to sequencer.lane_left (CE)                 2      9.53    1.67    7.86
banks.queues[5].queue.head_valid to sequencer.longest_hold (CE)  3      9.71    1.61    8.09
sequencer.tables.commit_state to sequencer.tables.config_release 4      10.52   1.84    8.68
================================================================ ====== ======= ======= =====

Of the release's cross-unit groups only SDRAM to sequencer is left among the 20 worst paths, once (seed 1, number 20, 1.821 ns), and it now starts at port 1's client_clear instead of the core reset. Seeds 1, 2 and 4 have their worst paths inside the sequencer. Their other paths among the 20 worst lie inside the sequencer as well, apart from that one path of seed 1 and four paths inside lane 1 on seed 2. On seeds 1 and 2 the path is the part of the intake's abort term that was left out of external_seen: config_abort, formed from run_config and tables_final in the same cycle. On seed 4 it is the table commit's enable of config_release, 8 levels spread over 20 tiles of the sequencer. Seed 3 has two cross-unit groups left, both new to the top 20:

- banks to sequencer (18 paths, worst slack 1.403 ns): lane_held, formed in the banks from the queue heads, drives the clock enables of the sequencer's hold counters (held_cycles, hold_length, longest_hold) with 4.59 ns of one route.
- SDRAM to link (2 paths, 1.434 ns): the client_clear of SDRAM port 1 reaches the line FIFO's EBR read enable through cmd_ready and wr_ready of the raw PA port, the PA raw path's word ready and line_ready.

Unchecked
---------

Seed 4 reached 95.08 MHz, below the 99 MHz aimed for, and seed 1 reached 99.93. The worst paths now lie inside the sequencer, and placement moves them from seed to seed by 10 MHz, so the rule that any RTL change is placed and routed on all four seeds again still holds. These fixes were found but not made, because they came after the RTL was fixed for this run:

- form config_abort in external_seen from the next values of run_config and tables_final, which takes run_config off the intake's clock enables (seeds 1 and 2),
- register lane_held at the sequencer's input, which only feeds counters and the status word (seed 3),
- give the raw PA port's write data a skid buffer in the PA raw path, so that the SDRAM port's ready stops at the PA raw path instead of reaching the line FIFO (seed 3),
- shorten the table commit's enable path in sequencer_tables (seed 4).

link_clk fell to 109.96 MHz on seed 2 (137.19 at 1.0) in the line FIFO's write side (room_for_line), and usb_clk to 103.71 MHz on seed 3 (129.92) on the route from host.port.next_valid to the pin register of usb_data[29]. Neither unit was changed, so both follow from placement. An earlier run of all four seeds on 953534f, without the strip completion register, was stopped during placement so that the seeds could run on cddc4ec.
