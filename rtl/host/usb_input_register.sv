// USB input register in the I/O cell

module usb_input_register (
    input  logic clock,
    input  logic d,
    output logic q
);
`ifdef SYNTHESIS
    IFS1P3DX register_cell (.SCLK(clock), .SP(1'b1), .CD(1'b0), .D(d), .Q(q));
`else
    always_ff @(posedge clock)
        q <= d;
`endif
endmodule
