// USB bidirectional pin

module usb_bidir_pin (
    inout  wire  pad,
    input  logic out,
    input  logic tristate,
    output logic in
);
`ifdef SYNTHESIS
    BB buffer (.B(pad), .I(out), .T(tristate), .O(in));
`else
    assign pad = tristate ? 1'bz : out;
    assign in = pad;
`endif
endmodule
