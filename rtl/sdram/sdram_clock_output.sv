// SDRAM clock pin driver

module sdram_clock_output (
    input  logic clk,
    output logic pad
);

`ifdef SYNTHESIS
    ODDRX1F io_cell (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pad));
`else
    // Follow the clock directly, as the output DDR cell does with D0 high and D1 low
    assign pad = clk;
`endif

endmodule
