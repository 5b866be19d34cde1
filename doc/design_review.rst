Design review
=============

Every fault below was shown on the plan of the engine with a concrete failing case, and every one is fixed in "Compounding engine specification", in the RTL or in the testbench. Rows ten to twelve come from cases worked through the fixed plan, rows thirteen and fourteen from the protocol models, and the rows after them from full-size cases and runs on the RTL. No requirement was eased. A test is a case in tests/cases or a make target. A test marked passed in the rows before NETLIST-USB-LEAD ran between commits 42d7c9a and 5573f02 with ``make sim-ci`` (short cases) or ``make sim-full`` (full-size cases), as recorded in runs/. The rows from NETLIST-USB-LEAD on name the commit and the run of each test. A test marked planned exists but has not run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PA-AT-SET-END
     - A PA frame (128 lines at 246 MB/s for 333 µs) starts on the line after a set's last line while the drain, ranked above the PA port, holds the SDRAM. The PA lines back up through the port and line FIFOs in about 25 µs, the line FIFO overflows and the set is aborted.
     - high
     - The PA raw port ranks above the drain, whose data wait in the banks. With every stripe still undrained, the PA frame overlapping and the host and the converter saturating their round-robin shares, the frame is in memory after 978 µs ("Frame in memory within 1 ms").
     - pa_at_set_end (make full, passed), pa_midset (CI, passed), worst_memory_contention (make sim-full at 3a25148, passed, worst set in memory after 700.2 µs)
   * - CORE-RESET-PARTIAL-SUMS
     - A core-domain reset alone in mid-set loses the record of which columns hold partial sums, but the EBRs keep them. The next set adds onto them (a pixel of 100 reads 160) and is published.
     - high
     - All 120 banks are cleared in parallel (1,024 cycles) before the first set is accepted, and video keeps its slot until the next publish ("Bank clear after a core reset").
     - core_reset_midset (CI, passed), core_reset_after_set (make full, passed)
   * - SDRAM-RESET-DRAIN-HOLE
     - An SDRAM-domain reset during a drain empties the drain's port FIFO, whose pixels are already zero in the banks. The slot is published with a hole that shows a frame 480 slots old.
     - high
     - The drain marks the open slot bad, never publishes it and keeps clearing the set without writing, so the next-set hold still ends ("SDRAM reset during a drain").
     - sdram_reset_drain (CI, passed)
   * - CINE-RING-ONE-SHORT
     - With 480 slots, the slot being drained is partly overwritten for most of each set, so only 479 complete frames exist. A freeze after an abort offers 479.
     - high
     - The ring has 481 slots (66,715,648 of 67,108,864 bytes in all), and the slot of an aborted set is reused by the next set.
     - cine_ring_wrap (make full, passed at 9b6eae7: 483 sets published, the ring wrapped, and every slot checked at its publish matched the model)
   * - LINK-MONITOR-SELF-RESET
     - The clock-present toggle is made by a flop under the link reset. A clock loss asserts the reset, which freezes the toggle, so the reset is never released. A link software reset is read as clock loss for the same reason.
     - medium
     - The toggle flop is outside the link reset, and the link reset is released 1,024 core cycles after the toggle resumes ("Link monitor").
     - link_stop_midset and link_soft_reset (CI, passed)
   * - PA-FRAME-PARTIAL
     - A PA frame with a CRC error at line 60, or a clock stop there, is still completed. Its raw slot keeps a stale ray or lines of the next pulse, and the overlay is converted and published.
     - medium
     - A PA frame is handled as a unit. An error, tag gap or link loss inside it marks the raw slot bad and cancels conversion and publish ("PA frame errors").
     - pa_error_line60 (make full, passed after the fix of commit 5573f02) and pa_stop_line60 (make full, passed)
   * - TILT-HOLD-OVERFLOW
     - With a tilt of 230 of 384 columns over the depth, the first strip of a set is held behind the previous drain for about 100 µs, while lane slots and line FIFO absorb about 47 µs. Every second set is lost.
     - medium
     - The tilt is limited to 160 columns (2·\|ex'\| ≤ ez'), checked at commit and at strip setup. Under that limit the last strips of a set and the first strips of the next touch disjoint stripes, the normal hold is zero, and the largest hold (11.6 µs) is 41% of the 28.1 µs that the twelve-line FIFO absorbs ("Next-set hold and line FIFO").
     - tilt_limit (make full, passed)
   * - CONFIG-TABLE-SIZE
     - Per-line rays and tapers of a convex set of 9 angles take about 140 Kbit against 37 Kbit in two EBRs, and the sequencer has no multipliers to rotate rays.
     - medium
     - Compact tables of unsteered rays, one rotation and weight per angle, tapers and stripe release positions take 16,168 bits a configuration. The lanes rotate the rays at strip setup, and the sequencer has four EBRs ("Table size").
     - probe_swap (CI, passed), convex11_swap (make full, passed)
   * - DEPTH-WEIGHT-GROWTH
     - Depth-dependent weights as a full table of 11 angles by 320 rows need two more EBRs and three reads a cycle, beyond the growth limit of a tenth, and one gain no longer normalizes every row.
     - medium
     - Each angle's weight and the drain's gain are curves of eight segments stepped per row, in a table format fixed now. The room for growth of each unit is derived from its release 1.0 size ("Depth-dependent weights (release 2.0)").
     - make growth judges every unit against 110% of the release 1.0 figures of make units at 4ba625f; the curves are not built yet
   * - CORE-RESET-RING-POSITION
     - A core-domain reset loses the drain's ring position. If the ring restarts at slot 0 or at the slot on screen, the drain overwrites the frame that video shows or is about to latch, and a partial frame is displayed.
     - high
     - The drain reads back the newest cine notice that video holds and starts at the next slot, and the converter chooses its overlay buffer the same way ("Cine ring after a core reset").
     - core_reset_after_set and core_reset_twice (make full, passed; with the ring restarted at slot 0, core_reset_twice fails)
   * - SDRAM-RESET-PA-WRITE
     - An SDRAM-domain reset while a PA frame is written loses lines already accepted, while the converter and the host DMA wait for reads that never return.
     - medium
     - The open raw slot is marked bad and its conversion cancelled. The converter restarts its conversion, and the host DMA sends zeros for the lost words and reports an error status ("SDRAM reset during a PA frame").
     - sdram_reset_pa (make full, passed for the raw path before the converter was built); the converter restart in the run speckle_convex +lose_row=150 of make unit-convert (passed); pa_overlay_sdram_reset and host_dma_sdram_reset (make full, passed at 58140d8)
   * - ABORT-CLEAR-HOLD
     - After an abort, a clear that waits for the earlier set's whole drain holds the next set for up to 275 µs, and the line FIFO overflows. A clear of a block that straddles two stripes can also erase pixels of the earlier set that are not yet drained.
     - medium
     - The line that reveals a tag gap is the first line of the new set if it has k = 0, and that set starts when the clear is done. Dirty 12-column blocks are cleared in all 120 banks in parallel, 32 cycles a block and at most 1,024 cycles, each as soon as the earlier drain has finished every stripe the block overlaps ("Clearing an aborted set").
     - gap_reveals_new_set and crc_error_midset (CI, passed), core_reset_twice (make full, passed), abort_all_blocks with all 32 blocks dirty (make full, passed with the twelve-line FIFO at 5187901)
   * - HOLD-OLDER-BEHIND-YOUNGER
     - The set protocol model held every lane request while the other epoch's set was pending. The older set's last strip then waited behind the younger set, which waited for the older drain, and neither finished.
     - high
     - Only the younger set is held (a behind flag set when a set starts while the other epoch is pending), so the older set always completes ("Next-set hold" in "Protocol models").
     - make model (passed, planted fault caught), every CI case with two sets (passed)
   * - BEHIND-FLAG-STALE
     - With the behind flag never cleared, a third set started while the second was still marked behind, and the two sets were held behind each other.
     - high
     - The behind flag of the other epoch is cleared when a set is fully passed by the drain or aborted.
     - make model (passed)
   * - SHARED-PORTS-STARVED
     - With every port at its peak (full_rate_traffic), the drain always has a burst ready while it drains, and the converter and the host, ranked below it, are served only in its gaps. Port 5 waited up to 19,948 SDRAM cycles and the host received 97.1 MB/s against 100 MB/s, although the budget needs only 55.7% of the cycles.
     - high
     - The drain, the converter's two ports and the host share what refresh, video and the PA raw port leave in a deficit round robin counted in SDRAM cycles, with quanta of 174, 12, 9 and 61 cycles. Outside PA frames each gets at least its budget ("SDRAM budget").
     - full_rate_traffic and pa_host_traffic (make sim-full at 714227f: every port within its share and bound; the host floor of 100 MB/s passed at 147.2 and 149.4 MB/s with the USB bridge model at the assumed availability of 75%, and failed at 98.1 and 98.4 MB/s under the model's own stall pattern of 49.2%)
   * - PRIORITY-WAIT-QUEUE
     - The arbiter granted a new command as soon as its offer register was free, while the engine still held up to three decided commands behind the one on the bus. Video waited 279 and the PA raw port 458 SDRAM cycles in full_rate_traffic, against bounds of 84 and 308 cycles that allowed for one command.
     - medium
     - The arbiter decides only when the engine holds nothing but the command on the bus. The bounds count that command, the one decided and the CAS latency, and the testbench fails a case whose port waits longer ("SDRAM budget").
     - full_rate_traffic and pa_host_traffic (make sim-full at e5ccdbf, every wait within its bound), make sim-selftest (passed)
   * - USB-RESET-STROBES
     - A usb-domain reset during a DMA read makes the bridge write one word with usb_be 0000 and data zero to the host. The strobe registers of the USB pins have no reset and load the send decision made before the reset, while the bus enable is reset at the same edge.
     - medium
     - The reset gates the inputs of the usb_wr_n, usb_rd_n and usb_oe_n registers to their idle level, and the bus enable follows its control bit one cycle later with no reset of its own ("Host protocol").
     - first_cycle_usb (make full, failed at 58140d8, passed at 0b9a9f2); the checks of a usb reset before a launch and before a read strobe in make host-sim (passed, and failed on the port of 2c91079)
   * - VIDEO-IMAGE-HORIZON
     - In pa_overlay_speckle set 2 was published 15.93 ms into the run, shortly before the stimulus ended, and shown from the next vertical sync, while the model wrote video images only for the syncs before the end of the stimulus. The checker then compared the screen with no image and failed, although the RTL showed set 2 as the rule requires.
     - low
     - The model lists the video images up to the last time the testbench can still check video, the end of the stimulus plus the end wait and, in a converter case, the wait for the last overlay ("Expected video" in the verification document).
     - pa_overlay_speckle (make sim-full, failed at 6085bab, passed at 54f35e0), make model-test
   * - SET-START-ROUTE
     - set_start and set_epoch left the sequencer through logic from its held line header and crossed the die to the arbiter's record of touched blocks in the same cycle, 8.86 of 10.82 ns routing on seed 1 at 58140d8.
     - medium
     - The sequencer drives set_start, set_epoch and the strip command valid from flops, each lane and the banks take their own flush copy, and the arbiter reacts one cycle later. The set protocol model takes the start as its own step and checks that grants go only to a pending epoch.
     - make model (passed, planted fault set_protocol_lines_before_start caught), CI cases (passed at 3ba647b), place and route in runs/2026-12-21-final-seeds
   * - CLEAR-NEXT-BLOCK-PATH
     - The clear fix of 6085bab chose the next dirty block in the cycle of the clear counter, through 32 drain compares and a priority encoder. It became the worst core_clk path, 61.88 and 63.49 MHz on seed 1 with the registered set start and the release count, and 110.19 MHz for the banks out of context against 120. Registered once (846b86f), its 32-deep priority chain was still the worst path on seeds 3 and 4 at df25ba8 (74.23 and 58.19 MHz).
     - high
     - The next block is picked ahead of time in two registered stages, first within groups of eight blocks and then among the groups. The choice lags the dirty mask by two cycles and the drain position by three, the block in progress is masked out, and no block is chosen within three cycles of an abort ("Clearing an aborted set").
     - make accum-timing, abort_all_blocks, video_probe_swap and gap_reveals_new_set at fb47f9d, place and route in runs/2026-12-21-final-seeds
   * - RAY-HANDSHAKE-PATH
     - The overlay converter's ray request went to the sequencer tables and their grant came back to the converter in the same cycle, 2.38 ns of logic and 8.88 ns of routing on seed 2 with the registered set start.
     - medium
     - The tables register the request and grant it at most every other cycle, and the converter takes a returned word only while a fetch of its own is outstanding.
     - make unit-convert (9 passed at 8553969), pa_overlay_points (CI) and the converter cases of make sim-full (passed), place and route in runs/2026-12-21-final-seeds
   * - REVEAL-K0-START
     - The specification said a revealing line with k = 0 starts the next set at once, while the sequencer waits for clear_done, and the hold argument of the line FIFO relies on the wait.
     - low
     - The specification now says what the RTL does: that line is the first line of the next set, which starts when the clear is done ("Clearing an aborted set").
     - gap_reveals_new_set (CI, passed), make model (passed)
   * - ABORT-HOLD-MARGIN
     - The worst clear after an abort, all 32 blocks dirty, held the next set for about 1,044 cycles against about 1,080 that a six-line FIFO absorbs, and no case dirtied all 32 blocks.
     - high
     - The line FIFO holds twelve lines in four EBRs and absorbs about 2,530 cycles at the full line rate, 2.4 times the worst hold ("Next-set hold and line FIFO").
     - abort_all_blocks (make sim-full: 32 blocks, 1,037 cycles, at most 439 words, link_fc_p high)
   * - LINK-MODEL-FLOW-CONTROL
     - The testbench's link model never held a line back when link_fc_p fell, so a case could not show a design that relies on the flow-control rule passing, and video_probe_swap lost a set that a beamformer obeying the rule would have kept.
     - medium
     - The link model lets the current line finish and one more start after a fall, and still counts every line started while link_fc_p is low. Each case that held the link also runs with +link_ignore_fc ("Flow control and aborts" in the verification document).
     - link_soft_reset and link_stop_midset (CI), core_reset_twice, pa_stop_line60, video_link_stop and video_probe_swap (make sim-full, passed with and without the hold)
   * - RELEASE-WHILE-DRAINING
     - A request into a released stripe that the drain was still reading, which only an R[s] below the geometry's value can cause, changed the published frame without an abort: the RTL of 2c91079 published set 1 of release_error_stripe_draining with 2,647 bytes wrong.
     - high
     - The arbiter counts the drain's stripe takes per epoch and reports a request into any stripe whose release the drain has taken, so the set is aborted with reason 4. Two testbench assertions show that a request granted before the count rises cannot reach a stripe already read.
     - release_error_stripe_draining (CI, failed at 2c91079, passed at 8584613), make model (planted fault set_protocol_early_release caught)
   * - LANE-SPREAD-FLOORPLAN
     - The static placer spread every lane across the die (lane 0 from x = 12 to 124 at 6085bab), and the worst core_clk path of seed 1 ran from lane 0's output stage to a LUT 74 tiles away and back.
     - medium
     - The lane output stage's full flag is registered. A region per lane stopped nextpnr's legaliser, and anchoring each lane's multipliers and EBRs side by side cost core_clk, so no floorplan is applied ("Floorplan").
     - runs/2026-12-21-floorplan (with the anchors on seeds 1 to 4 of the release RTL, 4ba625f), place and route in runs/2026-12-21-final-seeds and runs/2026-12-21-release-set
   * - NETLIST-USB-LEAD
     - In the first release run (3bdbd15), point_linear_n5 on the synthesized netlist got no answer to any register read. The netlist clocks the USB registers from the PLL's CLKOS, 0.625 ns ahead of the pin, and the bridge model took the FPGA's strobes and words at the pin edge, so it saw each of them a cycle early.
     - medium (testbench)
     - The bridge model sees the FPGA's USB outputs after the nominal output and board delay of the budget, 4.75 ns. The RTL runs, which have no lead, take every word in the same cycle as before.
     - make sim-netlist (failed at 3bdbd15 in runs/2026-12-21-release-trial, passed at f2ba67e), host_dma_slots, first_cycle_usb and host_dma_usb_reset (passed at f2ba67e), make sim-icarus (passed at f2ba67e)
   * - RELEASE-SELECT-VERILATOR
     - Verilator read the byte select ``8'(config_release[c] >> (8 * s))`` as zero for every stripe above 0, so every Verilator run up to 31ac2e3 checked the commit rule on R[0] only and read back 0 for the other release positions. Icarus and Yosys gave the byte.
     - medium (verification)
     - db9ab2c wraps the selected word in a concatenation, which Verilator sizes as the whole word, after the index selects of 29895d5 and 4bc1a67 failed in Icarus and in place and route (the next two rows). Yosys proves the module equal to that of 31ac2e3.
     - release_position_readback (make sim-full, failed on the Verilator build at 31ac2e3, passed in Icarus), commit_rejections (CI), scripts/check_equivalence.sh at 29895d5, 4bc1a67 and db9ab2c
   * - RELEASE-SELECT-ICARUS
     - The index select of the release byte, ``config_release[c][s]`` with both indices variable, was rejected by Icarus 13 ("Array index expressions must be constant here"), so the four-state run of the first start of the second release run, at e7406b1, did not build. CI built the testbench only in Verilator.
     - medium (verification)
     - 4bc1a67 made the configuration index a constant in each arm of a select, and CI builds the testbench in Icarus (``make sim-icarus-build``). db9ab2c replaced that form again (RELEASE-SELECT-TIMING).
     - make sim-icarus (failed on the RTL of 29895d5, passed at 4bc1a67 and db9ab2c), make sim-icarus-build (CI)
   * - RELEASE-SELECT-TIMING
     - The select of 4bc1a67, equal in function, was mapped by Yosys into a different netlist (35,706 LUT4 and 295 L6MUX against 35,394 and 201), and in the release run core_clk reached only 86.69, 93.82, 81.61 and 91.88 MHz on seeds 1 to 4, against 101.58 to 105.72 MHz before. The worst paths were long in routing, between the arbiter, the set trackers and the drain.
     - high (timing)
     - The sequencer keeps the shift of the synthesized release and wraps the selected word in a concatenation, which Verilator sizes as the whole word. The netlist is that of 31ac2e3 apart from the source columns of two attributes. The margin of core_clk against such changes stays listed in the README's known issues.
     - make seeds (failed at 4bc1a67 in runs/2026-12-21-release-1.0, see the record for db9ab2c), scripts/check_equivalence.sh and release_position_readback at db9ab2c
   * - STRIP-END-TOKEN-WAIT
     - The arbiter passed the strip-end token among the lanes whose queue head is a strip's last request and left out the lane that held it in the cycle before, so such a request was presented only every other cycle. In pileup_group lane 4's last request waited 206 cycles while three lanes took its group in a four-cycle rhythm, where "Group conflicts" counted at most six cycles for a change of strip.
     - medium
     - The token stays with its lane until that lane's last request is granted or flushed and passes in rotation in the cycle after the strip end, so a last request is presented in every cycle. "Group conflicts" bounds its wait at 55 cycles and carries the bound into the lane budget (1,277 cycles after a backlog), the residencies and the release of the last stripes (16.0 µs). The testbench counts every wait from last_ready to the pop and fails a case beyond 55 cycles. With the token kept, forward_next_set_hold gives 86 LT operands instead of 5,644, and its LT floor is 50.
     - pileup_group failed at 206 cycles on the old arbiter (make sim-ci at eb8cde9); make sim-ci at 44ebe3c, 35 passed, longest wait 6 cycles (pileup_group); group_conflict_n9_full and group_conflict_n11_full (make sim-full at e03a96f, 2 cycles each)
   * - LINK-DRIFT-RETRAIN
     - With drift that ends before the first line of a case, the lanes lost alignment in the idle and retrained while the link was held, and every set still matched the model, so a case judged on its frames alone did not see the drift-out.
     - low (testbench)
     - A case with drift or a capture window reads the alignment-loss, dropped-line and link status registers at its end and fails on a loss.
     - link_drift_150 and link_drift_400 (CI), make link-drift (900 ps, fails as it must)
   * - RING-CASE-LENGTH
     - cine_ring_wrap needs 485 ms of simulated time. It ran at about 30 s of wall time a millisecond in the first release run, as it did at 9b6eae7, which took most of the five hours that make full is allowed, and at 48 s a millisecond in the second, so it could not end within its time-out. Its sets are 1 ms apart, because every set of two lines breaks rule 2 of "Rules for the full line rate", while its drain takes 404 µs a set.
     - medium (verification)
     - The case uses sets of twelve lines with a steering span of 1 degree, which keep rule 2, so its sets lie 450 µs apart and it needs 217.9 ms. It still starts first in make full, on its own scheduling priority, with a time-out that keeps make full within five hours.
     - make full at 3bdbd15 (runs/2026-12-21-release-trial) and at 4bc1a67, cine_ring_wrap at 39184d7 (make sim-full, passed in 10,293 s, runs/2026-12-21-release-1.0), make full at 4ba625f (70 passed, 0 failed in 10,195 s, the ring case on the coverage build in 10,025 s, runs/2026-12-21-release-set)
   * - REGISTER-TIMEOUT-LATE-ANSWER
     - A table access that waits behind a commit check for longer than the register time-out is answered with 0xDEAD_BEEF, but the sequencer still answers it later, and the decode took that late answer as the answer to the next access to the sequencer. With stand-in blocks, the decode of dd9ab09 returned a timed-out write's late answer (zero) to the read that followed it and lost a write that followed a timed-out read. The check holds an access for at most 694 core cycles ("Commit checks"), so no top-level case reaches the time-out.
     - medium (latent)
     - The decode keeps a block whose access timed out owing its answer, discards that answer when it comes and gives the block no access meanwhile. An access to such a block waits within its own 1,024 cycles. Bit 6 of 0x0004 shows an owed answer ("Register bus").
     - make decode-sim (21 passed at 876d702; 16 passed and 5 failed on the decode of dd9ab09), make decode-proof (passed at 672703b), make decode-sim-bad and make decode-proof-bad (the planted decode fails both), register_sweep and commit_rejections (make sim-ci at 26851d6, 27 passed); table_access_timeout holds the commit check in the testbench beyond the time-out and failed on the release RTL with the stale word and the lost write (make sim-ci at eb8cde9) and passes on the fix (make sim-ci at 44ebe3c, 35 passed)
   * - ABORT-CUT-ROW-START
     - link_early_abort: set 2 has R[0] = R[1] = 0, and the drain takes the abort of set 2 while it reads row 0 of stripe 1. No strip has written the banks, so the clear reports clear_done three cycles after the abort, set 3 starts on the same epoch and clears the arbiter's count of taken releases, and the drain's next read in the cut row stops the run on the assertion "drain read in stripe 1 of epoch 1 before its release is counted". Without the assertion, a cut row that ends a stripe would count a passed stripe for the new set.
     - medium (latent)
     - The drain keeps the credit of an abort that cuts a row in hand until two cycles after the row's last read, and the sequencer leaves the abort steps only when it has both clear_done and that credit ("Clearing an aborted set"). The worst hold after an abort grows on paper from about 1,045 to 1,049 cycles. The set protocol model lets the drain read once more after the cut and checks every drain read against the count of taken releases.
     - link_early_abort (make sim-full, failed at 44ebe3c, passed at 5603d9b), make model with the planted fault set_protocol_start_before_cut (passed at 8e4fa0c), abort_clear_during_drain, crc_error_midset, gap_reveals_new_set, release_error_stripe_draining and release_error_last_strip (make sim-ci, passed at 5603d9b), abort_all_blocks and video_probe_swap (make sim-full, passed at 5603d9b), make sim-ci at 5603d9b (23 of 35 passed, none failed, stopped unfinished)
   * - LINK-SKEW-COUNTED-TWICE
     - link_skew_fault: lane 3 of one line starts 16 symbol times late. The deskew gave up on the seven early start columns and again on the late one, and the framer counted a dropped line for each skew error, so 0x011C and 0x0120 read 2 for one lost line and the next committed line carried a dropped-line count of 2.
     - low
     - After a skew error the deskew passes every lane to the end of the lost line before it holds a start column again, so a line lost to skew is counted once ("Link receiver").
     - link_skew_fault (make sim-full, failed at f53e953, passed at 6bb9313), the twelve link cases of CI (make sim-ci, passed at 6bb9313)
   * - LINK-MODEL-FAULTS
     - The link model could make only CRC errors, tag gaps and clock stops, so the receiver's code, disparity, alignment, skew and framing branches ran in no case, and the link unit was at 87.3% line coverage in the release set.
     - medium (verification)
     - The link model makes every receiver fault of the specification on one lane and column, the generator adds a missing line and an unknown type byte, and the cases read the six link counters and the last abort reason back (Verification document, "Link faults").
     - link_symbol_faults, link_frame_faults, link_alignment_faults, pa_link_faults and link_retrain (CI), link_skew_fault and link_early_abort (full size); make coverage over the 33 CI cases at 4080773 (link 89.4%, lanes 89.3%)
   * - WORST-MEMORY-CONTENTION
     - The derivation of "Frame in memory within 1 ms" gives 978 µs for every stripe undrained, a PA frame on the next line and the host and the converter at their shares, and no case came within 680 µs of it.
     - medium (verification)
     - worst_memory_contention builds that combination at the full line rate (R[s] = 96 for every stripe, a PA frame in the next line slot, a host DMA request over the whole run, conversions and video), reports every port's share over each drain and fails a set beyond 1 ms or a port beyond its wait bound. It reached 700.2 µs, because the controller keeps rows open and the converter does not use its share during a PA frame, so the derivation stays the bound and no share was changed.
     - worst_memory_contention (make sim-full at 3a25148, passed, worst set 700.2 µs; with +frame_limit_us=400 it fails on set 1 at 439.0 µs)
   * - CROSS-UNIT-PATHS
     - On the four seeds of release 1.0 the worst core_clk paths were routes across the die between units, about 1.5 ns of logic and 8 ns of routing: the sequencer's drain_valid into the drain's abort count, link_up_before into the sequencer's intake enables and the SDRAM copy of the core reset into the converter's walk. An equal-function netlist change had lost up to 24 MHz. Registering a ready on such a path would let the drain take a paused cycle of an abort clear as an accepted read.
     - high (timing)
     - Valid and data are registered at the receiving unit. The drain command channel is a registered pulse with a one-credit return, each core-side SDRAM port has its own core reset flop, the sequencer takes its abort sources, strip completions and lane_held through flops, the PA raw path drives its ready from flops with a spare word, and the table access decides its go a cycle ahead. No ready is delayed by a plain register. The cycle figures of the abort steps, the hold and the releases are restated ("Clearing an aborted set"), and the set model was rerun.
     - make paths on the release seeds (runs/2026-12-22-worst-paths); make seeds at 4311653 (core_clk 104.16, 108.45, 106.56 and 96.81 MHz, every worst path inside one unit, runs/2026-12-22-robust-closure); abort_clear_during_drain (CI), make model (passed at 8e4fa0c)
   * - COMMIT-DURING-OTHER-CHECK
     - A commit write to one configuration while the other configuration's check ran reloaded the commit target, so the running check finished into the wrong status word. The first configuration read neither valid nor rejected for good, and a configuration that broke the commit rules could read valid.
     - high (correctness)
     - A commit write waits in the access wait until a running check of either configuration has ended. It waits for at most one check, so it stays within the 694 cycles that "Commit checks" derives against the time-out of 1,024 cycles, and the interface document names the accesses that wait.
     - commit_during_other_check (CI, failed on the RTL of d1806d7, passed at ac1746c); make tables-sim and make tables-sim-bad (CI)
   * - ABORT-BEHIND-RELEASE
     - The sequencer loaded an abort only after the drain had returned the credit of the command before it, and the drain takes a release only when idle, so a release of the older or the aborted set that waited in the drain's input register held the abort for the rest of a stripe. At the tilt limit a tag gap then made link_fc_p fall with 980 words in the line FIFO, and a k = 0 line that came during a commit check started a set on the new tables.
     - high (correctness)
     - Aborts have their own channel and credit to the drain (da_valid, da_taken). The drain takes a waiting abort first, drops a waiting release of the aborted set and keeps the older set's releases, and the flush waits for the older set's last strip instead of its last release. The remaining wait is counted in "Next-set hold and line FIFO" (1,049 cycles without a backlog, about 1,170 with one), and the set model has a planted fault that keeps the aborted set's release.
     - abort_owed_release_rate and abort_owed_release_commit (CI, each failed on the RTL of d1806d7 and passed at ac1746c); make model
   * - OLDER-ABORT-COUNTED-TWICE
     - When a late error of the older set aborted both sets, the error was still seen in the cycle after the abort, so sets aborted (0x0210) counted the older set a second time.
     - low (status)
     - The older set is counted only while it is not yet marked as aborted.
     - older_error_abort_count (CI, failed on the RTL of d1806d7, passed at ac1746c)
   * - CONVERTER-REPLAY-AFTER-RESET
     - After a core-domain reset the ports report port_lost during their own reset handshake, and the converter took that for an SDRAM-domain reset during a conversion. It restarted the job in its unreset job registers, so it rewrote the overlay buffer that video held or published an overlay of a PA frame from the lines of a later frame.
     - high (correctness)
     - The converter restarts a conversion after port_lost only if it took that job after the last core-domain reset. The PA raw path, the drain, video and the host DMA were read for the same confusion and found not to have it.
     - overlay_core_reset_held and overlay_core_reset_converting (CI, each failed on the RTL of d1806d7 and passed at ac1746c); make unit-convert (CI)
   * - SDRAM-RESET-COUNT
     - 0x0408 counted rising edges of the drain port's port_lost, which a core-domain reset also raises, so a core-domain reset was counted as an SDRAM-domain reset.
     - low (status)
     - The SDRAM reset itself is registered in the SDRAM domain and brought into the core domain through a synchronizer with its own row in the crossing table. 0x0408 reads 0 after the board reset and after a core-domain reset.
     - core_reset_sdram_count (CI, failed on the RTL of d1806d7, passed at ac1746c); make unit-sdram-status (CI); make crosscheck (CI)
   * - IO-REGISTER-CHECK
     - Only the 28 video pins were checked for their registers in the I/O logic, although the SDRAM and USB budgets rest on I/O registers too. The 36 tristate enables of usb_data and usb_be came from one fabric flop.
     - medium (timing)
     - The check reads the packed netlist and covers every pin register of the video, SDRAM and USB budgets (Verification document, "I/O register check"), and every usb_data and usb_be pin has its own tristate register.
     - make ioregcheck (CI), with a self-test that removes one register of each group (runs/2026-12-23-io-registers)
   * - FETCH-START-DECODE
     - After the commit, abort and reset mends, core_clk fell to 93.21 MHz on seed 2 and below 102.5 MHz on the others. The worst path of every seed ran from the sequencer's run_lines through the subtraction of need_left, the lanes' space flags and the decode of fetch_start into the strip fetch flops of the configuration tables, seven logic levels with up to 8.5 ns of routing.
     - medium (timing)
     - The sequencer keeps first and last position flags with the line position, and the tables start a fetch a cycle after its request. A request replaces a running fetch, whose returns the tables drop, and the sequencer ignores fetch_done in the cycle after its request ("Table size").
     - make full at 6373c5f, whose RTL is that of f1f1be3 (core_clk 101.64, 111.46, 99.77 and 110.83 MHz, runs/2026-12-23-fetch-start); make tables-fetch-sim and make tables-fetch-bad (CI); two sequencer assertions, each failed once on a planted fault
