Unit timing out of context
==========================

Each unit was synthesized alone with Yosys (``synth_ecp5``) and placed and routed with nextpnr-ecp5 0.11.1 (``--85k --package CABGA381 --speed 8 --out-of-context``, static placer unless noted) against clocks about a third above their targets: core_clk at 120 MHz, sdram_clk at 166 MHz, link_clk at 133 MHz. The runs were made on the working tree while each unit was written, and the sources are those committed with the unit.

======================================= =============== ================================ ==================================
Unit                                    Clock           Fmax (MHz) by seed               Resources
======================================= =============== ================================ ==================================
Resampler lane                          core 120        136.4, 147.7, 135.8, 149.1       3,114 LUT, 3,603 FF, 4 EBR, 8 MULT
Set sequencer and PA raw path           core 120        127.7 (seed 1)                   5,137 LUT, 2,609 FF, 4 EBR
Link receiver, pads placed              link 133        140.3 (seed 1)                   4,547 LUT with its test wrapper, 2 EBR
                                        core 120        161.0
Link receiver, out of context           link 133        117.8 (seed 1), 41 hold faults   4,444 LUT, 2 EBR
SDRAM controller (sdram_core)           sdram 166       192.6, 175.6, 190.0, 176.1       3,154 LUT, 2,972 FF, 6 EBR
                                        core 120        170.3, 188.5, 167.6, 195.4
Lane queues and arbiter, first version  core 120        49.6                             9,027 LUT4
Lane queues, arbiter and crossbar       core 120        127.1, 131.5 (seeds 1, 2)        6,404 LUT4, 2,052 FF
One bank group, first version           core 120        97.6                             392 LUT4, 5 EBR
One bank group, reworked                core 120        119.3, 117.9 (seeds 2, 3)        124 LUT4, 152 FF, 5 EBR
Accumulation banks, whole, reworked     core 120        102.7, 107.9 (seeds 1, 2)        9,728 LUT4, 6,396 FF, 120 EBR
Accumulation banks, EBR output register core 120        125.93 (seed 1)                  10,524 LUT4, 8,480 FF, 120 EBR
Video unit                              pixel 99        131.3 (seed 1)                   1,198 LUT4, 1,575 FF, 4 EBR, 3 MULT
                                        core 120        140.9
PA overlay converter                    core 120        123.29, 125.68, 122.96           4,083 LUT, 2,701 FF, 3 EBR, 7 MULT
Host bridge with DMA                    usb 133         165.21, 161.81 (seeds 1, 2)      905 LUT, 943 FF, 1 EBR
                                        core 120        342.00, 391.85
Link receiver, pads placed, 966ace2     link 133        146.4 (seed 1)                   4,485 LUT with its test wrapper, 2 EBR
                                        core 120        171.2
Link receiver, out of context, 966ace2  link 133        116.3 (seed 1), 50 hold faults   2 EBR
======================================= =============== ================================ ==================================

The rows from the accumulation banks with the EBR output register down were added later. Each of those units was timed with its own make target (``make accum-timing``, ``make video-timing``, ``make convert-timing``, ``make host-timing``) on the working tree before its first commit (7290781, 14738bc, bf38e56 and a2cb293), and the link with its faster training (``make link-timing`` and ``make link-timing-ooc``) before 966ace2. The bank run is described in runs/2026-12-20-bank-output-register and the converter runs in runs/2026-12-20-overlay-converter. The host bridge's wrapper stands fabric flip-flops in for its I/O cells, so its pin paths are not timed there.

The first arbiter had about 18 logic levels in one cycle (queue head, hold, eligibility, 24 rotations, pop, next head). The rework decodes each queue entry when it is written, grants with one level of logic over registered values, evaluates the hold one cycle late and builds each group's request in a registered crossbar. The group rework moves the forwarding compares one stage earlier and returns zero from unread banks through the EBR read-port reset, so only a five-input OR sits between the EBR and the adder.

The accumulation banks still miss 120 MHz. The worst path (9.73 ns, 5.47 ns of it logic) runs from the EBR output of one bank (4.26 ns clock to output) through the five-bank OR and the 18-bit adder to the write register. Using the EBR output register would remove the 4.26 ns, but it adds a pipeline stage and a third forwarding source, so the group protocol model must be changed and run again first.

The link receiver misses 133 MHz out of context because nextpnr routes its clocks through general routing in that mode (up to 2.1 ns of skew). With its pads placed on the pin plan and global clocks, the same RTL reaches 140.3 MHz.

Unchecked
---------

Hold is not reported by nextpnr out of context except for the link run. The drain was not timed alone.
