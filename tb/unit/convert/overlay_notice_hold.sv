// Overlay notices held for video

module overlay_notice_hold (
    input  logic        pixel_clk,
    input  logic        pixel_rst,
    input  logic        vsync_tick,

    input  logic        overlay_notice_request,
    output logic        overlay_notice_acknowledge,
    input  logic [1:0]  overlay_notice_buffer,
    input  logic [31:0] overlay_notice_sequence,

    output logic        overlay_held_request,
    input  logic        overlay_held_acknowledge,
    output logic [1:0]  video_held_overlay,
    output logic [31:0] video_held_overlay_sequence,
    output logic [1:0]  video_shown_overlay
);

    localparam logic [1:0] NO_BUFFER = 2'd3;

    logic        notice_valid;
    logic [1:0]  notice_buffer;
    logic [31:0] notice_sequence;

    word_handshake_receive #(.WIDTH(34)) notice_receiver (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .request(overlay_notice_request),
        .word({overlay_notice_sequence, overlay_notice_buffer}),
        .acknowledge(overlay_notice_acknowledge),
        .valid(notice_valid),
        .value({notice_sequence, notice_buffer})
    );

    // Hold the newest notice and show it from the first line of vertical sync
    logic [1:0]  held_buffer;
    logic [31:0] held_sequence;
    logic [1:0]  shown_buffer;

    always_ff @(posedge pixel_clk) begin
        if (pixel_rst) begin
            held_buffer   <= NO_BUFFER;
            held_sequence <= '0;
            shown_buffer  <= NO_BUFFER;
        end else begin
            if (notice_valid) begin
                held_buffer   <= notice_buffer;
                held_sequence <= notice_sequence;
            end
            if (vsync_tick)
                shown_buffer <= held_buffer;
        end
    end

    word_handshake_send #(.WIDTH(36)) held_sender (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .enable(1'b1),
        .value({shown_buffer, held_sequence, held_buffer}),
        .request(overlay_held_request),
        .acknowledge(overlay_held_acknowledge),
        .word({video_shown_overlay, video_held_overlay_sequence, video_held_overlay})
    );

endmodule
