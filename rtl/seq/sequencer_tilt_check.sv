// Serial tilt check of one rotated ray

module sequencer_tilt_check (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [15:0] ray_ex,
    input  logic [15:0] ray_ez,
    input  logic [15:0] rotation_cos,
    input  logic [15:0] rotation_sin,

    output logic        done,
    output logic        ray_ok
);

    // Both rotated components are formed together, one multiplier bit a cycle from the top
    logic               running;
    logic               summed;
    logic               rounded;
    logic [3:0]         bit_index;
    logic signed [33:0] sum_x;
    logic signed [33:0] sum_z;
    logic signed [33:0] term_x;
    logic signed [33:0] term_z;
    logic signed [33:0] ex_wide;
    logic signed [33:0] ez_wide;
    logic [15:0]        cos_bits;
    logic [15:0]        sin_bits;
    logic               cos_bit;
    logic               sin_bit;

    // Hold the operands and shift the multiplier bits out from the top
    always_ff @(posedge clk) begin
        if (start) begin
            ex_wide <= 34'(signed'(ray_ex));
            ez_wide <= 34'(signed'(ray_ez));
            cos_bits <= rotation_cos;
            sin_bits <= rotation_sin;
        end else if (running) begin
            cos_bits <= cos_bits << 1;
            sin_bits <= sin_bits << 1;
        end
    end

    assign cos_bit = cos_bits[15];
    assign sin_bit = sin_bits[15];

    always_comb begin
        term_x = (cos_bit ? ex_wide : '0) + (sin_bit ? ez_wide : '0);
        term_z = (cos_bit ? ez_wide : '0) - (sin_bit ? ex_wide : '0);
    end

    // Step the sums, subtracting the sign bit's term first
    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            summed <= 1'b0;
            rounded <= 1'b0;
            done <= 1'b0;
            bit_index <= 4'd15;
        end else begin
            summed <= 1'b0;
            rounded <= summed;
            done <= rounded;
            if (start) begin
                running <= 1'b1;
                bit_index <= 4'd15;
            end else if (running) begin
                bit_index <= bit_index - 4'd1;
                if (bit_index == 4'd0) begin
                    running <= 1'b0;
                    summed <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (running) begin
            if (bit_index == 4'd15) begin
                sum_x <= -term_x;
                sum_z <= -term_z;
            end else begin
                sum_x <= (sum_x <<< 1) + term_x;
                sum_z <= (sum_z <<< 1) + term_z;
            end
        end
    end

    // Round to s1.14 and apply the limit, one register stage each
    logic signed [33:0] rotated_x_wide;
    logic signed [33:0] rotated_z_wide;
    logic signed [19:0] rotated_x;
    logic signed [19:0] rotated_z;
    logic               fits;

    assign rotated_x_wide = (sum_x + 34'sd8192) >>> 14;
    assign rotated_z_wide = (sum_z + 34'sd8192) >>> 14;

    always_ff @(posedge clk) begin
        rotated_x <= rotated_x_wide[19:0];
        rotated_z <= rotated_z_wide[19:0];
    end

    // A component that does not fit s1.14 fails, as it does at strip setup in the lane
    assign fits = (rotated_x >= -20'sd32768) && (rotated_x <= 20'sd32767)
               && (rotated_z >= -20'sd32768) && (rotated_z <= 20'sd32767);

    always_ff @(posedge clk) begin
        ray_ok <= fits
               && (rotated_z - (rotated_x <<< 1) >= 20'sd0)
               && (rotated_z + (rotated_x <<< 1) >= 20'sd0);
    end

    logic unused_high;
    assign unused_high = ^{rotated_x_wide[33:20], rotated_z_wide[33:20]};
endmodule
