// Behavioural video stand-in
`timescale 1ps/1ps

module video_standin (
  input  wire        vid_clk,
  input  wire        enabled,
  input  wire [42:0] settings,
  output bit  [23:0] rgb,
  output bit         hsync,
  output bit         vsync,
  output bit         de,
  output bit  [8:0]  shown_slot
);
  import tb_pkg::*;

  localparam int HEADER_FIRST_WORD = HEADER_BASE / 4;

  bit [7:0] source [CINE_SLOT_BYTES];
  bit [42:0] in_force;
  bit [8:0] notice_slot;
  bit [31:0] notice_sequence;
  bit notice_held;
  bit showing;
  int h;
  int v;
  int switches;
  int frames;
  string fault;

  initial if (!$value$plusargs("video_fault=%s", fault)) fault = "";

  // Take the newest notice as the pixel side acknowledges it
  always @(posedge straiten_tb.dut.cine_notice_acknowledge) begin
    notice_slot = straiten_tb.dut.cine_notice_slot;
    notice_sequence = straiten_tb.dut.cine_notice_sequence;
    notice_held = 1;
  end

  function automatic int sample(int i, int j);
    return source[j * GRID_COLUMNS + i];
  endfunction

  // Horizontal pass of "Video"
  function automatic int across(int j, int x);
    int i;
    i = x / 2;
    if (x % 2 == 0) return sample((i > 0) ? i - 1 : 0, j) + 3 * sample(i, j);
    return 3 * sample(i, j) + sample((i < GRID_COLUMNS - 1) ? i + 1 : GRID_COLUMNS - 1, j);
  endfunction

  // Vertical pass of "Video"
  function automatic int upscaled(int x, int y);
    int j;
    j = y / 2;
    if (y % 2 == 0) return (across((j > 0) ? j - 1 : 0, x) + 3 * across(j, x) + 8) >> 4;
    return (3 * across(j, x) + across((j < 319) ? j + 1 : 319, x) + 8) >> 4;
  endfunction

  // Switch at the first line of vertical sync when the header says good with the notified number
  function automatic void vertical_sync();
    bit [31:0] status_word;
    bit [31:0] sequence_number;
    bit [31:0] word;

    in_force = settings;
    if (!notice_held) return;
    status_word = sdram.peek(24'(HEADER_FIRST_WORD + 8 * notice_slot));
    sequence_number = sdram.peek(24'(HEADER_FIRST_WORD + 8 * notice_slot + 3));
    if (status_word[7:0] != 8'd1 || status_word[15:8] != 8'd1 || sequence_number != notice_sequence) return;
    if (fault == "stale" && switches > 0) return;
    for (int i = 0; i < CINE_SLOT_BYTES; i += 4) begin
      word = sdram.peek(24'((notice_slot * CINE_SLOT_BYTES + i) / 4));
      for (int b = 0; b < 4; b++) source[i + b] = word[8 * b +: 8];
    end
    shown_slot = notice_slot;
    showing = 1;
    switches++;
  endfunction

  function automatic bit [23:0] pixel(int x, int y);
    int image_x;
    int image_y;
    int grey;
    image_x = x - int'(in_force[40:31]);
    image_y = y - int'(in_force[30:24]);
    if (!in_force[41] || image_x < 0 || image_x >= 768 || image_y < 0 || image_y >= 640) return in_force[23:0];
    if (!showing) return 24'd0;
    grey = upscaled(image_x, image_y);
    if (fault == "pixel" && switches > 0 && frames == 1 && x == 700 && y == 400) grey = grey ^ 1;
    return {grey[7:0], grey[7:0], grey[7:0]};
  endfunction

  // Drive the raster on the falling edge, as the output DDR cell does
  always @(negedge vid_clk) begin
    if (!enabled || straiten_tb.dut.pixel_reset === 1'b1) begin
      h = 0;
      v = 0;
      {rgb, hsync, vsync, de} = '0;
      shown_slot = (fault == "slot") ? 9'd0 : 9'd511;
      notice_held = 0;
      showing = 0;
      in_force = {2'b01, 10'd256, 7'd40, 24'd0};
    end else begin
      int sync_line;
      sync_line = (fault == "sync") ? 726 : 725;
      if (h == 0 && v == sync_line) vertical_sync();
      de = (h < 1280 && v < 720);
      hsync = (h >= 1390 && h < 1430);
      vsync = (v == sync_line - 1 && h >= 1390) || (v >= sync_line && v < sync_line + 4) || (v == sync_line + 4 && h < 1390);
      rgb = de ? pixel(h, v) : 24'd0;
      h++;
      if (h == 1650) begin
        h = 0;
        v++;
        if (v == 750) begin
          v = 0;
          frames++;
        end
      end
    end
  end

endmodule
