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
    input  logic                   drain_release,
    input  logic                   drain_release_epoch,
    input  logic [3:0]             drain_release_stripe,
    output logic                   strip_done,
    output logic [2:0]             strip_done_lane,
    output logic                   strip_done_epoch,
    output logic [1:0]             release_error,
    output logic [31:0]            touched,
    output logic                   lane_held,
    output logic [1:0]             epoch_pending,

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

    // Register the core reset near its loads
    // The groups lie with their EBRs across the die, so each group takes its own copy, released
    // on the same edge as the copy of the arbiter, queues and clear engine.
    logic reset;

    (* keep *) always_ff @(posedge clk) reset <= rst;

    // Lane queues
    accum_pkg::entry_t [LANES-1:0] head;
    accum_pkg::entry_t [LANES-1:0] second;
    logic [LANES-1:0]              head_valid;
    logic [LANES-1:0]              second_valid;
    logic [LANES-1:0]              pop;
    logic                          running_epoch;

    for (genvar l = 0; l < LANES; l++) begin : queues
        accum_queue queue (
            .clk(clk),
            .rst(reset),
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
            .head(head[l]),
            .head_valid(head_valid[l]),
            .second(second[l]),
            .second_valid(second_valid[l]),
            .pop(pop[l])
        );
    end

    // Arbiter
    logic                         pause;
    logic [31:0]                  dirty;
    logic [GROUPS-1:0][LANES-1:0] lane_select;
    logic [LANES-1:0][25:0]       lane_payload;
    logic [GROUPS-1:0]            drain_select;
    logic [2:0]                   drain_bank;
    logic [9:0]                   drain_address;
    logic [1:0]                   pending;
    logic [1:0][3:0]              passed;
    logic [1:0][31:0]             touched_by_epoch;

    accum_arbiter #(.LANES(LANES), .GROUPS(GROUPS)) arbiter (
        .clk(clk),
        .rst(reset),
        .head(head),
        .head_valid(head_valid),
        .second(second),
        .second_valid(second_valid),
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
        .drain_release(drain_release),
        .drain_release_epoch(drain_release_epoch),
        .drain_release_stripe(drain_release_stripe),
        .pause(pause),
        .dirty(dirty),
        .lane_select(lane_select),
        .lane_payload(lane_payload),
        .drain_select(drain_select),
        .drain_bank(drain_bank),
        .drain_address(drain_address),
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

    assign epoch_pending = pending;

    // Clear engine
    logic       clear_write;
    logic [9:0] clear_address;

    accum_clear #(.QUIET_CYCLES(8), .LANDING_CYCLES(TRANSPORT_STAGES + 5)) clear (
        .clk(clk),
        .rst(reset),
        .abort_valid(abort_valid),
        .abort_epoch(abort_epoch),
        .abort_touched(abort_touched),
        .touched_by_epoch(touched_by_epoch),
        .pending(pending),
        .passed(passed),
        .granted(|lane_select || |drain_select),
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

    // Select each group's request and carry it to the group
    // Each group has its own register chain of one length for lanes, drain and clear, so
    // the order at the group is the grant order and no path spans the die.
    accum_pkg::request_t [GROUPS-1:0] selected;

    accum_crossbar #(.LANES(LANES), .GROUPS(GROUPS)) crossbar (
        .clk(clk),
        .rst(reset),
        .lane_select(lane_select),
        .lane_payload(lane_payload),
        .drain_select(drain_select),
        .drain_bank(drain_bank),
        .drain_address(drain_address),
        .clear_write(clear_write),
        .clear_address(clear_address),
        .request(selected)
    );

    logic [GROUPS-1:0]       return_valid;
    logic [GROUPS-1:0][17:0] return_value;

    for (genvar g = 0; g < GROUPS; g++) begin : groups
        accum_pkg::request_t arrival;

        // Count the crossbar register as the first transport stage
        if (TRANSPORT_STAGES == 1) begin : direct
            assign arrival = selected[g];
        end else begin : delayed
            accum_pkg::request_t [TRANSPORT_STAGES-2:0] chain;
            logic [TRANSPORT_STAGES-2:0]                chain_valid;

            always_ff @(posedge clk) begin
                chain[0] <= selected[g];
                for (int s = 1; s < TRANSPORT_STAGES - 1; s++) chain[s] <= chain[s-1];
                chain_valid[0] <= !reset && selected[g].valid;
                for (int s = 1; s < TRANSPORT_STAGES - 1; s++) chain_valid[s] <= !reset && chain_valid[s-1];
            end

            always_comb begin
                arrival       = chain[TRANSPORT_STAGES-2];
                arrival.valid = chain_valid[TRANSPORT_STAGES-2];
            end
        end

        logic group_reset;

        (* keep *) always_ff @(posedge clk) group_reset <= rst;

        accum_group group (
            .clk(clk),
            .rst(group_reset),
            .request(arrival),
            .return_valid(return_valid[g]),
            .return_value(return_value[g])
        );
    end

    // Gather the four drained pixels
    // Group g holds column g div 2, and the drain reads from a multiple of four, so pixel
    // (g div 2) mod 4 of the read comes from group g. Groups that return nothing give zero.
    always_ff @(posedge clk) begin
        if (reset) dr_data_valid <= 1'b0;
        else     dr_data_valid <= |return_valid;
        for (int i = 0; i < 4; i++) begin
            logic [17:0] value;
            value = '0;
            for (int g = 0; g < GROUPS; g++)
                if ((g / 2) % 4 == i) value = value | return_value[g];
            dr_data[i] <= value;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!reset && |return_valid && $countones(return_valid) != 4)
            $error("%m: drain read returned %0d pixels instead of four", $countones(return_valid));
        if (!reset && lane_flush && pause && !bank_clear_done)
            $error("%m: lane_flush during the bank clear after reset");
    end
`endif

endmodule
