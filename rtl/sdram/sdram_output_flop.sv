// SDRAM output register in the I/O cell

module sdram_output_flop #(
    parameter bit INIT = 1'b0
) (
    input  logic clk,
    input  logic d,
    output logic q
);

`ifdef SYNTHESIS
    // Pick the set or reset flavour so that the pin holds INIT from configuration
    if (INIT) begin : g_set
        OFS1P3BX io_cell (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(d), .Q(q));
    end else begin : g_reset
        OFS1P3DX io_cell (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d), .Q(q));
    end
`else
    initial q = INIT;

    always_ff @(posedge clk) q <= d;
`endif

endmodule
