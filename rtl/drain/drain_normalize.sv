// Drain normalization

module drain_normalize (
    input  logic            clk,
    input  logic            rst,
    input  logic [15:0]     gain,
    input  logic            in_valid,
    input  logic            in_keep,
    input  logic [3:0][17:0] in_sum,
    output logic            out_valid,
    output logic [31:0]     out_word
);

    logic [3:0][33:0] product;
    logic             product_valid;
    logic             product_keep;

    // Multiply by the gain
    always_ff @(posedge clk) begin
        if (rst) product_valid <= 1'b0;
        else     product_valid <= in_valid;
        product_keep <= in_keep;
        for (int i = 0; i < 4; i++) product[i] <= 34'(in_sum[i]) * 34'(gain);
    end

    // Round, saturate and pack the lowest x into byte 0
    always_ff @(posedge clk) begin
        if (rst) out_valid <= 1'b0;
        else     out_valid <= product_valid && product_keep;
        for (int i = 0; i < 4; i++) begin
            logic [13:0] rounded;
            rounded = 14'((35'(product[i]) + 35'd524288) >> 20);
            out_word[8*i +: 8] <= (rounded > 14'd255) ? 8'd255 : rounded[7:0];
        end
    end

endmodule
