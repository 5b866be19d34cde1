// Gray pointer synchronizer

module sdram_gray_sync #(
    parameter int WIDTH = 10
) (
    input  logic             clk,
    input  logic             clear,
    input  logic [WIDTH-1:0] gray,
    output logic [WIDTH-1:0] binary
);

    (* async_reg = "true" *) logic [WIDTH-1:0] first;
    (* async_reg = "true" *) logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] decoded;

    initial begin
        first = '0;
        second = '0;
        binary = '0;
    end

    // Decode each bit as its own reduction, which keeps the logic two levels deep
    always_comb begin
        for (int i = 0; i < WIDTH; i++) decoded[i] = ^(second >> i);
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            first <= '0;
            second <= '0;
            binary <= '0;
        end else begin
            first <= gray;
            second <= first;
            binary <= decoded;
        end
    end

endmodule
