// Level synchronizer

module level_synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic [WIDTH-1:0] level_in,
    output logic [WIDTH-1:0] level_out
);
    (* async_reg = "true" *) logic [WIDTH-1:0] first;
    (* async_reg = "true" *) logic [WIDTH-1:0] second;

    // Each bit is sampled on its own, so a bus must be Gray coded or held stable while it crosses
    always_ff @(posedge clock) begin
        first <= level_in;
        second <= first;
    end

    assign level_out = second;
endmodule
