// Accumulation banks

module accumulation_banks #(
    parameter int LANES = 6,
    parameter int TRANSPORT_STAGES = 2
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic [LANES-1:0]       rq_valid,
    output logic [LANES-1:0]       rq_credit,
    input  logic [LANES-1:0]       rq_null,
    input  logic [LANES-1:0]       rq_last,
    input  logic [LANES-1:0]       rq_epoch,
    input  logic [LANES-1:0][8:0]  rq_x,
    input  logic [LANES-1:0][8:0]  rq_z,
    input  logic [LANES-1:0][12:0] rq_q,

    input  logic                   set_start,
    input  logic                   set_epoch,
    input  logic                   lane_flush,
    output logic                   strip_done,
    output logic [2:0]             strip_done_lane,
    output logic                   strip_done_epoch,
    output logic                   release_error,
    output logic [31:0]            touched,
    output logic                   lane_held,

    input  logic                   dr_valid,
    output logic                   dr_ready,
    input  logic [8:0]             dr_x,
    input  logic [8:0]             dr_z,
    input  logic                   dr_epoch,
    input  logic                   dr_stripe_last,
    output logic                   dr_data_valid,
    output logic [3:0][17:0]       dr_data,

    input  logic                   abort_valid,
    input  logic                   abort_epoch,
    input  logic [31:0]            abort_touched,
    output logic                   clear_done,
    output logic                   bank_clear_done,
    output logic                   block_cleared,
    output logic                   bank_idle,
    output logic                   clear_running
);

    localparam int GROUPS = 24;

    // Lane queues
    logic [LANES-1:0]             head_valid;
    logic [LANES-1:0]             head_null;
    logic [LANES-1:0]             head_last;
    logic [LANES-1:0]             head_epoch;
    logic [LANES-1:0][GROUPS-1:0] head_group;
    logic [LANES-1:0][2:0]        head_bank;
    logic [LANES-1:0][9:0]        head_address;
    logic [LANES-1:0][3:0]        head_stripe;
    logic [LANES-1:0][12:0]       head_q;
    logic [LANES-1:0]             pop;
    logic                         running_epoch;

    for (genvar l = 0; l < LANES; l++) begin : queues
        accum_queue queue (
            .clk(clk),
            .rst(rst),
            .flush(lane_flush),
            .flush_epoch(running_epoch),
            .rq_valid(rq_valid[l]),
            .rq_credit(rq_credit[l]),
            .rq_null(rq_null[l]),
            .rq_last(rq_last[l]),
            .rq_epoch(rq_epoch[l]),
            .rq_x(rq_x[l]),
            .rq_z(rq_z[l]),
            .rq_q(rq_q[l]),
            .head_valid(head_valid[l]),
            .head_null(head_null[l]),
            .head_last(head_last[l]),
            .head_epoch(head_epoch[l]),
            .head_group(head_group[l]),
            .head_bank(head_bank[l]),
            .head_address(head_address[l]),
            .head_stripe(head_stripe[l]),
            .head_q(head_q[l]),
            .pop(pop[l])
        );
    end

    // Arbiter
    logic                    pause;
    logic [31:0]             dirty;
    logic [GROUPS-1:0]       grant_valid;
    logic [GROUPS-1:0]       grant_drain;
    logic [GROUPS-1:0][1:0]  grant_slot;
    logic [GROUPS-1:0][2:0]  grant_bank;
    logic [GROUPS-1:0][9:0]  grant_address;
    logic [GROUPS-1:0][12:0] grant_q;
    logic [1:0]              pending;
    logic [1:0][3:0]         passed;
    logic [1:0][31:0]        touched_by_epoch;

    accum_arbiter #(.LANES(LANES), .GROUPS(GROUPS)) arbiter (
        .clk(clk),
        .rst(rst),
        .head_valid(head_valid),
        .head_null(head_null),
        .head_last(head_last),
        .head_epoch(head_epoch),
        .head_group(head_group),
        .head_bank(head_bank),
        .head_address(head_address),
        .head_stripe(head_stripe),
        .head_q(head_q),
        .pop(pop),
        .dr_valid(dr_valid),
        .dr_ready(dr_ready),
        .dr_x(dr_x),
        .dr_z(dr_z),
        .dr_epoch(dr_epoch),
        .dr_stripe_last(dr_stripe_last),
        .set_start(set_start),
        .set_epoch(set_epoch),
        .abort_valid(abort_valid),
        .abort_epoch(abort_epoch),
        .lane_flush(lane_flush),
        .running_epoch(running_epoch),
        .pause(pause),
        .dirty(dirty),
        .grant_valid(grant_valid),
        .grant_drain(grant_drain),
        .grant_slot(grant_slot),
        .grant_bank(grant_bank),
        .grant_address(grant_address),
        .grant_q(grant_q),
        .pending(pending),
        .passed(passed),
        .touched_by_epoch(touched_by_epoch),
        .strip_done(strip_done),
        .strip_done_lane(strip_done_lane),
        .strip_done_epoch(strip_done_epoch),
        .release_error(release_error),
        .touched(touched),
        .lane_held(lane_held)
    );

    // Clear engine
    logic       clear_write;
    logic [9:0] clear_address;

    accum_clear #(.QUIET_CYCLES(8), .LANDING_CYCLES(TRANSPORT_STAGES + 4)) clear (
        .clk(clk),
        .rst(rst),
        .abort_valid(abort_valid),
        .abort_epoch(abort_epoch),
        .abort_touched(abort_touched),
        .touched_by_epoch(touched_by_epoch),
        .pending(pending),
        .passed(passed),
        .granted(|grant_valid),
        .pause(pause),
        .dirty(dirty),
        .clear_write(clear_write),
        .clear_address(clear_address),
        .bank_clear_done(bank_clear_done),
        .clear_done(clear_done),
        .block_cleared(block_cleared),
        .bank_idle(bank_idle)
    );

    assign clear_running = pause;

    // Transport to the groups
    // Every group gets its own register chain of one length for lanes, drain and
    // clear, so the order at the group is the grant order and no path spans the die.
    typedef struct packed {
        logic        valid;
        logic        drain;
        logic [1:0]  slot;
        logic [2:0]  bank;
        logic [9:0]  address;
        logic [12:0] q;
        logic        clear;
        logic [9:0]  clear_address;
    } transport_t;

    logic [GROUPS-1:0]       return_valid;
    logic [GROUPS-1:0][1:0]  return_slot;
    logic [GROUPS-1:0][17:0] return_value;

    for (genvar g = 0; g < GROUPS; g++) begin : groups
        (* keep *) transport_t chain [TRANSPORT_STAGES];
        transport_t arrival;

        always_ff @(posedge clk) begin
            if (rst) chain[0] <= '0;
            else     chain[0] <= {grant_valid[g], grant_drain[g], grant_slot[g], grant_bank[g],
                                  grant_address[g], grant_q[g], clear_write, clear_address};
            for (int s = 1; s < TRANSPORT_STAGES; s++)
                chain[s] <= rst ? '0 : chain[s-1];
        end

        assign arrival = chain[TRANSPORT_STAGES-1];

        accum_group group (
            .clk(clk),
            .rst(rst),
            .request_valid(arrival.valid),
            .request_drain(arrival.drain),
            .request_slot(arrival.slot),
            .request_bank(arrival.bank),
            .request_address(arrival.address),
            .request_q(arrival.q),
            .clear_write(arrival.clear),
            .clear_address(arrival.clear_address),
            .return_valid(return_valid[g]),
            .return_slot(return_slot[g]),
            .return_value(return_value[g])
        );
    end

    // Gather the four drained pixels
    always_ff @(posedge clk) begin
        if (rst) dr_data_valid <= 1'b0;
        else     dr_data_valid <= |return_valid;
        for (int i = 0; i < 4; i++) begin
            logic [17:0] value;
            value = '0;
            for (int g = 0; g < GROUPS; g++)
                if (return_valid[g] && return_slot[g] == 2'(i)) value = value | return_value[g];
            dr_data[i] <= value;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && |return_valid && $countones(return_valid) != 4)
            $error("%m: drain read returned %0d pixels instead of four", $countones(return_valid));
        if (!rst && lane_flush && pause && !bank_clear_done)
            $error("%m: lane_flush during the bank clear after reset");
    end
`endif

endmodule
