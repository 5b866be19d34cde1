// Strip walker

module lane_walk
  import lane_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,
    input  logic                             flush,

    input  logic                             start_valid,
    output logic                             start_take,
    input  logic                             start_error,
    input  logic                             start_epoch,
    input  logic [1:0]                       start_slot_left,
    input  logic [1:0]                       start_slot_right,
    input  logic [8:0]                       start_taper_left,
    input  logic [8:0]                       start_taper_right,
    input  logic [8:0]                       start_weight,
    input  logic [8:0]                       start_x,
    input  logic signed [DISTANCE_WIDTH-1:0] start_dl,
    input  logic signed [DISTANCE_WIDTH-1:0] start_dr,
    input  logic signed [DEPTH_WIDTH-1:0]    start_rl,
    input  logic signed [DEPTH_WIDTH-1:0]    start_rr,
    input  logic [1:0][17:0]                 start_dx,
    input  logic [1:0][21:0]                 start_rx,
    input  logic [1:0][2:0][19:0]            start_row_step_d,
    input  logic [1:0][2:0][22:0]            start_row_step_r,

    input  logic                             full,
    output logic                             issue_pixel,
    output logic                             issue_end,
    output logic [8:0]                       pixel_x,
    output logic [8:0]                       pixel_z,
    output logic signed [DISTANCE_WIDTH-1:0] pixel_dl,
    output logic signed [DISTANCE_WIDTH-1:0] pixel_dr,
    output logic signed [DEPTH_WIDTH-1:0]    pixel_rl,
    output logic signed [DEPTH_WIDTH-1:0]    pixel_rr,
    output logic                             strip_epoch,
    output logic [1:0]                       slot_left,
    output logic [1:0]                       slot_right,
    output logic [8:0]                       taper_left,
    output logic [8:0]                       taper_right,
    output logic [8:0]                       weight
);

  typedef enum logic [2:0] {WALK_IDLE, WALK_PRIME, WALK_ROW_START, WALK_ROWS, WALK_END} walk_state_t;

  walk_state_t state;

  // Column steps, and row steps indexed by the edge move (back, stay, ahead)
  logic signed [DISTANCE_WIDTH-1:0] dx_left;
  logic signed [DISTANCE_WIDTH-1:0] dx_right;
  logic signed [DEPTH_WIDTH-1:0]    rx_left;
  logic signed [DEPTH_WIDTH-1:0]    rx_right;
  logic [2:0][19:0]                 step_dl;
  logic [2:0][19:0]                 step_dr;
  logic [2:0][22:0]                 step_rl;
  logic [2:0][22:0]                 step_rr;

  // Left edge two rows ahead of the pixel, and the move that reached it
  logic [8:0]                       edge_x;
  logic signed [DISTANCE_WIDTH-1:0] edge_dl;
  logic [1:0]                       edge_move;

  // Start of the next row
  logic [8:0]                       row_x;
  logic [8:0]                       row_z;
  logic signed [DISTANCE_WIDTH-1:0] row_dl;
  logic signed [DISTANCE_WIDTH-1:0] row_dr;
  logic signed [DEPTH_WIDTH-1:0]    row_rl;
  logic signed [DEPTH_WIDTH-1:0]    row_rr;

  logic                             member;
  logic                             stay_in_row;
  logic                             hold;
  logic                             advance_rows;
  logic signed [DISTANCE_WIDTH-1:0] stepped_dr;

  // Decide membership and whether the row continues
  assign stepped_dr   = pixel_dr + dx_right;
  assign member       = (state == WALK_ROWS) && (pixel_x <= LAST_COLUMN)
                        && !pixel_dl[DISTANCE_WIDTH-1] && pixel_dr[DISTANCE_WIDTH-1];
  assign stay_in_row  = member && (pixel_x != LAST_COLUMN) && stepped_dr[DISTANCE_WIDTH-1];
  assign hold         = full && (member || state == WALK_END);
  assign advance_rows = (state == WALK_ROW_START)
                        || (state == WALK_ROWS && !hold && !stay_in_row && pixel_z != LAST_ROW);
  assign issue_pixel  = member && !full;
  assign issue_end    = (state == WALK_END) && !full;
  assign start_take   = (state == WALK_IDLE) && start_valid;

  // Move the left edge by at most one column per row
  // The tilt limit keeps |Dz| <= Dx / 2, so the first x with dL >= 0 moves
  // by at most one column from row to row. Clamping the edge to 0..384
  // keeps this rule exact on the following rows.
  logic [2:0][DISTANCE_WIDTH-1:0] edge_candidate;
  logic                           edge_back;
  logic                           edge_ahead;
  logic [1:0]                     next_move;
  logic [8:0]                     next_edge_x;

  always_comb begin
    for (int k = 0; k < 3; k++) edge_candidate[k] = edge_dl + DISTANCE_WIDTH'($signed(step_dl[k]));
  end

  assign edge_back   = !edge_candidate[0][DISTANCE_WIDTH-1] && (edge_x != 9'd0);
  assign edge_ahead  = !edge_back && edge_candidate[1][DISTANCE_WIDTH-1] && (edge_x != 9'd384);
  assign next_move   = edge_back ? 2'd0 : (edge_ahead ? 2'd2 : 2'd1);
  assign next_edge_x = edge_back ? edge_x - 9'd1 : (edge_ahead ? edge_x + 9'd1 : edge_x);

  // Sequence the strip
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= WALK_IDLE;
    end else begin
      unique case (state)
        WALK_IDLE: begin
          if (start_valid && start_error) state <= WALK_END;
          else if (start_valid)           state <= WALK_PRIME;
        end
        WALK_PRIME:     state <= WALK_ROW_START;
        WALK_ROW_START: state <= WALK_ROWS;
        WALK_ROWS:      if (!hold && !stay_in_row && pixel_z == LAST_ROW) state <= WALK_END;
        WALK_END:       if (!full) state <= WALK_IDLE;
        default:        state <= WALK_IDLE;
      endcase
    end
  end

  // Load the strip
  always_ff @(posedge clk) begin
    if (start_take) begin
      strip_epoch <= start_epoch;
      slot_left   <= start_slot_left;
      slot_right  <= start_slot_right;
      taper_left  <= start_taper_left;
      taper_right <= start_taper_right;
      weight      <= start_weight;
      dx_left     <= DISTANCE_WIDTH'($signed(start_dx[0]));
      dx_right    <= DISTANCE_WIDTH'($signed(start_dx[1]));
      rx_left     <= DEPTH_WIDTH'($signed(start_rx[0]));
      rx_right    <= DEPTH_WIDTH'($signed(start_rx[1]));
      step_dl     <= start_row_step_d[0];
      step_dr     <= start_row_step_d[1];
      step_rl     <= start_row_step_r[0];
      step_rr     <= start_row_step_r[1];
    end
  end

  // Track the edge and the next row
  // The edge runs one row ahead of the row registers, so each row start needs
  // only one adder per quantity and the move is already registered.
  always_ff @(posedge clk) begin
    if (start_take) begin
      edge_x  <= start_x;
      edge_dl <= start_dl;
      row_x   <= start_x;
      row_z   <= '0;
      row_dl  <= start_dl;
      row_dr  <= start_dr;
      row_rl  <= start_rl;
      row_rr  <= start_rr;
    end else if (state == WALK_PRIME || advance_rows) begin
      edge_x    <= next_edge_x;
      edge_dl   <= edge_candidate[next_move];
      edge_move <= next_move;
      if (advance_rows) begin
        row_x  <= edge_x;
        row_z  <= row_z + 9'd1;
        row_dl <= edge_dl;
        row_dr <= row_dr + DISTANCE_WIDTH'($signed(step_dr[edge_move]));
        row_rl <= row_rl + DEPTH_WIDTH'($signed(step_rl[edge_move]));
        row_rr <= row_rr + DEPTH_WIDTH'($signed(step_rr[edge_move]));
      end
    end
  end

  // Step the pixel
  always_ff @(posedge clk) begin
    if (advance_rows) begin
      pixel_x  <= row_x;
      pixel_z  <= row_z;
      pixel_dl <= row_dl;
      pixel_dr <= row_dr;
      pixel_rl <= row_rl;
      pixel_rr <= row_rr;
    end else if (state == WALK_ROWS && !hold && stay_in_row) begin
      pixel_x  <= pixel_x + 9'd1;
      pixel_dl <= pixel_dl + dx_left;
      pixel_dr <= stepped_dr;
      pixel_rl <= pixel_rl + rx_left;
      pixel_rr <= pixel_rr + rx_right;
    end
  end

endmodule
