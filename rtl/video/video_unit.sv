// Video unit

module video_unit (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        pixel_clk,
    input  logic        pixel_rst,

    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ready,
    output logic [31:0] rb_rdata,

    input  logic        cine_notice_request,
    output logic        cine_notice_acknowledge,
    input  logic [8:0]  cine_notice_slot,
    input  logic [31:0] cine_notice_sequence,
    output logic        video_held_request,
    input  logic        video_held_acknowledge,
    output logic [8:0]  video_held_slot,
    output logic [31:0] video_held_sequence,
    output logic [8:0]  video_shown_slot,

    input  logic        overlay_notice_request,
    output logic        overlay_notice_acknowledge,
    input  logic [1:0]  overlay_notice_buffer,
    input  logic [31:0] overlay_notice_sequence,
    output logic        overlay_held_request,
    input  logic        overlay_held_acknowledge,
    output logic [1:0]  video_held_overlay,
    output logic [31:0] video_held_overlay_sequence,
    output logic [1:0]  video_shown_overlay,

    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [23:0] cmd_addr,
    output logic [5:0]  cmd_len,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,
    input  logic        port_lost,
    input  logic        port_idle,

    output logic        vid_clk,
    output logic [23:0] vid_rgb,
    output logic        vid_hsync,
    output logic        vid_vsync,
    output logic        vid_de
);

    // Core-domain registers and colour table
    logic        settings_request;
    logic        settings_acknowledge;
    logic [42:0] settings_word;
    logic        status_request;
    logic        status_acknowledge;
    logic [42:0] status_word;
    logic        colour_write;
    logic [7:0]  colour_index;
    logic [31:0] colour_write_data;
    logic [31:0] colour_read_data;
    logic [7:0]  pixel_colour_index;
    logic [31:0] pixel_colour;

    video_registers registers (
        .clk(core_clk),
        .rst(core_rst),
        .rb_valid(rb_valid),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ready(rb_ready),
        .rb_rdata(rb_rdata),
        .settings_request(settings_request),
        .settings_acknowledge(settings_acknowledge),
        .settings_word(settings_word),
        .status_request(status_request),
        .status_acknowledge(status_acknowledge),
        .status_word(status_word),
        .colour_write(colour_write),
        .colour_index(colour_index),
        .colour_write_data(colour_write_data),
        .colour_read_data(colour_read_data)
    );

    video_colour_table colour_table (
        .core_clk(core_clk),
        .write(colour_write),
        .index(colour_index),
        .write_data(colour_write_data),
        .read_data(colour_read_data),
        .pixel_clk(pixel_clk),
        .pixel_index(pixel_colour_index),
        .pixel_data(pixel_colour)
    );

    // Raster
    logic [10:0] pixel;
    logic [9:0]  line;
    logic        active;
    logic        hsync;
    logic        vsync;
    logic        frame_tick;
    logic        line_end;

    video_raster raster (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .pixel(pixel),
        .line(line),
        .active(active),
        .hsync(hsync),
        .vsync(vsync),
        .frame_tick(frame_tick),
        .line_end(line_end)
    );

    // Take new settings at the first line of vertical sync
    logic        settings_valid;
    logic [42:0] settings_value;
    logic [42:0] pending;
    logic [1:0]  control;
    logic [6:0]  y0;
    logic [9:0]  x0;
    logic [23:0] background;

    word_handshake_receive #(.WIDTH(43)) settings_receiver (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .request(settings_request),
        .word(settings_word),
        .acknowledge(settings_acknowledge),
        .valid(settings_valid),
        .value(settings_value)
    );

    always_ff @(posedge pixel_clk) begin
        if (pixel_rst) begin
            pending <= {2'b01, 7'd40, 10'd256, 24'd0};
            {control, y0, x0, background} <= {2'b01, 7'd40, 10'd256, 24'd0};
        end else begin
            if (settings_valid) pending <= settings_value;
            if (frame_tick) {control, y0, x0, background} <= settings_valid ? settings_value : pending;
        end
    end

    // Switch slots and fetch rows on port 0
    logic             fetch_bmode;
    logic             fetch_overlay;
    logic [8:0]       shown_slot;
    logic [1:0]       shown_overlay;
    logic [2:0]       row_ready;
    logic [2:0][8:0]  row_number;
    logic             row_release;
    logic             buffer_write;
    logic             buffer_overlay;
    logic [8:0]       buffer_address;
    logic [31:0]      buffer_data;

    video_fetch fetch (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .cine_notice_request(cine_notice_request),
        .cine_notice_acknowledge(cine_notice_acknowledge),
        .cine_notice_slot(cine_notice_slot),
        .cine_notice_sequence(cine_notice_sequence),
        .overlay_notice_request(overlay_notice_request),
        .overlay_notice_acknowledge(overlay_notice_acknowledge),
        .overlay_notice_buffer(overlay_notice_buffer),
        .overlay_notice_sequence(overlay_notice_sequence),
        .video_held_request(video_held_request),
        .video_held_acknowledge(video_held_acknowledge),
        .video_held_slot(video_held_slot),
        .video_held_sequence(video_held_sequence),
        .video_shown_slot(video_shown_slot),
        .overlay_held_request(overlay_held_request),
        .overlay_held_acknowledge(overlay_held_acknowledge),
        .video_held_overlay(video_held_overlay),
        .video_held_overlay_sequence(video_held_overlay_sequence),
        .video_shown_overlay(video_shown_overlay),
        .frame_tick(frame_tick),
        .row_release(row_release),
        .image_enable(control[0]),
        .overlay_enable(control[1]),
        .fetch_bmode(fetch_bmode),
        .fetch_overlay(fetch_overlay),
        .shown_slot(shown_slot),
        .shown_overlay(shown_overlay),
        .row_ready(row_ready),
        .row_number(row_number),
        .buffer_write(buffer_write),
        .buffer_overlay(buffer_overlay),
        .buffer_address(buffer_address),
        .buffer_data(buffer_data),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_write(cmd_write),
        .cmd_addr(cmd_addr),
        .cmd_len(cmd_len),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .port_lost(port_lost)
    );

    // verilator lint_off UNUSEDSIGNAL
    logic unused_port_idle;
    assign unused_port_idle = port_idle;
    // verilator lint_on UNUSEDSIGNAL

    // Line buffers, three source rows of each image
    logic [10:0] read_address;
    logic [7:0]  bmode_sample;
    logic [7:0]  overlay_sample;

    video_line_buffer bmode_rows (
        .clk(pixel_clk),
        .write(buffer_write && !buffer_overlay),
        .write_address(buffer_address),
        .write_data(buffer_data),
        .read_address(read_address),
        .read_data(bmode_sample)
    );

    video_line_buffer overlay_rows (
        .clk(pixel_clk),
        .write(buffer_write && buffer_overlay),
        .write_address(buffer_address),
        .write_data(buffer_data),
        .read_address(read_address),
        .read_data(overlay_sample)
    );

    // Upscale, blend and place the image
    logic [23:0] rgb_next;
    logic        de_next;
    logic        hsync_next;
    logic        vsync_next;

    video_scaler scaler (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .pixel(pixel),
        .line(line),
        .line_end(line_end),
        .active(active),
        .hsync(hsync),
        .vsync(vsync),
        .x0(x0),
        .y0(y0),
        .image_enable(control[0]),
        .background(background),
        .fetch_bmode(fetch_bmode),
        .fetch_overlay(fetch_overlay),
        .row_ready(row_ready),
        .row_number(row_number),
        .row_release(row_release),
        .read_address(read_address),
        .bmode_sample(bmode_sample),
        .overlay_sample(overlay_sample),
        .colour_index(pixel_colour_index),
        .colour(pixel_colour),
        .rgb_next(rgb_next),
        .de_next(de_next),
        .hsync_next(hsync_next),
        .vsync_next(vsync_next)
    );

    video_output output_stage (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .rgb_next(rgb_next),
        .de_next(de_next),
        .hsync_next(hsync_next),
        .vsync_next(vsync_next),
        .vid_clk(vid_clk),
        .vid_rgb(vid_rgb),
        .vid_hsync(vid_hsync),
        .vid_vsync(vid_vsync),
        .vid_de(vid_de)
    );

    // Count frames and return them with the shown slots
    logic [31:0] frames_sent;

    always_ff @(posedge pixel_clk) begin
        if (pixel_rst)       frames_sent <= '0;
        else if (frame_tick) frames_sent <= frames_sent + 32'd1;
    end

    word_handshake_send #(.WIDTH(43)) status_sender (
        .clk(pixel_clk),
        .rst(pixel_rst),
        .enable(1'b1),
        .value({frames_sent, shown_overlay, shown_slot}),
        .request(status_request),
        .acknowledge(status_acknowledge),
        .word(status_word)
    );

endmodule
