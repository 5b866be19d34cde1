Registered set start and lane full flag
=======================================

At 58140d8 the worst core_clk paths ran from the sequencer's held header through the k = 0 decode and route_start into the arbiter at the far edge of the die, and at 6085bab seed 1 missed 90 MHz in lane 0's output stage. Three changes were made for these paths:

- The sequencer drives ``set_start`` and ``set_epoch`` from flops, so the arbiter takes a set start one cycle after the sequencer took the line. ``lane_flush`` was already a flop, and it now has one copy for every lane and one for the banks (``bank_flush``), all on the same edge. The lane strip command valid is a flop as well.
- The lane output stage registers ``full`` from the next count instead of comparing the 6-bit count after the edge. Only the compares with 31 and 32 and the step of this cycle feed the flop, and the count itself takes the send without the flush, which clears it anyway. A testbench check fails a case when the flop differs from the count.
- The arbiter fails a case when a lane request is granted for an epoch whose pending flag is clear, which would be a request that reached it before its set start.

The RTL of the working tree on top of 2c91079, committed as 3ba647b, was synthesized and placed and routed on seed 1 with ``make pnr SEED=1`` (nextpnr-ecp5 0.11.1, ``--placer static``, two threads) and read with ``make timing SEED=1``. The machine ran other jobs at a load average of about 20 throughout. The static placer's refinement took 724 s and the router 962 s. Seed 2 was then placed and routed from the same netlist with the nextpnr-ecp5 command of ``make pnr`` run by hand (``--seed 2``, two threads), because a comment added to the sequencer afterwards changed the synthesis key, and it was read with ``scripts/check_timing.py``.

Result
------

core_clk missed 90 MHz on both seeds. Every other clock met its target, and nextpnr printed no hold violation.

====== ========== ========== ========== ========== ========== =======
Seed   core_clk   sdram_clk  link_clk   usb_clk    pixel_clk  Result
====== ========== ========== ========== ========== ========== =======
1      61.88      156.74     132.01     131.35     115.79     missed
2      88.76      146.99     137.31     113.71     107.11     missed
Target 90         125        100        100        74.25
====== ========== ========== ========== ========== ========== =======

core_clk in MHz:

====== ================ ================== ================
Seed   58140d8          6085bab            this change
====== ================ ================== ================
1      92.45            89.47              61.88
2      93.54            98.69              88.76
====== ================ ================== ================

Utilization: 51,857 LUT4 and carry cells (62.0%), 44,896 flip-flops (53.7%), 164 EBRs (78.8%), 63 multipliers (40.4%) and 148 I/O.

On seed 1 the worst path is not in the sequencer, the arbiter or the lanes. It lies in the bank clear's choice of the next block, which 6085bab added so that the clear goes from one block to the next without a gap. The 10-bit counter and the current block decide which block is cleared in this cycle, that mask takes the cleared block out of the 32 eligible blocks, and a priority encoder picks the next block, all within one cycle. The placer spread this logic over half the die::

    banks.clear.counter[7] (57,64) -> (57,63) -> (74,38) -> (21,74) -> (57,74) -> (58,76)
      -> (79,89) -> (80,83) -> (54,79) banks.clear.block
    2.40 ns logic, 13.76 ns routing, 16.16 ns

On seed 2 the worst path runs from the commit state of the sequencer's tables through the converter's ray fetch and back to the read address of the first table EBR, a handshake between two units that was not changed here::

    sequencer.tables.commit_state[1] (55,31) -> converter.walk table_granted (54,30) -> (64,26) -> (80,26)
      -> ray_granted (82,19) -> sequencer.tables read_address[7] (61,23) -> (69,22) EBR ADB11
    2.38 ns logic, 8.88 ns routing, 11.27 ns

nextpnr prints only the worst path of each clock, so the paths of the sequencer and the lanes could not be read on either seed. On seed 1 the ``set_start`` flop was placed at (73,44) beside the sequencer, and its farthest load in the arbiter is at (32,71), 68 tiles away. The path is now that route and the arbiter's own logic, without the header decode in front of it. ``bank_flush`` was placed at (48,65) with 96 loads, the farthest at (24,90). The lane flush copies were placed 8 to 40 tiles from their farthest loads, mostly beside the sequencer. In every lane the occupancy flops lie within 4 tiles of their loads, and the ``full`` flop drives 7 loads at most 29 tiles away (lane 4), because the walker and the output stage of lanes 2, 3 and 4 were placed apart. These figures were read from the routed netlist with a short script that was not kept.

Unchecked
---------

Seeds 3 and 4 were not run, and the release rule is not shown. Whether the sequencer and lane output paths are now below 11.11 ns is not known, because the clear path (seed 1) and the table handshake (seed 2) hide them. Neither of those paths was changed here, and both seeds are slower than at 6085bab. Registering the eligible mask, or choosing the next block a cycle ahead of the last write of a block, would take the clear path out of one cycle.
