// Video upscale and blend

module video_scaler (
    input  logic             clk,
    input  logic             rst,

    input  logic [10:0]      pixel,
    input  logic [9:0]       line,
    input  logic             line_end,
    input  logic             active,
    input  logic             hsync,
    input  logic             vsync,

    input  logic [9:0]       x0,
    input  logic [6:0]       y0,
    input  logic             image_enable,
    input  logic [23:0]      background,
    input  logic             fetch_bmode,
    input  logic             fetch_overlay,
    input  logic [2:0]       row_ready,
    input  logic [2:0][8:0]  row_number,
    output logic             row_release,

    output logic [10:0]      read_address,
    input  logic [7:0]       bmode_sample,
    input  logic [7:0]       overlay_sample,
    output logic [7:0]       colour_index,
    input  logic [31:0]      colour,

    output logic [23:0]      rgb_next,
    output logic             de_next,
    output logic             hsync_next,
    output logic             vsync_next
);

    localparam int IMAGE_ROWS = 640;
    localparam int LAST_ROW = 319;
    localparam int LAST_SAMPLE = 383;
    localparam int READ_LEAD = 8;
    localparam int WINDOW_STEP = 6;
    localparam int LAST_STEP = WINDOW_STEP + 767;
    localparam int TAG_DELAY = 6;
    localparam int SYNC_DELAY = READ_LEAD + WINDOW_STEP + TAG_DELAY;

    function automatic logic [1:0] modulo_three(input logic [8:0] value);
        logic [3:0] digits;
        logic [2:0] folded;
        digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
        folded = 3'(digits[1:0]) + 3'(digits[3:2]);
        if (folded >= 3'd6)      return 2'(folded - 3'd6);
        else if (folded >= 3'd3) return 2'(folded - 3'd3);
        else                     return 2'(folded);
    endfunction

    // Find the two source rows of the line at its first pixels
    logic [9:0]  image_line;
    logic        in_rows;
    logic [8:0]  row_weight_one;
    logic [8:0]  row_weight_three;
    logic [1:0]  slot_one;
    logic [1:0]  slot_three;
    logic [10:0] base_one;
    logic [10:0] base_three;
    logic        line_ok;
    logic        rows_present;

    assign rows_present = row_ready[slot_one] && row_number[slot_one] == row_weight_one
                       && row_ready[slot_three] && row_number[slot_three] == row_weight_three;

    always_ff @(posedge clk) begin
        if (rst) begin
            image_line <= '0;
            in_rows <= 1'b0;
            row_weight_one <= '0;
            row_weight_three <= '0;
            slot_one <= '0;
            slot_three <= '0;
            base_one <= '0;
            base_three <= '0;
            line_ok <= 1'b0;
        end else begin
            case (pixel)
                11'd0: begin
                    image_line <= line - 10'(y0);
                    in_rows <= line >= 10'(y0) && line - 10'(y0) < 10'(IMAGE_ROWS);
                end
                11'd1: begin
                    row_weight_three <= image_line[9:1];
                    if (image_line[0])
                        row_weight_one <= (image_line[9:1] == 9'(LAST_ROW)) ? 9'(LAST_ROW) : image_line[9:1] + 9'd1;
                    else
                        row_weight_one <= (image_line[9:1] == 9'd0) ? 9'd0 : image_line[9:1] - 9'd1;
                end
                11'd2: begin
                    slot_one <= modulo_three(row_weight_one);
                    slot_three <= modulo_three(row_weight_three);
                end
                11'd3: begin
                    base_one <= {1'b0, slot_one, 8'd0} + {2'd0, slot_one, 7'd0};
                    base_three <= {1'b0, slot_three, 8'd0} + {2'd0, slot_three, 7'd0};
                    line_ok <= in_rows && image_enable && (!(fetch_bmode || fetch_overlay) || rows_present);
                end
                default: ;
            endcase
        end
    end

    // Release row j - 1 after the last line that uses it, line 2j of the image
    always_ff @(posedge clk) begin
        if (rst) row_release <= 1'b0;
        else     row_release <= line_end && in_rows && !image_line[0] && image_line[9:1] != 9'd0;
    end

    // Step through the samples of both rows, alternating between them
    logic [9:0] step;
    logic       stepping;
    logic [8:0] sample;

    always_ff @(posedge clk) begin
        if (rst) begin
            step <= '0;
            stepping <= 1'b0;
        end else if (in_rows && pixel == 11'(x0) + 11'(READ_LEAD - 1)) begin
            step <= '0;
            stepping <= 1'b1;
        end else if (stepping) begin
            step <= step + 10'd1;
            if (step == 10'(LAST_STEP)) stepping <= 1'b0;
        end
    end

    assign sample = (step[9:1] > 9'(LAST_SAMPLE)) ? 9'(LAST_SAMPLE) : step[9:1];

    always_ff @(posedge clk) read_address <= (step[0] ? base_three : base_one) + {2'd0, sample};

    // Shift each sample into a window of three, the weight-one row a cycle ahead of the weight-three row
    logic [7:0] held_bmode;
    logic [7:0] held_overlay;
    logic [2:0][7:0] bmode_one;
    logic [2:0][7:0] bmode_three;
    logic [2:0][7:0] overlay_one;
    logic [2:0][7:0] overlay_three;

    always_ff @(posedge clk) begin
        if (stepping && !step[0]) begin
            held_bmode <= bmode_sample;
            held_overlay <= overlay_sample;
        end
        if (stepping && step[0] && step >= 10'd3) begin
            if (step == 10'd3) begin
                bmode_one <= {3{held_bmode}};
                bmode_three <= {3{bmode_sample}};
                overlay_one <= {3{held_overlay}};
                overlay_three <= {3{overlay_sample}};
            end else begin
                bmode_one <= {held_bmode, bmode_one[2:1]};
                bmode_three <= {bmode_sample, bmode_three[2:1]};
                overlay_one <= {held_overlay, overlay_one[2:1]};
                overlay_three <= {overlay_sample, overlay_three[2:1]};
            end
        end
    end

    // Horizontal pass, s[i-1] + 3 s[i] for even columns and 3 s[i] + s[i+1] for odd ones
    function automatic logic [9:0] horizontal(input logic [2:0][7:0] window, input logic even);
        logic [9:0] centre;
        centre = {1'b0, window[1], 1'b0} + {2'd0, window[1]};
        return centre + {2'd0, even ? window[0] : window[2]};
    endfunction

    logic [9:0] h_bmode_one;
    logic [9:0] h_bmode_three;
    logic [9:0] h_overlay_one;
    logic [9:0] h_overlay_three;

    always_ff @(posedge clk) begin
        h_bmode_one <= horizontal(bmode_one, !step[0]);
        h_bmode_three <= horizontal(bmode_three, !step[0]);
        h_overlay_one <= horizontal(overlay_one, !step[0]);
        h_overlay_three <= horizontal(overlay_three, !step[0]);
    end

    // Vertical pass, (h of the weight-one row + 3 h of the weight-three row + 8) >> 4
    function automatic logic [7:0] vertical(input logic [9:0] one, input logic [9:0] three);
        logic [11:0] sum;
        sum = {2'd0, one} + {1'b0, three, 1'b0} + {2'd0, three} + 12'd8;
        return 8'(sum >> 4);
    endfunction

    logic [7:0] grey;
    logic [7:0] overlay_value;

    always_ff @(posedge clk) begin
        grey <= fetch_bmode ? vertical(h_bmode_one, h_bmode_three) : 8'd0;
        overlay_value <= vertical(h_overlay_one, h_overlay_three);
    end

    assign colour_index = overlay_value;

    // Look up the colour, registering the EBR output once more
    logic [31:0]     colour_held;
    logic [1:0][7:0] grey_delay;

    always_ff @(posedge clk) begin
        colour_held <= colour;
        grey_delay <= {grey_delay[0], grey};
    end

    // Blend as p_b + (c - p_b) A / 256, which equals (c A + p_b (256 - A) + 128) >> 8
    logic [2:0][8:0]  difference;
    logic [7:0]       alpha;
    logic [7:0]       grey_blend;
    logic [2:0][17:0] product;
    logic [7:0]       grey_product;

    always_ff @(posedge clk) begin
        for (int c = 0; c < 3; c++)
            difference[c] <= {1'b0, colour_held[8*c +: 8]} - {1'b0, grey_delay[1]};
        alpha <= colour_held[31:24];
        grey_blend <= grey_delay[1];
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 3; c++)
            product[c] <= $signed(difference[c]) * $signed({1'b0, alpha});
        grey_product <= grey_blend;
    end

    logic [23:0] blended;

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            logic [17:0] sum;
            sum = {2'd0, grey_product, 8'd0} + product[c] + 18'd128;
            blended[8*c +: 8] = 8'(sum >> 8);
        end
    end

    // Mark image pixels from the window stage to the output register
    logic                 window_image;
    logic [TAG_DELAY-1:0] image_delay;

    assign window_image = line_ok && stepping && step >= 10'(WINDOW_STEP);

    always_ff @(posedge clk) begin
        if (rst) image_delay <= '0;
        else     image_delay <= {image_delay[TAG_DELAY-2:0], window_image};
    end

    // Delay the raster by the depth of the image pipeline
    logic [SYNC_DELAY-1:0] active_delay;
    logic [SYNC_DELAY-1:0] hsync_delay;
    logic [SYNC_DELAY-1:0] vsync_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            active_delay <= '0;
            hsync_delay <= '0;
            vsync_delay <= '0;
        end else begin
            active_delay <= {active_delay[SYNC_DELAY-2:0], active};
            hsync_delay <= {hsync_delay[SYNC_DELAY-2:0], hsync};
            vsync_delay <= {vsync_delay[SYNC_DELAY-2:0], vsync};
        end
    end

    assign de_next = active_delay[SYNC_DELAY-1];
    assign hsync_next = hsync_delay[SYNC_DELAY-1];
    assign vsync_next = vsync_delay[SYNC_DELAY-1];

    always_comb begin
        if (!de_next)                       rgb_next = '0;
        else if (!image_delay[TAG_DELAY-1]) rgb_next = background;
        else if (fetch_overlay)             rgb_next = blended;
        else                                rgb_next = {3{grey_product}};
    end

endmodule
