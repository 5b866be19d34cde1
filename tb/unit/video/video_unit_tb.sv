// Video unit testbench
`timescale 1ps/1ps

module video_unit_tb;

  localparam int FRAMES = 9;
  localparam int FRAME_PIXELS = 1280 * 720;
  localparam int SLOT_WORDS = 30720;
  localparam int HEADER_WORDS = 572 * 8;
  localparam int unsigned OVERLAY_BASE = 16578560;
  localparam int unsigned HEADER_BASE = 16670720;
  localparam int LOSS_FRAME = 3;
  localparam int LOSS_LINE = 380;
  localparam int LOSS_CYCLES = 2000;
  localparam int SYNC_LOSS_FRAME = 6;
  localparam int SYNC_LOSS_LINE = 722;
  localparam int SYNC_LOSS_CYCLES = 20 * 1650;

  string dir;
  int errors;
  int checks;

  // Clocks, pixel at 74.25 MHz and core at 90 MHz
  bit pixel_clk;
  bit core_clk;
  bit pixel_rst = 1'b1;
  bit core_rst = 1'b1;

  always #6734 pixel_clk = !pixel_clk;
  always #5556 core_clk = !core_clk;

  // Register bus
  logic        rb_valid;
  logic        rb_write;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_ready;
  logic [31:0] rb_rdata;

  // Notices and held words
  logic        cine_notice_enable;
  logic [40:0] cine_notice_value;
  logic        cine_notice_request;
  logic        cine_notice_acknowledge;
  logic [8:0]  cine_notice_slot;
  logic [31:0] cine_notice_sequence;
  logic        overlay_notice_enable;
  logic [33:0] overlay_notice_value;
  logic        overlay_notice_request;
  logic        overlay_notice_acknowledge;
  logic [1:0]  overlay_notice_buffer;
  logic [31:0] overlay_notice_sequence;
  logic        video_held_request;
  logic        video_held_acknowledge;
  logic [8:0]  video_held_slot;
  logic [31:0] video_held_sequence;
  logic [8:0]  video_shown_slot;
  logic        overlay_held_request;
  logic        overlay_held_acknowledge;
  logic [1:0]  video_held_overlay;
  logic [31:0] video_held_overlay_sequence;
  logic [1:0]  video_shown_overlay;

  // Port 0
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [23:0] cmd_addr;
  logic [5:0]  cmd_len;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        port_lost;

  // Pins
  logic        vid_clk;
  logic [23:0] vid_rgb;
  logic        vid_hsync;
  logic        vid_vsync;
  logic        vid_de;

  video_unit dut (
    .core_clk(core_clk), .core_rst(core_rst), .pixel_clk(pixel_clk), .pixel_rst(pixel_rst),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ready(rb_ready), .rb_rdata(rb_rdata),
    .cine_notice_request(cine_notice_request), .cine_notice_acknowledge(cine_notice_acknowledge),
    .cine_notice_slot(cine_notice_slot), .cine_notice_sequence(cine_notice_sequence),
    .video_held_request(video_held_request), .video_held_acknowledge(video_held_acknowledge),
    .video_held_slot(video_held_slot), .video_held_sequence(video_held_sequence),
    .video_shown_slot(video_shown_slot),
    .overlay_notice_request(overlay_notice_request), .overlay_notice_acknowledge(overlay_notice_acknowledge),
    .overlay_notice_buffer(overlay_notice_buffer), .overlay_notice_sequence(overlay_notice_sequence),
    .overlay_held_request(overlay_held_request), .overlay_held_acknowledge(overlay_held_acknowledge),
    .video_held_overlay(video_held_overlay), .video_held_overlay_sequence(video_held_overlay_sequence),
    .video_shown_overlay(video_shown_overlay),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write), .cmd_addr(cmd_addr),
    .cmd_len(cmd_len), .rd_valid(rd_valid), .rd_data(rd_data), .port_lost(port_lost), .port_idle(1'b0),
    .vid_clk(vid_clk), .vid_rgb(vid_rgb), .vid_hsync(vid_hsync), .vid_vsync(vid_vsync), .vid_de(vid_de)
  );

  // Send notices and take back the held words as the drain and converter do
  word_handshake_send #(.WIDTH(41)) cine_sender (
    .clk(core_clk), .rst(core_rst), .enable(cine_notice_enable), .value(cine_notice_value),
    .request(cine_notice_request), .acknowledge(cine_notice_acknowledge),
    .word({cine_notice_sequence, cine_notice_slot})
  );

  word_handshake_send #(.WIDTH(34)) overlay_sender (
    .clk(core_clk), .rst(core_rst), .enable(overlay_notice_enable), .value(overlay_notice_value),
    .request(overlay_notice_request), .acknowledge(overlay_notice_acknowledge),
    .word({overlay_notice_sequence, overlay_notice_buffer})
  );

  logic        cine_held_valid;
  logic [49:0] cine_held;
  logic        overlay_held_valid;
  logic [35:0] overlay_held;

  word_handshake_receive #(.WIDTH(50)) cine_held_receiver (
    .clk(core_clk), .rst(core_rst), .request(video_held_request),
    .word({video_shown_slot, video_held_sequence, video_held_slot}),
    .acknowledge(video_held_acknowledge), .valid(cine_held_valid), .value(cine_held)
  );

  word_handshake_receive #(.WIDTH(36)) overlay_held_receiver (
    .clk(core_clk), .rst(core_rst), .request(overlay_held_request),
    .word({video_shown_overlay, video_held_overlay_sequence, video_held_overlay}),
    .acknowledge(overlay_held_acknowledge), .valid(overlay_held_valid), .value(overlay_held)
  );

  // SDRAM contents: cine slots 5 to 7, overlay buffer 1 and every header
  logic [31:0] cine_words [3 * SLOT_WORDS];
  logic [31:0] overlay_words [SLOT_WORDS];
  logic [31:0] header_words [HEADER_WORDS];
  logic [31:0] colour_words [256];

  function automatic logic [31:0] memory_word(int unsigned address);
    if (address >= 5 * SLOT_WORDS && address < 8 * SLOT_WORDS) return cine_words[address - 5 * SLOT_WORDS];
    if (address >= OVERLAY_BASE + SLOT_WORDS && address < OVERLAY_BASE + 2 * SLOT_WORDS)
      return overlay_words[address - OVERLAY_BASE - SLOT_WORDS];
    if (address >= HEADER_BASE && address < HEADER_BASE + HEADER_WORDS) return header_words[address - HEADER_BASE];
    return 32'hDEAD_BEEF;
  endfunction

  // Port 0 model: commands in order, a random wait before each, random gaps between words
  int unsigned random_state = 32'h1234_5678;
  bit          lose_port;
  int unsigned queue_address [$];
  int unsigned queue_words [$];
  int          commands_seen;
  int          queued;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  assign port_lost = pixel_rst || lose_port;
  assign cmd_ready = !port_lost && queued < 16;

  always @(posedge pixel_clk) begin
    if (cmd_valid && cmd_ready) begin
      if (cmd_write) report("port 0 write command");
      queue_address.push_back(cmd_addr);
      queue_words.push_back(cmd_len + 1);
      queued = queue_address.size();
      commands_seen++;
    end
  end

  initial begin
    rd_valid = 1'b0;
    rd_data = '0;
    forever begin
      @(posedge pixel_clk);
      rd_valid <= 1'b0;
      if (port_lost) begin
        queue_address.delete();
        queue_words.delete();
        queued = 0;
      end else if (queue_address.size() != 0) begin
        int unsigned address;
        int unsigned words;
        int wait_cycles;
        address = queue_address[0];
        words = queue_words[0];
        wait_cycles = 8 + next_random() % 40;
        repeat (wait_cycles) @(posedge pixel_clk);
        for (int w = 0; w < int'(words) && !port_lost; w++) begin
          while (next_random() % 4 == 0 && !port_lost) begin
            rd_valid <= 1'b0;
            @(posedge pixel_clk);
          end
          if (port_lost) break;
          rd_valid <= 1'b1;
          rd_data <= memory_word(address + w);
          @(posedge pixel_clk);
          rd_valid <= 1'b0;
        end
        if (queue_address.size() != 0) begin
          void'(queue_address.pop_front());
          void'(queue_words.pop_front());
          queued = queue_address.size();
        end
      end
    end
  end

  // Register bus driver
  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    @(negedge core_clk);
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = address;
    rb_wdata = data;
    do @(posedge core_clk); while (!rb_ready);
    read_value = rb_rdata;
    @(negedge core_clk);
    rb_valid = 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bus_access(1'b0, address, '0, value);
    expect_equal(value, expected, what);
  endtask

  function automatic void report(string message);
    errors++;
    $display("%0t ns  ERROR %s", $time / 1000, message);
  endfunction

  function automatic void expect_equal(logic [63:0] found, logic [63:0] expected, string what);
    checks++;
    if (found !== expected) report($sformatf("%s: found 0x%0h, expected 0x%0h", what, found, expected));
    else $display("%0t ns  %s: 0x%0h", $time / 1000, what, found);
  endfunction

  // Capture every active pixel, frame by frame
  int pixel_count;
  int frame_file;
  int captured_frame = -1;
  int line_pixels;
  int frame_lines;
  int output_line;
  bit previous_de;

  always @(posedge vid_clk) begin
    if (vid_de === 1'b1) begin
      if (pixel_count % FRAME_PIXELS == 0 && pixel_count / FRAME_PIXELS < FRAMES) begin
        if (frame_file != 0) $fclose(frame_file);
        captured_frame = pixel_count / FRAME_PIXELS;
        frame_file = $fopen($sformatf("%s/frame_%0d.hex", dir, captured_frame), "w");
        $display("%0t ns  capturing frame %0d", $time / 1000, captured_frame);
      end
      if (pixel_count / FRAME_PIXELS < FRAMES) $fwrite(frame_file, "%06h\n", vid_rgb);
      pixel_count++;
    end
  end

  // Check the raster against the CEA-861 720p60 timing
  int clocks_since_de;
  int hsync_edges_since_active;
  int hsync_high;
  int vsync_hsyncs;
  int line_clocks;
  bit previous_hsync;
  bit previous_vsync;
  bit raster_started;

  always @(posedge vid_clk) begin
    if (!pixel_rst) begin
      line_clocks++;
      if (vid_de) begin
        line_pixels++;
        clocks_since_de = 0;
      end else begin
        clocks_since_de++;
      end
      if (previous_de && !vid_de) begin
        checks++;
        if (line_pixels != 1280) report($sformatf("line of %0d active pixels", line_pixels));
        line_pixels = 0;
        hsync_edges_since_active = 0;
        frame_lines++;
      end
      if (vid_hsync && !previous_hsync) begin
        if (raster_started && clocks_since_de != 111 && hsync_edges_since_active == 0)
          report($sformatf("hsync rises %0d clocks after the last active pixel, expected 111", clocks_since_de));
        if (raster_started && line_clocks != 1650) report($sformatf("line of %0d clocks", line_clocks));
        if (vid_vsync && !previous_vsync) begin
          checks++;
          if (hsync_edges_since_active != 5)
            report($sformatf("vsync rises at hsync %0d after the last active line, expected 5",
                             hsync_edges_since_active));
          if (frame_lines != 720) report($sformatf("frame of %0d active lines", frame_lines));
          frame_lines = 0;
          vsync_hsyncs = 0;
        end
        if (!vid_vsync && previous_vsync && vsync_hsyncs != 5)
          report($sformatf("vsync high for %0d lines", vsync_hsyncs));
        if (vid_vsync) vsync_hsyncs++;
        hsync_edges_since_active++;
        raster_started = 1'b1;
        line_clocks = 0;
      end
      if (vid_vsync != previous_vsync && !(vid_hsync && !previous_hsync))
        report("vsync changes away from the leading edge of hsync");
      if (vid_hsync) hsync_high++;
      if (!vid_hsync && previous_hsync) begin
        if (hsync_high != 40) report($sformatf("hsync high for %0d clocks", hsync_high));
        hsync_high = 0;
      end
      if (vid_de && !previous_de && raster_started && clocks_since_de == 0 && line_clocks != 260)
        report($sformatf("first active pixel %0d clocks after hsync, expected 260", line_clocks));
      previous_de = vid_de;
      previous_hsync = vid_hsync;
      previous_vsync = vid_vsync;
    end
  end

  // Wait for a line of an output frame
  task automatic wait_line(input int frame, input int line);
    while (pixel_count < frame * FRAME_PIXELS + line * 1280) @(posedge vid_clk);
  endtask

  task automatic send_cine(input int slot, input int number);
    @(negedge core_clk);
    cine_notice_value = {32'(number), 9'(slot)};
    cine_notice_enable = 1'b1;
    $display("%0t ns  cine notice slot %0d sequence %0d", $time / 1000, slot, number);
  endtask

  // Drop port 0 for a while in the middle of a frame
  initial begin
    lose_port = 1'b0;
    wait_line(LOSS_FRAME, LOSS_LINE);
    $display("%0t ns  port 0 lost", $time / 1000);
    lose_port = 1'b1;
    repeat (LOSS_CYCLES) @(posedge pixel_clk);
    lose_port = 1'b0;
    $display("%0t ns  port 0 back", $time / 1000);
    wait_line(SYNC_LOSS_FRAME, 719);
    repeat ((SYNC_LOSS_LINE - 719) * 1650) @(posedge pixel_clk);
    $display("%0t ns  port 0 lost over vertical sync", $time / 1000);
    lose_port = 1'b1;
    repeat (SYNC_LOSS_CYCLES) @(posedge pixel_clk);
    lose_port = 1'b0;
    $display("%0t ns  port 0 back", $time / 1000);
  end

  // Scenario, frame by frame
  initial begin
    logic [31:0] unused;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    $readmemh({dir, "/cine.hex"}, cine_words);
    $readmemh({dir, "/overlay.hex"}, overlay_words);
    $readmemh({dir, "/headers.hex"}, header_words);
    $readmemh({dir, "/colour.hex"}, colour_words);
    rb_valid = 1'b0;
    rb_write = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    cine_notice_enable = 1'b0;
    cine_notice_value = '0;
    overlay_notice_enable = 1'b0;
    overlay_notice_value = '0;

    #1us;
    core_rst = 1'b0;
    @(posedge pixel_clk);
    pixel_rst = 1'b0;

    // Reset values and read-back of the colour table
    check_register(16'h0500, 32'h1, "control after reset");
    check_register(16'h0504, {16'd40, 16'd256}, "offset after reset");
    check_register(16'h0518, {16'd3, 16'd511}, "shown slots after reset");
    check_register(16'h050C, 32'hDEAD_BEEF, "unlisted offset");
    write_register(16'h0510, 32'd0);
    for (int i = 0; i < 256; i++) write_register(16'h0514, colour_words[i]);
    check_register(16'h0510, 32'd0, "colour index after 256 writes");
    write_register(16'h0510, 32'd77);
    check_register(16'h0514, colour_words[77], "colour entry 77");
    check_register(16'h0510, 32'd77, "colour index after a read");

    // Frame 1: slot 5 blended with overlay buffer 1 at (100, 20)
    wait_line(0, 100);
    write_register(16'h0500, 32'h3);
    write_register(16'h0504, {16'd20, 16'd100});
    write_register(16'h0508, 32'h0020_3040);
    send_cine(5, 7);
    @(negedge core_clk);
    overlay_notice_value = {32'd3, 2'd1};
    overlay_notice_enable = 1'b1;

    // Frame 2: a notice whose header carries another sequence number, overlay off
    wait_line(1, 100);
    check_register(16'h0518, {16'd1, 16'd5}, "shown slots in frame 1");
    send_cine(6, 8);
    write_register(16'h0500, 32'h1);

    // Frame 3: slot 7 at the clamped offset (512, 80) on blue
    wait_line(2, 100);
    check_register(16'h0518, {16'd1, 16'd5}, "shown slots in frame 2");
    send_cine(7, 10);
    write_register(16'h0500, 32'h3);
    write_register(16'h0504, {16'd90, 16'd600});
    check_register(16'h0504, {16'd80, 16'd512}, "offset clamped");
    write_register(16'h0508, 32'h0000_00FF);

    // Frame 5: grey at (0, 0)
    wait_line(4, 100);
    write_register(16'h0500, 32'h1);
    write_register(16'h0504, 32'h0);

    // Frame 6: image off, and an overlay notice whose header is still open
    wait_line(5, 100);
    write_register(16'h0500, 32'h0);
    @(negedge core_clk);
    overlay_notice_value = {32'd4, 2'd2};

    // Frame 7: port 0 lost over vertical sync, so no row arrives; frame 8 shows the image again
    wait_line(6, 100);
    check_register(16'h0518, {16'd1, 16'd7}, "shown slots in frame 6");
    write_register(16'h0500, 32'h3);
    write_register(16'h0504, {16'd50, 16'd200});

    wait_line(FRAMES - 1, 719);
    repeat (3000) @(posedge pixel_clk);
    check_register(16'h0518, {16'd1, 16'd7}, "shown slots at the end");
    bus_access(1'b0, 16'h051C, '0, unused);
    checks++;
    if (unused < 32'(FRAMES - 1) || unused > 32'(FRAMES)) report($sformatf("frames sent %0d", unused));
    else $display("%0t ns  frames sent: %0d", $time / 1000, unused);
    expect_equal(cine_held, {9'd7, 32'd10, 9'd7}, "cine held word");
    expect_equal(overlay_held, {2'd1, 32'd4, 2'd2}, "overlay held word");
    checks++;
    if (commands_seen == 0) report("no command on port 0");
    $fclose(frame_file);
    $display("video_unit_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("video_unit_tb: PASS");
    else             $display("video_unit_tb: FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200ms;
    report("watchdog");
    $display("video_unit_tb: FAIL");
    $finish;
  end

endmodule
