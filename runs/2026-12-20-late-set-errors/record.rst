Late set errors and table writes
================================

The runs below were made on the working tree on top of 9b6eae7, whose changes were committed as a4177a2, and, for the figures marked before, on 9b6eae7 itself with the same two case files and the same reference model. Every case ran in the Verilator testbench with ``tb/run_cases.py --seed 1``.

Cause and fix
-------------

A lane geometry error or a request into a released stripe aborted only a set in progress. The last strips of a set are walked after its last line, when the sequencer has already gone idle, so an error there was dropped and the set was published without part of a strip. The lane now reports its error on the bit of its strip's epoch, the arbiter does the same for a request into a passed stripe, and the sequencer aborts the set of that epoch for as long as its tracker has not sent the last release. When the error belongs to the older of two sets, the younger set is aborted with it, because the lane flush cannot keep one set's work.

A table write cleared the valid bit, but a set at its last line was not aborted, and every later stripe release read R[s] and G from the live tables. The trackers now keep their own copy of R[s] and G from the set's first line, a strip takes P with its rays, and a write aborts the set in progress only until its last strip has fetched its rays.

Results
-------

======================== ==================================================================== =====
Case                     Before (9b6eae7)                                                     After
======================== ==================================================================== =====
release_error_last_strip FAIL, 30 errors, first: set 1 is published, but it must never be     PASS
table_write_last_line    FAIL, 9 errors, first: set 1 pixel x 206 z 1 got 0x02, expected 0x03 PASS
======================== ==================================================================== =====

In the table write case before the fix, 226 of the 122,880 bytes of set 1 differed, in the stripes that were released after the new gain had been written. Lines from the logs after the fix::

    1639.538 us  publish: cine slot 0 header: status bad, number 1, N 5, configuration 0, U 2, sequence 1
    CASE release_error_last_strip PASS at 3116.033 us
     823.741 us  publish: set 1 in memory 295.0 us after its last line
    CASE table_write_last_line PASS at 2828.637 us

The first version of release_error_last_strip started the next set directly after the last line. That run failed: the next set had started 0.8 µs before the error arrived, so the sequencer aborted both sets, and the model expected the second one. Temporary prints in the sequencer showed the abort of both sets in the intended order (the older set's abort, then the younger set's, then ``clear_done`` 5.2 µs later), and the third set was published. The generator now refuses a set that starts before a late abort can have arrived, and the case waits 50 µs after the aborted set.

Unchecked
---------

The abort of both sets was seen only in that one run with temporary prints, and its third frame was not compared with the model because the expected list was shifted. The late geometry error is checked only in the set protocol model. The full-size cases and the place and route were not run after these changes.
