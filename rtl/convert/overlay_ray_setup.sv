// Overlay ray setup

module overlay_ray_setup
  import lane_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,

    input  logic                             start,
    input  logic [15:0]                      pitch,
    input  logic [71:0]                      ray,
    output logic                             done,

    output logic                             tilt_ok,
    output logic [8:0]                       edge_x,
    output logic signed [DISTANCE_WIDTH-1:0] d_edge,
    output logic signed [DEPTH_WIDTH-1:0]    r_edge,
    output logic [21:0]                      rx,
    output logic [21:0]                      rz
);

    // Schedule points, in cycles after start, as in the lanes
    localparam logic [6:0] SEARCH_LOAD  = 7'd15;
    localparam logic [6:0] SEARCH_FIRST = 7'd16;
    localparam logic [6:0] SEARCH_LAST  = 7'd24;
    localparam logic [6:0] SEARCH_STEP  = 7'd25;
    localparam logic [6:0] FINISHED     = 7'd47;

    // Multiplier schedule of the lane setup without its row steps
    // A PA ray is never rotated, so the rotation by cos = 1, sin = 0 returns ex and ez unchanged. The
    // attribute keeps the table in LUTs.
    function automatic setup_step_t schedule(input logic [6:0] cycle);
        (* rom_style = "logic" *)
        unique case (cycle)
            // Rotate
            7'd0:  return '{A_EX,      B_COS,        ACC_LOAD,          SHIFT_0,  FINISH_NONE};
            7'd1:  return '{A_EZ,      B_SIN,        ACC_ADD,           SHIFT_0,  FINISH_EX};
            7'd2:  return '{A_EZ,      B_COS,        ACC_LOAD,          SHIFT_0,  FINISH_NONE};
            7'd3:  return '{A_EX,      B_SIN,        ACC_SUB,           SHIFT_0,  FINISH_EZ};
            // Rx and Rz
            7'd5:  return '{A_PITCH,   B_EX_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_RX};
            7'd7:  return '{A_PITCH,   B_EZ_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_RZ};
            // D0 at column 0
            7'd8:  return '{A_OX_LOW,  B_EZ_ROTATED, ACC_LOAD_NEGATIVE, SHIFT_0,  FINISH_NONE};
            7'd9:  return '{A_OX_HIGH, B_EZ_ROTATED, ACC_SUB,           SHIFT_17, FINISH_NONE};
            7'd10: return '{A_OZ_LOW,  B_EX_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_NONE};
            7'd11: return '{A_OZ_HIGH, B_EX_ROTATED, ACC_ADD,           SHIFT_17, FINISH_D_ORIGIN};
            // Tilt
            7'd12: return '{A_ONE,     B_EZ_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_NONE};
            7'd13: return '{A_TWO,     B_EX_ROTATED, ACC_SUB,           SHIFT_0,  FINISH_TILT_MINUS};
            7'd14: return '{A_ONE,     B_EZ_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_NONE};
            7'd15: return '{A_TWO,     B_EX_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_TILT_PLUS};
            // r at the edge column
            7'd29: return '{A_OX_LOW,  B_RX_LOW,     ACC_LOAD_NEGATIVE, SHIFT_0,  FINISH_NONE};
            7'd30: return '{A_OX_LOW,  B_RX_HIGH,    ACC_SUB,           SHIFT_17, FINISH_NONE};
            7'd31: return '{A_OX_HIGH, B_RX_LOW,     ACC_SUB,           SHIFT_17, FINISH_NONE};
            7'd32: return '{A_OX_HIGH, B_RX_HIGH,    ACC_SUB,           SHIFT_34, FINISH_NONE};
            7'd33: return '{A_OZ_LOW,  B_RZ_LOW,     ACC_SUB,           SHIFT_0,  FINISH_NONE};
            7'd34: return '{A_OZ_LOW,  B_RZ_HIGH,    ACC_SUB,           SHIFT_17, FINISH_NONE};
            7'd35: return '{A_OZ_HIGH, B_RZ_LOW,     ACC_SUB,           SHIFT_17, FINISH_NONE};
            7'd36: return '{A_OZ_HIGH, B_RZ_HIGH,    ACC_SUB,           SHIFT_34, FINISH_NONE};
            7'd37: return '{A_EDGE,    B_RX_LOW,     ACC_ADD,           SHIFT_0,  FINISH_NONE};
            7'd38: return '{A_EDGE,    B_RX_HIGH,    ACC_ADD,           SHIFT_17, FINISH_R_EDGE};
            // d at the edge column
            7'd39: return '{A_OX_LOW,  B_EZ_ROTATED, ACC_LOAD_NEGATIVE, SHIFT_0,  FINISH_NONE};
            7'd40: return '{A_OX_HIGH, B_EZ_ROTATED, ACC_SUB,           SHIFT_17, FINISH_NONE};
            7'd41: return '{A_OZ_LOW,  B_EX_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_NONE};
            7'd42: return '{A_OZ_HIGH, B_EX_ROTATED, ACC_ADD,           SHIFT_17, FINISH_NONE};
            7'd43: return '{A_EDGE,    B_EZ_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_D_EDGE};
            default: return '{A_ZERO,  B_COS,        ACC_HOLD,          SHIFT_0,  FINISH_NONE};
        endcase
    endfunction

    logic        running;
    logic [6:0]  cycle;
    setup_step_t step;

    assign step = running ? schedule(cycle) : schedule(7'd127);

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            done    <= 1'b0;
        end else begin
            done <= running && cycle == FINISHED;
            if (start && !running) begin
                running <= 1'b1;
                cycle   <= '0;
            end else if (running) begin
                cycle <= cycle + 7'd1;
                if (cycle == FINISHED)
                    running <= 1'b0;
            end
        end
    end

    logic signed [DISTANCE_WIDTH-1:0] d_origin;
    logic [17:0]                      dx;
    logic [2:0][19:0]                 row_step_d;
    logic [2:0][22:0]                 row_step_r;

    lane_ray_setup arithmetic (
        .clk        (clk),
        .ray        (ray),
        .cosine     (16'sd16384),
        .sine       (16'sd0),
        .pitch      (pitch),
        .edge_x     (edge_x),
        .step       (step),
        .tilt_ok    (tilt_ok),
        .d_origin   (d_origin),
        .d_edge     (d_edge),
        .r_edge     (r_edge),
        .dx         (dx),
        .rx         (rx),
        .row_step_d (row_step_d),
        .row_step_r (row_step_r)
    );

    assign rz = row_step_r[1][21:0];

    // Only Rz comes out of the row steps, which this schedule never computes
    logic unused_steps;
    assign unused_steps = ^{row_step_d, row_step_r[0], row_step_r[2], row_step_r[1][22]};

    // Search the first column of row 0 with d >= 0, as the lane does
    logic [8:0]                       search_bit;
    logic                             search_from_left;
    logic signed [DISTANCE_WIDTH-1:0] search_d;
    logic signed [DISTANCE_WIDTH-1:0] search_step;
    logic signed [DISTANCE_WIDTH-1:0] trial_d;
    logic [8:0]                       trial_x;

    assign trial_x = edge_x | search_bit;
    assign trial_d = search_d + search_step;

    always_ff @(posedge clk) begin
        if (running) begin
            if (cycle == SEARCH_LOAD) begin
                search_from_left <= d_origin[DISTANCE_WIDTH-1];
                search_bit       <= 9'h100;
                search_step      <= DISTANCE_WIDTH'($signed(dx)) <<< 8;
                search_d         <= d_origin;
                edge_x           <= '0;
            end

            if (cycle >= SEARCH_FIRST && cycle <= SEARCH_LAST) begin
                if (trial_x <= LAST_COLUMN && trial_d[DISTANCE_WIDTH-1]) begin
                    edge_x   <= trial_x;
                    search_d <= trial_d;
                end
                search_bit  <= search_bit >> 1;
                search_step <= search_step >>> 1;
            end

            if (cycle == SEARCH_STEP && search_from_left)
                edge_x <= edge_x + 9'd1;
        end
    end

endmodule
