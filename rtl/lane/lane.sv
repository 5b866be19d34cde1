// Resampler lane

module lane
  import lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst,

    // Line writes
    input  logic        lw_valid,
    input  logic        lw_side,
    input  logic        lw_last,
    input  logic [63:0] lw_data,
    output logic        lw_space_left,
    output logic        lw_space_right,

    // Strip commands
    input  logic        sc_valid,
    output logic        sc_ready,
    input  logic        sc_epoch,
    input  logic [3:0]  sc_angle,
    input  logic [7:0]  sc_u,
    input  logic [15:0] sc_cos,
    input  logic [15:0] sc_sin,
    input  logic [8:0]  sc_weight,
    input  logic [15:0] sc_pitch,
    input  logic [80:0] sc_left,
    input  logic [80:0] sc_right,
    input  logic        lane_flush,
    output logic [1:0]  lane_error,

    // Pixel requests
    output logic        rq_valid,
    input  logic        rq_credit,
    output logic        rq_null,
    output logic        rq_last,
    output logic        rq_epoch,
    output logic [8:0]  rq_x,
    output logic [8:0]  rq_z,
    output logic [12:0] rq_q
);


  // The strip geometry arrives complete in the rays, so a and u are not used
  logic unused_command;
  assign unused_command = ^{sc_angle, sc_u};

  logic [1:0]  line_start;
  logic        strip_done;
  logic [1:0]  slots_used_left;
  logic [1:0]  slots_used_right;
  logic [1:0]  claim_left;
  logic [1:0]  claim_right;
  logic        space_left;
  logic        space_right;
  logic        ready;

  logic        command_full;
  logic        command_epoch;
  logic [1:0]  command_slot_left;
  logic [1:0]  command_slot_right;
  logic [15:0] command_cos;
  logic [15:0] command_sin;
  logic [8:0]  command_weight;
  logic [15:0] command_pitch;
  logic [80:0] command_left;
  logic [80:0] command_right;

  logic        accept;
  logic        setup_idle;
  logic        setup_start;
  logic        geometry_error;
  logic        strip_epoch;

  // Register the core reset near the lane
  // The lanes and the accumulation banks leave reset one edge after the other core units.
  logic reset;

  (* keep *) always_ff @(posedge clk) reset <= rst;

  // Gate the handshakes while in reset
  assign lw_space_left  = space_left && !reset;
  assign lw_space_right = space_right && !reset;
  assign sc_ready       = ready && !reset;

  assign accept      = sc_valid && sc_ready;
  assign setup_start = command_full && setup_idle;

  // Hold one strip command and claim its lines
  // Strips take lines in order, so the slots are claimed when the command
  // is accepted and freed when the strip's last request is sent.
  always_ff @(posedge clk) begin
    if (reset || lane_flush) begin
      command_full <= 1'b0;
      claim_left   <= '0;
      claim_right  <= '0;
    end else begin
      if (accept) begin
        command_full <= 1'b1;
        claim_left   <= (claim_left == 2'd2) ? 2'd0 : claim_left + 2'd1;
        claim_right  <= (claim_right == 2'd2) ? 2'd0 : claim_right + 2'd1;
      end else if (setup_start) begin
        command_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command_epoch      <= sc_epoch;
      command_slot_left  <= claim_left;
      command_slot_right <= claim_right;
      command_cos        <= sc_cos;
      command_sin        <= sc_sin;
      command_weight     <= sc_weight;
      command_pitch      <= sc_pitch;
      command_left       <= sc_left;
      command_right      <= sc_right;
    end
  end

  // Count occupied slots per side
  logic [1:0] next_used_left;
  logic [1:0] next_used_right;

  assign next_used_left  = slots_used_left + 2'(line_start[0]) - 2'(strip_done);
  assign next_used_right = slots_used_right + 2'(line_start[1]) - 2'(strip_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used_left  <= '0;
      slots_used_right <= '0;
      space_left       <= 1'b0;
      space_right      <= 1'b0;
      ready            <= 1'b0;
      lane_error       <= '0;
    end else if (lane_flush) begin
      slots_used_left  <= '0;
      slots_used_right <= '0;
      space_left       <= 1'b1;
      space_right      <= 1'b1;
      ready            <= 1'b1;
      lane_error       <= '0;
    end else begin
      slots_used_left  <= next_used_left;
      slots_used_right <= next_used_right;
      space_left       <= (next_used_left != 2'd3);
      space_right      <= (next_used_right != 2'd3);
      ready            <= !accept && !(command_full && !setup_start);
      // Report the error on the bit of the strip's epoch, since it can arrive after the set's last line
      lane_error       <= geometry_error ? 2'b01 << strip_epoch : 2'b00;
    end
  end

  // Line store
  logic [1:0][8:0]  read_address;
  logic [1:0][35:0] read_word_a;
  logic [1:0][35:0] read_word_b;

  lane_line_store u_line_store (
    .clk          (clk),
    .rst          (reset),
    .flush        (lane_flush),
    .lw_valid     (lw_valid),
    .lw_side      (lw_side),
    .lw_last      (lw_last),
    .lw_data      (lw_data),
    .line_start   (line_start),
    .read_address (read_address),
    .read_word_a  (read_word_a),
    .read_word_b  (read_word_b)
  );

  // Strip setup
  logic                  result_valid;
  logic                  result_take;
  logic                  strip_error;
  logic [1:0]            strip_slot_left;
  logic [1:0]            strip_slot_right;
  logic [8:0]            strip_taper_left;
  logic [8:0]            strip_taper_right;
  logic [8:0]            strip_weight;
  logic [8:0]            start_x;
  logic signed [DISTANCE_WIDTH-1:0]  start_dl;
  logic signed [DISTANCE_WIDTH-1:0]  start_dr;
  logic signed [DEPTH_WIDTH-1:0]  start_rl;
  logic signed [DEPTH_WIDTH-1:0]  start_rr;
  logic [1:0][17:0]      dx;
  logic [1:0][21:0]      rx;
  logic [1:0][2:0][19:0] row_step_d;
  logic [1:0][2:0][22:0] row_step_r;

  lane_setup u_setup (
    .clk                (clk),
    .rst                (reset),
    .flush              (lane_flush),
    .start              (setup_start),
    .idle               (setup_idle),
    .command_epoch      (command_epoch),
    .command_slot_left  (command_slot_left),
    .command_slot_right (command_slot_right),
    .command_cos        (command_cos),
    .command_sin        (command_sin),
    .command_weight     (command_weight),
    .command_pitch      (command_pitch),
    .command_left       (command_left),
    .command_right      (command_right),
    .result_valid       (result_valid),
    .result_take        (result_take),
    .geometry_error     (geometry_error),
    .strip_error        (strip_error),
    .strip_epoch        (strip_epoch),
    .slot_left          (strip_slot_left),
    .slot_right         (strip_slot_right),
    .taper_left         (strip_taper_left),
    .taper_right        (strip_taper_right),
    .weight             (strip_weight),
    .start_x            (start_x),
    .start_dl           (start_dl),
    .start_dr           (start_dr),
    .start_rl           (start_rl),
    .start_rr           (start_rr),
    .dx                 (dx),
    .rx                 (rx),
    .row_step_d         (row_step_d),
    .row_step_r         (row_step_r)
  );

  // Strip walker
  logic                  full;
  logic                  issue_pixel;
  logic                  issue_end;
  logic [8:0]            pixel_x;
  logic [8:0]            pixel_z;
  logic signed [DISTANCE_WIDTH-1:0]  pixel_dl;
  logic signed [DISTANCE_WIDTH-1:0]  pixel_dr;
  logic signed [DEPTH_WIDTH-1:0]  pixel_rl;
  logic signed [DEPTH_WIDTH-1:0]  pixel_rr;
  logic                  walk_epoch;
  logic [1:0]            walk_slot_left;
  logic [1:0]            walk_slot_right;
  logic [8:0]            walk_taper_left;
  logic [8:0]            walk_taper_right;
  logic [8:0]            walk_weight;

  lane_walk u_walk (
    .clk               (clk),
    .rst               (reset),
    .flush             (lane_flush),
    .start_valid       (result_valid),
    .start_take        (result_take),
    .start_error       (strip_error),
    .start_epoch       (strip_epoch),
    .start_slot_left   (strip_slot_left),
    .start_slot_right  (strip_slot_right),
    .start_taper_left  (strip_taper_left),
    .start_taper_right (strip_taper_right),
    .start_weight      (strip_weight),
    .start_x           (start_x),
    .start_dl          (start_dl),
    .start_dr          (start_dr),
    .start_rl          (start_rl),
    .start_rr          (start_rr),
    .start_dx          (dx),
    .start_rx          (rx),
    .start_row_step_d  (row_step_d),
    .start_row_step_r  (row_step_r),
    .full              (full),
    .issue_pixel       (issue_pixel),
    .issue_end         (issue_end),
    .pixel_x           (pixel_x),
    .pixel_z           (pixel_z),
    .pixel_dl          (pixel_dl),
    .pixel_dr          (pixel_dr),
    .pixel_rl          (pixel_rl),
    .pixel_rr          (pixel_rr),
    .strip_epoch       (walk_epoch),
    .slot_left         (walk_slot_left),
    .slot_right        (walk_slot_right),
    .taper_left        (walk_taper_left),
    .taper_right       (walk_taper_right),
    .weight            (walk_weight)
  );

  // Pixel pipeline
  logic        exit_valid;
  logic        exit_drop;
  logic        exit_end;
  logic [8:0]  exit_x;
  logic [8:0]  exit_z;
  logic [12:0] exit_q;
  logic        exit_epoch;

  lane_pixel u_pixel (
    .clk          (clk),
    .rst          (reset),
    .flush        (lane_flush),
    .issue_pixel  (issue_pixel),
    .issue_end    (issue_end),
    .pixel_x      (pixel_x),
    .pixel_z      (pixel_z),
    .pixel_dl     (pixel_dl),
    .pixel_dr     (pixel_dr),
    .pixel_rl     (pixel_rl),
    .pixel_rr     (pixel_rr),
    .strip_epoch  (walk_epoch),
    .slot_left    (walk_slot_left),
    .slot_right   (walk_slot_right),
    .taper_left   (walk_taper_left),
    .taper_right  (walk_taper_right),
    .weight       (walk_weight),
    .read_address (read_address),
    .read_word_a  (read_word_a),
    .read_word_b  (read_word_b),
    .exit_valid   (exit_valid),
    .exit_drop    (exit_drop),
    .exit_end     (exit_end),
    .exit_x       (exit_x),
    .exit_z       (exit_z),
    .exit_q       (exit_q),
    .exit_epoch   (exit_epoch)
  );

  // Requests to the accumulation banks
  lane_output u_output (
    .clk        (clk),
    .rst        (reset),
    .flush      (lane_flush),
    .issue      (issue_pixel || issue_end),
    .full       (full),
    .exit_valid (exit_valid),
    .exit_drop  (exit_drop),
    .exit_end   (exit_end),
    .exit_x     (exit_x),
    .exit_z     (exit_z),
    .exit_q     (exit_q),
    .exit_epoch (exit_epoch),
    .rq_valid   (rq_valid),
    .rq_credit  (rq_credit),
    .rq_null    (rq_null),
    .rq_last    (rq_last),
    .rq_epoch   (rq_epoch),
    .rq_x       (rq_x),
    .rq_z       (rq_z),
    .rq_q       (rq_q),
    .strip_done (strip_done)
  );

endmodule
