// Top-edge bus pin with all three I/O registers

module siologic_tristate_probe (
    input  logic clk,
    input  logic drive,
    input  logic d,
    output logic q,
    inout  wire  pad
);
    logic tristate_bit;
    logic out_bit;
    logic in_bit;

    OFS1P3BX enable (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(!drive), .Q(tristate_bit));
    OFS1P3DX launch (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d), .Q(out_bit));
    BB buffer (.B(pad), .I(out_bit), .T(tristate_bit), .O(in_bit));
    IFS1P3DX capture (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(in_bit), .Q(q));
endmodule
