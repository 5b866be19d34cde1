Bank output register and local core resets
==========================================

The runs below were made on the working tree on top of 9b6eae7, whose changes were committed as 7290781, with nextpnr-ecp5 0.11.1 (``--placer static``) and Yosys 0.69. They cover two changes. Each bank group now reads its EBRs through the DP16KD output register, which adds the RG stage and a third forwarding source (LT) to the group pipeline. The lanes and the accumulation banks now register their copy of the core reset once more near their loads, one flop in each lane, one for the bank control and one in each of the 24 groups.

Group protocol model
--------------------

The group model was extended by the RG and LT stages and the forwarding from LT, and ``make model`` now plants a third fault (no forwarding from LT). The first run of the extended model did not finish its liveness proof within the five-minute limit (3.5 million states). WR, RT and LT were then reduced to their address and sum, which brought it down to about two million states. The model found no error in the extended pipeline. Each planted fault was caught within seven cycles of reset, and the counterexamples are described in "Protocol models".

=========================== ================================================================== =====
Run                         Result                                                             Time
=========================== ================================================================== =====
group_rmw                   no error, 1,984,014 states, 14,980,410 rules fired                 206 s
group_rmw_no_write_forward  drain read differs from the sum of the updates granted before it   0 s
group_rmw_no_retire_forward update lost or counted twice                                       0 s
group_rmw_no_last_forward   operand taken from an EBR read that collided with the port B write 0 s
=========================== ================================================================== =====

The whole of ``make model`` then passed, with the set protocol model unchanged::

    group_rmw: PASS, 1984014 states, 14980410 rules fired (208 s)
    group_rmw_no_last_forward: PASS, planted fault caught after 47811 states, 84183 rules fired (0 s)
    set_protocol: PASS, 3482183 states, 15810406 rules fired (90 s)
    set_protocol_symmetric_hold: PASS, planted fault caught after 3339421 states, 14599882 rules fired (125 s)
    model: all runs passed

None of the eleven CI cases reaches a forwarding source. With ``SIM_PLUSARGS=+forward_counts`` every group of every case reports zero operands from WR, RT and LT, so the counterexamples were turned into a testbench of one group (``make group-test``) instead of top-level cases. It passed with 20,145 drain values checked and 31,941, 25,698 and 20,497 operands from WR, RT and LT. Copies of ``accum_group`` with the WR, the RT or the LT match tied low each failed it, the first error being a drain value of 0 where 111 was expected.

Simulation
----------

With the final sources ``make lint`` is clean and ``make sim-ci`` gives "11 passed, 0 failed". A drain read now returns its pixels 10 cycles after the cycle in which it is accepted, one more than before. This was measured with a throwaway testbench of the accumulation banks on both source trees (9 and 10 cycles), which is not kept. The drain counts its reads in flight and was not changed.

Accumulation banks out of context
---------------------------------

``make accum-timing`` synthesizes the accumulation banks alone and places and routes them out of context at 120 MHz, as the unit timing record describes. The "before" run used the sources of 9b6eae7 with the same commands.

======================================= ============ ============ ===================================
Sources                                 Seed 1 (MHz) Seed 2 (MHz) Resources after synthesis
======================================= ============ ============ ===================================
9b6eae7                                 102.74       107.9 [#]_   9,728 LUT4, 6,396 FF, 120 EBR
output register only                    124.02                    10,502 LUT4, 8,227 FF, 120 EBR
output register and local resets        128.75       130.02       10,604 LUT4, 8,252 FF, 120 EBR
same, crossbar registers kept per group 125.93                    10,524 LUT4, 8,480 FF, 120 EBR
======================================= ============ ============ ===================================

.. [#] From the unit timing record, not run again.

Before, the worst path ran from the EBR of one bank (4.26 ns clock to output) through the bank select and the adder (5.47 ns logic, 4.26 ns routing). After, the EBR leaves 0.72 ns after the clock, and the worst path at 128.75 MHz lies in the arbiter (``arbiter.request`` to the ``last_granted`` reset input, 2.15 ns logic, 5.62 ns routing).

Yosys had merged the crossbar registers of groups that the drain always selects together (six distinct drain bits and one clear bit for 24 groups), so one flop fanned out to four groups wherever their EBRs were placed. The crossbar register of each group is now kept, which gives 24 distinct drain and clear bits. With it the unit reaches 125.93 MHz on seed 1, and its worst path is again in the arbiter (1.85 ns logic, 6.09 ns routing).

A floorplan was tried on the unit alone, on the netlist before the crossbar registers were kept. A pre-place script (not kept in the repository) pinned the five EBRs of each group side by side in EBR rows 46, 70 and 22. The unit then reached 119.70 MHz on seed 1 instead of 128.75. Its worst path was a merged drain bit of the crossbar that reached groups 17, 19 and 23 in different places (1.04 ns logic, 7.31 ns routing), which is how the merging was found. The floorplan was not tried again after the fix, so it is not applied.

Whole design, seed 1
--------------------

Two whole-design runs were made on seed 1. The first (``make pnr SEED=1 THREADS=1``, about 45 minutes) had the output register and the local resets. The second (two threads, about 40 minutes) added the kept crossbar registers. The thread count is not part of the run key, and it was not checked whether it changes the placement.

core_clk is met on seed 1 of the second run at 93.94 MHz, and every other clock passes. ``scripts/check_timing.py`` reports "1 passed, 0 failed" and no hold violation in the log. The first run missed core_clk at 82.29 MHz.

============================================ ========== ========== ========== ========== ========== =======
Run                                          core_clk   sdram_clk  link_clk   usb_clk    pixel_clk  Result
============================================ ========== ========== ========== ========== ========== =======
5573f02 (runs/2026-12-20-after-reset-fix)    91.54      152.63     123.21     145.99     205.17     met
first run                                    82.29      176.87     137.10     165.95     209.07     not met
second run, crossbar registers kept          93.94      174.43     134.64     132.42     209.60     met
Target                                       90         125        100        100        74.25
============================================ ========== ========== ========== ========== ========== =======

Utilization of the second run: 44,552 LUT4 and carry cells (53.3%), 39,099 flip-flops (46.7%), 152 EBRs (73.1%), 53 multipliers (34.0%) and 148 I/O (40.5%). Synthesis gave 30,656 LUT4 and 39,288 flip-flops. The largest routed delay of a crossing between two clocks is 3.61 ns (link to core reset of the line FIFO), within its bound.

Worst core_clk paths
^^^^^^^^^^^^^^^^^^^^

Neither run has a core reset copy on its worst path. In the second run the crossing of ``core_hold`` from osc25_clk into the copy of lane 3 takes 2.36 ns. Both worst paths start in the sequencer and are mostly routing::

    first run, 12.15 ns, 1.94 ns logic, 10.21 ns routing
    sequencer.header[7] (95,25) -> sequencer config and clear decode -> set_start (73,44)
      -> 3.77 ns -> banks.arbiter (14,86) -> touched_by_epoch reset input

    second run, 10.65 ns, 2.23 ns logic, 8.41 ns routing
    sequencer.lane_error_seen (80,62) -> 1.82 ns -> sequencer fetch decode (82,39) -> line_ready
      -> link.line_fifo read enable (85,35) -> 2.50 ns -> line FIFO EBR CEB (46,46)

In the first run the arbiter was placed in the bottom left corner, and set_start from the sequencer crossed the die to reach it. In the second run the worst path is the combinational line_ready from the sequencer into the read enable of the line FIFO EBR. Both start in the sequencer's decode.

Placement
^^^^^^^^^

The picture shows the second run: lanes in red, banks in blue, sequencer in yellow, link in purple, SDRAM controller in orange, drain in green. The banks take the upper left of the die down to about its middle, with a thin strip of bank cells down the left edge, and the lanes fill the lower half across the whole width. The sequencer sits right of centre between them. Lanes and banks are still spread over large parts of the die, and the lanes reach the banks through the crossbar over half the die height, but no lane or bank path is among the worst paths of the second run.

.. image:: placement-seed-1.png

Floorplan proposal
^^^^^^^^^^^^^^^^^^

nextpnr-ecp5 0.11.1 takes only pin and clock constraints from the LPF (LOCATE COMP on ports, IOBUF and FREQUENCY), so the 120 bank EBRs cannot be placed from the LPF. They can be placed by a Python script given with ``--pre-place``, which sets the BEL attribute of each EBR. The unit run above used this form::

    for name, cell in ctx.cells:
        if name == "banks.groups[0].group.banks[0].bank.storage":
            cell.setAttr("BEL", "X4/Y46/EBR0")

The logic of a group could also be held to a region with ``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``, which was not tried. The EBR sites lie in rows 22, 46, 70 and 82, with 52 sites in each. The proposal is to place the five EBRs of each group side by side in rows 46 and 70 (and the last groups in row 22) and the arbiter and crossbar between those rows, next to the sequencer. On the accumulation banks alone this pinning lowered the result from 128.75 to 119.70 MHz, through the merged crossbar registers that are now kept. It was not tried again after that fix, and no whole-design run was made with it. It is not applied.

Unchecked
---------

nextpnr prints one critical path per clock, so only the worst core_clk path of each run was read, not the five worst. Seeds 2 to 4 were not run, so the seed verdict of the release rule is not known for this tree. Hold was not examined beyond the absence of a printed violation. ``make test`` as a whole, the planted-bug table and ``make pack`` were not run on this tree.
