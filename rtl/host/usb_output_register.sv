// USB output register in the I/O cell

module usb_output_register #(
    parameter bit INIT = 1'b0
) (
    input  logic clock,
    input  logic d,
    output logic q
);
`ifdef SYNTHESIS
    // Choose the set or clear type, so the pin holds INIT from configuration
    if (INIT) begin : set_type
        OFS1P3BX register_cell (.SCLK(clock), .SP(1'b1), .PD(1'b0), .D(d), .Q(q));
    end else begin : clear_type
        OFS1P3DX register_cell (.SCLK(clock), .SP(1'b1), .CD(1'b0), .D(d), .Q(q));
    end
`else
    initial q = INIT;

    always_ff @(posedge clock)
        q <= d;
`endif
endmodule
