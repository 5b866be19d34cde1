// Dynamic input delay

module link_delayf (
  input  logic pad,
  input  logic loadn,
  input  logic move,
  input  logic direction,
  output logic delayed
);

`ifdef SYNTHESIS
  logic unused_limit;

  DELAYF #(
    .DEL_MODE ("USER_DEFINED"),
    .DEL_VALUE(0)
  ) delay (
    .A        (pad),
    .LOADN    (loadn),
    .MOVE     (move),
    .DIRECTION(direction),
    .Z        (delayed),
    .CFLAG    (unused_limit)
  );
`else
  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAP_PICOSECONDS = 25;
  localparam int TAP_MAXIMUM = 127;
  localparam int SLOTS = 16;

  int   tap;
  time  due [SLOTS];
  logic level [SLOTS];
  int   written;
  int   applied;

  initial delayed = 1'b0;

  // step on the rising edge of move, direction 1 shortens
  always @(negedge loadn or posedge move) begin
    if (!loadn) tap <= 0;
    else if (direction && tap > 0) tap <= tap - 1;
    else if (!direction && tap < TAP_MAXIMUM) tap <= tap + 1;
  end

  // queue every pad change with the delay in force when it arrives
  always @(pad) begin
    due[written % SLOTS] = $time + time'(tap * TAP_PICOSECONDS);
    level[written % SLOTS] = pad;
    written++;
  end

  // Apply the changes in order from one process, so that a delay near one bit time never
  // reorders or loses a change, as overlapping delayed assignments can. The wait is only
  // taken when it is positive.
  initial begin
    forever begin
      wait (applied != written);
      /* verilator lint_off ZERODLY */
      if (due[applied % SLOTS] > $time) #(due[applied % SLOTS] - $time);
      /* verilator lint_on ZERODLY */
      delayed = level[applied % SLOTS];
      applied++;
    end
  end
`endif

endmodule
