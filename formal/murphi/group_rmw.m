-- Group RMW pipeline with forwarding

const
  LANES : 2;
  ADDRESSES : 2;
  QUEUE_DEPTH : 2;
  MODULUS : 3;
  DRAIN_SPACING : 3;
  WAIT_LIMIT : 2;

  -- Pipeline options
  FORWARD_WRITE_STAGE : true;
  FORWARD_RETIRE_STAGE : true;
  FORWARD_LAST_STAGE : true;

type
  lane_t : 0..LANES-1;
  address_t : 0..ADDRESSES-1;
  value_t : 0..MODULUS-1;
  contribution_t : 1..1;
  count_t : 0..QUEUE_DEPTH;
  slot_t : 0..QUEUE_DEPTH-1;
  spacing_t : 0..DRAIN_SPACING-1;
  age_t : 0..WAIT_LIMIT;

  -- Lane input choice: 0 idle, else address and contribution
  lane_input_t : 0..ADDRESSES;
  drain_input_t : 0..ADDRESSES;

  request_t : record
    address : address_t;
    q : contribution_t;
  end;

  queue_t : record
    count : count_t;
    entry : array [slot_t] of request_t;
  end;

  operation_t : record
    valid : boolean;
    drain : boolean;
    address : address_t;
    q : contribution_t;
    expected : value_t;
    sum : value_t;
  end;

var
  -- Lane side
  queue : array [lane_t] of queue_t;
  credits : array [lane_t] of count_t;
  credit_return : array [lane_t] of boolean;
  head_age : array [lane_t] of age_t;
  rotation : lane_t;
  drain_wait : spacing_t;

  -- Group pipeline
  stage_read : operation_t;
  stage_register : operation_t;
  stage_data : operation_t;
  stage_write : operation_t;
  stage_retire : operation_t;
  stage_last : operation_t;

  -- Port A output latch and output register
  latch_data : value_t;
  latch_collision : boolean;
  read_data : value_t;
  read_collision : boolean;

  -- Bank contents
  memory : array [address_t] of value_t;

  -- Reference sums
  reference : array [address_t] of value_t;

-- Clear an idle stage
procedure make_idle(var operation : operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

-- Remove the head of a lane queue
procedure pop(var q : queue_t);
begin
  for i : slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

function input_address(choice : lane_input_t) : address_t;
begin
  return (choice - 1) % ADDRESSES;
end;

function input_contribution(choice : lane_input_t) : contribution_t;
begin
  return (choice - 1) / ADDRESSES + 1;
end;

startstate "reset"
begin
  undefine queue;
  for l : lane_t do
    queue[l].count := 0;
    credits[l] := QUEUE_DEPTH;
    credit_return[l] := false;
    head_age[l] := 0;
  end;
  rotation := 0;
  drain_wait := 0;

  make_idle(stage_read);
  make_idle(stage_register);
  make_idle(stage_data);
  make_idle(stage_write);
  make_idle(stage_retire);
  make_idle(stage_last);
  undefine latch_data;
  latch_collision := false;
  undefine read_data;
  read_collision := false;

  for a : address_t do
    memory[a] := 0;
    reference[a] := 0;
  end;
end;

ruleset lane0_input : lane_input_t; lane1_input : lane_input_t; drain_input : drain_input_t do
rule "clock"
  (lane0_input = 0 | credits[0] > 0) &
  (lane1_input = 0 | credits[1] > 0) &
  (drain_input = 0 | drain_wait = 0)
==>
var
  operand : value_t;
  next_data : operation_t;
  next_read : operation_t;
  next_read_data : value_t;
  next_collision : boolean;
  granted : boolean;
  lane_granted : array [lane_t] of boolean;
  lane_input : array [lane_t] of lane_input_t;
  candidate : lane_t;
begin
  lane_input[0] := lane0_input;
  lane_input[1] := lane1_input;

  -- Select operand in the data stage
  next_data := stage_data;
  if stage_data.valid then
    if FORWARD_WRITE_STAGE & stage_write.valid & stage_write.address = stage_data.address then
      operand := stage_write.sum;
    elsif FORWARD_RETIRE_STAGE & stage_retire.valid & stage_retire.address = stage_data.address then
      operand := stage_retire.sum;
    elsif FORWARD_LAST_STAGE & stage_last.valid & stage_last.address = stage_data.address then
      operand := stage_last.sum;
    else
      assert !read_collision "operand taken from an EBR read that collided with the port B write";
      operand := read_data;
    end;

    -- Check the operand against the reference
    if stage_data.drain then
      assert operand = stage_data.expected "drain read differs from the sum of the updates granted before it";
      next_data.sum := 0;
    else
      assert operand = stage_data.expected "update lost or counted twice";
      next_data.sum := (operand + stage_data.q) % MODULUS;
    end;

    -- Keep only what WR, RT and LT use
    undefine next_data.drain;
    undefine next_data.q;
    undefine next_data.expected;
  end;

  -- Sample port A at the clock edge
  if stage_read.valid then
    next_read_data := memory[stage_read.address];
    next_collision := stage_write.valid & stage_write.address = stage_read.address;
  else
    next_collision := false;
  end;

  -- Write port B at the clock edge
  if stage_write.valid then
    memory[stage_write.address] := stage_write.sum;
  end;

  -- Arbitrate, drain first and lanes in rotation
  make_idle(next_read);
  granted := false;
  for l : lane_t do
    lane_granted[l] := false;
  end;
  if drain_input != 0 then
    next_read.valid := true;
    next_read.drain := true;
    next_read.address := drain_input - 1;
    next_read.expected := reference[next_read.address];
    reference[next_read.address] := 0;
    granted := true;
  end;
  for i : lane_t do
    candidate := (rotation + i) % LANES;
    if !granted & queue[candidate].count > 0 then
      granted := true;
      lane_granted[candidate] := true;
      next_read.valid := true;
      next_read.drain := false;
      next_read.address := queue[candidate].entry[0].address;
      next_read.q := queue[candidate].entry[0].q;
      next_read.expected := reference[next_read.address];
      reference[next_read.address] := (reference[next_read.address] + next_read.q) % MODULUS;
      pop(queue[candidate]);
      rotation := (candidate + 1) % LANES;
    end;
  end;

  -- Update waiting time of each queue head
  for l : lane_t do
    if lane_granted[l] then
      head_age[l] := 0;
    elsif queue[l].count > 0 then
      assert head_age[l] < WAIT_LIMIT "lane request waited longer than the arbitration bound";
      head_age[l] := head_age[l] + 1;
    else
      head_age[l] := 0;
    end;
  end;

  -- Return credits one cycle after the grant
  for l : lane_t do
    if credit_return[l] then
      credits[l] := credits[l] + 1;
    end;
    credit_return[l] := lane_granted[l];
  end;

  -- Accept new lane requests
  for l : lane_t do
    if lane_input[l] != 0 then
      assert queue[l].count < QUEUE_DEPTH "lane queue overflow";
      queue[l].entry[queue[l].count].address := input_address(lane_input[l]);
      queue[l].entry[queue[l].count].q := input_contribution(lane_input[l]);
      queue[l].count := queue[l].count + 1;
      credits[l] := credits[l] - 1;
    end;
  end;

  -- Space drain requests to one group
  -- Four adjacent pixels a cycle repeat a bank column only every 12 columns, so the drain
  -- reaches one group at most every third cycle.
  if drain_input != 0 then
    drain_wait := DRAIN_SPACING - 1;
  elsif drain_wait > 0 then
    drain_wait := drain_wait - 1;
  end;

  -- Advance the pipeline
  -- The output register takes the latch of the request in RG, which was sampled one edge earlier.
  stage_last := stage_retire;
  stage_retire := stage_write;
  stage_write := next_data;
  stage_data := stage_register;
  if stage_register.valid & !latch_collision then
    read_data := latch_data;
    read_collision := false;
  elsif stage_register.valid then
    undefine read_data;
    read_collision := true;
  else
    undefine read_data;
    read_collision := false;
  end;
  stage_register := stage_read;
  if stage_read.valid & !next_collision then
    latch_data := next_read_data;
    latch_collision := false;
  elsif stage_read.valid then
    undefine latch_data;
    latch_collision := true;
  else
    undefine latch_data;
    latch_collision := false;
  end;
  stage_read := next_read;
end;
end;

-- Credit loop closes
invariant "credits, queue entries and returns add up to the queue depth"
  forall l : lane_t do
    credits[l] + queue[l].count + (credit_return[l] ? 1 : 0) = QUEUE_DEPTH
  end;

-- Idle group holds the reference sums
invariant "idle group holds exactly the reference sums"
  (stage_read.valid | stage_register.valid | stage_data.valid | stage_write.valid)
  | forall a : address_t do memory[a] = reference[a] end;

-- Return to idle
liveness "group can drain to an idle state"
  !stage_read.valid & !stage_register.valid & !stage_data.valid & !stage_write.valid
  & !stage_retire.valid & !stage_last.valid
  & queue[0].count = 0 & queue[1].count = 0;
