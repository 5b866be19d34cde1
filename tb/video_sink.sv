// Video output sink
`timescale 1ps/1ps

// Append a value to a queue unless it is there already
`define VIDEO_ADD_OPTION(list, value) \
  begin \
    bit present; \
    present = 0; \
    foreach (list[k]) if (list[k] == (value)) present = 1; \
    if (!present) list.push_back(value); \
  end

module video_sink #(
  parameter real PIXEL_HZ = 74.25e6,
  parameter real FREQUENCY_TOLERANCE_PPM = 500.0,
  parameter int MEASURE_CYCLES = 4096,
  parameter bit SYNC_ACTIVE_HIGH = 1'b1
) (
  input wire        vid_clk,
  input wire [23:0] vid_rgb,
  input wire        vid_hsync,
  input wire        vid_vsync,
  input wire        vid_de,
  input wire        write_toggle,
  input wire [23:0] write_word
);
  import tb_pkg::*;

  // 720p raster
  localparam int LINE_CLOCKS = 1650;
  localparam int ACTIVE_PIXELS = 1280;
  localparam int ACTIVE_LINES = 720;
  localparam int FRAME_LINES = 750;
  localparam int HSYNC_START = 1390;
  // Lines count from the first active pixel, so the vsync edges fall in the lines before 725 and 730
  localparam int VSYNC_LINE = 724;
  localparam int VSYNC_END_LINE = 729;
  localparam real FRAME_PS = FRAME_LINES * LINE_CLOCKS * 1.0e12 / 74.25e6;

  // Image of "Video"
  localparam int IMAGE_WIDTH = 768;
  localparam int IMAGE_HEIGHT = 640;
  localparam int IMAGE_BYTES = IMAGE_WIDTH * IMAGE_HEIGHT;
  localparam int CINE_NONE = 511;
  localparam int HEADER_FIRST_WORD = HEADER_BASE / 4;

  // A publish, notice or register write this close to a vertical sync may or may not be taken at it.
  // Overlay notices are not visible at the top level, so their header write gets a longer lead.
  localparam real BEFORE_SYNC_PS = 100.0e6;
  localparam real AFTER_SYNC_PS = 100.0e6;
  localparam real OVERLAY_BEFORE_SYNC_PS = 200.0e6;
  localparam real NO_VIDEO_PS = 1.0e9;

  localparam int MAX_CANDIDATES = 8;
  localparam int DETAILS = 8;
  localparam int GREY_BUFFERS = 4;
  localparam int OVERLAY_BUFFERS = 2;
  localparam int REPORT_LIMIT = 5;

  // Settings word: control (42:41), x0 (40:31), y0 (30:24), background (23:0)
  localparam bit [42:0] RESET_SETTINGS = {2'b01, 10'd256, 7'd40, 24'd0};

  bit checking;
  bit video_built;
  bit standin;
  realtime last_edge;
  realtime window_start;
  int window_cycles;
  int measurements;
  int idle_errors;

  initial begin
    video_built = !$test$plusargs("video_idle");
    standin = $test$plusargs("video_standin");
  end

  // Behavioural stand-in for the video unit, used only to check these checks
  wire [23:0] standin_rgb;
  wire        standin_hsync;
  wire        standin_vsync;
  wire        standin_de;
  wire [8:0]  standin_shown_slot;
  bit  [42:0] core_settings;

  video_standin standin_unit (
    .vid_clk    (vid_clk),
    .enabled    (standin),
    .settings   (core_settings),
    .rgb        (standin_rgb),
    .hsync      (standin_hsync),
    .vsync      (standin_vsync),
    .de         (standin_de),
    .shown_slot (standin_shown_slot)
  );

  wire [23:0] rgb_in   = standin ? standin_rgb : vid_rgb;
  wire        hsync_in = standin ? standin_hsync : vid_hsync;
  wire        vsync_in = standin ? standin_vsync : vid_vsync;
  wire        de_in    = standin ? standin_de : vid_de;

  // Expectations from video.txt
  string case_dir;
  int grey_numbers [$];
  string grey_files [$];
  int overlay_numbers [$];
  string overlay_files [$];
  int shown_required [$];
  int overlay_required [$];
  int frames_required;
  bit expectations_loaded;

  // Notices that the pixel domain took, cleared by a pixel-domain reset
  int notice_sequence [$];
  int notice_slot [$];
  realtime notice_time [$];

  // Good headers as they reach the SDRAM
  int cine_sequence [$];
  int cine_slot [$];
  int cine_set [$];
  realtime cine_time [$];
  int overlay_sequence [$];
  int overlay_buffer [$];
  int overlay_frame [$];
  realtime overlay_time [$];
  int header_logged [HEADER_BYTES / 32];

  // Register writes seen by the core domain
  bit [42:0] settings_value [$];
  realtime settings_time [$];
  bit [31:0] color_table [256];
  int color_index;
  realtime last_sdram_reset;

  // What may be on screen: publish sequence numbers, 0 for none
  int shown_options [$];
  int overlay_options [$];
  bit [42:0] pixel_settings [$];

  // Frame candidates
  int candidate_count;
  int candidate_cine [MAX_CANDIDATES];
  int candidate_overlay [MAX_CANDIDATES];
  bit [42:0] candidate_settings [MAX_CANDIDATES];
  int candidate_grey [MAX_CANDIDATES];
  int candidate_overlay_buffer [MAX_CANDIDATES];
  int candidate_mismatches [MAX_CANDIDATES];
  int line_mismatches [MAX_CANDIDATES];
  int line_background_mismatches [MAX_CANDIDATES];
  int detail_count [MAX_CANDIDATES];
  int detail_x [MAX_CANDIDATES][DETAILS];
  int detail_y [MAX_CANDIDATES][DETAILS];
  bit [23:0] detail_got [MAX_CANDIDATES][DETAILS];
  bit [23:0] detail_expected [MAX_CANDIDATES][DETAILS];

  // Expected images, loaded when a frame may show them
  bit [7:0] grey_images [GREY_BUFFERS * IMAGE_BYTES];
  int grey_tag [GREY_BUFFERS];
  int grey_used [GREY_BUFFERS];
  bit [7:0] overlay_images [OVERLAY_BUFFERS * IMAGE_BYTES];
  int overlay_tag [OVERLAY_BUFFERS];
  int overlay_used [OVERLAY_BUFFERS];

  // Raster state
  bit frame_active;
  bit frame_open;
  bit frame_lines_done;
  bit frame_affected;
  bit vsync_seen;
  realtime vsync_time;
  realtime frame_start_time;
  realtime last_active_line;
  int frame_cycle;
  int line;
  int pixel;
  int frames_started;
  int frames_whole;
  int frames_ended;
  int shown_slot_sample;
  bit previous_de;
  bit previous_hsync;
  bit previous_vsync;
  int reset_edges;
  realtime reset_release;
  bit notice_due;
  int timing_reports;
  int shown_sets [$];
  int shown_overlays [$];

  function automatic bit [7:0] settings_control(bit [42:0] settings);
    return {6'd0, settings[42:41]};
  endfunction

  function automatic string settings_text(bit [42:0] settings);
    return $sformatf("control %0d, offset (%0d, %0d), background %06h", settings[42:41], settings[40:31],
                     settings[30:24], settings[23:0]);
  endfunction

  // Read video.txt
  task automatic load_expectations(string directory);
    int fd;
    int count;
    int number;
    int line_number;
    string text;
    string kind;
    string file;

    case_dir = directory;
    frames_required = 0;
    if (!video_built) return;
    fd = $fopen({directory, "/video.txt"}, "r");
    if (fd == 0) begin
      report_error($realtime, "video", {"cannot open ", directory, "/video.txt"});
      abort_requested = 1;
      return;
    end
    line_number = 0;
    while ($fgets(text, fd)) begin
      line_number++;
      kind = "";
      count = $sscanf(text, "%s", kind);
      if (count < 1 || kind[0] == "#") continue;
      if (kind == "grey" && $sscanf(text, "grey %h %s", number, file) == 2) begin
        grey_numbers.push_back(number);
        grey_files.push_back(file);
      end else if (kind == "overlay" && $sscanf(text, "overlay %h %s", number, file) == 2) begin
        overlay_numbers.push_back(number);
        overlay_files.push_back(file);
      end
      else if (kind == "shown" && $sscanf(text, "shown %h", number) == 1) shown_required.push_back(number);
      else if (kind == "shown_overlay" && $sscanf(text, "shown_overlay %h", number) == 1) overlay_required.push_back(number);
      else if (kind == "frames" && $sscanf(text, "frames %d", number) == 1) frames_required = number;
      else report_error($realtime, "video", $sformatf("video.txt line %0d cannot be parsed: %s", line_number, text));
    end
    $fclose(fd);
    expectations_loaded = 1;
    report_note($realtime, "video", $sformatf("%0d grey images, %0d overlays, %0d sets and %0d overlays that must be shown, at least %0d whole frames",
                grey_files.size(), overlay_files.size(), shown_required.size(), overlay_required.size(), frames_required));
  endtask

  // Read one expected image of 768 x 640 bytes into a buffer
  task automatic read_image(string file, bit overlay, int buffer, output bit ok);
    int fd;
    int value;
    int index;
    string path;

    ok = 0;
    path = (file.len() > 0 && file[0] == "/") ? file : {case_dir, "/", file};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($realtime, "video", {"cannot open image file ", path});
      return;
    end
    index = 0;
    while (index <= IMAGE_BYTES && $fscanf(fd, "%h", value) == 1) begin
      if (index < IMAGE_BYTES) begin
        if (overlay) overlay_images[buffer * IMAGE_BYTES + index] = value[7:0];
        else grey_images[buffer * IMAGE_BYTES + index] = value[7:0];
      end
      index++;
    end
    $fclose(fd);
    if (index != IMAGE_BYTES) begin
      report_error($realtime, "video", $sformatf("image file %s does not hold exactly %0d bytes", path, IMAGE_BYTES));
      return;
    end
    ok = 1;
  endtask

  // Find or load the grey image of a set, -1 if there is none
  task automatic grey_buffer(int set_number, output int buffer);
    int victim;
    int file;
    bit ok;

    buffer = -1;
    for (int b = 0; b < GREY_BUFFERS; b++) if (grey_tag[b] == set_number) buffer = b;
    if (buffer < 0) begin
      file = -1;
      foreach (grey_numbers[i]) if (grey_numbers[i] == set_number) file = i;
      if (file < 0) begin
        report_error($realtime, "video", $sformatf("set %0d may be on screen, but video.txt gives no image for it", set_number));
        return;
      end
      victim = 0;
      for (int b = 1; b < GREY_BUFFERS; b++) if (grey_used[b] < grey_used[victim]) victim = b;
      grey_tag[victim] = -1;
      read_image(grey_files[file], 0, victim, ok);
      if (!ok) return;
      grey_tag[victim] = set_number;
      buffer = victim;
    end
    grey_used[buffer] = frames_started;
  endtask

  task automatic overlay_image_buffer(int frame_number, output int buffer);
    int victim;
    int file;
    bit ok;

    buffer = -1;
    for (int b = 0; b < OVERLAY_BUFFERS; b++) if (overlay_tag[b] == frame_number) buffer = b;
    if (buffer < 0) begin
      file = -1;
      foreach (overlay_numbers[i]) if (overlay_numbers[i] == frame_number) file = i;
      if (file < 0) begin
        report_error($realtime, "video", $sformatf("the overlay of PA frame %0d may be on screen, but video.txt gives no image for it", frame_number));
        return;
      end
      victim = (overlay_used[1] < overlay_used[0]) ? 1 : 0;
      overlay_tag[victim] = -1;
      read_image(overlay_files[file], 1, victim, ok);
      if (!ok) return;
      overlay_tag[victim] = frame_number;
      buffer = victim;
    end
    overlay_used[buffer] = frames_started;
  endtask

  // Publish lookups by sequence number
  function automatic int cine_index(int sequence_number);
    for (int i = cine_sequence.size() - 1; i >= 0; i--) if (cine_sequence[i] == sequence_number) return i;
    return -1;
  endfunction

  function automatic int overlay_index(int sequence_number);
    for (int i = overlay_sequence.size() - 1; i >= 0; i--) if (overlay_sequence[i] == sequence_number) return i;
    return -1;
  endfunction

  function automatic string cine_text(int sequence_number);
    int i;
    if (sequence_number == 0) return "no slot (image area zero)";
    i = cine_index(sequence_number);
    if (i < 0) return $sformatf("publish %0d", sequence_number);
    return $sformatf("set %0d from cine slot %0d", cine_set[i], cine_slot[i]);
  endfunction

  function automatic string overlay_text(int sequence_number);
    int i;
    if (sequence_number == 0) return "no overlay";
    i = overlay_index(sequence_number);
    if (i < 0) return $sformatf("overlay publish %0d", sequence_number);
    return $sformatf("overlay of PA frame %0d from buffer %0d", overlay_frame[i], overlay_buffer[i]);
  endfunction

  // Record good headers as they reach the SDRAM
  always @(write_toggle) begin
    int header;
    bit [31:0] status_word;
    bit [31:0] number;
    bit [31:0] sequence_number;

    if (write_word >= HEADER_FIRST_WORD && write_word < HEADER_FIRST_WORD + HEADER_BYTES / 4) begin
      header = (write_word - HEADER_FIRST_WORD) / 8;
      status_word = sdram.peek(24'(HEADER_FIRST_WORD + 8 * header));
      number = sdram.peek(24'(HEADER_FIRST_WORD + 8 * header + 1));
      sequence_number = sdram.peek(24'(HEADER_FIRST_WORD + 8 * header + 3));
      if (status_word[7:0] == 8'd1 && sequence_number != 0 && header_logged[header] != int'(sequence_number)) begin
        if (header < CINE_SLOTS && status_word[15:8] == 8'd1) begin
          header_logged[header] = sequence_number;
          cine_sequence.push_back(sequence_number);
          cine_slot.push_back(header);
          cine_set.push_back(number);
          cine_time.push_back($realtime);
        end else if (header >= FIRST_OVERLAY_HEADER && header < FIRST_OVERLAY_HEADER + 3 && status_word[15:8] == 8'd3) begin
          header_logged[header] = sequence_number;
          overlay_sequence.push_back(sequence_number);
          overlay_buffer.push_back(header - FIRST_OVERLAY_HEADER);
          overlay_frame.push_back(number);
          overlay_time.push_back($realtime);
          report_note($realtime, "video", $sformatf("overlay buffer %0d published for PA frame %0d, sequence %0d",
                      header - FIRST_OVERLAY_HEADER, number, sequence_number));
        end
      end
    end
  end

  // Cine notices at the crossing, taken when the pixel side raises its acknowledge
  always @(posedge straiten_tb.dut.cine_notice_acknowledge) begin
    int sequence_number;
    sequence_number = straiten_tb.dut.cine_notice_sequence;
    if (notice_sequence.size() == 0 || notice_sequence[$] != sequence_number) begin
      notice_sequence.push_back(sequence_number);
      notice_slot.push_back(straiten_tb.dut.cine_notice_slot);
      notice_time.push_back($realtime);
    end
  end

  // Register writes as the stimulus makes them
  task automatic register_written(bit [15:0] address, bit [31:0] data);
    bit [42:0] settings;

    settings = core_settings;
    case (address)
      16'h0008: begin
        if (data[1]) settings = RESET_SETTINGS;
        if (data[2]) begin
          last_sdram_reset = $realtime;
          if (frame_open) frame_affected = 1;
        end
      end
      16'h0500: settings[42:41] = data[1:0];
      16'h0504: begin
        settings[40:31] = (data[9:0] > 512) ? 10'd512 : data[9:0];
        settings[30:24] = (data[22:16] > 80) ? 7'd80 : data[22:16];
      end
      16'h0508: settings[23:0] = data[23:0];
      16'h0510: color_index = data[7:0];
      16'h0514: begin
        color_table[color_index] = data;
        color_index = (color_index + 1) % 256;
      end
      default: ;
    endcase
    if (settings != core_settings) begin
      core_settings = settings;
      settings_value.push_back(settings);
      settings_time.push_back($realtime);
    end
  endtask

  // Core-domain settings in force at a time
  function automatic bit [42:0] settings_before(realtime limit);
    bit [42:0] settings;
    settings = RESET_SETTINGS;
    foreach (settings_time[i]) if (settings_time[i] < limit) settings = settings_value[i];
    return settings;
  endfunction

  // Work out what may show at a vertical sync
  task apply_sync(realtime sync);
    int newest;
    int outcome [$];
    int candidates [$];
    int overlay_outcome [$];
    bit [42:0] settings [$];
    int i;
    bit duplicate;

    // Static with its queues emptied here, because Icarus crashes on a queue local to an automatic task
    outcome.delete(); candidates.delete(); overlay_outcome.delete(); settings.delete();

    // Cine: the newest notice taken before the sync, and any taken close to it
    newest = -1;
    foreach (notice_time[n]) if (notice_time[n] < sync - BEFORE_SYNC_PS) newest = n;
    if (newest >= 0) candidates.push_back(newest);
    foreach (notice_time[n])
      if (n > newest && notice_time[n] <= sync + AFTER_SYNC_PS) candidates.push_back(n);
    if (candidates.size() == 0) outcome = shown_options;
    foreach (candidates[c]) begin
      i = cine_index(notice_sequence[candidates[c]]);
      if (i >= 0 && cine_slot[i] != notice_slot[candidates[c]]) i = -1;
      if (i >= 0 && cine_time[i] < sync - BEFORE_SYNC_PS) begin
        `VIDEO_ADD_OPTION(outcome, cine_sequence[i])
      end else begin
        if (i >= 0 && cine_time[i] <= sync + AFTER_SYNC_PS) `VIDEO_ADD_OPTION(outcome, cine_sequence[i])
        foreach (shown_options[s]) `VIDEO_ADD_OPTION(outcome, shown_options[s])
      end
    end
    shown_options = outcome;

    // Overlay: known only from its good header
    newest = -1;
    foreach (overlay_time[n]) if (overlay_time[n] < sync - OVERLAY_BEFORE_SYNC_PS) newest = n;
    if (newest >= 0) `VIDEO_ADD_OPTION(overlay_outcome, overlay_sequence[newest])
    foreach (overlay_time[n])
      if (n > newest && overlay_time[n] <= sync + AFTER_SYNC_PS) begin
        `VIDEO_ADD_OPTION(overlay_outcome, overlay_sequence[n])
        foreach (overlay_options[s]) `VIDEO_ADD_OPTION(overlay_outcome, overlay_options[s])
      end
    if (overlay_outcome.size() == 0) overlay_outcome = overlay_options;
    overlay_options = overlay_outcome;

    // Settings: the value in force before the sync, and every value written close to it
    settings.push_back(settings_before(sync - BEFORE_SYNC_PS));
    foreach (settings_time[n])
      if (settings_time[n] >= sync - BEFORE_SYNC_PS && settings_time[n] <= sync + AFTER_SYNC_PS) begin
        duplicate = 0;
        foreach (settings[s]) if (settings[s] == settings_value[n]) duplicate = 1;
        if (!duplicate) settings.push_back(settings_value[n]);
      end
    pixel_settings = settings;
  endtask

  // Set up the candidates of a new frame
  task automatic start_frame();
    int buffer;
    int index;
    string text;

    frames_started++;
    frame_start_time = $realtime;
    frame_affected = (last_sdram_reset > 0) &&
                     (last_sdram_reset > (vsync_seen ? vsync_time : frame_start_time) - BEFORE_SYNC_PS);
    if (vsync_seen) apply_sync(vsync_time);
    vsync_seen = 0;

    candidate_count = 0;
    foreach (shown_options[s])
      foreach (overlay_options[o])
        foreach (pixel_settings[p]) begin
          if (candidate_count == MAX_CANDIDATES) continue;
          candidate_cine[candidate_count] = shown_options[s];
          candidate_overlay[candidate_count] = overlay_options[o];
          candidate_settings[candidate_count] = pixel_settings[p];
          candidate_mismatches[candidate_count] = 0;
          detail_count[candidate_count] = 0;
          candidate_count++;
        end

    if (shown_options.size() * overlay_options.size() * pixel_settings.size() > MAX_CANDIDATES)
      report_error($realtime, "video", $sformatf("more than %0d possible screens for frame %0d, only the first are judged",
                   MAX_CANDIDATES, frames_started));

    // Load the images they need
    for (int c = 0; c < candidate_count; c++) begin
      candidate_grey[c] = -1;
      candidate_overlay_buffer[c] = -1;
      if (candidate_cine[c] != 0) begin
        index = cine_index(candidate_cine[c]);
        if (index >= 0) grey_buffer(cine_set[index], buffer);
        else buffer = -1;
        candidate_grey[c] = buffer;
      end
      if (candidate_overlay[c] != 0 && candidate_settings[c][42:41] == 2'b11) begin
        index = overlay_index(candidate_overlay[c]);
        if (index >= 0) overlay_image_buffer(overlay_frame[index], buffer);
        else buffer = -1;
        candidate_overlay_buffer[c] = buffer;
      end
    end

    text = $sformatf("frame %0d starts, possible screens %0d, the first %s, %s, %s", frames_started,
                     candidate_count, cine_text(candidate_cine[0]), overlay_text(candidate_overlay[0]),
                     settings_text(candidate_settings[0]));
    if (frame_affected) text = {text, ", rows may show the background after an SDRAM-domain reset"};
    report_note($realtime, "video", text);
  endtask

  // Expected colour of one active pixel on one candidate screen
  function automatic bit inside_image(int c, int x, int y);
    bit [42:0] settings;
    settings = candidate_settings[c];
    return settings[41] && x >= int'(settings[40:31]) && x < int'(settings[40:31]) + IMAGE_WIDTH
           && y >= int'(settings[30:24]) && y < int'(settings[30:24]) + IMAGE_HEIGHT;
  endfunction

  function automatic bit [23:0] expected_pixel(int c, int x, int y, bit in_image);
    bit [42:0] settings;
    int image_x;
    int image_y;
    int address;
    int grey;
    bit [31:0] entry;
    int alpha;
    bit [23:0] colour;

    settings = candidate_settings[c];
    image_x = x - int'(settings[40:31]);
    image_y = y - int'(settings[30:24]);
    if (!in_image) return settings[23:0];
    if (candidate_cine[c] == 0 || candidate_grey[c] < 0) return 24'd0;
    address = image_y * IMAGE_WIDTH + image_x;
    grey = grey_images[candidate_grey[c] * IMAGE_BYTES + address];
    if (!settings[42] || candidate_overlay_buffer[c] < 0) return {grey[7:0], grey[7:0], grey[7:0]};

    // Blend the overlay colour over the grey by its alpha
    entry = color_table[overlay_images[candidate_overlay_buffer[c] * IMAGE_BYTES + address]];
    alpha = entry[31:24];
    for (int channel = 0; channel < 3; channel++)
      colour[8 * channel +: 8] = 8'((int'(entry[8 * channel +: 8]) * alpha + grey * (256 - alpha) + 128) >> 8);
    return colour;
  endfunction

  // Compare one active pixel with every candidate
  function automatic void check_pixel(int x, int y, bit [23:0] got);
    bit [23:0] expected;
    bit in_image;
    for (int c = 0; c < candidate_count; c++) begin
      in_image = inside_image(c, x, y);
      expected = expected_pixel(c, x, y, in_image);
      if (got != expected) begin
        line_mismatches[c]++;
        if (!frame_affected && detail_count[c] < DETAILS) begin
          detail_x[c][detail_count[c]] = x;
          detail_y[c][detail_count[c]] = y;
          detail_got[c][detail_count[c]] = got;
          detail_expected[c][detail_count[c]] = expected;
          detail_count[c]++;
        end
      end
      if (got != (in_image ? candidate_settings[c][23:0] : expected)) line_background_mismatches[c]++;
    end
  endfunction

  // Close a line; after an SDRAM-domain reset a line may show the background across the image
  function automatic void end_line();
    for (int c = 0; c < candidate_count; c++) begin
      if (!(frame_affected && line_background_mismatches[c] == 0)) candidate_mismatches[c] += line_mismatches[c];
      line_mismatches[c] = 0;
      line_background_mismatches[c] = 0;
    end
  endfunction

  // Judge a frame, whole or cut by a reset
  task end_frame(bit whole);
    int passing [$];
    int sets [$];
    int overlays [$];
    int slots [$];
    int index;
    int pixels;
    string extent;
    bit slot_matches;

    // Static with its queues emptied here, because Icarus crashes on a queue local to an automatic task
    passing.delete(); sets.delete(); overlays.delete(); slots.delete();

    if (!frame_open) return;
    frame_open = 0;
    if (whole) begin
      pixels = ACTIVE_LINES * ACTIVE_PIXELS;
      extent = "whole";
    end else begin
      pixels = line * ACTIVE_PIXELS + pixel;
      extent = $sformatf("cut in line %0d", line);
    end
    for (int c = 0; c < candidate_count; c++) if (candidate_mismatches[c] == 0) passing.push_back(c);

    if (passing.size() == 0) begin
      for (int d = 0; d < detail_count[0]; d++)
        report_error($realtime, "video", $sformatf("frame %0d pixel (%0d, %0d) got %06h expected %06h",
                     frames_started, detail_x[0][d], detail_y[0][d], detail_got[0][d], detail_expected[0][d]));
      report_error($realtime, "video", $sformatf("frame %0d, %s: %0d of %0d pixels differ from %s, %s, %s, and from every other of its %0d possible screens",
                   frames_started, extent, candidate_mismatches[0], pixels, cine_text(candidate_cine[0]),
                   overlay_text(candidate_overlay[0]), settings_text(candidate_settings[0]), candidate_count));
      passing.push_back(0);
    end else begin
      report_note($realtime, "video", $sformatf("frame %0d, %s: all %0d pixels match %s, %s",
                  frames_started, extent, pixels, cine_text(candidate_cine[passing[0]]),
                  overlay_text(candidate_overlay[passing[0]])));
    end

    // What was on screen decides what a later sync may keep
    foreach (passing[p]) begin
      `VIDEO_ADD_OPTION(sets, candidate_cine[passing[p]])
      `VIDEO_ADD_OPTION(overlays, candidate_overlay[passing[p]])
      index = cine_index(candidate_cine[passing[p]]);
      `VIDEO_ADD_OPTION(slots, index >= 0 ? cine_slot[index] : CINE_NONE)
    end
    shown_options = sets;
    overlay_options = overlays;

    // The slot reported to the core domain must be the one on screen
    shown_slot_sample = standin ? int'(standin_shown_slot) : int'(straiten_tb.dut.video_shown_slot);
    slot_matches = 0;
    foreach (slots[s]) if (slots[s] == shown_slot_sample) slot_matches = 1;
    if (whole && !slot_matches)
      report_error($realtime, "video", $sformatf("frame %0d: video_shown_slot is %0d after the last active line, but the screen shows %s",
                   frames_started, shown_slot_sample, cine_text(candidate_cine[passing[0]])));

    // Count what was surely shown
    if (whole) begin
      frames_whole++;
      if (sets.size() == 1 && candidate_settings[passing[0]][41]) begin
        index = cine_index(sets[0]);
        if (index >= 0) `VIDEO_ADD_OPTION(shown_sets, cine_set[index])
      end
      if (overlays.size() == 1 && candidate_settings[passing[0]][42:41] == 2'b11) begin
        index = overlay_index(overlays[0]);
        if (index >= 0) `VIDEO_ADD_OPTION(shown_overlays, overlay_frame[index])
      end
    end
    frames_ended++;
  endtask

  function automatic void timing_error(string message);
    if (timing_reports < REPORT_LIMIT) report_error($realtime, "video", message);
    timing_reports++;
  endfunction

  // Follow the raster and check every active pixel
  task automatic follow_raster();
    bit de;
    bit hsync;
    bit vsync;

    de = (de_in === 1'b1);
    hsync = (hsync_in === SYNC_ACTIVE_HIGH);
    vsync = (vsync_in === SYNC_ACTIVE_HIGH);
    if (frame_active) frame_cycle++;

    // Start of an active line
    if (de && !previous_de) begin
      last_active_line = $realtime;
      if (!frame_active || frame_lines_done) begin
        if (frame_active && frame_cycle != FRAME_LINES * LINE_CLOCKS)
          timing_error($sformatf("frame of %0d pixel clocks, expected %0d", frame_cycle, FRAME_LINES * LINE_CLOCKS));
        frame_active = 1;
        frame_open = 1;
        frame_lines_done = 0;
        frame_cycle = 0;
        line = 0;
        start_frame();
      end else begin
        line++;
        if (frame_cycle != line * LINE_CLOCKS)
          timing_error($sformatf("active line %0d starts %0d pixel clocks into the frame, expected %0d",
                       line, frame_cycle, line * LINE_CLOCKS));
      end
      pixel = 0;
    end

    // Syncs against the first active pixel of the frame
    if (frame_active && hsync && !previous_hsync && frame_cycle % LINE_CLOCKS != HSYNC_START)
      timing_error($sformatf("vid_hsync rises %0d pixel clocks into line %0d, expected %0d",
                   frame_cycle % LINE_CLOCKS, frame_cycle / LINE_CLOCKS, HSYNC_START));
    if (vsync && !previous_vsync) begin
      vsync_seen = 1;
      vsync_time = $realtime;
      if (frame_active && frame_cycle != VSYNC_LINE * LINE_CLOCKS + HSYNC_START)
        timing_error($sformatf("vid_vsync rises %0d pixel clocks into the frame, expected %0d (the leading edge of vid_hsync in line %0d)",
                     frame_cycle, VSYNC_LINE * LINE_CLOCKS + HSYNC_START, VSYNC_LINE));
    end
    if (!vsync && previous_vsync && frame_active && frame_cycle != VSYNC_END_LINE * LINE_CLOCKS + HSYNC_START)
      timing_error($sformatf("vid_vsync falls %0d pixel clocks into the frame, expected %0d",
                   frame_cycle, VSYNC_END_LINE * LINE_CLOCKS + HSYNC_START));

    // Active pixels
    if (de) begin
      if (frame_open && pixel < ACTIVE_PIXELS && line < ACTIVE_LINES)
        check_pixel(pixel, line, rgb_in);
      pixel++;
    end

    // End of an active line
    if (!de && previous_de && frame_active) begin
      if (pixel != ACTIVE_PIXELS) timing_error($sformatf("active line %0d has %0d pixels, expected %0d", line, pixel, ACTIVE_PIXELS));
      end_line();
      if (line >= ACTIVE_LINES - 1) begin
        if (line > ACTIVE_LINES - 1) timing_error($sformatf("frame has %0d active lines, expected %0d", line + 1, ACTIVE_LINES));
        frame_lines_done = 1;
        end_frame(1);
      end
    end

    previous_de = de;
    previous_hsync = hsync;
    previous_vsync = vsync;
  endtask

  // Nothing on screen, reset settings
  function automatic void clear_display();
    shown_options.delete();
    shown_options.push_back(0);
    overlay_options.delete();
    overlay_options.push_back(0);
    pixel_settings.delete();
    pixel_settings.push_back(RESET_SETTINGS);
  endfunction

  // Pixel-domain reset: idle outputs, and the display starts again from nothing
  task automatic hold_in_reset();
    if (frame_open) begin
      end_line();
      end_frame(0);
    end
    frame_active = 0;
    frame_lines_done = 0;
    vsync_seen = 0;
    previous_de = 0;
    previous_hsync = 0;
    previous_vsync = 0;
    clear_display();
    notice_sequence.delete();
    notice_slot.delete();
    notice_time.delete();
    last_active_line = $realtime;
    reset_edges++;
    if (reset_edges > 2 && (de_in !== 1'b0 || hsync_in !== !SYNC_ACTIVE_HIGH || vsync_in !== !SYNC_ACTIVE_HIGH || rgb_in !== 24'd0))
      timing_error($sformatf("outputs not idle in pixel-domain reset: vid_de %b vid_hsync %b vid_vsync %b vid_rgb %h",
                   de_in, hsync_in, vsync_in, rgb_in));
  endtask

  always @(posedge vid_clk) begin
    if (checking) begin

      // Frequency over a window of edges
      if (window_cycles == 0) window_start = $realtime;
      window_cycles++;
      if (window_cycles == MEASURE_CYCLES + 1) begin
        real measured_hz;
        real error_ppm;
        measured_hz = MEASURE_CYCLES * 1.0e12 / ($realtime - window_start);
        error_ppm = (measured_hz / PIXEL_HZ - 1.0) * 1.0e6;
        if (error_ppm > FREQUENCY_TOLERANCE_PPM || error_ppm < -FREQUENCY_TOLERANCE_PPM)
          report_error($realtime, "video", $sformatf("vid_clk at %0.4f MHz, %0.0f ppm from %0.2f MHz",
                       measured_hz / 1.0e6, error_ppm, PIXEL_HZ / 1.0e6));
        else if (measurements == 0)
          report_note($realtime, "video", $sformatf("vid_clk at %0.4f MHz (%0.0f ppm)", measured_hz / 1.0e6, error_ppm));
        measurements++;
        window_cycles = 0;
      end

      // Idle outputs while the old idle check is asked for
      if (!video_built) begin
        if (idle_errors < 5 && (vid_de !== 1'b0 || vid_hsync !== !SYNC_ACTIVE_HIGH || vid_vsync !== !SYNC_ACTIVE_HIGH)) begin
          idle_errors++;
          report_error($realtime, "video", $sformatf("output not idle: vid_de %b vid_hsync %b vid_vsync %b",
                       vid_de, vid_hsync, vid_vsync));
        end
      end else if (straiten_tb.dut.pixel_reset === 1'b1) begin
        hold_in_reset();
      end else begin
        if (reset_edges > 0) begin
          reset_release = $realtime;
          notice_due = 1;
        end
        reset_edges = 0;
        follow_raster();
      end
    end
    last_edge = $realtime;
  end

  // Report a stopped pixel clock once per stop, and video that shows no active line
  initial begin
    bit reported;
    bit silent;
    forever begin
      #(1.0e6);
      if (checking && $realtime - last_edge > 1.0e6) begin
        if (!reported) report_error($realtime, "video", "vid_clk has not toggled for 1 us");
        reported = 1;
      end else begin
        reported = 0;
      end
      // The core domain must send its newest notice again after a pixel-domain reset
      if (notice_due && $realtime - reset_release > AFTER_SYNC_PS) begin
        if (cine_sequence.size() > 0 && notice_sequence.size() == 0)
          report_error($realtime, "video", $sformatf("no cine notice taken within %0.0f us of the end of a pixel-domain reset, with %0d publishes before it",
                       AFTER_SYNC_PS / 1.0e6, cine_sequence.size()));
        notice_due = 0;
      end
      if (checking && video_built && $realtime - last_active_line > NO_VIDEO_PS) begin
        if (!silent) report_error($realtime, "video", "no active line for 1 ms");
        silent = 1;
      end else begin
        silent = 0;
      end
    end
  end

  task automatic start_checks();
    checking = 1;
    last_edge = $realtime;
    last_active_line = $realtime;
    window_cycles = 0;
  endtask

  // Wait for whole frames, or for their length when video is not checked
  task automatic wait_frames(int count);
    int target;
    realtime deadline;

    if (!video_built) begin
      #(count * FRAME_PS);
      return;
    end
    target = frames_ended + count;
    deadline = $realtime + (count + 1) * FRAME_PS + NO_VIDEO_PS;
    while (frames_ended < target && $realtime < deadline && !abort_requested) #(1.0e6);
    if (frames_ended < target)
      report_error($realtime, "video", $sformatf("only %0d of %0d video frames ended within %0.0f us",
                   count - (target - frames_ended), count, (count + 1) * FRAME_PS / 1.0e6));
  endtask

  function automatic bit contains(input int values [], input int value);
    foreach (values[i]) if (values[i] == value) return 1;
    return 0;
  endfunction

  // Judge the frame in progress and what the case asked to see
  task automatic finish_checks(bit stopped_early);
    if (!video_built) begin
      report_note($realtime, "video", "raster and pixel checks off (+video_idle), only idle outputs checked");
      return;
    end
    if (frame_open) begin
      end_line();
      end_frame(0);
    end
    if (stopped_early) begin
      report_note($realtime, "video", $sformatf("%0d whole frames checked, the frames and shown sets of video.txt not judged after an early stop",
                  frames_whole));
      return;
    end
    if (frames_whole < frames_required)
      report_error($realtime, "video", $sformatf("%0d whole frames checked, the case expects at least %0d", frames_whole, frames_required));
    foreach (shown_required[i])
      if (!contains(shown_sets, shown_required[i]))
        report_error($realtime, "video", $sformatf("set %0d was never on screen in a whole frame", shown_required[i]));
    foreach (overlay_required[i])
      if (!contains(shown_overlays, overlay_required[i]))
        report_error($realtime, "video", $sformatf("the overlay of PA frame %0d was never on screen in a whole frame", overlay_required[i]));
    report_note($realtime, "video", $sformatf("%0d frames started, %0d whole frames checked, %0d sets and %0d overlays seen on screen",
                frames_started, frames_whole, shown_sets.size(), shown_overlays.size()));
  endtask

  initial begin
    core_settings = RESET_SETTINGS;
    clear_display();
    last_sdram_reset = -1;
    for (int b = 0; b < GREY_BUFFERS; b++) grey_tag[b] = -1;
    for (int b = 0; b < OVERLAY_BUFFERS; b++) overlay_tag[b] = -1;
  end

endmodule
