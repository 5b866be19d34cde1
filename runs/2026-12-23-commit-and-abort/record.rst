Commit order, abort channel and abort count
===========================================

Three faults of the set sequencer and the drain command path were mended on top of d1806d7.

Commit during the other configuration's check
---------------------------------------------

The tables load commit_config from every commit write, but the check state machine starts only from COMMIT_IDLE. A commit of the other configuration during a check therefore moved the running check onto the other configuration's tables, and commit_finish wrote its result there, while the first configuration kept its cleared status for good. The access wait now holds a commit write while a check of either configuration runs. The write is answered when its own check starts, so it waits for at most one check (694 cycles), and no access waits for two, because only a commit write starts a check and the sequencer takes one access at a time.

The unit testbench tb/unit/tables shows both outcomes. On the tables without the wait (``make tables-sim-bad``):

::

    FAIL large first, gap 90, first configuration: configuration 0 reads 0x00000000, alone 0x00000001
    FAIL small first, rejected second, first configuration: configuration 1 reads 0x00000000, alone 0x00000001

The same run also shows configuration 0, which breaks the taper rule, read valid when it is committed during configuration 1's check. With the wait, every check passed and the longest access was 596 cycles.

Abort behind an owed release
----------------------------

The sequencer loaded an abort only after the credit of the command before it, and the drain takes a release only when idle, so a release in the drain's input register held the abort until the drain had finished the stripe in hand. The flush had the same dependence one step earlier, because it waited until the older set had loaded its last release, and every release before it needs the drain's credit. In the reference geometry at the tilt limit, where the stripes 6 to 11 of set 1 become ready together at its last strip, the flush of an abort in set 2 therefore waited until the drain had taken the release of stripe 10 of set 1. This was read from the RTL and not measured.

Aborts now go over their own channel (da_valid, da_epoch, da_touched) with their own credit (da_taken), registered at the drain's input as releases are. The drain takes a waiting abort before a waiting release and drops a waiting release of the aborted set with its credit. The flush waits for the older set's last strip, which is the condition that keeps the older set's requests out of the flushed queues. Letting the abort displace a release of the aborted set in the single channel was not chosen, because a release of the older set would still hold the abort for the rest of a stripe.

The wait that remains is the one for the older set's last strip, at most 1,437 cycles after the older set's last line. It is zero at the full line rate without a backlog. With a backlog it raises the worst hold from 1,049 to about 1,170 cycles (specification, "Next-set hold and line FIFO").

============================================ ================ ================
Figure                                       Before           After
============================================ ================ ================
abort held behind a waiting release          up to a stripe   never
flush held behind the older set's releases   several stripes  never
worst hold, no backlog                       1,049 cycles     1,049 cycles
worst hold, backlog in the line FIFO         not derived      1,170 cycles
============================================ ================ ================

Sets aborted counted twice
--------------------------

After an abort decided with an error of the older set, that error stays in error_seen for one more cycle, because live drops a cycle after tracker_stop, and older_abort counted the older set again in SET_ABORT_WAIT. older_abort now requires abort_older clear.

Runs
----

Every run used the commits named below. The machine ran other engineers' simulations throughout.

=========================================== ======= =======================================================
Command                                     Commit  Result
=========================================== ======= =======================================================
``make lint``                               847ec55 lint clean
``make tables-sim``                         5df4fe6 23 passed, 0 failed, longest access 596 cycles
``make tables-sim-bad``                     5df4fe6 8 checks failed, and the tables' check fired
``make sim-ci SIM_JOBS=3 SIM_BUILD_JOBS=3`` 847ec55 35 passed, 0 failed
``make units``                              d1806d7 see below
``make units``                              847ec55 see below
``make model``                              a0aa75a all runs passed, set_protocol 5,664,017 states in 113 s
``make synth``                              d1806d7 35,249 LUT4, 45,454 TRELLIS_FF, 166 DP16KD
``make synth``                              847ec55 35,434 LUT4, 45,458 TRELLIS_FF, 166 DP16KD
``make decode-sim``                         847ec55 21 passed, 0 failed
``make decode-sim-bad``                     847ec55 the planted decode fails the run
``make decode-proof``                       847ec55 2 passed, 0 failed
``make decode-proof-bad``                   847ec55 fails at step 8 on the answer check
=========================================== ======= =======================================================

``make units`` on the two commits gave the figures below for the two units that changed. The other units, whose RTL did not change, moved by −172 to +13 LUTs between the two runs (banks 12,740 and 12,568), so the LUT changes of the sequencer and the drain are within that spread. Each unit has two more flip-flops. The abort channel added a valid and an owed or credit flag to each unit and removed dc_abort, and the rest was not traced.

=========== ============ ============ ========== ==========
Unit        LUTs before  LUTs after   FF before  FF after
=========== ============ ============ ========== ==========
sequencer   4,887        4,859        3,022      3,024
drain       1,222        1,219        714        716
total       53,475       53,248       46,174     46,178
=========== ============ ============ ========== ==========

The flat netlist of ``make synth`` grew by 185 LUT4 and 4 flip-flops.

A probe build, a copy of e9d9eb2 with $display lines at the drain's abort take and release drop and at the sequencer's flush, ran nine of the CI cases (``make sim-ci`` with ``BUILD`` outside the tree, SIM_JOBS=3), and all nine passed. In abort_clear_during_drain the sequencer flushed while the older set still had stripe 9 to release, loaded the abort while a release was owed, and the drain took the abort of epoch 1 ahead of a waiting release of epoch 0, 7 cycles after the abort was decided. In the second abort of crc_error_midset the drain dropped the waiting release of stripe 2 of the aborted set. The copy was not kept.

::

    PROBE 559489000 flush with the older set active, its next release stripe 9
    PROBE 559534000 abort loaded while a release is owed
    PROBE 559556000 drain takes abort of epoch 1 ahead of a release of epoch 0
    PROBE 2346825000 drain drops release of stripe 2 epoch 1

Not run
-------

- No out-of-context timing target exists for the sequencer or the drain, and place and route was not run, so the effect of the new channel on core_clk is not known. Every new signal between the two units starts and ends at a flop, as the release channel's do.
- No top-level case commits one configuration during the other's check, measures the hold of an abort that meets a waiting release, or aborts both sets with a late error of the older one, so the count of 0x0210 in that case was not run. None of the sim-ci cases was built for these faults. link_early_abort, abort_all_blocks and the other full-size cases were not run, so the "Measured" figures of "Next-set hold and line FIFO" are still those of cddc4ec.
- The hold with a backlog in the line FIFO takes all 32 blocks as dirty once the aborted set has a strip, and it relies on the bound of 1,437 cycles from the older set's last line to its last strip, which the specification derives for the reference geometry. The fill that a backlog adds is not bounded.
- The model's drain takes a release while it reads the stripe before, so the model cannot show the timing fault itself, only that the two channels and the drop keep every safety and liveness check.
- rumur was not installed on this machine and was installed from Debian's packages for these runs.
- make test as a whole was not run.
