// Lane and drain crossbar

module accum_crossbar #(
    parameter int LANES = 6,
    parameter int GROUPS = 24
) (
    input  logic                             clk,
    input  logic                             rst,

    input  logic [GROUPS-1:0][LANES-1:0]     lane_select,
    input  logic [LANES-1:0][25:0]           lane_payload,
    input  logic [GROUPS-1:0]                drain_select,
    input  logic [2:0]                       drain_bank,
    input  logic [9:0]                       drain_address,
    input  logic                             clear_write,
    input  logic [9:0]                       clear_address,

    output accum_pkg::request_t [GROUPS-1:0] request
);

    // Share one source for the drain read and the clear
    // The two never meet, because the drain is not accepted while the clear runs.
    logic [12:0] common_payload;

    assign common_payload = {drain_bank, clear_write ? clear_address : drain_address};

    // Build every group's request from the registered selects
    for (genvar g = 0; g < GROUPS; g++) begin : groups
        accum_pkg::request_t selected;

        always_comb begin
            logic [25:0] payload;
            payload = {drain_select[g] || clear_write ? common_payload : 13'd0, 13'd0};
            for (int l = 0; l < LANES; l++)
                if (lane_select[g][l]) payload = payload | lane_payload[l];
            selected.valid   = |lane_select[g] || drain_select[g] || clear_write;
            selected.drain   = drain_select[g];
            selected.clear   = clear_write;
            selected.bank    = payload[25:23];
            selected.address = payload[22:13];
            selected.q       = payload[12:0];
        end

        // Keep each group's register, because the drain and clear bits of groups that are
        // always read together are equal, and merged registers would fan out across the die.
        (* keep *) always_ff @(posedge clk) begin
            if (rst) request[g].valid <= 1'b0;
            else     request[g].valid <= selected.valid;
            {request[g].drain, request[g].clear, request[g].bank, request[g].address, request[g].q}
                <= {selected.drain, selected.clear, selected.bank, selected.address, selected.q};
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && clear_write && (|lane_select || |drain_select))
            $error("%m: clear and a granted request in one cycle");
        for (int g = 0; g < GROUPS; g++)
            if (!rst && $countones({lane_select[g], drain_select[g]}) > 1)
                $error("%m: %0d requests selected for group %0d", $countones({lane_select[g], drain_select[g]}), g);
    end
`endif

endmodule
