// Video raster counter

module video_raster (
    input  logic        clk,
    input  logic        rst,
    output logic [10:0] pixel,
    output logic [9:0]  line,
    output logic        active,
    output logic        hsync,
    output logic        vsync,
    output logic        frame_tick,
    output logic        line_end
);

    localparam int LINE_PIXELS = 1650;
    localparam int FRAME_LINES = 750;
    localparam int ACTIVE_PIXELS = 1280;
    localparam int ACTIVE_LINES = 720;
    localparam int HSYNC_START = 1390;
    localparam int HSYNC_END = 1430;
    localparam int VSYNC_LINE = 725;
    localparam int VSYNC_LINES = 5;

    // Count pixels and lines from the first active pixel
    always_ff @(posedge clk) begin
        if (rst) begin
            pixel <= '0;
            line  <= '0;
        end else begin
            pixel <= line_end ? 11'd0 : pixel + 11'd1;
            if (line_end) line <= (line == 10'(FRAME_LINES - 1)) ? 10'd0 : line + 10'd1;
        end
    end

    assign line_end = pixel == 11'(LINE_PIXELS - 1);
    assign active = pixel < 11'(ACTIVE_PIXELS) && line < 10'(ACTIVE_LINES);
    assign hsync = pixel >= 11'(HSYNC_START) && pixel < 11'(HSYNC_END);
    assign frame_tick = pixel == 11'd0 && line == 10'(VSYNC_LINE);

    // Open vertical sync with the hsync edge that starts line 725, as CEA-861 does
    assign vsync = (line == 10'(VSYNC_LINE - 1) && pixel >= 11'(HSYNC_START))
                || (line >= 10'(VSYNC_LINE) && line < 10'(VSYNC_LINE + VSYNC_LINES - 1))
                || (line == 10'(VSYNC_LINE + VSYNC_LINES - 1) && pixel < 11'(HSYNC_START));

endmodule
