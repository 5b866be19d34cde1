// Group arbiter and next-set hold

module accum_arbiter #(
    parameter int LANES = 6,
    parameter int GROUPS = 24
) (
    input  logic                         clk,
    input  logic                         rst,

    input  logic [LANES-1:0]             head_valid,
    input  logic [LANES-1:0]             head_null,
    input  logic [LANES-1:0]             head_last,
    input  logic [LANES-1:0]             head_epoch,
    input  logic [LANES-1:0][GROUPS-1:0] head_group,
    input  logic [LANES-1:0][2:0]        head_bank,
    input  logic [LANES-1:0][9:0]        head_address,
    input  logic [LANES-1:0][3:0]        head_stripe,
    input  logic [LANES-1:0][12:0]       head_q,
    output logic [LANES-1:0]             pop,

    input  logic                         dr_valid,
    output logic                         dr_ready,
    input  logic [8:0]                   dr_x,
    input  logic [8:0]                   dr_z,
    input  logic                         dr_epoch,
    input  logic                         dr_stripe_last,

    input  logic                         set_start,
    input  logic                         set_epoch,
    input  logic                         abort_valid,
    input  logic                         abort_epoch,
    input  logic                         lane_flush,
    output logic                         running_epoch,

    input  logic                         pause,
    input  logic [31:0]                  dirty,

    output logic [GROUPS-1:0]            grant_valid,
    output logic [GROUPS-1:0]            grant_drain,
    output logic [GROUPS-1:0][1:0]       grant_slot,
    output logic [GROUPS-1:0][2:0]       grant_bank,
    output logic [GROUPS-1:0][9:0]       grant_address,
    output logic [GROUPS-1:0][12:0]      grant_q,

    output logic [1:0]                   pending,
    output logic [1:0][3:0]              passed,
    output logic [1:0][31:0]             touched_by_epoch,

    output logic                         strip_done,
    output logic [2:0]                   strip_done_lane,
    output logic                         strip_done_epoch,
    output logic                         release_error,
    output logic [31:0]                  touched,
    output logic                         lane_held
);

    localparam int STRIPES = 12;

    logic [1:0] behind;

    // Hold a head behind the older set's drain or on a dirty block
    logic [LANES-1:0]  hold;
    logic [4:0]        head_block [LANES];
    logic [GROUPS-1:0] lane_group [LANES];

    for (genvar l = 0; l < LANES; l++) begin : heads
        assign head_block[l] = head_address[l][9:5];
        assign lane_group[l] = head_group[l];
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic e;
            e = head_epoch[l];
            hold[l] = (behind[e] && pending[!e] && passed[!e] <= head_stripe[l])
                      || dirty[head_block[l]];
        end
    end

    assign lane_held = |(head_valid & ~head_null & hold);

    // Let one strip end through per cycle, so strip_done reports every one
    // The token is chosen a cycle ahead to keep it out of the grant path, so a
    // head that has just become last waits one cycle.
    logic [LANES-1:0] last_ready;
    logic [LANES-1:0] last_allowed;
    logic [2:0]       last_pointer;

    assign last_ready = head_valid & head_last & (head_null | ~hold) & ~pop;

    always_ff @(posedge clk) begin
        if (rst || lane_flush) begin
            last_allowed <= '0;
        end else begin
            last_allowed <= '0;
            if (|last_ready) last_allowed[accum_pkg::rotate_pick(last_ready, last_pointer)] <= 1'b1;
        end
    end

    // Find the lanes that may be granted this cycle
    logic [LANES-1:0] eligible;
    logic [LANES-1:0] null_retire;

    assign eligible    = head_valid & ~head_null & ~hold & ~(head_last & ~last_allowed)
                         & {LANES{!lane_flush && !pause}};
    assign null_retire = head_valid & head_null & ~(head_last & ~last_allowed)
                         & {LANES{!lane_flush}};

    // Decode the drain's four pixels
    logic [4:0]        drain_block;
    logic [4:0]        drain_row;
    logic [3:0]        drain_column;
    logic [2:0]        drain_bank;
    logic              drain_go;
    logic [GROUPS-1:0] drain_groups;
    logic [GROUPS-1:0][1:0] drain_slot;

    assign dr_ready          = !pause && !rst;
    assign drain_go          = dr_valid && dr_ready;
    assign drain_block       = accum_pkg::block_of(dr_x);
    assign drain_row         = accum_pkg::row_of(dr_z);
    assign drain_column      = accum_pkg::column_of(dr_x);
    assign drain_bank        = accum_pkg::bank_of(dr_z);

    always_comb begin
        drain_groups = '0;
        drain_slot   = '0;
        for (int i = 0; i < 4; i++) begin
            drain_groups[2 * (int'(drain_column) + i) + int'(dr_z[0])] = drain_go;
            drain_slot[2 * (int'(drain_column) + i) + int'(dr_z[0])]   = 2'(i);
        end
    end

    // Grant per group: the drain first, then the lanes in rotation
    logic [GROUPS-1:0][2:0]       last_granted;
    logic [GROUPS-1:0]            lane_wins;
    logic [GROUPS-1:0][2:0]       winner;
    logic [LANES-1:0]             lane_grant;

    always_comb begin
        lane_grant = '0;
        for (int g = 0; g < GROUPS; g++) begin
            logic [LANES-1:0] request;
            for (int l = 0; l < LANES; l++) request[l] = eligible[l] && lane_group[l][g];
            winner[g] = accum_pkg::rotate_pick(request, last_granted[g]);
            lane_wins[g] = |request && !drain_groups[g];
            if (lane_wins[g]) lane_grant[winner[g]] = 1'b1;
        end
    end

    assign pop = lane_grant | null_retire;

    always_ff @(posedge clk) begin
        if (rst) begin
            last_granted <= '0;
            last_pointer <= '0;
        end else begin
            for (int g = 0; g < GROUPS; g++)
                if (lane_wins[g]) last_granted[g] <= winner[g];
            for (int l = 0; l < LANES; l++)
                if (pop[l] && head_last[l]) last_pointer <= 3'(l);
        end
    end

    // Register the granted request of every group
    always_ff @(posedge clk) begin
        if (rst) begin
            grant_valid <= '0;
        end else begin
            grant_valid <= drain_groups | lane_wins;
        end
        for (int g = 0; g < GROUPS; g++) begin
            grant_drain[g] <= drain_groups[g];
            grant_slot[g]  <= drain_slot[g];
            if (drain_groups[g]) begin
                grant_bank[g]    <= drain_bank;
                grant_address[g] <= {drain_block, drain_row};
                grant_q[g]       <= '0;
            end else begin
                grant_bank[g]    <= head_bank[winner[g]];
                grant_address[g] <= head_address[winner[g]];
                grant_q[g]       <= head_q[winner[g]];
            end
        end
    end

    // Track pending, passed and behind per epoch
    always_ff @(posedge clk) begin
        if (rst) begin
            pending       <= '0;
            behind        <= '0;
            passed        <= '0;
            running_epoch <= 1'b0;
        end else begin
            if (drain_go && dr_stripe_last) begin
                passed[dr_epoch] <= passed[dr_epoch] + 4'd1;
                if (passed[dr_epoch] == 4'(STRIPES - 1)) begin
                    pending[dr_epoch] <= 1'b0;
                    behind[!dr_epoch] <= 1'b0;
                end
            end
            if (abort_valid) begin
                pending[abort_epoch] <= 1'b0;
                behind[!abort_epoch] <= 1'b0;
            end
            if (set_start) begin
                pending[set_epoch] <= 1'b1;
                passed[set_epoch]  <= '0;
                behind[set_epoch]  <= pending[!set_epoch];
                running_epoch      <= set_epoch;
            end
        end
    end

    // Record the blocks that every epoch wrote
    logic [31:0] granted_blocks [2];

    always_comb begin
        granted_blocks[0] = '0;
        granted_blocks[1] = '0;
        for (int l = 0; l < LANES; l++)
            if (lane_grant[l]) granted_blocks[head_epoch[l]] = granted_blocks[head_epoch[l]] | (32'd1 << head_block[l]);
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (rst || (set_start && set_epoch == 1'(e))) touched_by_epoch[e] <= '0;
            else                                          touched_by_epoch[e] <= touched_by_epoch[e] | granted_blocks[e];
        end
    end

    assign touched = touched_by_epoch[running_epoch];

    // Report strip ends and requests into passed stripes
    always_ff @(posedge clk) begin
        if (rst) begin
            strip_done    <= 1'b0;
            release_error <= 1'b0;
        end else begin
            strip_done    <= |(pop & head_last);
            release_error <= 1'b0;
            for (int l = 0; l < LANES; l++)
                if (lane_grant[l] && passed[head_epoch[l]] > head_stripe[l]) release_error <= 1'b1;
        end
        for (int l = 0; l < LANES; l++) begin
            if (pop[l] && head_last[l]) begin
                strip_done_lane  <= 3'(l);
                strip_done_epoch <= head_epoch[l];
            end
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int g = 0; g < GROUPS; g++) begin
                int grants;
                grants = int'(drain_groups[g]);
                for (int l = 0; l < LANES; l++) grants += int'(lane_grant[l] && lane_group[l][g]);
                if (grants > 1) $error("%m: %0d requests granted to group %0d in one cycle", grants, g);
            end
            if ($countones(pop & head_last) > 1) $error("%m: two strip ends in one cycle");
            if (dr_valid && (dr_x[1:0] != 2'd0 || dr_x > 9'd380 || dr_z > 9'd319))
                $error("%m: drain read outside the grid");
        end
    end
`endif

endmodule
