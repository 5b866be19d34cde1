Protocol models
===============

Two Murphi models fix the protocols of the accumulation banks and of the set sequence before their RTL is written. The first model is the read-modify-write (RMW) pipeline of one bank group, cycle by cycle. The second is the set protocol between the link, the sequencer, the lanes, the arbiter, the drain, the SDRAM port and video, as messages. The rules below are what the models checked, so you build the banks, the drain and the sequencer to them. You run both models with ``make model`` (outside CI). It needs the rumur package and gcc, and it fails if a model reports an error or runs longer than five minutes, or if a planted fault goes undetected.

Group RMW pipeline
------------------

Pipeline stages
^^^^^^^^^^^^^^^

A group accepts one granted request per cycle and never stalls. The request travels through six registered stages. Cycle t is the cycle in which the request sits in RD. Port A of each EBR is read through its output register (DP16KD ``REGMODE_A`` = ``OUTREG``), so the data leaves the EBR 0.72 ns after the clock instead of 4.09 ns, at the cost of the RG stage.

===== ====== =========================================================================
Stage Cycle  Action
===== ====== =========================================================================
RD    t      Address on EBR port A of the target bank. The read is sampled into the output latch at the edge that ends the cycle.
RG    t + 1  The EBR output register takes the latch at the edge that ends the cycle. The forwarded sum, if any, is registered for DT.
DT    t + 2  Port A data is valid. The adder forms operand + q for a lane request and 0 for a drain request. A drain request returns the operand as the pixel value.
WR    t + 3  The registered sum is on port B and is written at the edge that ends the cycle.
RT    t + 4  The sum is held as a forwarding source. No bank access.
LT    t + 5  The sum is held once more as a forwarding source. No bank access.
===== ====== =========================================================================

Forwarding rule
^^^^^^^^^^^^^^^

In DT, the bank index and address of the request are compared with those of the valid requests in WR, RT and LT. The operand is:

1. the sum in WR if WR matches (this write has not reached the EBR yet),
2. otherwise the sum in RT if RT matches (this write reached the EBR one edge after the read was sampled, so port A returned the old value),
3. otherwise the sum in LT if LT matches (this write hit the EBR at the same edge at which the read was sampled, so port A returned undefined data),
4. otherwise port A data.

The youngest write wins. The comparison covers the bank index within the group ((z mod 10) div 2) and the 10-bit address, because the same address in another bank of the group is another pixel. A clear matches the address in every bank. The drain request uses the same rule, and its sum of 0 is forwarded like any other sum, so a lane update granted after a drain read starts from zero.

The RTL makes the comparison in RD against RG, DT and WR, which are the stages that will be in WR, RT and LT when the request reaches DT. It registers the outcome and builds the forwarded value in RG. The target bank is read even on a match, to keep the compares off the EBR enable, and its output is masked in DT instead. The mask is made in fabric with the read selects carried to DT rather than with the port A reset, because a bank that is not read keeps its old value in the output register. Only the mask, the OR of the five banks and the adder lie between the EBR output register and the WR register.

Arbitration and flow control
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The arbiter looks at the head of each lane queue only, so a lane's requests are granted in order. Per group and cycle, a drain request is granted first, otherwise the next lane in rotation after the last granted lane. A credit is returned to the lane in the cycle after its request is granted. The drain reads four adjacent pixels a cycle along a row, so it reaches a given group at most once every three cycles. With two lanes and that spacing, the model shows that a queue head is granted within two cycles of reaching the head. The bound for six lanes is not modelled.

Model and sizes
^^^^^^^^^^^^^^^

The model (``formal/murphi/group_rmw.m``) has one group, two lanes and the drain. The two addresses lie in the same bank, which is the case in which the port collision can happen. Each lane queue holds two entries. Every update adds 1 and sums are kept modulo 3, so any lost or repeated update changes the value. The output latch and the output register of port A are separate state, and a read that meets a write marks the latch undefined. WR, RT and LT keep only the address and the sum, which holds the search at about two million states.

========================================== ============================================================
Check                                      How it is expressed
========================================== ============================================================
Every update counted exactly once          In DT, the operand of every lane request equals the sum of all updates granted earlier to the address since its last drain read.
Drain read value                           In DT, the operand of a drain request equals the sum of all updates granted before it. The reference is then reset to zero, so later updates must start from zero.
Undefined read never used                  The operand is never taken from a port A read that collided with a port B write.
Credits                                    Credits, queue entries and credits in return add up to the queue depth.
Bounded wait                               A lane queue head waits at most two cycles.
Idle state                                 An idle group holds exactly the reference sums.
Deadlock                                   Every state has a successor, and an idle group with empty queues is reachable from every state.
========================================== ============================================================

What it leaves out
^^^^^^^^^^^^^^^^^^

The transport pipeline from the arbiter to the group is not modelled, because it has the same latency for every requester and keeps order. Five banks are reduced to one, the value width to a count modulo 3, and the lane queue from 16 entries to two. Other groups, the clear engine, the masking of unread banks and resets are not part of this model. The bank clear uses port B of every bank while no request is in any group pipeline, which the set protocol model guarantees.

Counterexamples
^^^^^^^^^^^^^^^

Each forwarding source is turned off in turn by ``make model`` as a planted fault, and each must be caught.

=================== ===========================================================================================
Source disabled     Counterexample
=================== ===========================================================================================
WR                  A lane update to address 0 and a drain read of address 0 are granted on consecutive cycles. The drain read takes port A data without the update ("drain read differs from the sum of the updates granted before it"). Depending on the search order, the run can instead report "update lost or counted twice", which is the same fault.
RT                  Two lane updates to address 1 are granted two cycles apart, with a drain read of address 0 between them. The second update reads the EBR one edge before the first is written ("update lost or counted twice").
LT                  Two drain reads of address 0 are granted three cycles apart. The second is sampled at the edge at which the zero of the first is written, so it takes undefined data ("operand taken from an EBR read that collided with the port B write").
=================== ===========================================================================================

Set protocol
------------

Normal operation
^^^^^^^^^^^^^^^^

Every set carries a one-bit epoch (``sc_epoch``, ``rq_epoch``) that toggles at each set start. At most two sets hold state in the banks, an older set that is being drained and a younger set that is accumulating. The sequencer starts a set only when the previous set of the same epoch has been passed completely by the drain, or was aborted and cleared.

Line k = 0 starts a set. Each following line without a tag gap must be the next line of that set. A line with u ≥ 1 closes strip k, which the sequencer gives to lane k mod 6. A strip is complete when the arbiter grants its request with ``rq_last``. The arbiter reports this with ``strip_done``, and the sequencer releases stripe s once every strip with u ≤ R[s] is complete.

The sequencer sends the releases of a set strictly in stripe order, 0 to 11, and sends every release of a set before the first release of the next set. The release of stripe 0 carries the set header fields, so there is no separate start command. The drain reads each released stripe through the group pipelines and writes zero back. A stripe is passed when the drain has been granted its last read in that stripe.

Next-set hold
^^^^^^^^^^^^^

The arbiter keeps, for each epoch e, a pending flag (the set has stripes that the drain has not passed), a count of passed stripes, and a behind flag. When a set of epoch e starts, pending[e] is set, the count is cleared, and behind[e] is set if pending[1 − e] is set. The sequencer drives ``set_start`` and ``set_epoch`` from flops, so the arbiter takes a start one cycle after the sequencer has taken the line with k = 0. No request of the new set can reach the arbiter in that cycle, because its first strip needs the set's second line, and the testbench fails a case in which a lane request is granted for an epoch whose pending flag is clear. A lane request of epoch e into stripe s (x div 32) is held while

    behind[e] and pending[1 − e] and passed[1 − e] ≤ s.

pending[e] is cleared when the drain passes the last stripe of that set or when the set is aborted, and behind[1 − e] is cleared at the same time.

The arbiter also counts, for each epoch, the releases that the drain has taken (released[e], stripe + 1 of the last release taken, cleared at the set's start). A granted request of epoch e into a stripe with released[e] > s enters a stripe that is already released for its own set. The arbiter reports it with ``release_error`` and the set is aborted. The count is never below passed[e], and the testbench asserts that. With correct release positions R[s] this never happens, and the model asserts that with the same count.

Abort and clear
^^^^^^^^^^^^^^^

A tag gap, link loss or lane geometry error aborts the set in progress. A lane geometry error or a request into a released stripe of a set whose lines are complete aborts that set as long as it has not sent its last release, and the younger set with it if one has started. The steps are ordered as follows.

1. The sequencer stops issuing strips and line writes of the aborted set and discards its further lines. A line with k = 0 stays at the head of the line FIFO until step 6.
2. The sequencer waits until the last strip of the older set, if there is one, is complete, so no lane holds work of that set. It does not wait for the older set's remaining releases, which go on after the abort in stripe order.
3. The sequencer asserts ``lane_flush``. The lanes discard every line and strip, and the arbiter empties every lane queue and restores the credits. Every lane and the banks have their own copy of the flush flop, and all copies change on the same edge, because a request that a lane sends in the flush cycle is dropped by the queue and its credit returned.
4. The sequencer sends an abort command to the drain on the abort channel with the mask of 12-column blocks that the aborted set touched, first for the older set if both are aborted. The arbiter sets bit x div 12 of that mask for every granted lane request of the epoch.
5. The drain takes a waiting abort before a waiting release and drops a waiting release of the aborted set. It marks the slot of the aborted set bad if it was draining that set, and hands the abort to the banks at once, without waiting for the older set's drain. The banks add the mask to their dirty record and clear each dirty block once the older set's drain has passed every stripe that the block overlaps and no lane request is in any group pipeline (32 cycles per block, all 120 banks in parallel). When no block is dirty they pulse ``clear_done``.
6. If the drain was reading a stripe of the aborted set, it still makes the reads of the row in hand and returns the abort's credit after the last of them. The sequencer accepts the next line with k = 0 once it has both ``clear_done`` and the credit, and that set takes the aborted epoch. Its start clears the count of taken releases of that epoch, so a read of the cut row after the start would fall into a stripe with no release counted.

Publish
^^^^^^^

The drain writes the slot header as open before the first data write of a set and as good after the last, on its own port. The port is write-only, so the drain cannot read the header back. Instead the port reports ``port_idle`` (in the client domain) once its command and write FIFOs have both looked empty for four client cycles after the last accepted command or word, which covers the pointer synchronizer and the pipeline to the pins. The drain publishes when its own writer has been empty for two cycles with ``port_idle`` high and the port not lost. This gives the same guarantee as the read-back that the model assumes: every earlier write of the port has reached the SDRAM before video can latch the slot. The SDRAM controller must still execute the commands of one port in order. The next set uses the following slot modulo 481. A slot marked bad is reused by the next set.

Resets
^^^^^^

============ ===========================================================================================
Reset        Effect on the set protocol
============ ===========================================================================================
Core         Every core-domain register is reset, and the line FIFO and the drain port FIFO are emptied. The drain clears all 120 banks (1,024 cycles) and then sets ``bank_clear_done`` (global status bit 4). The sequencer accepts no line before that. The drain restarts the cine ring at the slot after the one that video holds, and video keeps its slot until the next publish.
SDRAM        The drain port FIFO is emptied and the drain sets its sticky ``port_lost`` flag. The drain keeps reading and clearing the released stripes of the set without writing them, so the passed counts and the next-set hold still advance. At the end of the set, or at once if it was waiting for the port to go idle, it writes the slot header as bad after the port leaves reset. The slot is never published and is reused.
Link         The link monitor aborts the set in progress, and the line FIFO is emptied. After training, the sequencer waits for a line with k = 0.
============ ===========================================================================================

Signals
^^^^^^^

Releases and aborts go from the sequencer to the drain on two channels in the core clock domain, each with one credit instead of a ready. The sequencer sends a command as a one-cycle pulse of dc_valid (release) or da_valid (abort) and holds the fields until the drain returns that channel's credit. The drain registers each channel at its input and pulses dc_taken or da_taken in the cycle after it takes the command, so at most one release and one abort can be owed, as in the model. The credit of an abort that cuts the set while the drain reads it comes back after the last read of the row in hand instead.

An abort therefore never waits for a release that the drain has not yet taken. When both wait, the drain takes the abort first. A waiting release of the aborted set is then dropped and its credit returned, because the drain never needs it. The set is not published, and the sequencer sends no release of the set after it has decided the abort. A waiting release of the older set stays and is taken after the abort.

=============== ===== ====================================================================
Signal          Bits  Meaning
=============== ===== ====================================================================
dc_valid        1     release
dc_taken        1     credit of the release, a pulse from a flop of the drain
dc_epoch        1     epoch of the set
dc_stripe       4     stripe released, 0 to 11, in order
dc_set          16    set number, valid with stripe 0
dc_angles       4     N, valid with stripe 0
dc_config       1     configuration, valid with stripe 0
dc_lines        8     U, valid with stripe 0
dc_gain         16    gain G (u1.15), valid with stripe 0
da_valid        1     abort
da_taken        1     credit of the abort, a pulse from a flop of the drain
da_epoch        1     epoch of the aborted set
da_touched      32    12-column blocks to clear, bit b covers columns 12·b to 12·b + 11
=============== ===== ====================================================================

The other signals that the protocol needs are listed below.

================ ==== ==================== ===========================================================================
Signal           Bits From, to             Meaning
================ ==== ==================== ===========================================================================
set_start        1    sequencer, arbiter   pulse from a flop: a set of epoch set_epoch started in the cycle before
set_epoch        1    sequencer, arbiter   epoch of the starting set, from a flop
strip_done       1    arbiter, sequencer   pulse: last request of a strip granted, registered again at the sequencer's input
strip_done_lane  3    arbiter, sequencer   lane of the strip
strip_done_epoch 1    arbiter, sequencer   epoch of the strip
release_error    2    arbiter, sequencer   pulse per epoch: own-set request into a stripe the drain has taken
drain_release    1    drain, arbiter       pulse: the drain takes a release, with its epoch and stripe
lane_error       2    each lane, sequencer pulse per epoch: geometry error at strip setup
touched          32   arbiter, sequencer   block mask of the running epoch, read at abort
lane_flush       1    sequencer, lanes     discard lines, strips and queues (one flop per lane, one for banks)
dr_epoch         1    drain, arbiter       epoch of a drain read
dr_stripe_last   1    drain, arbiter       this read is the last of its stripe
bank_idle        1    banks, drain         no lane request in any group pipeline
clear_done       1    banks, sequencer     pulse: abort clear finished
bank_clear_done  1    banks, sequencer     level: all banks cleared after a core reset
port_lost        1    drain (internal)     synchronized SDRAM reset of the port FIFO, sticky to the end of the set
published_slot   9    drain, video         slot of the newest publish, crossed with a handshake
video_slot       9    video, drain         slot that video shows, crossed with a handshake
epoch_pending    2    banks, sequencer     pending flag of each epoch; a set starts only when its epoch is not pending
lane_held        1    banks, sequencer     a lane request is held by the next-set hold (status)
port_idle        1    SDRAM, drain         every accepted command and word of the port has reached the SDRAM
================ ==== ==================== ===========================================================================

Model and sizes
^^^^^^^^^^^^^^^

The model (``formal/murphi/set_protocol.m``) uses two lanes, one angle and three lateral positions, so a set has lines 0 to 2 and strips 1 and 2 on lanes 1 and 0. The grid has two stripes with R = (1, 2). Strip 1 covers both stripes and strip 2 only stripe 1, which gives the tilt that makes the hold necessary. The cine ring has three slots. The line FIFO holds one line, the group pipelines two operations, the release channel and the abort channel one command each and the port FIFO two entries. Set numbers are kept modulo 3.

The checker explores every run with at most one fault, which can be a dropped line (tag gap), link loss, a lane geometry error while the set receives lines or after its last line, a core reset or an SDRAM reset. After link loss the link may return at any line of a set.

The arbiter takes a set start as a step of its own after the sequencer's start, and any other step can come between the two. The running set takes no further line and makes no flush until the arbiter has taken the start. These two guards stand for the RTL's timing, in which the next line of a set reaches the lanes a line time later and the flush comes two cycles after the start at the earliest. With this step the model has 4,751,537 states and passes in 123 s with two verifier threads (``make model`` on the working tree on top of 2c91079, committed as 3ba647b), against 4,081,291 states without it.

The drain reads a stripe as one step. When it takes the abort of the set whose stripe it is reading, it can still make one read of that stripe, which stands for the rest of the row in hand, or end the row at once, and it returns the credit of the abort only then. Until the credit is back the sequencer sends no further abort and does not leave the abort steps, while releases go on over their own channel. The drain takes a release only after the arbiter has taken its set's start, as in the RTL, where the take comes at least two cycles after it. Without that guard the planted early release ends on the drain's read of stripe 0 instead of the lane request. Every drain read is checked against the count of taken releases of its epoch. With these steps the model has 4,888,263 states and passes in 169 s, and the longest planted run, the symmetric hold, took 293 s of the 300 s limit while two simulations shared the machine (``make model`` at 8e4fa0c). The model before these steps stopped the drain's reads when it took the abort and checked no drain read, so it could not find a set that starts while the cut row is still read. With the separate abort channel and the flush at the older set's last strip the model has 5,664,017 states and passes in 113 s, and the ten runs of ``make model`` took about ten minutes (``make model`` on the working tree on top of 847ec55, committed as a0aa75a).

========================================== ============================================================
Check                                      How it is expressed
========================================== ============================================================
Unexpected message                         Every receiver asserts that the message fits its state: a release out of order or for another epoch, a first release while the drain is busy, a bank clear done that the sequencer does not wait for, a strip completion for a strip that is not outstanding, a line out of order without a tag gap.
No set mixes into another                  A lane update lands only on an empty stripe or one that holds partial sums of its own set.
Published frame is one complete set        When the good header is written, every stripe of the slot was written after the open header and held every strip of that set and nothing else.
Displayed frame                            The slot that video shows always has a good header and a complete frame.
Slot ownership                             The drain never opens or marks bad the slot that video shows, and frame data goes only to an open slot.
Release                                    No request enters a stripe whose release the drain has taken for its own set.
Drain read after its release               The drain reads a stripe only while the arbiter's count of taken releases of its epoch includes it.
Set start before requests                  A lane request is granted only for an epoch whose pending flag is set.
Resumption without host action             From every state, a publish is reachable. The model has no host actions.
Deadlock                                   Every state has a successor.
========================================== ============================================================

What it leaves out
^^^^^^^^^^^^^^^^^^

Time and rates are not modelled, so the line FIFO depth that the hold needs is not checked. The model's drain can take a release while it still reads the stripe before, where the RTL's drain takes it only when idle, so the model cannot show how long a release waits in the drain's input register. Note that after an abort the next set waits for the clear, which in turn waits for the older set's drain to pass the dirty stripes, and the line FIFO must absorb that wait. Line stores and the pixel walk are left out, and the model grants requests in any order instead of by priority. Only one fault occurs per run. A request into a released stripe is not raised as a fault, because the model's release positions are correct, so the late error is represented by the lane geometry error. A wrong release position is only a planted fault. Video latches the newest publish before the drain may publish again, which stands in for a ring of 481 slots that video follows at every vertical sync. The pixel domain is not reset, the host is absent, PA lines are not part of the model, and a tag gap is a flag rather than a tag value.

Counterexamples
^^^^^^^^^^^^^^^

The first version of the model held a request whenever the set of the other epoch was pending. The liveness check failed: set 1 was still waiting for strip 2 on lane 0, whose request into stripe 1 was held because set 2 had started. Set 2 was itself held behind set 1, so neither set could finish. The hold now applies only to the younger set (the behind flag).

The second version never cleared the behind flag. After an older set finished, the younger set kept its flag, and when a third set started, both sets were behind each other. The liveness check failed again. The behind flag of the other epoch is now cleared when a set is fully passed or aborted.

Each planted fault below is run by ``make model`` and must be caught.

================================== =====================================================================
Planted fault                      Result
================================== =====================================================================
Clear before in-flight requests    After a link loss, a granted update of the aborted set retires after the clear, and the next set's update lands on it ("update of one set lands on partial sums of another").
No bank clear after a core reset   The next set's update lands on partial sums of the set cut by the reset (same assertion).
Lane flush at once on abort        The older set loses its last strip and is never published (liveness).
Hold on both sets                  The older set is held behind the younger one (liveness).
Lines before the arbiter's start   The set's second line reaches a lane and its request is granted before the arbiter has taken the start ("request granted for an epoch that has not started or has ended").
Start before the cut row ends      After a tag gap the drain takes the abort while it reads stripe 0 of the set, the clear is done and the next set starts on the same epoch, and the drain's last read of the cut row finds the count of taken releases cleared ("drain read in a stripe before its release is counted").
Stripe 0 released at the set start A request of strip 1 into stripe 0 is granted after the drain has taken that stripe ("request into a stripe already released for its own set").
Aborted set's release kept         A tag gap aborts a set whose release of stripe 0 still waits in the channel. The drain takes the abort and then the release, opens a slot for the aborted set, and once the next set has started on the same epoch its first read finds the count of taken releases cleared ("drain read in a stripe before its release is counted").
================================== =====================================================================
