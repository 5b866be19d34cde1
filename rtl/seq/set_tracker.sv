// Strip completion and stripe release of one epoch

module set_tracker (
    input  logic            clk,
    input  logic            rst,

    input  logic            start,
    input  logic [15:0]     start_set,
    input  logic            start_config,
    input  logic [3:0]      start_angles,
    input  logic [7:0]      start_lines,
    input  logic [11:0][7:0] start_release,
    input  logic [15:0]     start_gain,
    input  logic            stop,
    input  logic            clear,

    input  logic            strip_done,
    input  logic [2:0]      strip_lane,

    input  logic            release_taken,

    output logic            active,
    output logic            stopped,
    output logic            release_ready,
    output logic [3:0]      release_stripe,
    output logic            completed,
    output logic            finished,
    output logic [15:0]     set_number,
    output logic            set_config,
    output logic [3:0]      set_angles,
    output logic [7:0]      set_lines,
    output logic [15:0]     set_gain
);
    // First incomplete strip, as an index and as (u, a)
    logic [11:0]      frontier;
    logic [7:0]       frontier_position;
    logic [3:0]       frontier_angle;
    logic [31:0]      done_window;
    logic [5:0][11:0] lane_next;
    logic             complete;
    logic [11:0][7:0] release_position;

    // First strip of each lane, the smallest k >= N with k mod 6 = lane
    logic [2:0]       angles_mod_six;
    logic [5:0][11:0] lane_first;

    assign angles_mod_six = start_angles >= 4'd6 ? 3'(start_angles - 4'd6) : 3'(start_angles);

    always_comb begin
        for (int lane = 0; lane < 6; lane++) begin
            logic [2:0] distance;
            distance = 3'(lane) - angles_mod_six;
            if (3'(lane) < angles_mod_six)
                distance = distance + 3'd6;
            lane_first[lane] = 12'(start_angles) + 12'(distance);
        end
    end

    // Mark finished strips by index modulo 32, fewer than 32 being outstanding
    logic [31:0] marked;
    logic        advance;
    logic [3:0]  angle_next;
    logic [7:0]  position_next;
    logic [11:0] strip_next;
    logic [4:0]  done_slot;

    assign strip_next = lane_next[strip_lane];
    assign done_slot = strip_next[4:0];
    assign marked = done_window | (strip_done && active ? 32'd1 << done_slot : 32'd0);
    assign advance = done_window[frontier[4:0]] && !complete;

    always_comb begin
        angle_next = frontier_angle;
        position_next = frontier_position;
        if (advance) begin
            if (frontier_angle == set_angles - 4'd1) begin
                angle_next = '0;
                position_next = frontier_position + 8'd1;
            end else begin
                angle_next = frontier_angle + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            active <= 1'b0;
            stopped <= 1'b0;
            complete <= 1'b0;
            completed <= 1'b0;
        end else begin
            completed <= 1'b0;
            if (start) begin
                active <= 1'b1;
                stopped <= 1'b0;
                complete <= 1'b0;
            end else if (active) begin
                if (stop)
                    stopped <= 1'b1;
                if (advance && position_next == set_lines) begin
                    complete <= 1'b1;
                    completed <= !stopped && !stop;
                end
                if (release_taken && release_stripe == 4'd11)
                    active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            set_number <= start_set;
            set_config <= start_config;
            set_angles <= start_angles;
            set_lines <= start_lines;
            set_gain <= start_gain;
            release_position <= start_release;
            frontier <= 12'(start_angles);
            frontier_position <= 8'd1;
            frontier_angle <= '0;
            done_window <= '0;
            lane_next <= lane_first;
            release_stripe <= '0;
        end else begin
            if (strip_done && active)
                lane_next[strip_lane] <= lane_next[strip_lane] + 12'd6;
            done_window <= advance ? marked & ~(32'd1 << frontier[4:0]) : marked;
            if (advance)
                frontier <= frontier + 12'd1;
            frontier_position <= position_next;
            frontier_angle <= angle_next;
            if (release_taken)
                release_stripe <= release_stripe + 4'd1;
        end
    end

    assign finished = complete;

    // Stripe 11 also waits for the last strip, so the last release means no lane holds work of the set
    // The flag is registered and cleared for a cycle after each release, so a stale flag never releases twice.
    always_ff @(posedge clk) begin
        if (rst || clear || start)
            release_ready <= 1'b0;
        else
            release_ready <= active && !stopped && !stop && !release_taken && release_stripe < 4'd12
                          && frontier_position > release_position[release_stripe]
                          && (release_stripe != 4'd11 || complete);
    end

`ifndef SYNTHESIS
    logic [11:0] lane_offset;
    assign lane_offset = strip_next - frontier;

    always_ff @(posedge clk) begin
        if (!rst && strip_done && active)
            assert (lane_offset < 12'd32)
            else $error("strip completion %0d strips ahead of the frontier", lane_offset);
    end
`endif
endmodule
