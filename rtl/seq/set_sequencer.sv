// Set sequencer

module set_sequencer (
    input  logic              clk,
    input  logic              rst,
    input  logic              board_rst,

    // Line FIFO read side
    input  logic              line_valid,
    output logic              line_ready,
    input  logic [63:0]       line_data,
    input  logic              line_first,
    input  logic              line_last,
    input  logic              link_up,

    // Line writes to the lanes
    output logic [5:0]        lw_valid,
    output logic [5:0]        lw_side,
    output logic              lw_last,
    output logic [63:0]       lw_data,
    input  logic [5:0]        lw_space_left,
    input  logic [5:0]        lw_space_right,

    // Strip commands, fields shared by the six lanes
    output logic [5:0]        sc_valid,
    input  logic [5:0]        sc_ready,
    output logic              sc_epoch,
    output logic [3:0]        sc_angle,
    output logic [7:0]        sc_u,
    output logic [15:0]       sc_cos,
    output logic [15:0]       sc_sin,
    output logic [8:0]        sc_weight,
    output logic [15:0]       sc_pitch,
    output logic [80:0]       sc_left,
    output logic [80:0]       sc_right,
    output logic [5:0]        lane_flush,
    input  logic [5:0][1:0]   lane_error,

    // Arbiter
    output logic              set_start,
    output logic              set_epoch,
    output logic              bank_flush,
    input  logic              strip_done,
    input  logic [2:0]        strip_done_lane,
    input  logic              strip_done_epoch,
    input  logic [1:0]        release_error,
    input  logic [31:0]       touched,
    input  logic [1:0]        epoch_pending,
    input  logic              request_held,

    // Drain release channel
    output logic              dc_valid,
    input  logic              dc_taken,
    output logic              dc_epoch,
    output logic [3:0]        dc_stripe,
    output logic [15:0]       dc_set,
    output logic [3:0]        dc_angles,
    output logic              dc_config,
    output logic [7:0]        dc_lines,
    output logic [15:0]       dc_gain,

    // Drain abort channel
    output logic              da_valid,
    input  logic              da_taken,
    output logic              da_epoch,
    output logic [31:0]       da_touched,
    input  logic              clear_done,
    input  logic              bank_clear_done,

    // SDRAM port 1, raw PA writes
    output logic              raw_cmd_valid,
    input  logic              raw_cmd_ready,
    output logic              raw_cmd_write,
    output logic [23:0]       raw_cmd_addr,
    output logic [5:0]        raw_cmd_len,
    output logic              raw_wr_valid,
    input  logic              raw_wr_ready,
    output logic [31:0]       raw_wr_data,
    input  logic              raw_port_lost,

    // Raw publish notice and converter figures
    output logic              raw_publish,
    output logic [6:0]        raw_publish_slot,
    output logic [15:0]       raw_publish_frame,
    output logic              raw_publish_config,
    output logic [31:0]       raw_publish_sequence,
    output logic [1:0][7:0]   pa_first,
    output logic [1:0][15:0]  pa_pitch,
    input  logic [1:0]        overlay_buffer,
    input  logic [31:0]       overlay_publish_count,
    input  logic [31:0]       conversions_cancelled,
    output logic              pa_counters_clear,
    input  logic              raw_port_idle,

    // Ray reads for the overlay converter
    input  logic              ray_read,
    input  logic              ray_config,
    input  logic [7:0]        ray_position,
    input  logic [1:0]        ray_field,
    output logic              ray_granted,
    output logic              ray_returned,
    output logic [35:0]       ray_data,
    output logic              ray_config_valid,
    output logic [7:0]        ray_config_lines,

    // Register bus: block 0x0200 with the tables at 0x2000 and 0x4000, and block 0x0600
    input  logic              rb_valid,
    input  logic              rb_pa_valid,
    input  logic              rb_write,
    input  logic [15:0]       rb_addr,
    input  logic [31:0]       rb_wdata,
    output logic              rb_ready,
    output logic [31:0]       rb_rdata,
    output logic              rb_pa_ready,
    output logic [31:0]       rb_pa_rdata
);
    localparam logic [7:0] TYPE_BMODE = 8'h01;
    localparam logic [7:0] TYPE_PA = 8'h02;

    localparam logic [7:0] REASON_GAP = 8'd1;
    localparam logic [7:0] REASON_LINK = 8'd2;
    localparam logic [7:0] REASON_GEOMETRY = 8'd3;
    localparam logic [7:0] REASON_RELEASE = 8'd4;
    localparam logic [7:0] REASON_UNEXPECTED = 8'd5;
    localparam logic [7:0] REASON_CONFIG = 8'd6;

    // Configuration tables
    logic                  table_start;
    logic                  table_done;
    logic [31:0]           table_rdata;
    logic [1:0]            config_valid;
    logic [1:0]            config_written;
    logic [1:0][3:0]       config_angles;
    logic [1:0][7:0]       config_lines;
    logic [1:0][15:0]      config_pitch;
    logic [1:0][15:0]      config_gain;
    logic [1:0][11:0][7:0] config_release;
    logic                  fetch_start;
    logic                  fetch_done;
    logic [80:0]           fetch_left;
    logic [80:0]           fetch_right;
    logic [15:0]           fetch_cos;
    logic [15:0]           fetch_sin;
    logic [8:0]            fetch_weight;
    logic [15:0]           fetch_pitch;

    logic        run_config;
    logic [7:0]  line_position;
    logic [3:0]  line_angle;

    sequencer_tables tables (
        .clk(clk),
        .rst(rst),
        .board_rst(board_rst),
        .access_start(table_start),
        .access_write(rb_write),
        .access_config(rb_addr[14]),
        .access_offset(rb_addr[12:0]),
        .access_wdata(rb_wdata),
        .access_done(table_done),
        .access_rdata(table_rdata),
        .config_valid(config_valid),
        .config_written(config_written),
        .config_angles(config_angles),
        .config_lines(config_lines),
        .config_pitch(config_pitch),
        .config_gain(config_gain),
        .config_release(config_release),
        .config_pa_first(pa_first),
        .config_pa_pitch(pa_pitch),
        .fetch_start(fetch_start),
        .fetch_config(run_config),
        .fetch_position(line_position),
        .fetch_angle(line_angle),
        .fetch_done(fetch_done),
        .fetch_left(fetch_left),
        .fetch_right(fetch_right),
        .fetch_cos(fetch_cos),
        .fetch_sin(fetch_sin),
        .fetch_weight(fetch_weight),
        .ray_read(ray_read),
        .ray_config(ray_config),
        .ray_position(ray_position),
        .ray_field(ray_field),
        .ray_granted(ray_granted),
        .ray_returned(ray_returned),
        .ray_data(ray_data),
        .ray_config_valid(ray_config_valid),
        .ray_config_lines(ray_config_lines)
    );

    // Held line header
    logic [63:0] header;
    logic [7:0]  dropped;
    logic [7:0]  header_type;
    logic [7:0]  header_config;
    logic [15:0] header_set;
    logic [15:0] header_k;
    logic [15:0] header_tag;

    assign header_type = header[7:0];
    assign header_config = header[15:8];
    assign header_set = header[31:16];
    assign header_k = header[47:32];
    assign header_tag = header[63:48];

    logic header_config_ok;
    assign header_config_ok = header_config[7:1] == 7'd0 && config_valid[header_config[0]];

    // Set state
    typedef enum logic [2:0] {
        SET_IDLE,
        SET_RUN,
        SET_ABORT_WAIT,
        SET_ABORT_FLUSH,
        SET_ABORT_SETTLE,
        SET_ABORT_COMMAND,
        SET_ABORT_CLEAR
    } set_state_t;

    set_state_t  set_state;
    logic        run_epoch;
    logic [15:0] run_set;
    logic [3:0]  run_angles;
    logic [7:0]  run_lines;
    logic [15:0] expected_k;
    logic [2:0]  lane_right;
    logic [2:0]  lane_left;
    logic        aborted_epoch;
    logic        abort_older;
    logic [1:0]  settle_count;
    logic        clear_seen;
    logic        drain_left;

    // Line intake
    typedef enum logic [3:0] {
        INTAKE_CLEAR,
        INTAKE_HEADER,
        INTAKE_SECOND,
        INTAKE_CLASSIFY,
        INTAKE_ROUTE,
        INTAKE_SPACE,
        INTAKE_WRITE,
        INTAKE_END,
        INTAKE_PA_HEADER,
        INTAKE_PA_WORDS,
        INTAKE_DISCARD
    } intake_t;

    intake_t     intake;
    logic [15:0] last_tag;
    logic        tag_known;
    logic        line_gap;
    logic [1:0]  write_phase;
    logic        last_taken;
    logic        fetch_ready;

    logic line_cut;
    logic link_up_now;
    logic link_up_before;
    logic link_down;
    logic gap_now;
    logic line_cut_seen;
    logic [1:0] pending_seen;
    logic [1:0] lane_error_seen;
    logic [1:0] release_error_seen;
    logic [1:0] error_seen;
    logic [1:0] config_written_seen;
    logic [1:0] lane_error_by_epoch;
    logic [1:0] live;
    logic [1:0] tracker_active;
    logic [1:0] tracker_stopped;

    assign gap_now = (tag_known && header_tag != last_tag + 16'd1) || dropped != 8'd0;

    // Sort lane errors by the epoch of their strip
    always_comb begin
        lane_error_by_epoch = '0;
        for (int l = 0; l < 6; l++)
            lane_error_by_epoch = lane_error_by_epoch | lane_error[l];
    end

    // Keep only errors of a set that can still publish, so an error after the set's last line is not lost
    assign live = tracker_active & ~tracker_stopped;

    // Register the abort sources, so the abort decision starts from flops
    always_ff @(posedge clk) begin
        if (rst) begin
            link_up_now <= 1'b0;
            link_up_before <= 1'b0;
            lane_error_seen <= '0;
            release_error_seen <= '0;
            config_written_seen <= '0;
            line_cut_seen <= 1'b0;
            pending_seen <= '1;
        end else begin
            link_up_now <= link_up;
            link_up_before <= link_up_now;
            lane_error_seen <= lane_error_by_epoch & live;
            release_error_seen <= release_error & live;
            config_written_seen <= config_written;
            line_cut_seen <= line_cut;
            pending_seen <= epoch_pending;
        end
    end

    assign link_down = link_up_before && !link_up_now;
    assign error_seen = lane_error_seen | release_error_seen;

    logic external_seen;

    // Targets of the line in hand
    logic need_right;
    logic need_left;
    logic same_lane;
    logic last_line_of_set;
    logic space_ok;

    logic first_position;
    logic last_position;
    logic last_angle;

    assign need_right = !first_position;
    assign need_left = !last_position;
    assign same_lane = need_right && need_left && lane_right == lane_left;
    assign last_line_of_set = last_position && last_angle;
    assign space_ok = (!need_right || lw_space_right[lane_right]) && (!need_left || lw_space_left[lane_left]);

    // Trackers, one per epoch
    logic [1:0]        tracker_start;
    logic [1:0]        tracker_stop;
    logic [1:0]        tracker_clear;
    logic [1:0]        tracker_strip_done;
    logic [1:0]        tracker_release_taken;
    logic [1:0]        tracker_release_ready;
    logic [1:0]        tracker_finished;
    logic [1:0][3:0]   tracker_stripe;
    logic [1:0]        tracker_completed;
    logic [1:0][15:0]  tracker_set;
    logic [1:0]        tracker_config;
    logic [1:0][3:0]   tracker_angles;
    logic [1:0][7:0]   tracker_lines;
    logic [1:0][15:0]  tracker_gain;
    logic              release_epoch;

    // Register the strip completions at the input, because the arbiter lies across the die
    // A completion that arrives after its tracker was cleared finds it inactive and is ignored.
    logic       strip_done_seen;
    logic [2:0] strip_done_lane_seen;
    logic       strip_done_epoch_seen;

    always_ff @(posedge clk) begin
        if (rst)
            strip_done_seen <= 1'b0;
        else
            strip_done_seen <= strip_done;
        strip_done_lane_seen <= strip_done_lane;
        strip_done_epoch_seen <= strip_done_epoch;
    end

    for (genvar e = 0; e < 2; e++) begin : trackers
        set_tracker tracker (
            .clk(clk),
            .rst(rst),
            .start(tracker_start[e]),
            .start_set(header_set),
            .start_config(header_config[0]),
            .start_angles(config_angles[header_config[0]]),
            .start_lines(config_lines[header_config[0]]),
            .start_release(config_release[header_config[0]]),
            .start_gain(config_gain[header_config[0]]),
            .stop(tracker_stop[e]),
            .clear(tracker_clear[e]),
            .strip_done(tracker_strip_done[e]),
            .strip_lane(strip_done_lane_seen),
            .release_taken(tracker_release_taken[e]),
            .active(tracker_active[e]),
            .stopped(tracker_stopped[e]),
            .release_ready(tracker_release_ready[e]),
            .release_stripe(tracker_stripe[e]),
            .completed(tracker_completed[e]),
            .finished(tracker_finished[e]),
            .set_number(tracker_set[e]),
            .set_config(tracker_config[e]),
            .set_angles(tracker_angles[e]),
            .set_lines(tracker_lines[e]),
            .set_gain(tracker_gain[e])
        );

        assign tracker_strip_done[e] = strip_done_seen && strip_done_epoch_seen == 1'(e);
    end

    // Abort sources, lowest reason first
    logic       route_abort;
    logic [7:0] route_reason;
    logic       config_abort;
    logic       external_abort;
    logic       abort_now;
    logic [7:0] abort_reason;
    logic       tables_final;
    logic       older_error;
    logic       error_reason_only;
    logic [7:0] error_reason;
    logic [15:0] abort_set;

    assign external_abort = external_seen;
    assign older_error = error_seen[!run_epoch];
    assign error_reason = lane_error_seen != 2'd0 ? REASON_GEOMETRY : REASON_RELEASE;

    always_comb begin
        abort_now = 1'b0;
        abort_reason = REASON_GAP;
        error_reason_only = 1'b0;
        if (set_state == SET_RUN) begin
            if (route_abort) begin
                abort_now = 1'b1;
                abort_reason = route_reason;
            end else if (line_cut_seen) begin
                abort_now = 1'b1;
                abort_reason = REASON_GAP;
            end else if (link_down) begin
                abort_now = 1'b1;
                abort_reason = REASON_LINK;
            end else if (error_seen != 2'd0) begin
                abort_now = 1'b1;
                abort_reason = error_reason;
                error_reason_only = 1'b1;
            end else if (config_abort) begin
                abort_now = 1'b1;
                abort_reason = REASON_CONFIG;
            end
        end else if (set_state == SET_IDLE && error_seen != 2'd0) begin
            abort_now = 1'b1;
            abort_reason = error_reason;
            error_reason_only = 1'b1;
        end
    end

    // Name the set that the error belongs to
    always_comb begin
        abort_set = run_set;
        if (error_reason_only && older_error)
            abort_set = tracker_set[!run_epoch];
        else if (error_reason_only)
            abort_set = tracker_set[run_epoch];
    end

    // Route the held line
    logic new_epoch;
    logic can_start;
    logic route_start;
    logic route_continue;
    logic route_discard;
    logic line_matches;

    logic config_ok;
    logic k_zero;

    assign new_epoch = !run_epoch;
    assign can_start = !tracker_active[new_epoch] && !pending_seen[new_epoch] && error_seen == 2'd0;

    // Compare the held header a cycle ahead of its use
    always_ff @(posedge clk) begin
        line_matches <= header_set == run_set && header_config == {7'd0, run_config} && header_k == expected_k;
        config_ok <= header_config_ok;
        k_zero <= header_k == 16'd0;
    end

    always_comb begin
        route_abort = 1'b0;
        route_reason = REASON_GAP;
        route_start = 1'b0;
        route_continue = 1'b0;
        route_discard = 1'b0;
        if (intake == INTAKE_ROUTE && header_type == TYPE_BMODE) begin
            unique case (set_state)
                SET_IDLE: begin
                    if (!k_zero || !config_ok)
                        route_discard = 1'b1;
                    else if (can_start)
                        route_start = 1'b1;
                end
                SET_RUN: begin
                    if (line_gap || !line_matches || !config_ok) begin
                        route_abort = 1'b1;
                        route_reason = line_gap ? REASON_GAP : !line_matches ? REASON_UNEXPECTED : REASON_CONFIG;
                        route_discard = !k_zero;
                    end else if (!external_abort) begin
                        route_continue = 1'b1;
                    end
                end
                default: route_discard = !k_zero;
            endcase
        end

        // Abort the set on a gap that a PA line reveals, because the lost line may have been a B-mode line
        if (intake == INTAKE_ROUTE && header_type == TYPE_PA && set_state == SET_RUN && line_gap) begin
            route_abort = 1'b1;
            route_reason = REASON_GAP;
        end
    end

    // PA path hookup
    logic pa_line_valid;
    logic pa_line_ready;
    logic pa_word_valid;
    logic pa_word_ready;
    logic pa_cut;
    logic pa_break;

    assign pa_line_valid = intake == INTAKE_PA_HEADER && !link_down;
    assign pa_word_valid = intake == INTAKE_PA_WORDS && line_valid && !line_first;
    assign pa_cut = intake == INTAKE_PA_WORDS && (link_down || (line_valid && line_first));
    assign pa_break = (intake == INTAKE_CLASSIFY && (gap_now || header_type == TYPE_BMODE)) || link_down;

    // Copy the header fields for the PA path
    // The PA path decodes them into its line-ready answer, so the decode starts from flops that can sit
    // beside it. The copy lags the header by a cycle, which the PA path never sees, because a PA line
    // is offered no earlier than two cycles after its header was loaded.
    logic [15:0] pa_header_k;
    logic [15:0] pa_header_set;
    logic        pa_header_config;

    always_ff @(posedge clk) begin
        pa_header_k <= header_k;
        pa_header_set <= header_set;
        pa_header_config <= header_config[0];
    end

    pa_raw_path pa (
        .clk(clk),
        .rst(rst),
        .board_rst(board_rst),
        .line_valid(pa_line_valid),
        .line_ready(pa_line_ready),
        .line_k(pa_header_k),
        .line_frame(pa_header_set),
        .line_config(pa_header_config),
        .word_valid(pa_word_valid),
        .word_ready(pa_word_ready),
        .word_data(line_data),
        .word_last(line_last),
        .line_cut(pa_cut),
        .frame_break(pa_break),
        .cmd_valid(raw_cmd_valid),
        .cmd_ready(raw_cmd_ready),
        .cmd_write(raw_cmd_write),
        .cmd_addr(raw_cmd_addr),
        .cmd_len(raw_cmd_len),
        .wr_valid(raw_wr_valid),
        .wr_ready(raw_wr_ready),
        .wr_data(raw_wr_data),
        .port_lost(raw_port_lost),
        .port_idle(raw_port_idle),
        .publish(raw_publish),
        .publish_slot(raw_publish_slot),
        .publish_frame(raw_publish_frame),
        .publish_config(raw_publish_config),
        .publish_sequence(raw_publish_sequence),
        .overlay_buffer(overlay_buffer),
        .overlay_publish_count(overlay_publish_count),
        .conversions_cancelled(conversions_cancelled),
        .counters_clear(pa_counters_clear),
        .rb_valid(rb_pa_valid),
        .rb_write(rb_write),
        .rb_addr(rb_addr[7:0]),
        .rb_wdata(rb_wdata[0]),
        .rb_ready(rb_pa_ready),
        .rb_rdata(rb_pa_rdata)
    );

    // Gate every handshake while in reset
    logic [5:0] write_valid;
    logic [5:0] command_valid;
    logic       drain_valid;
    logic       abort_valid;
    logic       register_ready;
    logic [6:0] flush;
    logic       start_pulse;

    // Drive the lane outputs straight from their flip-flops, which the synchronous reset clears, because the
    // lanes share this reset edge and the gating put the reset net on paths across the die.
    assign lw_valid = write_valid;
    assign sc_valid = command_valid;
    assign dc_valid = drain_valid && !rst;
    assign da_valid = abort_valid && !rst;
    assign rb_ready = register_ready && !rst;
    assign lane_flush = flush[5:0];
    assign bank_flush = flush[6];
    assign set_start = start_pulse;

    // Line FIFO handshake
    logic take_word;

    always_comb begin
        unique case (intake)
            INTAKE_HEADER, INTAKE_SECOND: line_ready = 1'b1;
            INTAKE_DISCARD: line_ready = !line_first;
            INTAKE_WRITE: line_ready = write_phase == 2'd0 && !last_taken && !line_first && set_state == SET_RUN
                                    && !external_abort;
            INTAKE_PA_WORDS: line_ready = pa_word_ready && !line_first;
            default: line_ready = 1'b0;
        endcase
        if (rst)
            line_ready = 1'b0;
    end

    assign take_word = line_valid && line_ready;

    // Pending strip command
    logic       strip_pending;
    logic [2:0] strip_lane;
    logic       strip_accepted;
    logic       strip_load;

    assign strip_accepted = strip_pending && sc_ready[strip_lane];
    // Outside the route state only the registered sources can abort, so they are used directly.
    // A new strip waits for the cycle after the previous one was accepted, which keeps the lanes' ready off the
    // intake's clock enables.
    assign strip_load = intake == INTAKE_END && set_state == SET_RUN && !external_abort && need_right
                     && fetch_ready && !strip_pending;

    // Keep the lane's valid in its own flop next to strip_pending
    always_ff @(posedge clk) begin
        if (rst) begin
            strip_pending <= 1'b0;
            command_valid <= '0;
        end else begin
            if (strip_load) begin
                strip_pending <= 1'b1;
                command_valid <= 6'd1 << lane_right;
            end else if (strip_accepted || (abort_now && sc_epoch == run_epoch)) begin
                strip_pending <= 1'b0;
                command_valid <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (strip_load) begin
            strip_lane <= lane_right;
            sc_epoch <= run_epoch;
            sc_angle <= line_angle;
            sc_u <= line_position;
            sc_cos <= fetch_cos;
            sc_sin <= fetch_sin;
            sc_weight <= fetch_weight;
            sc_pitch <= fetch_pitch;
            sc_left <= fetch_left;
            sc_right <= fetch_right;
        end
    end

    // Intake sequence
    logic line_end;
    logic lines_complete;
    logic [15:0] accepted_k;

    assign line_end = intake == INTAKE_END
                   && (set_state != SET_RUN || external_abort || !need_right || strip_load);
    assign lines_complete = line_end && set_state == SET_RUN && !external_abort && last_line_of_set;
    assign line_cut = (intake == INTAKE_SPACE || (intake == INTAKE_WRITE && !last_taken)) && line_valid && line_first;
    assign fetch_start = intake == INTAKE_SPACE && set_state == SET_RUN && space_ok && need_right && !line_cut;

    // Ignore a fetch_done in the cycle after a new request
    // The tables start a fetch a cycle after its request and drop the returns of the fetch it replaces from
    // then on, but a completion already on its way still arrives in that cycle.
    logic fetch_asked;
    logic fetch_finished;

    always_ff @(posedge clk) begin
        if (rst)
            fetch_asked <= 1'b0;
        else
            fetch_asked <= fetch_start;
    end

    assign fetch_finished = fetch_done && !fetch_asked;

    // Check that a strip takes the tables of its own line
`ifndef SYNTHESIS
    logic [7:0] asked_position;
    logic [3:0] asked_angle;
    logic       asked_config;

    always_ff @(posedge clk) begin
        if (fetch_start) begin
            asked_position <= line_position;
            asked_angle <= line_angle;
            asked_config <= run_config;
        end
        if (!rst && strip_load && {asked_position, asked_angle, asked_config} != {line_position, line_angle, run_config})
            $error("%m: strip loaded with the tables of another line");
    end
`endif

    // Take the pitch with the rays, so a strip reads the tables only during its fetch
    always_ff @(posedge clk) begin
        if (fetch_start)
            fetch_pitch <= config_pitch[run_config];
    end

    // Mark the last fetch of the set
    always_ff @(posedge clk) begin
        if (rst || route_start)
            tables_final <= 1'b0;
        else if (fetch_finished && set_state == SET_RUN && last_line_of_set)
            tables_final <= 1'b1;
    end

    // Form config_abort from the next run_config and tables_final
    // A table write aborts the set in progress only until its last strip has fetched its tables, after which the
    // set runs on its own copy of the release positions and the gain. The flop equals
    // config_written_seen[run_config] && !tables_final, which kept run_config on the intake's clock enables.
    logic run_config_next;
    logic tables_final_next;
    logic config_abort_next;

    assign run_config_next = route_start ? header_config[0] : run_config;
    assign tables_final_next = !route_start && (tables_final || (fetch_finished && set_state == SET_RUN && last_line_of_set));
    assign config_abort_next = config_written[run_config_next] && !tables_final_next;

    always_ff @(posedge clk) begin
        if (rst)
            config_abort <= 1'b0;
        else
            config_abort <= config_abort_next;
    end

    // Combine the abort sources in one flop, equal to line_cut_seen, link_down, error_seen and config_abort together
    // The intake's clock enables hang on this term, so it must come from one flop and not from several.
    always_ff @(posedge clk) begin
        if (rst)
            external_seen <= 1'b0;
        else
            external_seen <= line_cut || (link_up_now && !link_up)
                          || ((lane_error_by_epoch | release_error) & live) != 2'd0
                          || config_abort_next;
    end

    // Check both flops against their sources
`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && config_abort != (config_written_seen[run_config] && !tables_final))
            $error("%m: config_abort differs from its sources");
        if (!rst && external_seen != (line_cut_seen || link_down || error_seen != 2'd0 || config_abort))
            $error("%m: external_seen differs from its sources");
    end
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            intake <= INTAKE_CLEAR;
            tag_known <= 1'b0;
            write_valid <= '0;
            write_phase <= '0;
            fetch_ready <= 1'b0;
        end else begin
            if (fetch_start)
                fetch_ready <= 1'b0;
            else if (fetch_finished)
                fetch_ready <= 1'b1;

            if (link_down)
                tag_known <= 1'b0;

            unique case (intake)
                INTAKE_CLEAR: begin
                    if (bank_clear_done)
                        intake <= INTAKE_HEADER;
                end

                // Take the two header words
                INTAKE_HEADER: begin
                    if (take_word && line_first) begin
                        header <= line_data;
                        intake <= INTAKE_SECOND;
                    end
                end

                INTAKE_SECOND: begin
                    if (link_down) begin
                        intake <= INTAKE_HEADER;
                    end else if (take_word) begin
                        if (line_first) begin
                            header <= line_data;
                        end else begin
                            dropped <= line_data[15:8];
                            intake <= INTAKE_CLASSIFY;
                        end
                    end
                end

                // Check the tag once per line
                INTAKE_CLASSIFY: begin
                    if (!link_down) begin
                        line_gap <= gap_now;
                        last_tag <= header_tag;
                        tag_known <= 1'b1;
                    end
                    intake <= intake_t'(link_down ? INTAKE_HEADER : INTAKE_ROUTE);
                end

                INTAKE_ROUTE: begin
                    if (link_down) begin
                        intake <= INTAKE_HEADER;
                    end else if (header_type == TYPE_PA) begin
                        intake <= INTAKE_PA_HEADER;
                    end else if (header_type != TYPE_BMODE || route_discard) begin
                        intake <= INTAKE_DISCARD;
                    end else if (route_start || route_continue) begin
                        intake <= INTAKE_SPACE;
                    end
                    if (route_abort)
                        line_gap <= 1'b0;
                end

                // Wait for both target slots
                INTAKE_SPACE: begin
                    if (link_down || line_cut)
                        intake <= INTAKE_HEADER;
                    else if (set_state != SET_RUN)
                        intake <= INTAKE_DISCARD;
                    else if (space_ok) begin
                        intake <= INTAKE_WRITE;
                        write_phase <= '0;
                        last_taken <= 1'b0;
                    end
                end

                // Write each word to its lanes, never on consecutive cycles
                INTAKE_WRITE: begin
                    write_valid <= '0;
                    if (link_down || line_cut) begin
                        intake <= INTAKE_HEADER;
                    end else if (set_state != SET_RUN || external_abort) begin
                        intake <= intake_t'(last_taken ? INTAKE_HEADER : INTAKE_DISCARD);
                    end else begin
                        unique case (write_phase)
                            2'd0: begin
                                if (take_word) begin
                                    lw_data <= line_data;
                                    lw_last <= line_last;
                                    last_taken <= line_last;
                                    write_valid <= '0;
                                    lw_side <= '0;
                                    if (need_right) begin
                                        write_valid[lane_right] <= 1'b1;
                                        lw_side[lane_right] <= 1'b1;
                                    end
                                    if (need_left && !same_lane)
                                        write_valid[lane_left] <= 1'b1;
                                    write_phase <= 2'd1;
                                end
                            end
                            // Write the left copy of a same-lane line in the next cycle, because the lane takes
                            // one word every other cycle on each side, not one per lane.
                            2'd1: begin
                                if (same_lane) begin
                                    write_valid[lane_left] <= 1'b1;
                                    lw_side[lane_left] <= 1'b0;
                                end
                                write_phase <= 2'd0;
                                if (last_taken)
                                    intake <= INTAKE_END;
                            end
                            default: write_phase <= 2'd0;
                        endcase
                    end
                end

                INTAKE_END: begin
                    write_valid <= '0;
                    if (line_end)
                        intake <= INTAKE_HEADER;
                end

                INTAKE_PA_HEADER: begin
                    if (link_down)
                        intake <= INTAKE_HEADER;
                    else if (pa_line_ready)
                        intake <= INTAKE_PA_WORDS;
                end

                INTAKE_PA_WORDS: begin
                    if (pa_cut || (take_word && line_last))
                        intake <= INTAKE_HEADER;
                end

                INTAKE_DISCARD: begin
                    if (link_down || (line_valid && line_first) || (take_word && line_last))
                        intake <= INTAKE_HEADER;
                end

                default: intake <= INTAKE_HEADER;
            endcase
        end
    end

    // Line position within the set
    logic [2:0] angles_mod_six;

    assign angles_mod_six = config_angles[header_config[0]] >= 4'd6 ? 3'(config_angles[header_config[0]] - 4'd6)
                                                                     : 3'(config_angles[header_config[0]]);

    // Keep the first and last position flags with the position, so the intake's space and fetch decode starts
    // at flops and not at a subtraction from run_lines. Each flag is set from the value its source takes.
    always_ff @(posedge clk) begin
        if (route_start) begin
            run_set <= header_set;
            run_config <= header_config[0];
            run_angles <= config_angles[header_config[0]];
            run_lines <= config_lines[header_config[0]];
            expected_k <= '0;
            line_position <= '0;
            line_angle <= '0;
            first_position <= 1'b1;
            last_position <= config_lines[header_config[0]] == 8'd1;
            last_angle <= config_angles[header_config[0]] == 4'd1;
            lane_right <= '0;
            lane_left <= angles_mod_six;
        end else if (line_end && set_state == SET_RUN && !external_abort) begin
            accepted_k <= expected_k;
            expected_k <= expected_k + 16'd1;
            lane_right <= lane_right == 3'd5 ? 3'd0 : lane_right + 3'd1;
            lane_left <= lane_left == 3'd5 ? 3'd0 : lane_left + 3'd1;
            if (last_angle) begin
                line_angle <= '0;
                line_position <= line_position + 8'd1;
                first_position <= line_position == 8'd255;
                last_position <= line_position == run_lines - 8'd2;
                last_angle <= run_angles == 4'd1;
            end else begin
                line_angle <= line_angle + 4'd1;
                last_angle <= line_angle == run_angles - 4'd2;
            end
        end
    end

    // Check the flags against their sources while a set runs
`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && set_state == SET_RUN) begin
            if (first_position != (line_position == 8'd0))
                $error("%m: first_position differs from line_position");
            if (last_position != (line_position == run_lines - 8'd1))
                $error("%m: last_position differs from line_position and run_lines");
            if (last_angle != (line_angle == run_angles - 4'd1))
                $error("%m: last_angle differs from line_angle and run_angles");
        end
    end
`endif

    // Set control and the abort steps
    logic release_load;
    logic abort_load;

    // An error of the older set also stops the younger one, because the lane flush takes both
    // The error stays in error_seen for a cycle after its tracker stops, so a set already marked in
    // abort_older is not aborted a second time.
    logic older_abort;
    logic flush_now;

    assign older_abort = set_state == SET_ABORT_WAIT && error_seen[!aborted_epoch] && !abort_older;
    assign flush_now = set_state == SET_ABORT_WAIT
                    && (!tracker_active[!aborted_epoch] || tracker_finished[!aborted_epoch]);

    // Give every lane and the banks their own flush flop
    // The copies are kept apart, so each sits near its own loads instead of one net spanning the die.
    // All seven change on the same edge, which the lanes and the bank queues rely on for the credits.
    for (genvar n = 0; n <= 6; n++) begin : flush_copies
        (* keep *) always_ff @(posedge clk) begin
            if (rst)
                flush[n] <= 1'b0;
            else
                flush[n] <= flush_now;
        end
    end

    always_comb begin
        tracker_start = '0;
        tracker_stop = '0;
        tracker_clear = '0;
        if (route_start)
            tracker_start[new_epoch] = 1'b1;
        if (abort_now)
            tracker_stop[run_epoch] = 1'b1;
        if (abort_now && older_error)
            tracker_stop[!run_epoch] = 1'b1;
        if (older_abort)
            tracker_stop[!aborted_epoch] = 1'b1;
        if (set_state == SET_ABORT_FLUSH) begin
            tracker_clear[aborted_epoch] = 1'b1;
            if (abort_older)
                tracker_clear[!aborted_epoch] = 1'b1;
        end
    end

    // Register the set start on its way to the arbiter
    // The arbiter takes the start one cycle after the route decision. Nothing of the new set reaches it
    // that early, because its first strip needs the second line, and the arbiter checks this. A start
    // taken just before a core reset still shows in the first reset cycle, which is harmless, because
    // the banks see the reset through their own flop one edge later and clear it.
    always_ff @(posedge clk) begin
        if (rst)
            start_pulse <= 1'b0;
        else
            start_pulse <= route_start;
        if (route_start)
            set_epoch <= new_epoch;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            set_state <= SET_IDLE;
            run_epoch <= 1'b1;
            release_epoch <= 1'b0;
            clear_seen <= 1'b0;
            drain_left <= 1'b0;
            abort_older <= 1'b0;
        end else begin
            if (clear_done)
                clear_seen <= 1'b1;
            if (da_taken)
                drain_left <= 1'b1;

            // Follow the oldest set that still has releases to send
            if (route_start) begin
                run_epoch <= new_epoch;
                if (!tracker_active[release_epoch] || (release_load && tracker_stripe[release_epoch] == 4'd11))
                    release_epoch <= new_epoch;
            end else if (release_load && tracker_stripe[release_epoch] == 4'd11) begin
                release_epoch <= !release_epoch;
            end

            unique case (set_state)
                SET_IDLE: begin
                    if (route_start) begin
                        set_state <= SET_RUN;
                    end else if (abort_now) begin
                        set_state <= SET_ABORT_WAIT;
                        aborted_epoch <= run_epoch;
                        abort_older <= older_error;
                    end
                end
                SET_RUN: begin
                    if (abort_now) begin
                        set_state <= SET_ABORT_WAIT;
                        aborted_epoch <= run_epoch;
                        abort_older <= older_error;
                    end else if (lines_complete) begin
                        set_state <= SET_IDLE;
                    end
                end

                // Wait for the older set's last strip, then flush the lanes
                // The flush then finds only requests of the younger set in the queues. The older set's
                // remaining releases are not awaited, because they can wait for the drain for whole stripes.
                SET_ABORT_WAIT: begin
                    if (older_abort)
                        abort_older <= 1'b1;
                    if (flush_now)
                        set_state <= SET_ABORT_FLUSH;
                end
                SET_ABORT_FLUSH: begin
                    if (release_epoch == aborted_epoch)
                        release_epoch <= !aborted_epoch;
                    settle_count <= '0;
                    set_state <= SET_ABORT_SETTLE;
                end

                // Give the arbiter two cycles to record the last grants in the touched mask
                SET_ABORT_SETTLE: begin
                    settle_count <= settle_count + 2'd1;
                    if (settle_count == 2'd1)
                        set_state <= SET_ABORT_COMMAND;
                end
                // Abort the older set first, so the clear of its blocks waits for the younger set's abort
                SET_ABORT_COMMAND: begin
                    clear_seen <= 1'b0;
                    drain_left <= 1'b0;
                    if (abort_load && abort_older)
                        abort_older <= 1'b0;
                    else if (abort_load)
                        set_state <= SET_ABORT_CLEAR;
                end

                // The set after an abort takes the aborted epoch, whose pending flag the abort cleared
                // Wait for the abort's credit as well, which the drain returns only after its last read of the
                // cut set. A clear with no dirty block ends before that read, and the new set's start would
                // clear the arbiter's count of taken releases under it.
                SET_ABORT_CLEAR: begin
                    if ((clear_seen || clear_done) && drain_left) begin
                        set_state <= SET_IDLE;
                        run_epoch <= !aborted_epoch;
                    end
                end
                default: set_state <= SET_IDLE;
            endcase
        end
    end

    // Drain commands
    // Releases and aborts have their own channels, each with one credit (dc_taken, da_taken), so an abort is
    // never held behind a release that waits for the drain. The drain registers each command at its input and
    // drops a waiting release of the set that it aborts. The valids are one-cycle pulses, and the fields are
    // held until the credit returns, so no ready crosses the die.
    logic drain_owed;
    logic abort_owed;

    assign abort_load = set_state == SET_ABORT_COMMAND && !abort_owed;
    assign release_load = tracker_release_ready[release_epoch] && !drain_owed;

    always_comb begin
        tracker_release_taken = '0;
        if (release_load)
            tracker_release_taken[release_epoch] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_valid <= 1'b0;
            drain_owed <= 1'b0;
            abort_valid <= 1'b0;
            abort_owed <= 1'b0;
        end else begin
            drain_valid <= release_load;
            if (release_load)
                drain_owed <= 1'b1;
            else if (dc_taken)
                drain_owed <= 1'b0;

            abort_valid <= abort_load;
            if (abort_load)
                abort_owed <= 1'b1;
            else if (da_taken)
                abort_owed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (abort_load) begin
            da_epoch <= abort_older ? !aborted_epoch : aborted_epoch;
            da_touched <= touched;
        end
        if (release_load) begin
            dc_epoch <= release_epoch;
            dc_stripe <= tracker_stripe[release_epoch];
            dc_set <= tracker_set[release_epoch];
            dc_angles <= tracker_angles[release_epoch];
            dc_config <= tracker_config[release_epoch];
            dc_lines <= tracker_lines[release_epoch];
            dc_gain <= tracker_gain[release_epoch];
        end
    end

    // Register the banks' hold flag at the input
    // It feeds only the hold counters and the status word, so they count one cycle late.
    logic request_held_seen;

    always_ff @(posedge clk) begin
        if (rst)
            request_held_seen <= 1'b0;
        else
            request_held_seen <= request_held;
    end

    // Counters of block 0x0200
    logic [31:0] sets_started;
    logic [31:0] sets_completed;
    logic [31:0] sets_aborted;
    logic [7:0]  last_abort_reason;
    logic [15:0] last_abort_set;
    logic [31:0] lines_discarded;
    logic [31:0] pa_lines;
    logic [31:0] held_cycles;
    logic [31:0] hold_length;
    logic [31:0] longest_hold;
    logic [31:0] tag_gaps;
    logic        counters_clear;

    always_ff @(posedge clk) begin
        if (rst || counters_clear) begin
            sets_started <= '0;
            sets_completed <= '0;
            sets_aborted <= '0;
            lines_discarded <= '0;
            pa_lines <= '0;
            held_cycles <= '0;
            hold_length <= '0;
            longest_hold <= '0;
            tag_gaps <= '0;
        end else begin
            if (route_start)
                sets_started <= sets_started + 32'd1;
            if (tracker_completed != 2'd0)
                sets_completed <= sets_completed + 32'd1;
            if (abort_now || older_abort)
                sets_aborted <= sets_aborted + 32'(abort_now) + 32'(abort_now && older_error) + 32'(older_abort);
            if (intake == INTAKE_ROUTE && header_type == TYPE_BMODE && route_discard && !link_down)
                lines_discarded <= lines_discarded + 32'd1;
            if (pa_line_valid && pa_line_ready)
                pa_lines <= pa_lines + 32'd1;
            if (intake == INTAKE_CLASSIFY && !link_down && gap_now)
                tag_gaps <= tag_gaps + 32'd1;
            if (request_held_seen) begin
                if (held_cycles != '1)
                    held_cycles <= held_cycles + 32'd1;
                if (hold_length != '1)
                    hold_length <= hold_length + 32'd1;
                if (hold_length + 32'd1 > longest_hold && hold_length != '1)
                    longest_hold <= hold_length + 32'd1;
            end else begin
                hold_length <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last_abort_reason <= '0;
            last_abort_set <= '0;
        end else if (abort_now) begin
            last_abort_reason <= abort_reason;
            last_abort_set <= abort_set;
        end else if (older_abort) begin
            last_abort_reason <= error_reason;
            last_abort_set <= tracker_set[!aborted_epoch];
        end
    end

    // Register bus, with table accesses handed to the tables
    logic access;
    logic table_busy;
    logic table_window;

    assign table_window = rb_addr[15:13] == 3'd1 || rb_addr[15:13] == 3'd2;
    assign access = rb_valid && !register_ready && !table_busy;
    assign table_start = access && table_window;
    assign counters_clear = access && !table_window && rb_write && rb_addr[7:0] == 8'h2C && rb_wdata[0];

    logic [31:0] status_word;

    assign status_word = {20'd0, run_angles, 3'd0, run_config, request_held_seen, !bank_clear_done,
                          set_state != SET_RUN, set_state == SET_RUN};

    always_ff @(posedge clk) begin
        if (rst) begin
            register_ready <= 1'b0;
            rb_rdata <= '0;
            table_busy <= 1'b0;
        end else begin
            register_ready <= 1'b0;
            if (table_start)
                table_busy <= 1'b1;
            if (table_done) begin
                table_busy <= 1'b0;
                register_ready <= 1'b1;
                rb_rdata <= table_rdata;
            end
            if (access && !table_window) begin
                register_ready <= 1'b1;
                unique case (rb_addr[7:0])
                    8'h00: rb_rdata <= status_word;
                    8'h04: rb_rdata <= {accepted_k, run_set};
                    8'h08: rb_rdata <= sets_started;
                    8'h0C: rb_rdata <= sets_completed;
                    8'h10: rb_rdata <= sets_aborted;
                    8'h14: rb_rdata <= {last_abort_set, 8'd0, last_abort_reason};
                    8'h18: rb_rdata <= lines_discarded;
                    8'h1C: rb_rdata <= pa_lines;
                    8'h20: rb_rdata <= held_cycles;
                    8'h24: rb_rdata <= longest_hold;
                    8'h28: rb_rdata <= tag_gaps;
                    8'h2C: rb_rdata <= '0;
                    default: rb_rdata <= 32'hDEAD_BEEF;
                endcase
            end
        end
    end

    logic unused_inputs;
    assign unused_inputs = ^{rb_wdata[31:1]};
endmodule
