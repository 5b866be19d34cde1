// Video publish notices

module video_notice (
    input  logic        pixel_clk,
    input  logic        pixel_rst,

    input  logic        cine_notice_request,
    output logic        cine_notice_acknowledge,
    input  logic [8:0]  cine_notice_slot,
    input  logic [31:0] cine_notice_sequence,

    output logic        video_held_request,
    input  logic        video_held_acknowledge,
    output logic [8:0]  video_held_slot,
    output logic [31:0] video_held_sequence,
    output logic [8:0]  video_shown_slot,

    output logic        vsync_tick,
    output logic [8:0]  shown_slot
);

    localparam logic [8:0] NO_SLOT = 9'd511;
    localparam int LINE_PIXELS = 1650;
    localparam int FRAME_LINES = 750;
    localparam int SYNC_LINE = 725;

    // Receive notices from the core domain
    logic        notice_valid;
    logic [8:0]  notice_slot;
    logic [31:0] notice_sequence;

    word_handshake_receive #(.WIDTH(41)) notice_receiver (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .request(cine_notice_request),
        .word({cine_notice_sequence, cine_notice_slot}),
        .acknowledge(cine_notice_acknowledge),
        .valid(notice_valid),
        .value({notice_sequence, notice_slot})
    );

    // Count the 1280 x 720 frame from the first active pixel
    logic [10:0] pixel;
    logic [9:0]  line;

    always_ff @(posedge pixel_clk) begin
        if (pixel_rst) begin
            pixel      <= '0;
            line       <= '0;
            vsync_tick <= 1'b0;
        end else begin
            pixel <= (pixel == 11'(LINE_PIXELS - 1)) ? 11'd0 : pixel + 11'd1;
            if (pixel == 11'(LINE_PIXELS - 1))
                line <= (line == 10'(FRAME_LINES - 1)) ? 10'd0 : line + 10'd1;
            vsync_tick <= pixel == 11'd0 && line == 10'(SYNC_LINE);
        end
    end

    // Hold the newest notice and show it from the first line of vertical sync
    logic [8:0]  held_slot;
    logic [31:0] held_sequence;

    always_ff @(posedge pixel_clk) begin
        if (pixel_rst) begin
            held_slot     <= NO_SLOT;
            held_sequence <= '0;
            shown_slot    <= NO_SLOT;
        end else begin
            if (notice_valid) begin
                held_slot     <= notice_slot;
                held_sequence <= notice_sequence;
            end
            if (vsync_tick) shown_slot <= held_slot;
        end
    end

    // Return held and shown slots, sent again after every acknowledge
    word_handshake_send #(.WIDTH(50)) held_sender (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .enable(1'b1),
        .value({shown_slot, held_sequence, held_slot}),
        .request(video_held_request),
        .acknowledge(video_held_acknowledge),
        .word({video_shown_slot, video_held_sequence, video_held_slot})
    );

endmodule
