First run of the release set
============================

``make full`` was run once on commit 3bdbd15, from a clean clone with an empty build folder, starting at 09:15 UTC. It did not make the release. The netlist smoke test failed, so its wrong-frame check did not run, and the machine was replaced while cine_ring_wrap was still running, so the ring case and the coverage merge have no result. The logs went with the machine. The figures below were read from them during the run.

Results
-------

=================================================== ========== ============ =====================================================
Check                                               Verdict    Wall (s)     Result
=================================================== ========== ============ =====================================================
Expected results of every case                      pass       33
Coverage testbench build                            pass       175
Synthesis                                           pass       601
Four-state run in Icarus (four_state_short)         pass       1,394        planted unknown on vid_de caught, case passed
CI cases on the coverage build                      pass       2,022        21 of 21
Full-size cases on the coverage build               pass       5,908        30 of 30, no line dropped
Netlist smoke test (point_linear_n5)                fail       6,490        no answer to any register read over USB
Netlist smoke test against a wrong frame            not run                 follows the smoke test
Place and route on seeds 1 to 4, judged together    pass       6,722        every clock met on every seed
Placement picture of seed 1                         pass
Bitstream of seed 1                                 pass       5
cine_ring_wrap on the coverage build                no result               at 219.7 of 485.45 ms after 2 h 35 min
Line coverage merged                                no result               waits for the ring case
=================================================== ========== ============ =====================================================

In the full-size cases the frame was in memory at most 295.3 µs after its set's last line (first_cycle_usb), 266.5 µs under the whole memory traffic (full_rate_traffic), and the host got 147.2 and 149.4 MB/s in full_rate_traffic and pa_host_traffic. The link was held once in core_reset_twice and in video_link_stop (14.65 µs each) and twice in pa_stop_line60 (13.12 µs), after a clock stop or a reset as the flow-control rule allows.

Place and route gave the same figures as the final RTL of fb47f9d (runs/2026-12-21-final-seeds), whose RTL it shares: core_clk 102.43, 101.58, 105.72 and 102.99 MHz on seeds 1 to 4, no hold violation printed, the widest crossing 3.41 ns on seed 3, and 52,658 LUT and carry cells (63.0%), 45,047 flip-flops, 166 EBR, 63 multipliers and 148 I/O on seed 1.

A merge made by hand of the coverage files of the 21 CI cases and the 30 full-size cases of this run, without the ring case, gave 93.0% of 5,134 lines with 102 uncovered blocks. The link (86.3%), the lanes (89.0%) and the sequencer (89.7%) were below 90% as units.

.. image:: placement-seed-1.png

The picture shows seed 1, coloured by instance as listed in placement-seed-1.txt.

Causes and fixes
----------------

Netlist smoke test. In the netlist the USB registers are clocked by the USB PLL's CLKOS, 0.625 ns ahead of the pin, while the bridge model took the FPGA's strobes and words at the pin edge. It therefore saw each of them a cycle early and never answered a read. f2ba67e delays the FPGA's USB outputs in the bridge model by their nominal output and board delay of 4.75 ns. On f2ba67e ``make sim-netlist`` published 2 of 2 sets equal to the model, and host_dma_slots, first_cycle_usb, host_dma_usb_reset and ``make sim-icarus`` passed again.

Ring case. The ring case ran at about 30 s of wall time per simulated millisecond in its last hour and at 42 s on average. For its first 17 minutes another session's jobs held it to half a core, until its scheduling group was raised by hand. 5b81f71 raises the group and the ring's priority in ``make full`` itself.

Release positions. The Verilator build of this commit read every release position above stripe 0 as zero (see the verification document, "Release positions in Verilator"), so the Verilator cases of this run checked the commit rule on R[0] only. 29895d5 selects the byte by index, a form that db9ab2c replaced (runs/2026-12-21-release-1.0).

Unchecked
---------

The ring case, the coverage merge with it, and the wrong-frame check of the netlist did not run to an end. The second run of the release set is recorded in runs/2026-12-21-release-1.0.
