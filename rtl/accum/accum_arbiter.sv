// Group arbiter and next-set hold

module accum_arbiter #(
    parameter int LANES = 6,
    parameter int GROUPS = 24
) (
    input  logic                              clk,
    input  logic                              rst,

    input  accum_pkg::entry_t [LANES-1:0]     head,
    input  logic [LANES-1:0]                  head_valid,
    input  accum_pkg::entry_t [LANES-1:0]     second,
    input  logic [LANES-1:0]                  second_valid,
    output logic [LANES-1:0]                  pop,

    input  logic                              dr_valid,
    output logic                              dr_ready,
    input  logic [8:0]                        dr_x,
    input  logic [8:0]                        dr_z,
    input  logic                              dr_epoch,
    input  logic                              dr_stripe_last,

    input  logic                              set_start,
    input  logic                              set_epoch,
    input  logic                              abort_valid,
    input  logic                              abort_epoch,
    input  logic                              lane_flush,
    output logic                              running_epoch,

    input  logic                              drain_release,
    input  logic                              drain_release_epoch,
    input  logic [3:0]                        drain_release_stripe,

    input  logic                              pause,
    input  logic [31:0]                       dirty,

    output logic [GROUPS-1:0][LANES-1:0]      lane_select,
    output logic [LANES-1:0][25:0]            lane_payload,
    output logic [GROUPS-1:0]                 drain_select,
    output logic [2:0]                        drain_bank,
    output logic [9:0]                        drain_address,

    output logic [1:0]                        pending,
    output logic [1:0][3:0]                   passed,
    output logic [1:0][31:0]                  touched_by_epoch,

    output logic                              strip_done,
    output logic [2:0]                        strip_done_lane,
    output logic                              strip_done_epoch,
    output logic [1:0]                        release_error,
    output logic [31:0]                       touched,
    output logic                              lane_held
);

    localparam int STRIPES = 12;

    // Registered view of every head
    // request and null_ready already include the hold, the drain and the strip-end token,
    // so the grant below is one AND over registers. same and pointer give each pair's
    // group equality and the last lane granted in the head's group.
    logic [LANES-1:0]            request;
    logic [LANES-1:0]            null_ready;
    logic [LANES-1:0]            held;
    logic [LANES*LANES-1:0]      same;
    logic [LANES-1:0][2:0]       pointer;
    logic [LANES-1:0]            token;
    logic [2:0]                  token_pointer;
    logic [GROUPS-1:0][2:0]      last_granted;
    logic [1:0]                  behind;

    // Group of every head and second
    logic [LANES-1:0][4:0] head_group;
    logic [LANES-1:0][4:0] second_group;
    logic [LANES-1:0]      head_null;
    logic [LANES-1:0]      head_last;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            head_group[l]   = {head[l].column, head[l].parity};
            second_group[l] = {second[l].column, second[l].parity};
            head_null[l]    = head[l].null_request;
            head_last[l]    = head[l].last;
        end
    end

    // Grant per lane
    logic             enable;
    logic [LANES-1:0] blocked;
    logic [LANES-1:0] granted;
    logic [LANES-1:0] advance;

    assign enable = !lane_flush && !pause;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            blocked[l] = 1'b0;
            for (int m = 0; m < LANES; m++)
                if (m != l && request[m] && same[m * LANES + l] && accum_pkg::precedes(m, l, pointer[l]))
                    blocked[l] = 1'b1;
            granted[l] = enable && request[l] && !blocked[l];
            pop[l]     = granted[l] || (null_ready[l] && !lane_flush);
            advance[l] = pop[l] || !head_valid[l];
        end
    end

    // Take drain reads into two stages ahead of their grant
    // The first stage gives the column quad and parity that the lane requests are checked
    // against, the second is the drain's grant, ahead of every lane in its four groups.
    logic       drain_go;
    logic       accepted_valid;
    logic [1:0] accepted_quad;
    logic       accepted_parity;
    logic [8:0] accepted_x;
    logic [8:0] accepted_z;
    logic       accepted_epoch;
    logic       accepted_stripe_last;
    logic       grant_valid;
    logic [1:0] grant_quad;
    logic       grant_parity;
    logic [2:0] grant_bank;
    logic [9:0] grant_address;
    logic       grant_epoch;
    logic       grant_stripe_last;

    assign dr_ready = !pause && !rst;
    assign drain_go = dr_valid && dr_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            accepted_valid <= 1'b0;
            grant_valid    <= 1'b0;
        end else begin
            accepted_valid <= drain_go;
            grant_valid    <= accepted_valid;
        end
        accepted_quad        <= accum_pkg::quad_of(dr_x);
        accepted_parity      <= dr_z[0];
        accepted_x           <= dr_x;
        accepted_z           <= dr_z;
        accepted_epoch       <= dr_epoch;
        accepted_stripe_last <= dr_stripe_last;
        grant_quad           <= accepted_quad;
        grant_parity         <= accepted_parity;
        grant_bank           <= accum_pkg::bank_of(accepted_z);
        grant_address        <= {accum_pkg::block_of(accepted_x), accum_pkg::row_of(accepted_z)};
        grant_epoch          <= accepted_epoch;
        grant_stripe_last    <= accepted_stripe_last;
    end

    logic [GROUPS-1:0] drain_groups;

    always_comb begin
        for (int g = 0; g < GROUPS; g++)
            drain_groups[g] = grant_valid && grant_parity == 1'(g % 2) && grant_quad == 2'(g / 8);
    end

    always_ff @(posedge clk) begin
        if (rst) drain_select <= '0;
        else     drain_select <= drain_groups;
        drain_bank    <= grant_bank;
        drain_address <= grant_address;
    end

    // Evaluate both candidates for the next head
    // The hold uses this cycle's state, so it is one cycle late. It is only late in the
    // releasing direction, because the cycles after set_start and abort_valid, the only
    // events that raise a hold, grant no lane request.
    function automatic logic hold_of(input logic epoch, input logic [3:0] stripe, input logic [4:0] block);
        return (behind[epoch] && pending[!epoch] && passed[!epoch] <= stripe) || dirty[block];
    endfunction

    function automatic logic drain_hit_of(input logic [1:0] quad, input logic parity);
        return accepted_valid && accepted_parity == parity && accepted_quad == quad;
    endfunction

    // Keep the strip-end token with its lane until that lane's last request is granted
    // The token moves on only in the cycle after the strip end, which strip_done marks, so the
    // token never depends on this cycle's grant. The holder's next head cannot present a last
    // request in that cycle, because a head that has just become last waits one cycle.
    logic [LANES-1:0] last_ready;
    logic [LANES-1:0] token_candidates;
    logic [LANES-1:0] token_next;
    logic [2:0]       token_pick;
    logic             token_free;
    logic             token_take;

    assign token_pick = accum_pkg::rotate_pick(token_candidates, token_pointer);
    assign token_free = !(|token) || strip_done;
    assign token_take = token_free && |token_candidates && !lane_flush;

    always_comb begin
        for (int l = 0; l < LANES; l++)
            last_ready[l] = head_valid[l] && head[l].last && (head_null[l] || !held[l]);
        token_candidates = last_ready & ~token;
    end

    always_comb begin
        token_next = (token_free || lane_flush) ? '0 : token;
        if (token_take) token_next[token_pick] = 1'b1;
    end

    logic [LANES-1:0] request_next;
    logic [LANES-1:0] null_next;
    logic [LANES-1:0] held_next;
    logic             quiet_next;

    assign quiet_next = set_start || abort_valid || lane_flush;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic hold_head;
            logic hold_second;
            logic request_head;
            logic request_second;
            logic null_head;
            logic null_second;
            hold_head      = hold_of(head[l].epoch, head[l].stripe, head[l].address[9:5]);
            hold_second    = hold_of(second[l].epoch, second[l].stripe, second[l].address[9:5]);
            request_head   = head_valid[l] && !head[l].null_request && !hold_head
                             && (!head[l].last || token_next[l]) && !drain_hit_of(head[l].column[3:2], head[l].parity);
            request_second = second_valid[l] && !second[l].null_request && !hold_second
                             && !second[l].last && !drain_hit_of(second[l].column[3:2], second[l].parity);
            null_head      = head_valid[l] && head[l].null_request && (!head[l].last || token_next[l]);
            null_second    = second_valid[l] && second[l].null_request && !second[l].last;
            request_next[l] = (advance[l] ? request_second : request_head) && !quiet_next;
            null_next[l]    = (advance[l] ? null_second : null_head) && !lane_flush;
            held_next[l]    = advance[l] ? hold_second : hold_head;
        end
    end

    // Track group equality and rotation pointers of the next heads
    logic [LANES*LANES-1:0]      same_next;
    logic [LANES-1:0][2:0]       pointer_next;
    logic [GROUPS-1:0][2:0]      last_granted_next;
    logic [GROUPS-1:0][LANES-1:0] select_next;

    always_comb begin
        for (int m = 0; m < LANES; m++) begin
            for (int l = 0; l < LANES; l++) begin
                logic head_second;
                logic second_head;
                logic second_second;
                head_second   = head_group[m] == second_group[l];
                second_head   = second_group[m] == head_group[l];
                second_second = second_group[m] == second_group[l];
                case ({advance[m], advance[l]})
                    2'b00:   same_next[m * LANES + l] = same[m * LANES + l];
                    2'b01:   same_next[m * LANES + l] = head_second;
                    2'b10:   same_next[m * LANES + l] = second_head;
                    default: same_next[m * LANES + l] = second_second;
                endcase
            end
        end

        for (int g = 0; g < GROUPS; g++) begin
            logic [LANES-1:0] winner;
            last_granted_next[g] = last_granted[g];
            for (int l = 0; l < LANES; l++) begin
                winner[l] = granted[l] && head_group[l] == 5'(g);
                if (winner[l]) last_granted_next[g] = 3'(l);
            end
            select_next[g] = winner;
        end

        for (int l = 0; l < LANES; l++) begin
            logic [2:0] pointer_head;
            logic [2:0] pointer_second;
            pointer_head   = pointer[l];
            pointer_second = last_granted[second_group[l]];
            for (int k = 0; k < LANES; k++) begin
                if (k != l && granted[k] && same[k * LANES + l]) pointer_head = 3'(k);
                if (granted[k] && head_group[k] == second_group[l]) pointer_second = 3'(k);
            end
            pointer_next[l] = advance[l] ? pointer_second : pointer_head;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            request       <= '0;
            null_ready    <= '0;
            held          <= '0;
            same          <= '0;
            pointer       <= '0;
            token         <= '0;
            token_pointer <= '0;
            last_granted  <= '0;
            lane_select   <= '0;
        end else begin
            request       <= request_next;
            null_ready    <= null_next;
            held          <= held_next;
            same          <= same_next;
            pointer       <= pointer_next;
            token         <= token_next;
            if (token_take) token_pointer <= token_pick;
            last_granted  <= last_granted_next;
            lane_select   <= select_next;
        end
        for (int l = 0; l < LANES; l++)
            lane_payload[l] <= {head[l].bank, head[l].address, head[l].q};
    end

    assign lane_held = |(head_valid & ~head_null & held);

    // Track pending, passed and behind per epoch
    always_ff @(posedge clk) begin
        if (rst) begin
            pending       <= '0;
            behind        <= '0;
            passed        <= '0;
            running_epoch <= 1'b0;
        end else begin
            if (grant_valid && grant_stripe_last) begin
                passed[grant_epoch] <= passed[grant_epoch] + 4'd1;
                if (passed[grant_epoch] == 4'(STRIPES - 1)) begin
                    pending[grant_epoch] <= 1'b0;
                    behind[!grant_epoch] <= 1'b0;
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

    // Count the stripes that the drain has taken per epoch
    // The take is registered once, because the drain lies far from the arbiter. The drain's first
    // read of a stripe is accepted at least three cycles after the take, so the count is still ahead of it.
    logic            taken;
    logic            taken_epoch;
    logic [3:0]      taken_stripe;
    logic [1:0][3:0] released;

    always_ff @(posedge clk) begin
        if (rst) taken <= 1'b0;
        else     taken <= drain_release;
        taken_epoch  <= drain_release_epoch;
        taken_stripe <= drain_release_stripe;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            released <= '0;
        end else begin
            if (taken)
                released[taken_epoch] <= taken_stripe + 4'd1;
            if (set_start)
                released[set_epoch] <= '0;
        end
    end

    // Record the blocks that every epoch wrote
    logic [31:0] granted_blocks [2];

    always_comb begin
        granted_blocks[0] = '0;
        granted_blocks[1] = '0;
        for (int l = 0; l < LANES; l++)
            if (granted[l]) granted_blocks[head[l].epoch][head[l].address[9:5]] = 1'b1;
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (rst || (set_start && set_epoch == 1'(e))) touched_by_epoch[e] <= '0;
            else                                          touched_by_epoch[e] <= touched_by_epoch[e] | granted_blocks[e];
        end
    end

    assign touched = touched_by_epoch[running_epoch];

    // Report strip ends and requests into released stripes
    // A request granted before the count rises still reaches its group ahead of the stripe's first drain read.
    always_ff @(posedge clk) begin
        if (rst) begin
            strip_done    <= 1'b0;
            release_error <= '0;
        end else begin
            strip_done    <= |(pop & token & head_last);
            release_error <= '0;
            for (int l = 0; l < LANES; l++)
                if (granted[l] && released[head[l].epoch] > head[l].stripe) release_error[head[l].epoch] <= 1'b1;
        end
        for (int l = 0; l < LANES; l++) begin
            if (pop[l] && token[l] && head[l].last) begin
                strip_done_lane  <= 3'(l);
                strip_done_epoch <= head[l].epoch;
            end
        end
    end

`ifndef SYNTHESIS
    // Check the grant against the rotation rule with the exact hold
    // Requests are taken from the registered view, so this compares the one-level grant
    // with a per-group rotation over the same requests, and the late hold with the
    // hold of this cycle's state.
    logic [LANES-1:0] exact_hold;
    logic [LANES-1:0] strip_end;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic e;
            e = head[l].epoch;
            exact_hold[l] = (behind[e] && pending[!e] && passed[!e] <= head[l].stripe) || dirty[head[l].address[9:5]];
            strip_end[l]  = pop[l] && head[l].last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int g = 0; g < GROUPS; g++) begin
                logic [LANES-1:0] contenders;
                logic [LANES-1:0] winners;
                for (int l = 0; l < LANES; l++) begin
                    contenders[l] = enable && request[l] && head_group[l] == 5'(g);
                    winners[l]    = granted[l] && head_group[l] == 5'(g);
                end
                if (|contenders && winners != (6'd1 << accum_pkg::rotate_pick(contenders, last_granted[g])))
                    $error("%m: group %0d granted %b of %b after lane %0d", g, winners, contenders, last_granted[g]);
                if (|winners && drain_groups[g])
                    $error("%m: lane and drain granted to group %0d in one cycle", g);
            end
            for (int l = 0; l < LANES; l++) begin
                if (granted[l] && exact_hold[l])
                    $error("%m: lane %0d granted while its request is held", l);
                if (granted[l] && !pending[head[l].epoch])
                    $error("%m: lane %0d granted for epoch %0d, which has not started or has ended", l, head[l].epoch);
                if (request[l] && (!head_valid[l] || head[l].null_request || (head[l].last && !token[l])))
                    $error("%m: lane %0d request flag does not match its head", l);
                if (head_valid[l] && pointer[l] != last_granted[head_group[l]])
                    $error("%m: lane %0d rotation pointer is stale", l);
                for (int m = 0; m < LANES; m++)
                    if (head_valid[l] && head_valid[m] && same[m * LANES + l] != (head_group[m] == head_group[l]))
                        $error("%m: lanes %0d and %0d group equality is stale", m, l);
            end
            for (int e = 0; e < 2; e++)
                if (passed[e] > released[e])
                    $error("%m: epoch %0d drained %0d stripes but took only %0d releases", e, passed[e], released[e]);
            if (accepted_valid && released[accepted_epoch] <= 4'(accepted_x[8:5]))
                $error("%m: drain read in stripe %0d of epoch %0d before its release is counted",
                       accepted_x[8:5], accepted_epoch);
            if ($countones(strip_end) > 1) $error("%m: two strip ends in one cycle");
            if (|(strip_end & ~token)) $error("%m: strip end without the token");
            if ($countones(token) > 1) $error("%m: two lanes hold the strip-end token");
            for (int l = 0; l < LANES; l++) begin
                if (token[l] && !strip_done && !(head_valid[l] && head[l].last))
                    $error("%m: lane %0d holds the token without a last request at its head", l);
                if (token[l] && !strip_done && !head_null[l] && exact_hold[l])
                    $error("%m: lane %0d holds the token while its last request is held", l);
            end
            if (dr_valid && (dr_x[1:0] != 2'd0 || dr_x > 9'd380 || dr_z > 9'd319))
                $error("%m: drain read outside the grid");
        end
    end
`endif

endmodule
