Cases for five RTL faults
=========================

Seven CI cases were added for five faults of the RTL, each from the rule and the input of the fault, and run on the RTL of d1806d7, which no commit of this series changes. The testbench gained three general checks and one case option, and the generator gained the steps and fields that the cases use (commits fc57be7 to 1aac662). The cases were built with the generator of this series and run with ``tb/run_cases.py --seed 1 --jobs 2`` on the Verilator testbench of 1aac662.

Testbench and generator
-----------------------

The publish checker fails the first write into the overlay buffer of the newest good overlay header in every case, ends the conversion it follows at a software reset of the core domain, and fails an overlay opened after such a reset for a frame whose raw publish came before it. Command J fails a case whose link_fc_p falls after its first rise or whose line FIFO fill or 0x012C exceeds a limit. The generator leaves out the overlay of a frame whose conversion a core-domain reset surely cuts, and it has the step ``commit``, the step ``check_sets`` and the configuration field ``late_release_error``.

``make sim-selftest`` passed 24 of 24 steps, two of them new, each raising exactly one error on its bad input: a conversion into the buffer of the newest overlay, and an overlay opened after a core-domain reset for an older frame. ``make model-test`` passed 236 tests, ten of them new. ``make sim-build`` and ``make sim-icarus-build`` built the testbench.

Results on the RTL of d1806d7
-----------------------------

============================= ========= ======== ====================================================================================================
Case                          Sim (µs)  Wall (s) Errors on the RTL of d1806d7
============================= ========= ======== ====================================================================================================
commit_during_other_check     2,202.7   54.3     0x200C read 0x00000000 (expected valid), and after the swap 0x200C read 0x00000001 (expected 0x0402 under 0xFF07) and 0x400C read 0x00000000 (expected valid)
abort_owed_release_rate       5,812.7   142.8    link_fc_p fell once after its first rise (a hold of 105.3 µs), and the line FIFO filled to 980 words and 0x012C read 980, beyond 492
abort_owed_release_commit     1,040.6   27.1     0x0208 read 0x00000002, expected 0x00000001
older_error_abort_count       6,841.3   162.0    0x0210 read 0x00000003, expected 0x00000002
overlay_core_reset_held       6,985.8   159.9    header of overlay buffer 0 written while it holds the newest published overlay, of PA frame 1 (92 µs after the reset), and overlay buffer 0 opened for PA frame 1, whose raw publish came before the core-domain reset
overlay_core_reset_converting 7,648.5   185.5    overlay buffer 0 opened for PA frame 1, whose raw publish came before the core-domain reset, then an unexpected overlay of PA frame 1 in buffer 0
core_reset_sdram_count        836.4     23.8     0x0408 read 0x00000001, expected 0, and after the SDRAM-domain reset 0x00000002, expected 1
============================= ========= ======== ====================================================================================================

Lines from the logs:

::

    6056.336 us  publish: ERROR header of overlay buffer 0 written while it holds the newest published overlay, of PA frame 1
    5812.719 us  flow: link_fc_p fell 1 times after its first rise, highest line FIFO fill 980 words, 0x012C read 980, limit 492 words
    4840.521 us  stimulus: ERROR register 0x0210 read 0x00000003, expected 0x00000002 under mask 0xffffffff (stim.txt line 2816)


The first form of older_error_abort_count steered its five angles 8 to 24 degrees apart. Its two sets were aborted as expected, but 0x0210 read 2 and the case passed, because the requests into the drained stripe came from one lane and did not meet on two consecutive cycles. With all five angles at about 20 degrees the strips walk the same pixels in five lanes, and 0x0210 read 3.

Regression
----------

``make sim-ci SIM_JOBS=3 SIM_CI_CASES=<the 35 CI cases of d1806d7>`` on the testbench of fc57be7 passed 35 of 35. The testbench changes after it act only in overlay cases with a core-domain reset, which none of the 35 has, or change the label of one report. The generator of 1aac662 writes the same stim.txt and expect.txt for all 35 as the run used. ``make sim-ci SIM_JOBS=5`` at ee955b8 ran all 42 CI cases, rebuilt by the generator of that commit, and ended ``35 passed, 7 failed`` in 12 min 1 s. The seven failures are the new cases, each with the same first error as in the table above, and the 35 others passed.

The full-size converter cases pa_overlay_100hz and pa_overlay_sdram_reset were run on the testbench of 422805d to see that the check of the newest overlay buffer holds there (pa_overlay_100hz passed, 27,442.5 µs in 635.2 s, and pa_overlay_sdram_reset passed, 16,643.7 µs in 388.7 s).

Not run
-------

The other full-size cases were not run with the new checks, and no case was run in Icarus. None of the new cases was run on mended RTL, so that each passes there is not shown. abort_owed_release_rate judges the fill against 492 words, the bound of the worst hold in the specification, and a mend that adds wait to the hold must say whether that bound still holds.
