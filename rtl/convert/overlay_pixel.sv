// Overlay pixel pipeline

module overlay_pixel
  import lane_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,
    input  logic                             flush,

    input  logic                             issue,
    input  logic                             issue_zero,
    input  logic                             left_odd,
    input  logic signed [DISTANCE_WIDTH-1:0] pixel_dl,
    input  logic signed [DISTANCE_WIDTH-1:0] pixel_dr,
    input  logic signed [DEPTH_WIDTH-1:0]    pixel_rl,
    input  logic signed [DEPTH_WIDTH-1:0]    pixel_rr,
    input  logic [6:0]                       ray_left,
    input  logic [6:0]                       ray_right,

    // Window reads, index 0 for the even ray and 1 for the odd ray
    output logic [1:0][9:0]                  read_address_a,
    output logic [1:0][9:0]                  read_address_b,
    input  logic [1:0][15:0]                 read_data_a,
    input  logic [1:0][15:0]                 read_data_b,

    output logic                             exit_valid,
    output logic [7:0]                       exit_value
);

    localparam int STAGES = 12;

    logic [STAGES-1:0] valid;
    logic [STAGES-1:0] zero;

    logic [1:0][DEPTH_WIDTH-1:0] depth;
    logic [1:0][6:0]             ray;
    logic [15:0]                 numerator_1;
    logic [15:0]                 denominator_1;

    assign depth[0] = pixel_rl;
    assign depth[1] = pixel_rr;
    assign ray[0]   = ray_left;
    assign ray[1]   = ray_right;

    // Only the low 16 bits of n = d >>> 8 are used, as in the lanes
    logic unused_distance_bits;
    assign unused_distance_bits = ^{pixel_dl[DISTANCE_WIDTH-1:24], pixel_dl[7:0],
                                    pixel_dr[DISTANCE_WIDTH-1:24], pixel_dr[7:0]};

    // Address both entries of the pair in the window of each ray
    logic [1:0][3:0] pair_entry;

    for (genvar side = 0; side < 2; side++) begin : g_entry
        assign pair_entry[side] = depth[side][20:17];
    end

    // Memory 0 holds the even rays, so it reads the left ray when that ray is even
    logic [1:0][5:0] memory_row;
    logic [1:0][3:0] memory_entry;

    assign memory_row[0]   = left_odd ? ray[1][6:1] : ray[0][6:1];
    assign memory_row[1]   = left_odd ? ray[0][6:1] : ray[1][6:1];
    assign memory_entry[0] = left_odd ? pair_entry[1] : pair_entry[0];
    assign memory_entry[1] = left_odd ? pair_entry[0] : pair_entry[1];

    always_ff @(posedge clk) begin
        for (int memory = 0; memory < 2; memory++) begin
            read_address_a[memory] <= {memory_row[memory], memory_entry[memory]};
            read_address_b[memory] <= {memory_row[memory], memory_entry[memory] + 4'd1};
        end
        numerator_1   <= pixel_dl[23:8];
        denominator_1 <= pixel_dl[23:8] - pixel_dr[23:8];
    end

    // Advance the stage flags
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-2:0], issue};
        end
        zero <= {zero[STAGES-2:0], issue_zero};
    end

    // Steer the memories back to the left and right ray
    logic       left_odd_1;
    logic       left_odd_2;
    logic [1:0] odd_1;
    logic [1:0] odd_3;

    always_ff @(posedge clk) begin
        left_odd_1 <= left_odd;
        left_odd_2 <= left_odd_1;
        odd_1      <= {depth[1][16], depth[0][16]};
    end

    lane_delay #(.WIDTH(2), .DEPTH(2)) u_odd (
        .clk(clk), .data_in(odd_1), .data_out(odd_3)
    );

    logic [1:0][15:0] word_a_3;
    logic [1:0][15:0] word_b_3;

    always_ff @(posedge clk) begin
        word_a_3[0] <= left_odd_2 ? read_data_a[1] : read_data_a[0];
        word_a_3[1] <= left_odd_2 ? read_data_a[0] : read_data_a[1];
        word_b_3[0] <= left_odd_2 ? read_data_b[1] : read_data_b[0];
        word_b_3[1] <= left_odd_2 ? read_data_b[0] : read_data_b[1];
    end

    // Interpolate along each ray
    for (genvar side = 0; side < 2; side++) begin : g_ray
        logic [3:0]  fraction_1;
        logic [3:0]  fraction_4;
        logic [7:0]  first;
        logic [7:0]  second;
        logic [7:0]  sample_4;
        logic [8:0]  slope_4;
        logic [11:0] along_5;

        always_ff @(posedge clk) begin
            fraction_1 <= depth[side][15:12];
        end

        lane_delay #(.WIDTH(4), .DEPTH(3)) u_fraction (
            .clk(clk), .data_in(fraction_1), .data_out(fraction_4)
        );

        // Pick s[i] and s[i+1], with an odd i in the high byte of its entry
        assign first  = odd_3[side] ? word_a_3[side][15:8] : word_a_3[side][7:0];
        assign second = odd_3[side] ? word_b_3[side][7:0] : word_a_3[side][15:8];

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

    lane_divider #(.WIDTH(16), .BITS(8)) u_divider (
        .clk         (clk),
        .numerator   (numerator_1),
        .denominator (denominator_1),
        .quotient    (fraction_9)
    );

    lane_delay #(.WIDTH(25), .DEPTH(3)) u_across (
        .clk(clk), .data_in({left_6, across_6}), .data_out({left_9, across_9})
    );

    // Blend across the strip and round v
    logic signed [21:0] across_product_10;
    logic [11:0]        left_10;
    logic signed [21:0] value_sum;
    logic [11:0]        value_11;

    assign value_sum = $signed({2'b00, left_10, 8'h80}) + across_product_10;

    always_ff @(posedge clk) begin
        across_product_10 <= 22'(across_9 * $signed({1'b0, fraction_9}));
        left_10           <= left_9;
        value_11          <= 12'(value_sum >>> 8);
    end

    // Scale to eight bits
    // v is at most 4,080, so (v + 8) >> 4 never exceeds 255 and needs no clamp.
    logic [12:0] rounded_11;
    assign rounded_11 = {1'b0, value_11} + 13'd8;

    logic unused_rounded;
    assign unused_rounded = ^{rounded_11[12], rounded_11[3:0]};

    always_ff @(posedge clk) begin
        exit_value <= zero[STAGES-2] ? 8'd0 : rounded_11[11:4];
    end

    assign exit_valid = valid[STAGES-1];

endmodule
