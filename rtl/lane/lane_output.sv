// Request queue and credits

module lane_output (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,

    input  logic        issue,
    output logic        full,

    input  logic        exit_valid,
    input  logic        exit_drop,
    input  logic        exit_end,
    input  logic [8:0]  exit_x,
    input  logic [8:0]  exit_z,
    input  logic [12:0] exit_q,
    input  logic        exit_epoch,

    output logic        rq_valid,
    input  logic        rq_credit,
    output logic        rq_null,
    output logic        rq_last,
    output logic        rq_epoch,
    output logic [8:0]  rq_x,
    output logic [8:0]  rq_z,
    output logic [12:0] rq_q,

    output logic        strip_done
);

  // Let 32 pixels be in flight, which covers the 15 pipeline stages and the
  // queue turnaround, so the walker is not slowed while credits last.
  localparam int DEPTH   = 32;
  localparam int CREDITS = 16;

  // Entry: epoch, null, last, z, x, q
  typedef logic [33:0] entry_t;

  logic [31:0] held;
  logic        held_full;
  entry_t      push_entry;
  logic        push;
  logic        merge;
  logic        send;
  logic        send_ready;
  entry_t      head;

  entry_t      queue [DEPTH];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        empty;

  logic [5:0]  occupancy;
  logic [4:0]  credits;

  // Hold back each pixel until the next one, so the strip end can mark it
  // The end token turns the held pixel into the last request, or becomes a
  // null last request when the strip sent nothing.
  assign merge = exit_end && held_full;
  assign push  = (exit_valid && held_full) || exit_end;

  always_comb begin
    if (exit_end && !held_full) push_entry = {exit_epoch, 1'b1, 1'b1, 9'd0, 9'd0, 13'd0};
    else                        push_entry = {held[31], 1'b0, exit_end, held[30:0]};
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      held_full <= 1'b0;
    end else if (exit_valid) begin
      held_full <= 1'b1;
    end else if (exit_end) begin
      held_full <= 1'b0;
    end
    if (exit_valid) held <= {exit_epoch, exit_z, exit_x, exit_q};
  end

  // Queue the requests
  // The count below takes send_ready without the flush, because the flush clears it anyway.
  assign empty      = (write_pointer == read_pointer);
  assign head       = queue[read_pointer[4:0]];
  assign send_ready = !empty && (credits != 5'd0);
  assign send       = send_ready && !flush;

  always_ff @(posedge clk) begin
    if (push) queue[write_pointer[4:0]] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 6'd1;
      if (send) read_pointer  <= read_pointer + 6'd1;
    end
  end

  // Count pixels and tokens between the walker and the bus
  // Each one counts from issue until it is sent, dropped as invalid, or
  // merged into the held pixel, so the queue can never overflow.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 6'(issue) - 6'(exit_drop) - 6'(merge) - 6'(send_ready);
    end
  end

  // Register full from the next count
  // full gates every step of the walker, so it leaves a flop. The next count differs from this one
  // by at most +1 or -3, so only the compares with 31 and 32 and the step of this cycle are needed,
  // and the wide compare stays off the issue path.
  logic at_depth;
  logic below_depth;
  logic step_zero;
  logic step_up;
  logic [2:0] taken;

  assign at_depth    = occupancy == 6'(DEPTH);
  assign below_depth = occupancy == 6'(DEPTH - 1);
  assign taken       = 3'(exit_drop) + 3'(merge) + 3'(send_ready);
  assign step_zero   = taken == 3'(issue);
  assign step_up     = issue && taken == 3'd0;

  always_ff @(posedge clk) begin
    if (rst || flush) full <= 1'b0;
    else              full <= (at_depth && step_zero) || (below_depth && step_up);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && full != (occupancy == 6'(DEPTH)))
      $error("%m: registered full differs from the count");
  end
`endif

  // Track credits
  // Credits survive lane_flush, because requests already sent still hold
  // entries in the bank queue until they are granted or dropped.
  always_ff @(posedge clk) begin
    if (rst) credits <= 5'(CREDITS);
    else     credits <= credits - 5'(send) + 5'(rq_credit);
  end

  // Drive the request
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
      rq_null  <= 1'b0;
      rq_last  <= 1'b0;
      rq_epoch <= 1'b0;
      rq_x     <= '0;
      rq_z     <= '0;
      rq_q     <= '0;
    end else begin
      rq_valid <= send;
      if (send) {rq_epoch, rq_null, rq_last, rq_z, rq_x, rq_q} <= head;
    end
  end

  assign strip_done = send && head[31];

endmodule
