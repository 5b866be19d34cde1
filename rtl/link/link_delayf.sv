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

  int tap;

  initial tap = 0;

  // step on the rising edge of move, direction 1 shortens
  always @(negedge loadn or posedge move) begin
    if (!loadn) tap <= 0;
    else if (direction && tap > 0) tap <= tap - 1;
    else if (!direction && tap < TAP_MAXIMUM) tap <= tap + 1;
  end

  // Tap 0 is a real zero delay, so the zero-delay warning does not apply.
  /* verilator lint_off ZERODLY */
  always @(pad) delayed <= #(tap * TAP_PICOSECONDS) pad;
  /* verilator lint_on ZERODLY */
`endif

endmodule
