// Edge clock synchronizer

module link_eclksyncb (
  input  logic clock_in,
  input  logic stop,
  output logic clock_out
);

`ifdef SYNTHESIS
  ECLKSYNCB eclk_sync (
    .ECLKI(clock_in),
    .STOP (stop),
    .ECLKO(clock_out)
  );
`else
  assign clock_out = clock_in & ~stop;
`endif

endmodule
