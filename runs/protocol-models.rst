Protocol models, first runs
===========================

Run on 2026-12-20 from the working tree on top of 7d01ef7, with rumur v2025.02.02-1 and gcc 12.4.0 (``-O2 -mcx16``), two verifier threads per run. The command was ``make model``. The rules that these runs decided are in the Protocol models document.

Group RMW pipeline
------------------

The first version of the model used two contributions (1 and 2), sums modulo 4 and lane queues of two entries. It was still exploring after five minutes with more than eight million states, so it was cut down to a contribution of 1 and sums modulo 3, which still changes the value for any lost or repeated update. The model then passed, and both planted faults were caught within five cycles of reset.

Set protocol
------------

The first full version (line FIFO of two lines, command channel of two, port FIFO of three, set numbers modulo 4) explored its safety properties in about three minutes but did not finish the liveness proof within five minutes. It was cut down: set numbers are kept modulo 3, the release of stripe 0 carries the set header, the good header carries its own read-back, and the line FIFO, the channel and the port FIFO hold one, one and two entries. That gave 3.5 million states and a run of 82 s to 88 s. The two failing runs below were made by hand with a ten-minute limit.

Two liveness failures on the way were protocol faults, not model faults. In the first, the hold compared epochs only, so the older set's last strip was held behind the younger set, and neither could finish. In the second, the flag that marks the younger set was never cleared, so two sets ended up held behind each other. Both were fixed in the hold rule (hold only the younger set, clear its flag when the older set is passed or aborted). The first fault is kept as a planted fault.

Results
-------

=============================== ========================================== ============ ======
Run                             Result                                     States       Time
=============================== ========================================== ============ ======
group_rmw, first version        time-out, cut down                         > 8,400,000  300 s
group_rmw                       no error                                   210,114      16 s
set_protocol, first version     time-out in the liveness proof             17,800,000   300 s
set_protocol, symmetric hold    liveness violated                          5,097,156    203 s
set_protocol, behind flag kept  liveness violated                          10,908,385   346 s
set_protocol                    no error                                   3,482,183    82 s
=============================== ========================================== ============ ======

Planted faults, each of which must be caught:

=============================== ====================================================================
Run                             Error reported
=============================== ====================================================================
no forwarding from WR           drain read differs from the sum of the updates granted before it (an earlier run reported update lost or counted twice, because the search order of two threads varies)
no forwarding from RT           operand taken from an EBR read that collided with the port B write
clear before retire             update of one set lands on partial sums of another
no bank clear after core reset  update of one set lands on partial sums of another
lane flush at once on abort     liveness property "a publish is reachable from every state" violated
hold on both sets               liveness property "a publish is reachable from every state" violated
=============================== ====================================================================

Lines from the output::

    group_rmw: PASS, 210114 states, 1616166 rules fired (16 s)
    group_rmw_no_write_forward: PASS, planted fault caught after 1995 states, 2229 rules fired (0 s)
    group_rmw_no_write_forward: Assertion failed: ...: drain read differs from the sum of the updates granted before it
    set_protocol: PASS, 3482183 states, 15810406 rules fired (82 s)
    set_protocol_early_clear: PASS, planted fault caught after 653 states, 1286 rules fired (0 s)
    set_protocol_symmetric_hold: liveness property "a publish is reachable from every state" violated:
    model: all runs passed

The run script was given bad inputs by hand, and each run failed as it should.

=============================================== =============================================
Input                                           Script output
=============================================== =============================================
planted fault run with EXPECT = pass            FAIL, exit status 1
clean model run with an expected error          FAIL, expected the error "update lost"
constant that the model does not have           FAIL, constant FORWARD_EVERYTHING not found
PATH without rumur                              FAIL, rumur is not installed
model with a state that has no successor        deadlock, FAIL, exit status 1
set_protocol with MURPHI_TIME_LIMIT=3           FAIL, time-out after 3 s
=============================================== =============================================

Set protocol on the RTL's rules
-------------------------------

The set protocol model was then changed to follow the RTL in three places and run again with ``make model`` on the working tree on top of 9b6eae7 (committed as a4177a2), with the same rumur, gcc and options. The next set after an abort now takes the aborted epoch. The drain hands an abort to the banks at once, and the banks clear each dirty stripe as soon as the older set's drain has passed it, with ``clear_done`` once none is left. The pending flag of the aborted epoch is cleared when the drain takes the abort, as the arbiter does. A lane geometry error may now also come after the set's last line. It aborts that set, and the younger set with it when the error belongs to the older one, and the older set's strips are awaited before the flush.

=============================== ========================================== ============ ======
Run                             Result                                     States       Time
=============================== ========================================== ============ ======
set_protocol                    no error                                   4,081,291    131 s
set_protocol_early_clear        planted fault caught                       19,343       0 s
set_protocol_no_bank_clear      planted fault caught                       13,402       0 s
set_protocol_early_flush        planted fault caught (liveness)            3,842,571    119 s
set_protocol_symmetric_hold     planted fault caught (liveness)            3,703,861    178 s
=============================== ========================================== ============ ======

The group RMW runs were repeated unchanged (210,114 states in 20 s, both planted faults caught). The whole target ended with ``model: all runs passed`` after about 11 minutes. Lines from the output::

    set_protocol: PASS, 4081291 states, 18573824 rules fired (131 s)
    set_protocol_early_clear: Assertion failed: ...: update of one set lands on partial sums of another
    set_protocol_early_flush: liveness property "a publish is reachable from every state" violated:
    set_protocol_symmetric_hold: PASS, planted fault caught after 3703861 states, 16284402 rules fired (178 s)

No counterexample was found on the RTL's rules, so no case was added for them. The assertion "an abort of a set that the drain does not hold" was removed, because the drain now takes an abort while it finishes the older set. The check that the sequencer expects ``clear_done`` became a guard, because the RTL ignores a ``clear_done`` that comes before its last abort command. No planted fault covers the abort of both sets.

Set start one cycle late
------------------------

The sequencer now drives ``set_start`` from a flop, so the set protocol model takes the arbiter's part of a start (pending, passed count, behind flag and touched mask of the new epoch) as a step of its own after the sequencer's start. Any other step can come between the two, except that the running set takes no further line and makes no flush until the arbiter has taken the start, which stands for the RTL's timing. The grant of a lane request now asserts that its epoch is pending, and a new planted fault drops the guard on the lines. ``make model`` was run on the working tree on top of 2c91079, committed as 3ba647b, with the same rumur, gcc and options, on a machine with a load average of about 20.

=================================== ========================================== ============ ======
Run                                 Result                                     States       Time
=================================== ========================================== ============ ======
group_rmw                           no error                                   1,984,014    180 s
set_protocol                        no error                                   4,751,537    123 s
set_protocol_early_clear            planted fault caught                       26,149       0 s
set_protocol_no_bank_clear          planted fault caught                       13,876       0 s
set_protocol_early_flush            planted fault caught (liveness)            4,473,625    113 s
set_protocol_symmetric_hold         planted fault caught (liveness)            4,564,485    183 s
set_protocol_lines_before_start     planted fault caught                       115          0 s
=================================== ========================================== ============ ======

The three group planted faults were caught as before. The whole target ended with ``model: all runs passed`` after 686 s. Lines from the output::

    set_protocol: PASS, 4751537 states, 21805234 rules fired (123 s)
    set_protocol_symmetric_hold: PASS, planted fault caught after 4564485 states, 20296005 rules fired (183 s)
    set_protocol_lines_before_start: Assertion failed: ...: request granted for an epoch that has not started or has ended
    model: all runs passed

An earlier run of the same target, made while a place and route and a synthesis shared the machine, stopped at group_rmw with ``FAIL, time-out after 300 s``. The group model was not changed, so its margin to the limit depends on the load.

Not checked
-----------

The models do not cover time, so the line FIFO depth for the hold after an abort is not checked. Each set protocol run allows one fault only. ``make model`` takes about 6 min 10 s in all, because two planted faults are found only by the liveness proof.
