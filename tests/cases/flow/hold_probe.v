// Hold probe with a capture clock through logic

module hold_probe (
    input  wire clk,
    input  wire d,
    output reg  q
);
    // Delay the capture clock through eight inverting LUTs
    (* keep *) wire [8:0] chain;
    assign chain[0] = clk;
    genvar i;
    for (i = 0; i < 8; i = i + 1) begin : delay
        (* keep *) LUT4 #(.INIT(16'h5555)) invert (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
    end

    // Launch on the pin clock and capture 1.4 ns of LUTs and 3.4 ns of routing later
    reg launch;
    always @(posedge clk) launch <= d;
    always @(posedge chain[8]) q <= launch;
endmodule
