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

Second round
============

The second round makes the four fixes listed above and places the RTL of 6010b7e on the same four seeds. Every changed path keeps its cycle, apart from the hold counters.

Changes
-------

- The sequencer forms config_abort in its own flop from the next values of run_config, tables_final and config_written, and external_seen takes the same term, so the intake's clock enables hang on one flop. Both flops take the value that the former expressions had in the same cycle, so the abort steps of "Clearing an aborted set" are unchanged. A testbench assertion compares each flop with its former expression in every cycle.
- The sequencer registers lane_held (its input request_held) before the hold counters (0x0220, 0x0224) and bit 3 of the status word, which therefore follow the banks one cycle late. The other hold inputs from the banks were registered already (epoch_pending) or end in flops of the drain command (touched).
- The PA raw path takes its words into the hold register and a new spare register, and word_ready depends only on the writer state and the spare register. The SDRAM port's wr_ready no longer reaches the line FIFO's read enable. A port loss in the cycle that takes a line's last word or cuts the line now sends the writer to idle. Before, the writer went to the drop state and waited for a last word that had already passed.
- sequencer_tables decides access_go in a flop from the next access state, commit_busy and the next request. In the cycles in which the access waits, no commit starts, so commit_active of the next cycle equals commit_busy of this one. The header words' clock enables (config_release among them) now start from flops. A testbench assertion compares the flop with the former expression. The register decode and the owed answers of the table access path are unchanged.

The testbench stretches a commit check for table_access_timeout by forcing internal nets. Forcing commit_active no longer held a table access, and the new assertion stopped the case on the first run. The testbench now forces commit_busy from the cycle after the commit start and commit_active a cycle later than commit_busy, and it measures the engine's own check up to commit_finish.

Lines changed in rtl/seq/set_sequencer.sv, against 44ebe3c: the former external_seen block (old lines 305 to 315, keeping its declaration) and the config_abort assignment with its comment (old 407 to 410) were removed, the config_abort and external_seen flops with their assertions follow the tables_final block (new 668 to 706), the request_held flop precedes the counters (new 1074 to 1083), and the counters and the status word read request_held_seen (new 1123 and 1161). Nothing in the set start, the abort steps, the drain command or the clear changed.

Runs
----

=================================================================== ========= ==============================================================
Command                                                             Commit    Result
=================================================================== ========= ==============================================================
``make lint``                                                       6010b7e   lint clean
``make sim-ci SIM_JOBS=3``                                          6010b7e   34 passed, 1 failed (table_access_timeout), 31 min
``make sim-full SIM_JOBS=3 SIM_FULL_CASES=...``                     64d8d5b   4 passed, 1 failed (table_access_timeout)
``make sim-ci SIM_CI_CASES=table_access_timeout SIM_JOBS=1``        1b03b1b   1 passed, 0 failed
planted faults on the three assertions (``scripts/plant.py run``)   6010b7e   3 of 3 caught by their assertion
``make pnr SEED=n``, ``make timing SEED=n``, ``make paths SEED=n``  6010b7e   seeds 1, 3 and 4, see "Second round result"
=================================================================== ========= ==============================================================

The full-size run named video_probe_swap, table_access_timeout, pa_stop_line60, abort_all_blocks and pa_midset. Its table_access_timeout ran the testbench of 64d8d5b, which forced only commit_busy, and stopped on the access_go assertion as before. 64d8d5b changes no RTL. abort_all_blocks cleared 32 blocks in 1,040 cycles with a line FIFO fill of 440 words, and video_probe_swap 26 blocks in 848 cycles with 378 words, the figures of cddc4ec. pa_stop_line60 passed with 3 PA headers judged and 2 lines started while link_fc_p was low, after 2 holds of the link (longest 13.12 µs). The machine ran at a load average of 11 to 42 throughout.

In table_access_timeout at 1b03b1b the engine's own check ran 685 cycles and 0x0018 counted both time-outs. The planted faults were rows of a table kept in the build folder and run by ``scripts/plant.py run --ids`` on copies of the tree, each with point_linear_n5 after a passing unmutated run. Dropping the negation of link_up in external_seen's input stopped the case at 44.5 µs with ``external_seen differs from its sources``, inverting config_abort's input stopped it at 21.7 µs with ``config_abort differs from its sources``, and leaving access_go's next wait state set after the go stopped it at 22.4 µs with ``access_go differs from its sources``.

Second round result
-------------------

Place and route ran from one synthesis of 6010b7e with the options of the first round, all four seeds side by side. After packing the design takes 52,599 LUT4 and carry cells (62.9%) and 45,223 flip-flops (54.1%), against 52,846 and 45,143 at cddc4ec. Every routed seed met every clock, and no hold violation was printed.

Fmax in MHz and the 20 worst core_clk paths of each seed, before (cddc4ec) and after (6010b7e). The worst path gives its total, logic and route delay in ns.

Seed 1:

=============================== ==================================== =====================================
Figure                          cddc4ec                              6010b7e
=============================== ==================================== =====================================
core_clk                        99.93                                104.34
sdram_clk                       157.23                               155.69
link_clk                        144.65                               142.86
usb_clk                         132.50                               116.29
pixel_clk                       103.76                               107.23
worst core_clk path             sequencer.run_config to lane_left    lanes[1] pixel stage, slope_4 to
                                (CE), 10.01, 1.67, 8.34              along_5, 9.58, 4.17, 5.42
20 worst by unit pair           sequencer 19, SDRAM to sequencer 1   lanes 14, sequencer 5, banks 1
=============================== ==================================== =====================================

Seed 2:

=============================== ==================================== =====================================
Figure                          cddc4ec                              6010b7e
=============================== ==================================== =====================================
core_clk                        104.98                               101.87
sdram_clk                       165.40                               150.11
link_clk                        109.96                               143.20
usb_clk                         116.86                               122.09
pixel_clk                       101.18                               122.94
worst core_clk path             sequencer.run_config to lane_left    lanes[3] pixel stage, divider stage
                                (CE), 9.53, 1.67, 7.86               7 to taper_product, 9.82, 3.46, 6.36
20 worst by unit pair           sequencer 16, lanes 4                sequencer 13, lanes 6, banks 1
=============================== ==================================== =====================================

Seed 3:

=============================== ==================================== =====================================
Figure                          cddc4ec                              6010b7e
=============================== ==================================== =====================================
core_clk                        103.01                               101.74
sdram_clk                       160.05                               161.55
link_clk                        148.63                               145.43
usb_clk                         103.71                               126.73
pixel_clk                       115.19                               114.19
worst core_clk path             banks.queues[5].queue.head_valid     sequencer.tables.commit_config to
                                to sequencer.longest_hold (CE),      the table EBR read address,
                                9.71, 1.61, 8.09                     9.83, 1.84, 7.99
20 worst by unit pair           banks to sequencer 18, SDRAM to      sequencer 20
                                link 2
=============================== ==================================== =====================================

Seed 4:

=============================== ==================================== =====================================
Figure                          cddc4ec                              6010b7e
=============================== ==================================== =====================================
core_clk                        95.08                                106.20
sdram_clk                       155.98                               152.23
link_clk                        143.04                               144.32
usb_clk                         129.58                               123.02
pixel_clk                       116.16                               104.93
worst core_clk path             sequencer.tables.commit_state to     sequencer.run_lines to the reset of
                                tables.config_release (CE),          tables.fetch_step, 9.42, 2.37, 7.05
                                10.52, 1.84, 8.68
20 worst by unit pair           sequencer 20                         lanes 10, converter 6, sequencer 4
=============================== ==================================== =====================================

Seed 2 took 550,942 router iterations and 7,595 s of routing, against 398,168 to 441,104 iterations and 1,480 to 3,444 s for the other seeds, at a load average of up to 42.

On every seed core_clk is at least 101.74 MHz, and the worst path of each seed starts and ends in one unit. The fixed paths left the 20 worst: no path from the banks, the SDRAM ports or run_config reaches the sequencer's clock enables among them, and config_release is not an endpoint of any of them. Over every endpoint the worst cross-unit pair is decode to sequencer on seeds 1, 2 and 3 (2.242, 2.397 and 2.376 ns of slack) and banks to drain on seed 4 (2.734 ns), against 1.527, 1.295, 1.282 and 1.695 ns for the worst path. What now limits each seed:

- seed 1: the lanes' pixel stage, a multiplier into the along register (2 levels, 4.17 ns of logic), the group that release 1.0 showed in lane 4,
- seed 2: the same pixel stage in lane 3, from the divider's last stage into the taper multiplier (1 level, 6.36 ns of routing), followed within 0.1 ns by the table EBR address of seed 3,
- seed 3: the read address of the table EBRs, whose port select compares commit_config with the configuration and then chooses between the fetch, commit, access and ray addresses (7 levels over the sequencer),
- seed 4: fetch_start, formed from run_lines through need_left and space_ok, into the synchronous reset of the tables' fetch_step and of fetch_ready (6 levels).

The other clocks passed with margin on every seed. On seeds 1, 3 and 4 their worst paths lie inside one unit and need no change for their targets. On link_clk the line FIFO's peak fill and the framer's clean-line check lead with 3.0 to 3.1 ns of slack. On usb_clk the path from host.port.next_valid through send to the output registers of usb_data[27] to usb_data[31] leads on seeds 1, 3 and 4 (1.40, 2.11 and 1.87 ns of slack, against 0.36 ns on seed 3 at cddc4ec), with 1.2 ns of logic and 6.7 to 7.4 ns of routing to pins on one edge. It is the path nearest its target of all clocks and follows placement alone. On pixel_clk the EBR read of the overlay and B-mode row buffers, without the output register, into the scaler leads with 3.9 to 4.7 ns of slack.

Unchecked in the second round
-----------------------------

- The worst paths of link_clk, usb_clk and pixel_clk were listed for seeds 1, 3 and 4 only. Seed 2 met those clocks at 143.20, 122.09 and 122.94 MHz.
- ``make sim-ci`` was not run again after 6010b7e. The later commits change only the testbench's commit hold and documents, and the one case that uses the hold passed alone.
- ``make sim-icarus``, ``make coverage``, ``make model``, ``make planted`` and ``make sdram-timing`` were not run on this RTL.
- The equality of the three new flops with their former expressions rests on the testbench assertions over the cases that ran and on the reasoning above, not on a proof. While the testbench holds a commit check, it forces commit_busy and commit_active, so in those cycles the access_go assertion checks the order of the forces and not the RTL.
- The note at the end of each commit hold reads idle since the owed answers of the register decode, so it no longer shows whether table_access_timeout keeps its margin (see "Register bus time-out" in the Verification document).
- bank_clear_done still enters the sequencer's intake unregistered. It belongs to the abort clear, which was not changed here.
