// Two-flop level synchronizer

module sdram_sync_bit #(
    parameter bit INIT = 1'b0
) (
    input  logic clk,
    input  logic in,
    output logic out
);

    (* async_reg = "true" *) logic [1:0] stages;

    initial stages = {2{INIT}};

    always_ff @(posedge clk) stages <= {stages[0], in};

    assign out = stages[1];

endmodule
