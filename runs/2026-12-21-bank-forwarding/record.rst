Bank group forwarding in the top-level cases
============================================

The runs below were made on the working tree on top of 7ae9f62, committed as db6a7dc. The RTL is that of fb47f9d. Every case ran with ``tb/run_cases.py`` in the Verilator testbench, except the one Icarus run named below, at seed 1 unless a seed is given.

Cause and fix
-------------

No top-level case took an operand from the WR, RT or LT stage of a bank group. The short cases keep 1 ms between the first lines of two sets, so the drain of a set has finished before the next set reaches its stripes, and lanes that start one line apart do not meet on a pixel within three cycles.

A case that sends short sets back to back is held behind the drain. The held lanes of the next set stop at their first request into the undrained stripe, and the drain's last read of that stripe releases them all in one cycle. forward_next_set_hold uses six angles within ±0.05 degrees and eight lines, so the six strips of one lateral position coincide, start on one pixel and are walked a few cycles apart. The testbench now adds up the forwarding counters of the 24 groups at the end of every case, prints them on one line, and fails a case below the floor that its ``forwarding`` field asks for.

Results
-------

============================== ============ ============ ============ ====== ========
Case                           WR           RT           LT           Groups Verdict
============================== ============ ============ ============ ====== ========
forward_next_set_hold          11,656       10,188       5,644        24     PASS
pileup_group                   0            0            1            1      PASS
the other 20 CI cases          0            0            0            0      PASS
============================== ============ ============ ============ ====== ========

Lines from the log of forward_next_set_hold in ``make sim-ci SIM_JOBS=3``::

   1140.993 us  publish: set 2 in cine slot 1: all 122880 bytes match
   1568.265 us  publish: set 3 in cine slot 2: all 122880 bytes match
   1568.481 us  forwarding: WR 11656 RT 10188 LT 5644 groups 24 required WR 1000 RT 1000 LT 1000
   1568.481 us  case: 3 cine publishes, 0 PA headers judged, 144 lines on the link (3 while link_fc_p was low, 3 holds of the link, longest 180.04 us, 0 dips of link_fc_p under 1 us)

``make sim-ci SIM_JOBS=3`` gave 22 passed, 0 failed in 24 min 35 s of wall time, forward_next_set_hold taking 71.6 s of it. ``make lint`` was clean and ``make model-test`` gave 138 passed.

Seeds 2 and 3 gave the same totals for forward_next_set_hold. Sets 2 and 3 were in memory 579.2 µs after their last lines, because each waited behind the drain of the set before it.

The floor and the counters were each seen to fail once.

=================================================== ====================================================================
Run                                                 Outcome
=================================================== ====================================================================
``make forward-bad`` (sets 1 ms apart)              FAIL as required, 1 error: ``operands from WR 0, RT 0, LT 0, below the required 1000, 1000, 1000``, three sets equal to the model
WR compare tied low in a copy of accum_group.sv     FAIL, 3,187 and 3,205 bytes wrong in sets 2 and 3, WR 0
RT compare tied low                                 FAIL, 3,590 and 3,596 bytes wrong, RT 0
LT compare tied low                                 FAIL, 2,716 and 2,716 bytes wrong, LT 0
``+link_ignore_fc``                                 FAIL, 49 lines started while link_fc_p was low, sets 2 and 3 not published
tb/forward_pairs.py on the logs of two cases        exit 1, ``the grant log and the testbench's counters differ``
=================================================== ====================================================================

The three copies of accum_group.sv were built in the build folder and are not part of the repository. ``make forward-pairs`` found the same totals in a log of every grant, all from two lanes of one set, in two bursts that began three cycles after the grant of a stripe's last drain read. With ``FORWARD_PAIRS_CASE=pileup_group`` it found the one LT operand between lanes 4 and 5. Lane 4's last request of a strip was granted 207 cycles after the request before it and three cycles after lane 5's request for the same pixel.

Not run
-------

The Icarus build read the counters in four_state_short, which passed in 760.6 s with ``forwarding: WR 0 RT 0 LT 0 groups 0`` (``tb/run_cases.py`` with ``vvp -n build/sim/icarus/straiten_tb.vvp``). The full-size cases, the coverage build and the netlist run were not made with the counters. No case has a drain read or a clear as the older request of a forwarded pair, and the wait of a strip's last request was not measured at the full line rate.
