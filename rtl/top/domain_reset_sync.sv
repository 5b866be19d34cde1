// Domain reset synchronizer

module domain_reset_sync #(
    parameter int STAGES = 3,
    parameter int COPIES = 1
) (
    input  logic              clock,
    input  logic              reset_request,
    output logic [COPIES-1:0] reset
);
    logic [STAGES-1:0] chain;

    // Start every domain in reset from configuration
    initial begin
        chain = '1;
        reset = '1;
    end

    // Assert at once, release after STAGES edges of the domain clock
    always_ff @(posedge clock or posedge reset_request) begin
        if (reset_request)
            chain <= '1;
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    // Give each unit its own copy, released on the same edge, to keep the fan-out local
    for (genvar i = 0; i < COPIES; i++) begin : copy
        (* keep *) always_ff @(posedge clock or posedge reset_request) begin
            if (reset_request)
                reset[i] <= 1'b1;
            else
                reset[i] <= chain[STAGES-1];
        end
    end
endmodule
