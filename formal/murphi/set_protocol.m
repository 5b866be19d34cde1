-- Set protocol model

const
  LANES : 2;
  LINES : 3;
  STRIPES : 2;
  SLOTS : 3;
  SET_IDS : 3;
  LINE_FIFO_DEPTH : 1;
  PIPELINE_DEPTH : 2;
  CHANNEL_DEPTH : 1;
  PORT_DEPTH : 2;
  FAULT_BUDGET : 1;

  -- Protocol options
  CLEAR_WAITS_FOR_RETIRE : true;
  FLUSH_WAITS_FOR_PREVIOUS_SET : true;
  CLEAR_BANKS_AFTER_CORE_RESET : true;
  HOLD_YOUNGER_SET_ONLY : true;
  LINES_WAIT_FOR_START : true;
  EXACT_RELEASE_POSITIONS : true;
  START_WAITS_FOR_CUT : true;
  ABORT_DROPS_OWN_RELEASE : true;

type
  set_id_t : 0..SET_IDS-1;
  line_t : 0..LINES-1;
  strip_t : 1..LINES-1;
  stripe_t : 0..STRIPES-1;
  stripe_count_t : 0..STRIPES;
  slot_t : 0..SLOTS-1;
  epoch_t : 0..1;
  lane_t : 0..LANES-1;
  fault_t : 0..FAULT_BUDGET;
  line_count_t : 0..LINE_FIFO_DEPTH;
  pipeline_count_t : 0..PIPELINE_DEPTH;
  channel_count_t : 0..CHANNEL_DEPTH;
  port_count_t : 0..PORT_DEPTH;

  content_t : record
    used : boolean;
    owner : set_id_t;
    strips : array [strip_t] of boolean;
  end;

  line_message_t : record
    k : line_t;
    gap : boolean;
    id : set_id_t;
  end;

  -- Lanes and arbiter
  lane_state_t : record
    busy : boolean;
    strip : strip_t;
    id : set_id_t;
    epoch : epoch_t;
    stripe : stripe_t;
  end;

  request_t : record
    valid : boolean;
    strip : strip_t;
    id : set_id_t;
    epoch : epoch_t;
    stripe : stripe_t;
    last : boolean;
  end;

  operation_t : record
    drain : boolean;
    strip : strip_t;
    id : set_id_t;
    epoch : epoch_t;
    stripe : stripe_t;
  end;

  -- Sequencer
  sequencer_state_t : enum { seq_bank_clear, seq_idle, seq_run, seq_abort_wait, seq_abort_clear };

  tracker_t : record
    active : boolean;
    aborted : boolean;
    id : set_id_t;
    lines_done : boolean;
    issued : array [strip_t] of boolean;
    complete : array [strip_t] of boolean;
    released : stripe_count_t;
  end;

  channel_kind_t : enum { ch_release, ch_abort };

  channel_message_t : record
    kind : channel_kind_t;
    epoch : epoch_t;
    id : set_id_t;
    stripe : stripe_t;
    touched : array [stripe_t] of boolean;
  end;

  -- Drain and SDRAM port
  drain_state_t : enum { drain_bank_clear, drain_idle, drain_run, drain_cut, drain_mark_bad, drain_readback };

  port_kind_t : enum { port_open, port_data, port_good, port_bad };

  port_message_t : record
    kind : port_kind_t;
    slot : slot_t;
    stripe : stripe_t;
    whole : boolean;
  end;

  header_status_t : enum { header_none, header_open, header_good, header_bad };

  slot_record_t : record
    status : header_status_t;
    whole : array [stripe_t] of boolean;
  end;

var
  -- Beamformer and link
  source_line : line_t;
  source_id : set_id_t;
  source_gap : boolean;
  link_up : boolean;
  line_count : line_count_t;
  line_fifo : array [0..LINE_FIFO_DEPTH-1] of line_message_t;

  -- Sequencer
  sequencer : sequencer_state_t;
  next_line : line_t;
  running_id : set_id_t;
  running_epoch : epoch_t;
  abort_epoch : epoch_t;
  abort_older : boolean;
  release_epoch : epoch_t;
  tracker : array [epoch_t] of tracker_t;

  -- Set start on its way to the arbiter
  start_sent : boolean;
  start_epoch : epoch_t;

  -- Lanes and arbiter
  lane : array [lane_t] of lane_state_t;
  queue : array [lane_t] of request_t;
  hold_pending : array [epoch_t] of boolean;
  hold_passed : array [epoch_t] of stripe_count_t;
  hold_taken : array [epoch_t] of stripe_count_t;
  hold_behind : array [epoch_t] of boolean;
  touched : array [epoch_t] of array [stripe_t] of boolean;
  pipeline_count : pipeline_count_t;
  pipeline : array [0..PIPELINE_DEPTH-1] of operation_t;

  -- Sequencer to drain channels, one for releases and one for aborts, each with its own credit
  channel_count : channel_count_t;
  channel : array [0..CHANNEL_DEPTH-1] of channel_message_t;
  abort_sent : boolean;
  abort_message : channel_message_t;

  -- Drain
  drain : drain_state_t;
  drain_epoch : epoch_t;
  drain_id : set_id_t;
  drain_released : stripe_count_t;
  drain_next : stripe_count_t;
  drain_discard : boolean;
  drain_after_bad : drain_state_t;
  drain_slot : slot_t;
  drain_in_flight : pipeline_count_t;
  cut_credit : boolean;

  -- Bank clear after an abort
  dirty : array [stripe_t] of boolean;
  clear_older : epoch_t;
  clear_outstanding : boolean;

  -- SDRAM port and memory
  sdram_in_reset : boolean;
  port_count : port_count_t;
  port : array [0..PORT_DEPTH-1] of port_message_t;
  readback_valid : boolean;
  readback_status : header_status_t;
  memory : array [slot_t] of slot_record_t;

  -- Publish and video
  newest_valid : boolean;
  newest_slot : slot_t;
  video_valid : boolean;
  video_slot : slot_t;

  -- Bank contents
  grid : array [stripe_t] of content_t;

  -- Checker state
  faults : fault_t;

-- Stripe footprint of each strip
function first_stripe(u : strip_t) : stripe_t;
begin
  if u = 1 then return 0; else return 1; end;
end;

function last_stripe(u : strip_t) : stripe_t;
begin
  return STRIPES - 1;
end;

-- Release position R[s]
function release_position(s : stripe_t) : line_t;
begin
  if !EXACT_RELEASE_POSITIONS & s = 0 then
    return 0;
  end;
  return s + 1;
end;

function lane_of(u : strip_t) : lane_t;
begin
  return u % LANES;
end;

-- Empty content
procedure make_empty(var content : content_t);
begin
  undefine content;
  content.used := false;
  for u : strip_t do
    content.strips[u] := false;
  end;
end;

-- Stripe holds every strip of one set and nothing else
function whole_stripe(content : content_t; s : stripe_t; id : set_id_t) : boolean;
begin
  if !content.used then return false; end;
  if content.owner != id then return false; end;
  for u : strip_t do
    if content.strips[u] != (first_stripe(u) <= s & s <= last_stripe(u)) then
      return false;
    end;
  end;
  return true;
end;

-- Frame holds exactly one complete set
function complete_frame(frame : slot_record_t) : boolean;
begin
  for s : stripe_t do
    if !frame.whole[s] then return false; end;
  end;
  return true;
end;

-- Line FIFO helpers
procedure push_line(k : line_t; gap : boolean; id : set_id_t);
begin
  line_fifo[line_count].k := k;
  line_fifo[line_count].gap := gap;
  line_fifo[line_count].id := id;
  line_count := line_count + 1;
end;

procedure pop_line();
begin
  for i : 0..LINE_FIFO_DEPTH-1 do
    if i + 1 < line_count then line_fifo[i] := line_fifo[i + 1]; end;
  end;
  undefine line_fifo[line_count - 1];
  line_count := line_count - 1;
end;

procedure empty_line_fifo();
begin
  undefine line_fifo;
  line_count := 0;
end;

-- Channel helpers
procedure pop_channel();
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i + 1 < channel_count then channel[i] := channel[i + 1]; end;
  end;
  undefine channel[channel_count - 1];
  channel_count := channel_count - 1;
end;

procedure push_port(kind : port_kind_t);
begin
  assert port_count < PORT_DEPTH "drain port FIFO overflow";
  assert !sdram_in_reset "drain port written while the SDRAM domain is in reset";
  undefine port[port_count];
  port[port_count].kind := kind;
  port[port_count].slot := drain_slot;
  port_count := port_count + 1;
end;

procedure empty_port();
begin
  undefine port;
  port_count := 0;
  readback_valid := false;
  undefine readback_status;
end;

procedure pop_pipeline();
begin
  for i : 0..PIPELINE_DEPTH-1 do
    if i + 1 < pipeline_count then pipeline[i] := pipeline[i + 1]; end;
  end;
  undefine pipeline[pipeline_count - 1];
  pipeline_count := pipeline_count - 1;
end;

procedure clear_tracker(e : epoch_t);
begin
  undefine tracker[e];
  tracker[e].active := false;
end;

procedure clear_lane(l : lane_t);
begin
  undefine lane[l];
  lane[l].busy := false;
  undefine queue[l];
  queue[l].valid := false;
end;

-- Abort the running set
procedure begin_abort();
begin
  assert sequencer = seq_run "abort outside a running set";
  tracker[running_epoch].aborted := true;
  abort_epoch := running_epoch;
  abort_older := false;
  sequencer := seq_abort_wait;
  undefine next_line;
  undefine running_id;
  if !FLUSH_WAITS_FOR_PREVIOUS_SET then
    for l : lane_t do clear_lane(l); end;
  end;
end;

-- Reset the core domain
procedure reset_core();
begin
  empty_line_fifo();

  sequencer := seq_bank_clear;
  undefine next_line;
  undefine running_id;
  running_epoch := 0;
  undefine abort_epoch;
  abort_older := false;
  release_epoch := 0;
  start_sent := false;
  undefine start_epoch;
  for e : epoch_t do
    clear_tracker(e);
    hold_pending[e] := false;
    hold_passed[e] := 0;
    hold_taken[e] := 0;
    hold_behind[e] := false;
    for s : stripe_t do touched[e][s] := false; end;
  end;

  for l : lane_t do clear_lane(l); end;
  undefine pipeline;
  pipeline_count := 0;
  undefine channel;
  channel_count := 0;
  abort_sent := false;
  undefine abort_message;

  drain := drain_bank_clear;
  undefine drain_epoch;
  undefine drain_id;
  drain_released := 0;
  drain_next := 0;
  drain_discard := false;
  undefine drain_after_bad;
  undefine drain_slot;
  drain_in_flight := 0;
  cut_credit := false;
  for s : stripe_t do dirty[s] := false; end;
  clear_older := 0;
  clear_outstanding := false;

  empty_port();
  newest_valid := false;
  undefine newest_slot;
end;

startstate "power on"
begin
  source_line := 0;
  source_id := 0;
  source_gap := false;
  link_up := true;
  sdram_in_reset := false;
  undefine memory;
  for h : slot_t do
    memory[h].status := header_none;
    for s : stripe_t do memory[h].whole[s] := false; end;
  end;
  video_valid := false;
  video_slot := 0;
  for s : stripe_t do make_empty(grid[s]); end;
  faults := 0;
  reset_core();
end;

-- Beamformer sends a line
rule "send line"
  link_up & line_count < LINE_FIFO_DEPTH
==>
begin
  push_line(source_line, source_gap, source_id);
  source_gap := false;
  if source_line = LINES - 1 then
    source_line := 0;
    source_id := (source_id + 1) % SET_IDS;
  else
    source_line := source_line + 1;
  end;
end;

-- Receiver drops a line
rule "drop line"
  link_up & faults < FAULT_BUDGET
==>
begin
  faults := faults + 1;
  source_gap := true;
  if source_line = LINES - 1 then
    source_line := 0;
    source_id := (source_id + 1) % SET_IDS;
  else
    source_line := source_line + 1;
  end;
end;

-- Link clock stops
rule "link loss"
  link_up & faults < FAULT_BUDGET
==>
begin
  faults := faults + 1;
  link_up := false;
  empty_line_fifo();
  if sequencer = seq_run then
    begin_abort();
  end;
end;

-- Link clock returns anywhere in a set
ruleset k : line_t do
rule "link return"
  !link_up
==>
begin
  link_up := true;
  source_line := k;
  source_id := (source_id + 1) % SET_IDS;
  source_gap := true;
end;
end;

-- Sequencer takes a line
-- The next line of a set reaches the lanes at least one line time after the start, by which the
-- arbiter has long taken the start, so a running set takes no line while its start is on the way.
rule "sequencer line"
  line_count > 0 & sequencer != seq_bank_clear
  & !(LINES_WAIT_FOR_START & sequencer = seq_run & start_sent)
==>
var
  message : line_message_t;
  u : strip_t;
  new_epoch : epoch_t;
begin
  message := line_fifo[0];
  switch sequencer

  case seq_idle:
    if message.k != 0 then
      pop_line();
    else
      new_epoch := 1 - running_epoch;
      if !tracker[new_epoch].active & !hold_pending[new_epoch] then
        pop_line();
        running_epoch := new_epoch;
        running_id := message.id;
        next_line := 1;
        tracker[new_epoch].active := true;
        tracker[new_epoch].aborted := false;
        tracker[new_epoch].id := message.id;
        tracker[new_epoch].lines_done := false;
        tracker[new_epoch].released := 0;
        for v : strip_t do
          tracker[new_epoch].issued[v] := false;
          tracker[new_epoch].complete[v] := false;
        end;
        start_sent := true;
        start_epoch := new_epoch;
        if !tracker[release_epoch].active then
          release_epoch := new_epoch;
        end;
        sequencer := seq_run;
      end;
    end;

  case seq_run:
    if message.gap then
      begin_abort();
      if message.k != 0 then pop_line(); end;
    else
      assert message.k = next_line "line out of order without a tag gap";
      assert message.id = running_id "line of another set without a tag gap";
      u := message.k;
      if !lane[lane_of(u)].busy then
        pop_line();
        lane[lane_of(u)].busy := true;
        lane[lane_of(u)].strip := u;
        lane[lane_of(u)].id := running_id;
        lane[lane_of(u)].epoch := running_epoch;
        lane[lane_of(u)].stripe := first_stripe(u);
        tracker[running_epoch].issued[u] := true;
        if message.k = LINES - 1 then
          tracker[running_epoch].lines_done := true;
          sequencer := seq_idle;
          undefine next_line;
          undefine running_id;
        else
          next_line := next_line + 1;
        end;
      end;
    end;

  case seq_abort_wait, seq_abort_clear:
    if message.k != 0 then pop_line(); end;

  end;
end;

-- Arbiter takes the set start one step after the sequencer
rule "arbiter set start"
  start_sent
==>
var
  e : epoch_t;
begin
  e := start_epoch;
  hold_pending[e] := true;
  hold_passed[e] := 0;
  hold_taken[e] := 0;
  hold_behind[e] := hold_pending[1 - e];
  for s : stripe_t do touched[e][s] := false; end;
  start_sent := false;
  undefine start_epoch;
end;

-- Lane sends a request
ruleset l : lane_t do
rule "lane request"
  lane[l].busy & !queue[l].valid
==>
begin
  queue[l].valid := true;
  queue[l].strip := lane[l].strip;
  queue[l].id := lane[l].id;
  queue[l].epoch := lane[l].epoch;
  queue[l].stripe := lane[l].stripe;
  queue[l].last := lane[l].stripe = last_stripe(lane[l].strip);
  if queue[l].last then
    undefine lane[l];
    lane[l].busy := false;
  else
    lane[l].stripe := lane[l].stripe + 1;
  end;
end;
end;

-- Lane geometry error
ruleset l : lane_t do
rule "lane geometry error"
  lane[l].busy & sequencer = seq_run & lane[l].epoch = running_epoch & faults < FAULT_BUDGET
==>
begin
  faults := faults + 1;
  begin_abort();
end;
end;

-- Lane error of a set whose lines are complete
-- The error stops that set. The lane flush takes the younger set as well, so an error of the older set
-- aborts both, and the older set's own abort goes first.
ruleset l : lane_t do
rule "late lane error"
  lane[l].busy & tracker[lane[l].epoch].active & !tracker[lane[l].epoch].aborted
  & tracker[lane[l].epoch].lines_done & faults < FAULT_BUDGET
  & (sequencer = seq_idle | sequencer = seq_run | (sequencer = seq_abort_wait & lane[l].epoch != abort_epoch))
==>
var
  e : epoch_t;
begin
  faults := faults + 1;
  e := lane[l].epoch;
  tracker[e].aborted := true;
  if sequencer = seq_abort_wait then
    abort_older := true;
  elsif e = running_epoch then
    abort_epoch := e;
    abort_older := false;
    sequencer := seq_abort_wait;
  else
    tracker[running_epoch].aborted := true;
    abort_epoch := running_epoch;
    abort_older := true;
    sequencer := seq_abort_wait;
    undefine next_line;
    undefine running_id;
  end;
end;
end;

-- Arbiter grants a lane request
ruleset l : lane_t do
rule "grant lane"
  queue[l].valid & pipeline_count < PIPELINE_DEPTH & !dirty[queue[l].stripe]
  & !((hold_behind[queue[l].epoch] | !HOLD_YOUNGER_SET_ONLY) & hold_pending[1 - queue[l].epoch]
       & hold_passed[1 - queue[l].epoch] <= queue[l].stripe)
==>
var
  request : request_t;
begin
  request := queue[l];
  assert !(hold_taken[request.epoch] > request.stripe) "request into a stripe already released for its own set";
  assert hold_pending[request.epoch] "request granted for an epoch that has not started or has ended";

  undefine pipeline[pipeline_count];
  pipeline[pipeline_count].drain := false;
  pipeline[pipeline_count].strip := request.strip;
  pipeline[pipeline_count].id := request.id;
  pipeline[pipeline_count].epoch := request.epoch;
  pipeline[pipeline_count].stripe := request.stripe;
  pipeline_count := pipeline_count + 1;
  touched[request.epoch][request.stripe] := true;

  -- Report strip completion
  if request.last then
    assert tracker[request.epoch].active & tracker[request.epoch].issued[request.strip]
      "strip completion for a strip that is not outstanding";
    tracker[request.epoch].complete[request.strip] := true;
  end;

  undefine queue[l];
  queue[l].valid := false;
end;
end;

-- Arbiter grants a drain read
procedure grant_drain_read();
begin
  assert hold_taken[drain_epoch] > drain_next "drain read in a stripe before its release is counted";
  undefine pipeline[pipeline_count];
  pipeline[pipeline_count].drain := true;
  pipeline[pipeline_count].id := drain_id;
  pipeline[pipeline_count].epoch := drain_epoch;
  pipeline[pipeline_count].stripe := drain_next;
  pipeline_count := pipeline_count + 1;
  drain_in_flight := drain_in_flight + 1;

  -- Mark the stripe passed
  drain_next := drain_next + 1;
  hold_passed[drain_epoch] := drain_next;
  if drain_next = STRIPES then
    hold_pending[drain_epoch] := false;
    hold_behind[1 - drain_epoch] := false;
  end;
end;

rule "grant drain"
  drain = drain_run & drain_next < drain_released & pipeline_count < PIPELINE_DEPTH
  & (drain_discard | port_count + drain_in_flight < PORT_DEPTH)
==>
begin
  grant_drain_read();
end;

-- Drain ends the row it was reading when it took the abort of its set
-- The row may still owe a read, which is granted after the cut. The abort's credit comes back after it.
rule "drain cut read"
  drain = drain_cut & pipeline_count < PIPELINE_DEPTH
  & (drain_discard | port_count + drain_in_flight < PORT_DEPTH)
==>
begin
  grant_drain_read();
  drain_after_bad := drain_idle;
  drain := drain_mark_bad;
  cut_credit := false;
end;

rule "drain cut end"
  drain = drain_cut
==>
begin
  drain_after_bad := drain_idle;
  drain := drain_mark_bad;
  cut_credit := false;
end;

-- Group pipeline retires an operation
rule "retire"
  pipeline_count > 0
==>
var
  operation : operation_t;
begin
  operation := pipeline[0];
  if operation.drain then
    if !drain_discard then
      push_port(port_data);
      port[port_count - 1].stripe := operation.stripe;
      port[port_count - 1].whole := whole_stripe(grid[operation.stripe], operation.stripe, operation.id);
    end;
    make_empty(grid[operation.stripe]);
    drain_in_flight := drain_in_flight - 1;
  else
    assert !grid[operation.stripe].used | grid[operation.stripe].owner = operation.id
      "update of one set lands on partial sums of another";
    grid[operation.stripe].used := true;
    grid[operation.stripe].owner := operation.id;
    grid[operation.stripe].strips[operation.strip] := true;
  end;
  pop_pipeline();
end;

-- Sequencer releases the next stripe
rule "release stripe"
  tracker[release_epoch].active & !tracker[release_epoch].aborted
  & channel_count < CHANNEL_DEPTH
  & forall u : strip_t do
      u > release_position(tracker[release_epoch].released) | tracker[release_epoch].complete[u]
    end
==>
var
  e : epoch_t;
begin
  e := release_epoch;

  undefine channel[channel_count];
  channel[channel_count].kind := ch_release;
  channel[channel_count].epoch := e;
  channel[channel_count].id := tracker[e].id;
  channel[channel_count].stripe := tracker[e].released;
  channel_count := channel_count + 1;

  tracker[e].released := tracker[e].released + 1;
  if tracker[e].released = STRIPES then
    clear_tracker(e);
    release_epoch := 1 - e;
  end;
end;

-- Sequencer flushes the aborted set
-- The older set's strips are awaited, not its releases, which may still wait for the drain. An aborted
-- older set has its abort sent first, and the rule then fires again for the younger set. The flush comes
-- two cycles after a set start at the earliest, one after the arbiter has taken the start, so it waits
-- for start_sent to fall.
rule "abort flush"
  sequencer = seq_abort_wait & !abort_sent & !cut_credit & !start_sent
  & (!tracker[1 - abort_epoch].active
     | forall u : strip_t do tracker[1 - abort_epoch].complete[u] end)
==>
var
  e : epoch_t;
begin
  for l : lane_t do clear_lane(l); end;
  if abort_older then e := 1 - abort_epoch; else e := abort_epoch; end;

  undefine abort_message;
  abort_message.kind := ch_abort;
  abort_message.epoch := e;
  for s : stripe_t do
    abort_message.touched[s] := touched[e][s];
  end;
  abort_sent := true;

  clear_tracker(e);
  if release_epoch = e then
    release_epoch := 1 - e;
  end;
  if abort_older then
    abort_older := false;
  else
    sequencer := seq_abort_clear;
  end;
end;

-- Drain takes a release
-- The drain takes a release at the earliest two cycles after the arbiter has taken its set's start, so a
-- release that needs no strip is counted for its own set. A waiting abort goes first.
rule "drain release"
  channel_count > 0 & !abort_sent
  & !(start_sent & channel[0].epoch = start_epoch)
  & (drain = drain_idle | (drain = drain_run & drain_released < STRIPES))
  & !(channel[0].stripe = 0 & !sdram_in_reset & port_count = PORT_DEPTH)
==>
var
  message : channel_message_t;
begin
  message := channel[0];
  hold_taken[message.epoch] := message.stripe + 1;
  if message.stripe = 0 then
    assert drain = drain_idle "first stripe of a set while the drain is busy";
    pop_channel();
    drain := drain_run;
    drain_epoch := message.epoch;
    drain_id := message.id;
    drain_released := 1;
    drain_next := 0;
    drain_discard := sdram_in_reset;
    if !drain_discard then
      assert !video_valid | drain_slot != video_slot "drain opens the slot that video shows";
      push_port(port_open);
    end;
  else
    assert drain = drain_run & message.epoch = drain_epoch & message.stripe = drain_released
      "stripe release that the drain does not expect";
    pop_channel();
    drain_released := drain_released + 1;
  end;
end;

-- Drain takes an abort
-- It cuts the aborted set if it holds it, hands the set's stripes to the bank clear and drops a waiting
-- release of the set, which the drain never needs.
rule "drain abort"
  abort_sent & (drain = drain_idle | drain = drain_run | drain = drain_readback)
==>
var
  message : channel_message_t;
begin
  message := abort_message;
  abort_sent := false;
  undefine abort_message;
  if ABORT_DROPS_OWN_RELEASE & channel_count > 0 & channel[0].epoch = message.epoch then
    pop_channel();
  end;
  for s : stripe_t do
    dirty[s] := dirty[s] | message.touched[s];
  end;
  clear_older := 1 - message.epoch;
  clear_outstanding := true;
  hold_pending[message.epoch] := false;
  hold_behind[1 - message.epoch] := false;
  if drain = drain_run & drain_epoch = message.epoch & drain_next < drain_released then
    drain := drain_cut;
    cut_credit := START_WAITS_FOR_CUT;
  elsif drain = drain_run & drain_epoch = message.epoch then
    drain_after_bad := drain_idle;
    drain := drain_mark_bad;
  end;
end;

-- Drain finishes a set
rule "drain finish"
  drain = drain_run & drain_next = STRIPES & drain_in_flight = 0
  & (drain_discard | (!sdram_in_reset & port_count < PORT_DEPTH))
==>
begin
  if drain_discard then
    drain_after_bad := drain_idle;
    drain := drain_mark_bad;
  else
    push_port(port_good);
    drain := drain_readback;
  end;
end;

-- Drain marks its slot bad
rule "drain mark bad"
  drain = drain_mark_bad & drain_in_flight = 0 & !sdram_in_reset & port_count < PORT_DEPTH
==>
begin
  assert !video_valid | drain_slot != video_slot "drain marks the slot that video shows";
  push_port(port_bad);
  drain := drain_after_bad;
  undefine drain_after_bad;
  drain_discard := false;
  if drain = drain_idle then
    undefine drain_epoch;
    undefine drain_id;
    drain_released := 0;
    drain_next := 0;
  end;
end;

-- Drain publishes after the read-back
-- Wait for video to latch the previous publish first. This stands in for the 481-slot ring,
-- which video follows at every vertical sync.
rule "drain publish"
  drain = drain_readback & readback_valid
  & (!newest_valid | (video_valid & video_slot = newest_slot))
==>
begin
  assert readback_status = header_good "read-back of the header is not good";
  readback_valid := false;
  undefine readback_status;
  newest_valid := true;
  newest_slot := drain_slot;
  drain_slot := (drain_slot + 1) % SLOTS;
  drain := drain_idle;
  undefine drain_epoch;
  undefine drain_id;
  drain_released := 0;
  drain_next := 0;
end;

-- Banks clear a stripe of an aborted set once the older set's drain has passed it
ruleset s : stripe_t do
rule "bank clear stripe"
  dirty[s] & (!hold_pending[clear_older] | hold_passed[clear_older] > s)
  & (!CLEAR_WAITS_FOR_RETIRE | pipeline_count = 0)
==>
begin
  make_empty(grid[s]);
  dirty[s] := false;
end;
end;

-- Banks report the clear done, and the next set takes the aborted epoch
-- The sequencer also waits for the abort's credit, so the drain has made its last read of the cut set.
rule "clear done"
  clear_outstanding & sequencer = seq_abort_clear & !cut_credit & forall s : stripe_t do !dirty[s] end
==>
begin
  clear_outstanding := false;
  sequencer := seq_idle;
  running_epoch := 1 - abort_epoch;
end;

-- Drain clears every bank after a core reset
rule "bank clear"
  drain = drain_bank_clear
==>
begin
  if CLEAR_BANKS_AFTER_CORE_RESET then
    for s : stripe_t do make_empty(grid[s]); end;
  end;
  drain_slot := (video_slot + 1) % SLOTS;
  drain := drain_idle;
  assert sequencer = seq_bank_clear "bank clear done that the sequencer does not expect";
  sequencer := seq_idle;
end;

-- SDRAM controller serves the drain port
rule "sdram write"
  port_count > 0 & !sdram_in_reset
==>
var
  message : port_message_t;
begin
  message := port[0];
  for i : 0..PORT_DEPTH-1 do
    if i + 1 < port_count then port[i] := port[i + 1]; end;
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;

  switch message.kind
  case port_open:
    memory[message.slot].status := header_open;
    for s : stripe_t do memory[message.slot].whole[s] := false; end;
  case port_data:
    assert memory[message.slot].status = header_open "frame data written into a slot whose header is not open";
    memory[message.slot].whole[message.stripe] := message.whole;
  case port_good:
    assert memory[message.slot].status = header_open "good header on a slot that is not open";
    assert complete_frame(memory[message.slot]) "published frame is not exactly one complete set";
    memory[message.slot].status := header_good;

    -- Return the header read-back
    assert !readback_valid "read-back return overflow";
    readback_valid := true;
    readback_status := memory[message.slot].status;
  case port_bad:
    memory[message.slot].status := header_bad;
  end;
end;

-- SDRAM domain reset
rule "sdram reset"
  !sdram_in_reset & faults < FAULT_BUDGET
==>
begin
  faults := faults + 1;
  sdram_in_reset := true;
  empty_port();
  switch drain
  case drain_run, drain_cut, drain_mark_bad:
    drain_discard := true;
  case drain_readback:
    drain_after_bad := drain_idle;
    drain := drain_mark_bad;
  else
  end;
end;

rule "sdram reset release"
  sdram_in_reset
==>
begin
  sdram_in_reset := false;
end;

-- Core domain reset
rule "core reset"
  faults < FAULT_BUDGET
==>
begin
  faults := faults + 1;
  reset_core();
end;

-- Video latches the newest frame at vertical sync
rule "vertical sync"
  newest_valid & !(video_valid & video_slot = newest_slot)
==>
begin
  video_valid := true;
  video_slot := newest_slot;
end;

-- Displayed frame stays whole
invariant "video shows exactly one complete set"
  !video_valid
  | (memory[video_slot].status = header_good & complete_frame(memory[video_slot]));

-- Engine publishes again without host action
liveness "a publish is reachable from every state"
  drain = drain_readback & readback_valid
  & (!newest_valid | (video_valid & video_slot = newest_slot));
