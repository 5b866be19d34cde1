// SDRAM input register in the I/O cell

module sdram_input_flop (
    input  logic clk,
    input  logic d,
    output logic q
);

`ifdef SYNTHESIS
    IFS1P3DX io_cell (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d), .Q(q));
`else
    initial q = 1'b0;

    always_ff @(posedge clk) q <= d;
`endif

endmodule
