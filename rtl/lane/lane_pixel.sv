// Pixel pipeline

module lane_pixel
  import lane_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,
    input  logic                             flush,

    input  logic                             issue_pixel,
    input  logic                             issue_end,
    input  logic [8:0]                       pixel_x,
    input  logic [8:0]                       pixel_z,
    input  logic signed [DISTANCE_WIDTH-1:0] pixel_dl,
    input  logic signed [DISTANCE_WIDTH-1:0] pixel_dr,
    input  logic signed [DEPTH_WIDTH-1:0]    pixel_rl,
    input  logic signed [DEPTH_WIDTH-1:0]    pixel_rr,
    input  logic                             strip_epoch,
    input  logic [1:0]                       slot_left,
    input  logic [1:0]                       slot_right,
    input  logic [8:0]                       taper_left,
    input  logic [8:0]                       taper_right,
    input  logic [8:0]                       weight,

    output logic [1:0][8:0]                  read_address,
    input  logic [1:0][35:0]                 read_word_a,
    input  logic [1:0][35:0]                 read_word_b,

    output logic                             exit_valid,
    output logic                             exit_drop,
    output logic                             exit_end,
    output logic [8:0]                       exit_x,
    output logic [8:0]                       exit_z,
    output logic [12:0]                      exit_q,
    output logic                             exit_epoch
);

  localparam int STAGES = 15;

  // Stage flags, bit k for stage k + 1
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] drop;
  logic [STAGES-1:0] finish;

  logic [1:0][DEPTH_WIDTH-1:0] depth;
  logic [1:0]                  in_range;
  logic [1:0][8:0]             pair_word;
  logic [15:0]                 numerator_1;
  logic [15:0]                 denominator_1;
  logic [8:0]                  taper_1;
  logic signed [9:0]           taper_delta_1;
  logic [8:0]                  weight_1;
  logic [18:0]                 place_1;

  assign depth[0] = pixel_rl;
  assign depth[1] = pixel_rr;

  // Check 0 <= i <= 638 on both rays
  for (genvar side = 0; side < 2; side++) begin : g_range
    assign in_range[side]  = !depth[side][DEPTH_WIDTH-1]
                             && (depth[side][DEPTH_WIDTH-1:16] <= (DEPTH_WIDTH-16)'(LAST_PAIR));
    assign pair_word[side] = {1'b0, depth[side][25:18]};
  end

  // Keep only the low 16 bits of n = d >>> 8
  // Within the geometry limits nL - nR stays below 2^16 for every member
  // pixel, and nL is below nL - nR because nR is negative.
  logic unused_distance_bits;
  assign unused_distance_bits = ^{pixel_dl[DISTANCE_WIDTH-1:24], pixel_dl[7:0],
                                  pixel_dr[DISTANCE_WIDTH-1:24], pixel_dr[7:0]};

  // Form addresses and divider operands
  always_ff @(posedge clk) begin
    read_address[0] <= slot_base(slot_left) + pair_word[0];
    read_address[1] <= slot_base(slot_right) + pair_word[1];
    numerator_1     <= pixel_dl[23:8];
    denominator_1   <= pixel_dl[23:8] - pixel_dr[23:8];
    taper_1         <= taper_left;
    taper_delta_1   <= 10'({1'b0, taper_right}) - 10'({1'b0, taper_left});
    weight_1        <= weight;
    place_1         <= {strip_epoch, pixel_z, pixel_x};
  end

  // Advance the stage flags
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid  <= '0;
      drop   <= '0;
      finish <= '0;
    end else begin
      valid  <= {valid[STAGES-2:0], issue_pixel && (&in_range)};
      drop   <= {drop[STAGES-2:0], issue_pixel && !(&in_range)};
      finish <= {finish[STAGES-2:0], issue_end};
    end
  end

  // Read and interpolate along each ray
  for (genvar side = 0; side < 2; side++) begin : g_ray
    logic [3:0]      fraction_1;
    logic [1:0]      position_1;
    logic [3:0][7:0] word_a_3;
    logic [1:0][7:0] word_b_3;
    logic            unused_fields;
    logic [1:0]      position_3;
    logic [3:0]      fraction_4;
    logic [7:0]      first;
    logic [7:0]      second;
    logic [7:0]      sample_4;
    logic [8:0]      slope_4;
    logic [11:0]     along_5;

    // Register the line store words
    always_ff @(posedge clk) begin
      fraction_1 <= depth[side][15:12];
      position_1 <= depth[side][17:16];
      word_a_3   <= {read_word_a[side][34:27], read_word_a[side][25:18], read_word_a[side][16:9],
                     read_word_a[side][7:0]};
      word_b_3   <= {read_word_b[side][25:18], read_word_b[side][16:9]};
    end

    // Ninth bits are zero, and only the two middle samples of a B word are used
    assign unused_fields = ^{read_word_a[side][35], read_word_a[side][26], read_word_a[side][17],
                             read_word_a[side][8], read_word_b[side][35:26], read_word_b[side][17],
                             read_word_b[side][8:0]};

    lane_delay #(.WIDTH(2), .DEPTH(2)) u_position (
      .clk(clk), .data_in(position_1), .data_out(position_3)
    );

    lane_delay #(.WIDTH(4), .DEPTH(3)) u_fraction (
      .clk(clk), .data_in(fraction_1), .data_out(fraction_4)
    );

    // Pick s[i] and s[i+1]
    // A pair that starts at 4m + 3 lies in the B word, which starts at 4m + 2.
    always_comb begin
      unique case (position_3)
        2'd0:    begin first = word_a_3[0]; second = word_a_3[1]; end
        2'd1:    begin first = word_a_3[1]; second = word_a_3[2]; end
        2'd2:    begin first = word_a_3[2]; second = word_a_3[3]; end
        default: begin first = word_b_3[0]; second = word_b_3[1]; end
      endcase
    end

    // Interpolate with fr
    always_ff @(posedge clk) begin
      sample_4 <= first;
      slope_4  <= {1'b0, second} - {1'b0, first};
      along_5  <= 12'($signed({1'b0, sample_4, 4'b0000}) + $signed(slope_4) * $signed({1'b0, fraction_4}));
    end
  end

  // Take the difference across the strip
  logic [11:0]        left_6;
  logic signed [12:0] across_6;

  always_ff @(posedge clk) begin
    left_6   <= g_ray[0].along_5;
    across_6 <= $signed({1'b0, g_ray[1].along_5}) - $signed({1'b0, g_ray[0].along_5});
  end

  // Divide for the lateral fraction
  logic [7:0]         fraction_9;
  logic [11:0]        left_9;
  logic signed [12:0] across_9;
  logic [8:0]         taper_9;
  logic signed [9:0]  taper_delta_9;

  lane_divider #(.WIDTH(16), .BITS(8)) u_divider (
    .clk         (clk),
    .numerator   (numerator_1),
    .denominator (denominator_1),
    .quotient    (fraction_9)
  );

  lane_delay #(.WIDTH(25), .DEPTH(3)) u_across (
    .clk(clk), .data_in({left_6, across_6}), .data_out({left_9, across_9})
  );

  lane_delay #(.WIDTH(19), .DEPTH(8)) u_taper (
    .clk(clk), .data_in({taper_1, taper_delta_1}), .data_out({taper_9, taper_delta_9})
  );

  // Blend across the strip
  logic signed [21:0] across_product_10;
  logic signed [18:0] taper_product_10;
  logic [11:0]        left_10;
  logic [8:0]         taper_10;

  always_ff @(posedge clk) begin
    across_product_10 <= 22'(across_9 * $signed({1'b0, fraction_9}));
    taper_product_10  <= 19'(taper_delta_9 * $signed({1'b0, fraction_9}));
    left_10           <= left_9;
    taper_10          <= taper_9;
  end

  // Round v and t
  logic signed [21:0] value_sum;
  logic signed [18:0] taper_sum;
  logic [11:0]        value_11;
  logic [8:0]         taper_11;

  assign value_sum = $signed({2'b00, left_10, 8'h80}) + across_product_10;
  assign taper_sum = $signed({2'b00, taper_10, 8'h80}) + taper_product_10;

  always_ff @(posedge clk) begin
    value_11 <= 12'(value_sum >>> 8);
    taper_11 <= 9'(taper_sum >>> 8);
  end

  // Apply the angle weight to the taper
  logic [8:0]  weight_11;
  logic [17:0] weighted_12;
  logic [11:0] value_12;
  logic [9:0]  weighted_13;
  logic [11:0] value_13;

  lane_delay #(.WIDTH(9), .DEPTH(10)) u_weight (
    .clk(clk), .data_in(weight_1), .data_out(weight_11)
  );

  always_ff @(posedge clk) begin
    weighted_12 <= taper_11 * weight_11;
    value_12    <= value_11;
    weighted_13 <= 10'((weighted_12 + 18'd128) >> 8);
    value_13    <= value_12;
  end

  // Form the contribution
  // Taper and weight are at most 256 (1.0), so q fits 13 bits.
  logic [21:0] contribution_14;
  logic [12:0] contribution_15;

  always_ff @(posedge clk) begin
    contribution_14 <= value_13 * weighted_13;
    contribution_15 <= 13'((contribution_14 + 22'd64) >> 7);
  end

  // Carry place and epoch
  logic [18:0] place_15;

  lane_delay #(.WIDTH(19), .DEPTH(STAGES-1)) u_place (
    .clk(clk), .data_in(place_1), .data_out(place_15)
  );

  assign exit_valid = valid[STAGES-1];
  assign exit_drop  = drop[STAGES-1];
  assign exit_end   = finish[STAGES-1];
  assign exit_epoch = place_15[18];
  assign exit_z     = place_15[17:9];
  assign exit_x     = place_15[8:0];
  assign exit_q     = contribution_15;

endmodule
