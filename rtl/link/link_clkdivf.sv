// Edge clock divider by two

module link_clkdivf (
  input  logic clock_in,
  input  logic reset,
  output logic clock_out
);

`ifdef SYNTHESIS
  CLKDIVF #(
    .DIV("2.0")
  ) divider (
    .CLKI   (clock_in),
    .RST    (reset),
    .ALIGNWD(1'b0),
    .CDIVX  (clock_out)
  );
`else
  logic divided;

  initial divided = 1'b0;

  always @(posedge clock_in or posedge reset) begin
    if (reset) divided <= 1'b0;
    else divided <= ~divided;
  end

  assign clock_out = divided;
`endif

endmodule
