// Strip setup

module lane_setup
  import lane_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,
    input  logic                             flush,

    input  logic                             start,
    output logic                             idle,
    input  logic                             command_epoch,
    input  logic [1:0]                       command_slot_left,
    input  logic [1:0]                       command_slot_right,
    input  logic [15:0]                      command_cos,
    input  logic [15:0]                      command_sin,
    input  logic [8:0]                       command_weight,
    input  logic [15:0]                      command_pitch,
    input  logic [80:0]                      command_left,
    input  logic [80:0]                      command_right,

    output logic                             result_valid,
    input  logic                             result_take,
    output logic                             geometry_error,

    output logic                             strip_error,
    output logic                             strip_epoch,
    output logic [1:0]                       slot_left,
    output logic [1:0]                       slot_right,
    output logic [8:0]                       taper_left,
    output logic [8:0]                       taper_right,
    output logic [8:0]                       weight,

    output logic [8:0]                       start_x,
    output logic signed [DISTANCE_WIDTH-1:0] start_dl,
    output logic signed [DISTANCE_WIDTH-1:0] start_dr,
    output logic signed [DEPTH_WIDTH-1:0]    start_rl,
    output logic signed [DEPTH_WIDTH-1:0]    start_rr,
    output logic [1:0][17:0]                 dx,
    output logic [1:0][21:0]                 rx,
    output logic [1:0][2:0][19:0]            row_step_d,
    output logic [1:0][2:0][22:0]            row_step_r
);

  // Schedule points, in cycles after start
  localparam logic [6:0] SEARCH_LOAD  = 7'd15;
  localparam logic [6:0] SEARCH_FIRST = 7'd16;
  localparam logic [6:0] SEARCH_LAST  = 7'd24;
  localparam logic [6:0] SEARCH_STEP  = 7'd25;
  localparam logic [6:0] LAST_ISSUE   = 7'd43;
  localparam logic [6:0] FINISHED     = 7'd47;

  typedef enum logic [1:0] {SETUP_IDLE, SETUP_RUN, SETUP_HOLD} setup_state_t;

  // Multiplier schedule, run by both rays in step
  // A group's result is written three cycles after its last issue, so a
  // dependent product is issued four or more cycles later. The first member
  // column p is ready from cycle 26 for the two edge groups. The attribute
  // keeps the table in LUTs, because Yosys would otherwise spend an EBR on it.
  function automatic setup_step_t schedule(input logic [6:0] cycle);
    (* rom_style = "logic" *)
    unique case (cycle)
      // Rotate: ex' = ex c + ez s, ez' = ez c - ex s
      7'd0:  return '{A_EX,      B_COS,        ACC_LOAD,          SHIFT_0,  FINISH_NONE};
      7'd1:  return '{A_EZ,      B_SIN,        ACC_ADD,           SHIFT_0,  FINISH_EX};
      7'd2:  return '{A_EZ,      B_COS,        ACC_LOAD,          SHIFT_0,  FINISH_NONE};
      7'd3:  return '{A_EX,      B_SIN,        ACC_SUB,           SHIFT_0,  FINISH_EZ};
      // Rx = ex' P, Rz = ez' P
      7'd5:  return '{A_PITCH,   B_EX_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_RX};
      7'd7:  return '{A_PITCH,   B_EZ_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_RZ};
      // D0 at column 0, for the edge search
      7'd8:  return '{A_OX_LOW,  B_EZ_ROTATED, ACC_LOAD_NEGATIVE, SHIFT_0,  FINISH_NONE};
      7'd9:  return '{A_OX_HIGH, B_EZ_ROTATED, ACC_SUB,           SHIFT_17, FINISH_NONE};
      7'd10: return '{A_OZ_LOW,  B_EX_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_NONE};
      7'd11: return '{A_OZ_HIGH, B_EX_ROTATED, ACC_ADD,           SHIFT_17, FINISH_D_ORIGIN};
      // Tilt: ez' - 2 ex' and ez' + 2 ex'
      7'd12: return '{A_ONE,     B_EZ_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_NONE};
      7'd13: return '{A_TWO,     B_EX_ROTATED, ACC_SUB,           SHIFT_0,  FINISH_TILT_MINUS};
      7'd14: return '{A_ONE,     B_EZ_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_NONE};
      7'd15: return '{A_TWO,     B_EX_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_TILT_PLUS};
      // Row steps of d: Dz - Dx, Dz, Dz + Dx
      7'd16: return '{A_FOUR,    B_EX_ROTATED, ACC_LOAD_NEGATIVE, SHIFT_0,  FINISH_NONE};
      7'd17: return '{A_FOUR,    B_EZ_ROTATED, ACC_SUB,           SHIFT_0,  FINISH_KD_BACK};
      7'd18: return '{A_FOUR,    B_EX_ROTATED, ACC_LOAD_NEGATIVE, SHIFT_0,  FINISH_KD_STAY};
      7'd19: return '{A_FOUR,    B_EZ_ROTATED, ACC_LOAD,          SHIFT_0,  FINISH_NONE};
      7'd20: return '{A_FOUR,    B_EX_ROTATED, ACC_SUB,           SHIFT_0,  FINISH_KD_AHEAD};
      // Row steps of r: Rz - Rx, Rz + Rx
      7'd21: return '{A_ONE,     B_RZ_LOW,     ACC_LOAD,          SHIFT_0,  FINISH_NONE};
      7'd22: return '{A_ONE,     B_RZ_HIGH,    ACC_ADD,           SHIFT_17, FINISH_NONE};
      7'd23: return '{A_ONE,     B_RX_LOW,     ACC_SUB,           SHIFT_0,  FINISH_NONE};
      7'd24: return '{A_ONE,     B_RX_HIGH,    ACC_SUB,           SHIFT_17, FINISH_KR_BACK};
      7'd25: return '{A_ONE,     B_RZ_LOW,     ACC_LOAD,          SHIFT_0,  FINISH_NONE};
      7'd26: return '{A_ONE,     B_RZ_HIGH,    ACC_ADD,           SHIFT_17, FINISH_NONE};
      7'd27: return '{A_ONE,     B_RX_LOW,     ACC_ADD,           SHIFT_0,  FINISH_NONE};
      7'd28: return '{A_ONE,     B_RX_HIGH,    ACC_ADD,           SHIFT_17, FINISH_KR_AHEAD};
      // r at the first member column: R0 + p Rx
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
      // d at the first member column: D0 + p Dx
      7'd39: return '{A_OX_LOW,  B_EZ_ROTATED, ACC_LOAD_NEGATIVE, SHIFT_0,  FINISH_NONE};
      7'd40: return '{A_OX_HIGH, B_EZ_ROTATED, ACC_SUB,           SHIFT_17, FINISH_NONE};
      7'd41: return '{A_OZ_LOW,  B_EX_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_NONE};
      7'd42: return '{A_OZ_HIGH, B_EX_ROTATED, ACC_ADD,           SHIFT_17, FINISH_NONE};
      7'd43: return '{A_EDGE,    B_EZ_ROTATED, ACC_ADD,           SHIFT_0,  FINISH_D_EDGE};
      default: return '{A_ZERO,  B_COS,        ACC_HOLD,          SHIFT_0,  FINISH_NONE};
    endcase
  endfunction

  setup_state_t state;
  logic [6:0]   cycle;
  setup_step_t  step;

  logic [15:0]      cosine;
  logic [15:0]      sine;
  logic [15:0]      pitch;
  logic [1:0][80:0] ray;
  logic [1:0]       tilt_ok;

  logic [1:0][DISTANCE_WIDTH-1:0] d_origin;
  logic [1:0][DISTANCE_WIDTH-1:0] d_edge;
  logic [1:0][DEPTH_WIDTH-1:0]    r_edge;

  assign idle         = (state == SETUP_IDLE);
  assign result_valid = (state == SETUP_HOLD);
  assign step         = (state == SETUP_RUN) ? schedule(cycle) : schedule(7'd127);

  // Sequence the setup
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state          <= SETUP_IDLE;
      cycle          <= '0;
      geometry_error <= 1'b0;
    end else begin
      geometry_error <= 1'b0;
      unique case (state)
        SETUP_IDLE: begin
          cycle <= '0;
          if (start) state <= SETUP_RUN;
        end
        SETUP_RUN: begin
          cycle <= cycle + 7'd1;
          if (cycle == FINISHED) begin
            state          <= SETUP_HOLD;
            geometry_error <= strip_error;
          end
        end
        SETUP_HOLD: begin
          if (result_take) state <= SETUP_IDLE;
        end
        default: state <= SETUP_IDLE;
      endcase
    end
  end

  // Capture the strip command
  always_ff @(posedge clk) begin
    if (idle && start) begin
      strip_epoch <= command_epoch;
      slot_left   <= command_slot_left;
      slot_right  <= command_slot_right;
      cosine      <= command_cos;
      sine        <= command_sin;
      pitch       <= command_pitch;
      weight      <= command_weight;
      ray[0]      <= command_left;
      ray[1]      <= command_right;
      taper_left  <= command_left[8:0];
      taper_right <= command_right[8:0];
    end
  end

  // Set up both rays in step
  for (genvar side = 0; side < 2; side++) begin : g_ray
    lane_ray_setup u_ray (
      .clk        (clk),
      .ray        (ray[side][80:9]),
      .cosine     (cosine),
      .sine       (sine),
      .pitch      (pitch),
      .edge_x     (start_x),
      .step       (step),
      .tilt_ok    (tilt_ok[side]),
      .d_origin   (d_origin[side]),
      .d_edge     (d_edge[side]),
      .r_edge     (r_edge[side]),
      .dx         (dx[side]),
      .rx         (rx[side]),
      .row_step_d (row_step_d[side]),
      .row_step_r (row_step_r[side])
    );
  end

  assign start_dl = d_edge[0];
  assign start_dr = d_edge[1];
  assign start_rl = r_edge[0];
  assign start_rr = r_edge[1];

  // The right ray's column-0 distance is computed in step but not needed
  logic unused_origin;
  assign unused_origin = ^d_origin[1];

  // Search the first member column of row 0
  // The largest x in 0..383 with dL(x, 0) < 0 is found one bit at a time with
  // shifted column steps. The first member column is one beyond it, or 0
  // when dL(0, 0) is not negative.
  logic [8:0]                       search_bit;
  logic                             search_from_left;
  logic signed [DISTANCE_WIDTH-1:0] search_dl;
  logic signed [DISTANCE_WIDTH-1:0] search_step;
  logic signed [DISTANCE_WIDTH-1:0] trial_dl;
  logic [8:0]                       trial_x;

  assign trial_x  = start_x | search_bit;
  assign trial_dl = search_dl + search_step;

  always_ff @(posedge clk) begin
    if (state == SETUP_RUN) begin
      if (cycle == SEARCH_LOAD) begin
        search_from_left <= d_origin[0][DISTANCE_WIDTH-1];
        search_bit       <= 9'h100;
        search_step      <= DISTANCE_WIDTH'($signed(dx[0])) <<< 8;
        search_dl        <= d_origin[0];
        start_x          <= '0;
      end

      if (cycle >= SEARCH_FIRST && cycle <= SEARCH_LAST) begin
        if (trial_x <= LAST_COLUMN && trial_dl[DISTANCE_WIDTH-1]) begin
          start_x   <= trial_x;
          search_dl <= trial_dl;
        end
        search_bit  <= search_bit >> 1;
        search_step <= search_step >>> 1;
      end

      // Step one column past the last non-member
      if (cycle == SEARCH_STEP && search_from_left) start_x <= start_x + 9'd1;

      // Every tilt flag is written well before the last issue
      if (cycle == LAST_ISSUE) strip_error <= !(&tilt_ok);
    end
  end

endmodule
