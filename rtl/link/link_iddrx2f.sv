// Input DDR with 1:4 gearing

module link_iddrx2f (
  input  logic       data,
  input  logic       edge_clock,
  input  logic       slow_clock,
  input  logic       reset,
  output logic [3:0] bits
);

`ifdef SYNTHESIS
  IDDRX2F gearbox (
    .D      (data),
    .ECLK   (edge_clock),
    .SCLK   (slow_clock),
    .RST    (reset),
    .ALIGNWD(1'b0),
    .Q0     (bits[0]),
    .Q1     (bits[1]),
    .Q2     (bits[2]),
    .Q3     (bits[3])
  );
`else
  logic       rising_bit;
  logic [3:0] history;
  logic [3:0] word;

  initial begin
    rising_bit = 1'b0;
    history = 4'b0000;
    word = 4'b0000;
  end

  always @(posedge edge_clock) rising_bit <= data;

  // Shift on the falling edge only, so the slow clock edge never races the shift.
  always @(negedge edge_clock) history <= {data, rising_bit, history[3:2]};

  always @(posedge slow_clock or posedge reset) begin
    if (reset) word <= 4'b0000;
    else word <= history;
  end

  // Q0 is the oldest bit
  assign bits = word;
`endif

endmodule
