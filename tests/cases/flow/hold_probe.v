// Hold probe with a capture clock through logic

module hold_probe (
    input  wire clk,
    input  wire d,
    output reg  q
);
    // Delay the capture clock through sixteen inverting LUTs
    (* keep *) wire [16:0] chain;
    assign chain[0] = clk;
    genvar i;
    for (i = 0; i < 16; i = i + 1) begin : delay
        (* keep *) LUT4 #(.INIT(16'h5555)) invert (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
    end

    // Launch on the pin clock and capture one LUT chain later
    reg launch;
    always @(posedge clk) launch <= d;
    always @(posedge chain[16]) q <= launch;
endmodule
