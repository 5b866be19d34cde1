// Equivalence probe

module equivalence_probe (
    input  logic       clk,
    input  logic       rst,
    input  logic       go,
    output logic [1:0] state_out
);
    typedef enum logic [1:0] {IDLE, RUN, DONE} state_t;
    state_t state;

    always_ff @(posedge clk) begin
        if (rst)
            state <= IDLE;
        else if (state == IDLE)
            state <= state_t'(go ? RUN : IDLE);
`ifdef CHANGED
        else
            state <= state_t'(go ? IDLE : DONE);
`else
        else
            state <= state_t'(go ? DONE : IDLE);
`endif
    end

    assign state_out = state;
endmodule
