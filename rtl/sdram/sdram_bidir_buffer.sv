// SDRAM data pad buffer

module sdram_bidir_buffer (
    inout  wire  pad,
    input  logic out,
    input  logic tristate,
    output logic in
);

`ifdef SYNTHESIS
    BB io_cell (.B(pad), .I(out), .T(tristate), .O(in));
`else
    assign pad = tristate ? 1'bz : out;
    assign in = pad;
`endif

endmodule
