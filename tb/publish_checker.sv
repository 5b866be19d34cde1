// Slot publish checker
`timescale 1ps/1ps

module publish_checker #(
  parameter int MISMATCH_REPORTS = 8,
  parameter int STALE_EDGES = 256
) (
  input wire        sdram_clk,
  input wire        write_toggle,
  input wire [23:0] write_word
);
  import tb_pkg::*;

  localparam int HEADER_SLOTS = HEADER_BYTES / 32;
  localparam int HEADER_FIRST_WORD = HEADER_BASE / 4;

  // Expected cine publishes, never-published sets and PA headers
  int cine_sets [$];
  string cine_files [$];
  bit [13:0] cine_fields [$];
  int last_cine_slot = -1;
  int last_cine_set;
  string last_cine_file;
  int never_sets [$];
  int pa_frames [$];
  bit pa_good [$];
  string pa_files [$];
  string case_dir;
  int last_expected_set;

  // Expected overlays, in order; a "may" overlay can be skipped for a newer frame
  localparam real CONVERSION_LIMIT_PS = 5.0e9;
  localparam real NEWEST_MARGIN_PS = 50.0e6;
  int overlay_frames [$];
  string overlay_files [$];
  bit overlay_must [$];
  bit overlay_restart [$];
  bit overlay_late_reported [$];
  bit overlays_checked;
  int overlay_published;
  int overlay_sequence;
  realtime raw_good_time [65536];
  bit raw_good_seen [65536];
  int newest_raw_good;
  realtime newest_raw_time;
  realtime sdram_reset_times [$];

  // Conversion in progress, from its open header to its good header
  int converting_buffer;
  int converting_frame;
  bit converting_first_write;
  bit converting_hit_by_reset;
  bit converting_restarted;
  int conversions_restarted;
  int newer_during_conversion;
  int busy_publishes;
  int overlay_write_reports;
  bit overlay_word_written [CINE_SLOT_BYTES / 4];
  int overlay_words_written;

  // Overlay buffer of the newest good overlay header, which video holds or is about to
  int held_overlay = -1;
  int held_overlay_frame;
  bit held_overlay_reported;
  realtime core_reset_time = -1.0;

  // Memory traffic floors: bytes per port and the host's rate
  longint port_minimum [6];
  int port_wait_bound [6];
  real host_rate_floor;

  // Header words written since the header was last judged
  bit [7:0] header_written [HEADER_SLOTS];
  int pending_header;
  int idle_edges;

  // Results
  int cine_published;
  realtime frame_limit = FRAME_IN_MEMORY_LIMIT_PS;
  int pa_judged;
  int headers_seen;
  bit [7:0] frame_bytes [0:CINE_SLOT_BYTES - 1];

  function automatic string status_name(bit [7:0] status);
    case (status)
      0: return "open";
      1: return "good";
      2: return "bad";
      default: return "invalid";
    endcase
  endfunction

  function automatic bit is_never(int set_number);
    foreach (never_sets[i]) if (never_sets[i] == set_number) return 1;
    return 0;
  endfunction

  function automatic bit done();
    foreach (overlay_must[i]) if (overlay_must[i]) return 0;
    return cine_sets.size() == 0 && pa_frames.size() == 0;
  endfunction

  // Latest time for a must overlay: two conversion limits after its raw publish, one more per SDRAM-domain reset since
  function automatic realtime overlay_deadline(int frame);
    realtime deadline;
    if (!raw_good_seen[16'(frame)]) return -1.0;
    deadline = raw_good_time[16'(frame)] + 2.0 * CONVERSION_LIMIT_PS;
    foreach (sdram_reset_times[i]) if (sdram_reset_times[i] >= raw_good_time[16'(frame)]) deadline += CONVERSION_LIMIT_PS;
    return deadline;
  endfunction

  // Whether a must overlay can still arrive in time
  function automatic bit overlay_waiting();
    foreach (overlay_must[i])
      if (overlay_must[i] && !overlay_late_reported[i] && $realtime < overlay_deadline(overlay_frames[i]))
        return 1;
    return 0;
  endfunction

  // Report the must overlays still missing at the end, other than those already reported late
  function automatic void report_missing_overlays();
    if (newer_during_conversion < busy_publishes)
      report_error($realtime, "publish", $sformatf("%0d raw publishes came during a conversion, the case needs at least %0d",
                   newer_during_conversion, busy_publishes));
    foreach (overlay_must[i])
      if (overlay_must[i] && !overlay_late_reported[i])
        report_error($realtime, "publish", $sformatf("overlay of PA frame %0d never published%s", overlay_frames[i],
                     raw_good_seen[16'(overlay_frames[i])] ? "" : ", and its raw slot was never published good"));
  endfunction

  // Report a must overlay that has not arrived by its deadline, once
  function automatic void check_overlay_deadlines();
    realtime deadline;
    foreach (overlay_must[i]) begin
      if (!overlay_must[i] || overlay_late_reported[i]) continue;
      deadline = overlay_deadline(overlay_frames[i]);
      if (deadline >= 0 && $realtime > deadline) begin
        overlay_late_reported[i] = 1;
        report_error($realtime, "publish", $sformatf("overlay of PA frame %0d not published by %0.1f us, %0.0f us after its raw publish",
                     overlay_frames[i], deadline / 1.0e6, (deadline - raw_good_time[16'(overlay_frames[i])]) / 1.0e6));
      end
    end
  endfunction

  // A core-domain reset loses the conversion in progress
  function automatic void note_core_reset();
    core_reset_time = $realtime;
    if (converting_buffer >= 0)
      report_note($realtime, "publish", $sformatf("core-domain reset during the conversion of PA frame %0d into overlay buffer %0d",
                  converting_frame, converting_buffer));
    converting_buffer = -1;
    converting_hit_by_reset = 0;
    converting_restarted = 0;
  endfunction

  // An SDRAM-domain reset, from the stimulus
  function automatic void note_sdram_reset();
    sdram_reset_times.push_back($realtime);
    if (converting_buffer >= 0) begin
      converting_hit_by_reset = 1;
      report_note($realtime, "publish", $sformatf("SDRAM-domain reset during the conversion of PA frame %0d into overlay buffer %0d",
                  converting_frame, converting_buffer));
    end
  endfunction

  // Whether a never-published set comes after the last expected frame
  function automatic bit never_after_last();
    foreach (never_sets[i]) if (never_sets[i] > last_expected_set) return 1;
    return 0;
  endfunction

  function automatic string resolve(string file);
    if (file.len() > 0 && file[0] == "/") return file;
    return {case_dir, "/", file};
  endfunction

  // Read the expected-results file
  task automatic load_expectations(string directory);
    int fd;
    int line_number;
    int count;
    int number;
    string text;
    string kind;
    string word;
    string file;
    int angles;
    int lines;
    int configuration;

    case_dir = directory;
    fd = $fopen({directory, "/expect.txt"}, "r");
    if (fd == 0) begin
      report_error($realtime, "publish", {"cannot open ", directory, "/expect.txt"});
      abort_requested = 1;
      return;
    end
    line_number = 0;
    while ($fgets(text, fd)) begin
      line_number++;
      kind = "";
      count = $sscanf(text, "%s", kind);
      if (count < 1 || kind[0] == "#") continue;
      if (kind == "F") begin
        count = $sscanf(text, "F %h %s %h %h %h", number, file, angles, lines, configuration);
        if (count != 2 && count != 5) report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
        cine_sets.push_back(number);
        cine_files.push_back(file);
        cine_fields.push_back(count == 5 ? {1'b1, configuration[0], lines[7:0], angles[3:0]} : 14'd0);
        if (number > last_expected_set) last_expected_set = number;
      end else if (kind == "N") begin
        count = $sscanf(text, "N %h", number);
        if (count != 1) report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
        never_sets.push_back(number);
      end else if (kind == "P") begin
        file = "";
        count = $sscanf(text, "P %h %s %s", number, word, file);
        if (count < 2 || !(word == "good" || word == "bad") || (word == "good" && count != 3))
          report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
        pa_frames.push_back(number);
        pa_good.push_back(word == "good");
        pa_files.push_back(file);
      end else if (kind == "O") begin
        string rule;
        string restart;
        restart = "";
        if (word_count(text) == 5) count = $sscanf(text, "O %h %s %s %s", number, file, rule, restart);
        else count = $sscanf(text, "O %h %s %s", number, file, rule);
        if (count < 3 || !(rule == "must" || rule == "may") || (count == 4 && restart != "restart"))
          report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
        overlay_frames.push_back(number);
        overlay_files.push_back(file);
        overlay_must.push_back(rule == "must");
        overlay_restart.push_back(count == 4);
        overlay_late_reported.push_back(0);
        overlays_checked = 1;
      end else if (kind == "B") begin
        int port;
        longint bytes;
        count = $sscanf(text, "B %d %d", port, bytes);
        if (count != 2 || port < 0 || port > 5)
          report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
        else
          port_minimum[port] = bytes;
      end else if (kind == "W") begin
        int port;
        int cycles;
        count = $sscanf(text, "W %d %d", port, cycles);
        if (count != 2 || port < 0 || port > 5 || cycles <= 0)
          report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
        else
          port_wait_bound[port] = cycles;
      end else if (kind == "C") begin
        count = $sscanf(text, "C %d", busy_publishes);
        if (count != 1)
          report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
      end else if (kind == "H") begin
        count = $sscanf(text, "H %f", host_rate_floor);
        if (count != 1 || host_rate_floor <= 0)
          report_error($realtime, "publish", $sformatf("expect.txt line %0d: cannot parse '%s'", line_number, text));
      end else begin
        report_error($realtime, "publish", $sformatf("expect.txt line %0d: unknown entry '%s'", line_number, kind));
      end
    end
    $fclose(fd);
    report_note($realtime, "publish", $sformatf("expecting %0d cine publishes, %0d PA headers, %0d sets never published, %0d overlays%s",
                cine_sets.size(), pa_frames.size(), never_sets.size(), overlay_frames.size(),
                overlays_checked ? "" : " (overlay headers only logged)"));
  endtask

  // Read a frame file of one hexadecimal byte a line
  task automatic read_frame(string file, int length, output bit ok);
    int fd;
    int count;
    int value;
    int index;

    ok = 0;
    fd = $fopen(resolve(file), "r");
    if (fd == 0) begin
      report_error($realtime, "publish", {"cannot open frame file ", resolve(file)});
      return;
    end
    index = 0;
    while (index <= length) begin
      count = $fscanf(fd, "%h", value);
      if (count != 1) break;
      if (index < length) frame_bytes[index] = value[7:0];
      index++;
    end
    $fclose(fd);
    if (index > length) begin
      report_error($realtime, "publish", $sformatf("frame file %s holds more than %0d bytes", resolve(file), length));
      return;
    end
    if (index < length) begin
      report_error($realtime, "publish", $sformatf("frame file %s holds %0d bytes, expected %0d", resolve(file), index, length));
      return;
    end
    ok = 1;
  endtask

  function automatic bit [7:0] memory_byte(int unsigned byte_address);
    bit [31:0] word;
    word = sdram.peek(byte_address[25:2]);
    return word[8 * byte_address[1:0] +: 8];
  endfunction

  // Check again at the end that the newest published frame, the one video holds, was never written over
  task automatic recheck_newest_frame();
    bit ok;

    if (last_cine_slot < 0) return;
    read_frame(last_cine_file, CINE_SLOT_BYTES, ok);
    if (!ok) return;
    compare_slot($sformatf("newest published set %0d, still in cine slot %0d at the end", last_cine_set, last_cine_slot),
                 last_cine_slot * CINE_SLOT_BYTES, CINE_SLOT_BYTES, 1);
    report_note($realtime, "publish", $sformatf("newest published set %0d checked again in cine slot %0d",
                last_cine_set, last_cine_slot));
  endtask

  // Compare a slot with the expected bytes; cine slots report pixels
  task automatic compare_slot(string what, int unsigned base, int length, bit cine);
    int mismatches;
    bit [7:0] got;

    mismatches = 0;
    for (int i = 0; i < length; i++) begin
      got = memory_byte(base + i);
      if (got != frame_bytes[i]) begin
        mismatches++;
        if (mismatches <= MISMATCH_REPORTS) begin
          if (cine)
            report_error($realtime, "publish", $sformatf("%s: pixel x %0d z %0d got 0x%02h expected 0x%02h",
                         what, i % GRID_COLUMNS, i / GRID_COLUMNS, got, frame_bytes[i]));
          else
            report_error($realtime, "publish", $sformatf("%s: line %0d sample %0d got 0x%02h expected 0x%02h",
                         what, i / LINE_SAMPLES, i % LINE_SAMPLES, got, frame_bytes[i]));
        end
      end
    end
    if (mismatches > 0)
      report_error($realtime, "publish", $sformatf("%s: %0d of %0d bytes differ", what, mismatches, length));
    else
      report_note($realtime, "publish", $sformatf("%s: all %0d bytes match", what, length));
  endtask

  // Open and good overlay headers
  task automatic judge_overlay(int buffer, bit [7:0] status, int number, bit [31:0] header_sequence);
    string file;
    bit ok;
    bit restart_expected;
    int found;

    // Open: a conversion starts or restarts
    if (status == 0) begin
      if (!raw_good_seen[16'(number)])
        report_error($realtime, "publish", $sformatf("overlay buffer %0d opened for PA frame %0d, whose raw slot was never published good",
                     buffer, number));
      else if (core_reset_time >= 0.0 && raw_good_time[16'(number)] < core_reset_time)
        report_error($realtime, "publish", $sformatf("overlay buffer %0d opened for PA frame %0d, whose raw publish came before the core-domain reset at %0.1f us",
                     buffer, number, core_reset_time / 1.0e6));
      if (converting_buffer >= 0 && converting_frame == number && converting_hit_by_reset) begin
        if (buffer != converting_buffer)
          report_error($realtime, "publish", $sformatf("conversion of PA frame %0d restarted in overlay buffer %0d, not in buffer %0d",
                       number, buffer, converting_buffer));
        converting_restarted = 1;
        converting_hit_by_reset = 0;
        conversions_restarted++;
        report_note($realtime, "publish", $sformatf("conversion of PA frame %0d restarted", number));
      end else begin
        if (converting_buffer >= 0)
          report_error($realtime, "publish", $sformatf("conversion of PA frame %0d in overlay buffer %0d abandoned for PA frame %0d",
                       converting_frame, converting_buffer, number));
        if (newest_raw_good > number && $realtime - newest_raw_time > NEWEST_MARGIN_PS)
          report_error($realtime, "publish", $sformatf("conversion of PA frame %0d starts although PA frame %0d was published %0.1f us before",
                       number, newest_raw_good, ($realtime - newest_raw_time) / 1.0e6));
        converting_restarted = 0;
        converting_hit_by_reset = 0;
      end
      converting_buffer = buffer;
      converting_frame = number;
      converting_first_write = 1;
      foreach (overlay_word_written[i]) overlay_word_written[i] = 0;
      overlay_words_written = 0;
      return;
    end

    // Bad: only logged
    if (status != 1) return;

    // Good: the overlay is published
    overlay_published++;
    if (converting_buffer != buffer || converting_frame != number)
      report_error($realtime, "publish", $sformatf("overlay buffer %0d published for PA frame %0d without an open header first",
                   buffer, number));
    if (converting_hit_by_reset)
      report_error($realtime, "publish", $sformatf("overlay of PA frame %0d published although an SDRAM-domain reset hit its conversion and it did not restart",
                   number));
    if (overlay_words_written != CINE_SLOT_BYTES / 4)
      report_error($realtime, "publish", $sformatf("overlay of PA frame %0d published after %0d of its %0d words were written",
                   number, overlay_words_written, CINE_SLOT_BYTES / 4));
    if (header_sequence != overlay_sequence + 1)
      report_error($realtime, "publish", $sformatf("overlay of PA frame %0d has sequence %0d, expected %0d", number, header_sequence,
                   overlay_sequence + 1));
    overlay_sequence = header_sequence;
    restart_expected = 0;
    found = -1;
    foreach (overlay_frames[i]) if (found < 0 && overlay_frames[i] == number) found = i;
    if (found < 0) begin
      report_error($realtime, "publish", $sformatf("unexpected overlay of PA frame %0d in buffer %0d", number, buffer));
    end else begin
      for (int i = 0; i < found; i++) begin
        if (overlay_must[0])
          report_error($realtime, "publish", $sformatf("overlay of PA frame %0d skipped, it must be published before PA frame %0d",
                       overlay_frames[0], number));
        else
          report_note($realtime, "publish", $sformatf("overlay of PA frame %0d skipped for a newer frame", overlay_frames[0]));
        void'(overlay_frames.pop_front());
        void'(overlay_files.pop_front());
        void'(overlay_must.pop_front());
        void'(overlay_restart.pop_front());
        void'(overlay_late_reported.pop_front());
      end
      file = overlay_files.pop_front();
      restart_expected = overlay_restart.pop_front();
      void'(overlay_frames.pop_front());
      void'(overlay_must.pop_front());
      void'(overlay_late_reported.pop_front());
      if (restart_expected && !converting_restarted)
        report_error($realtime, "publish", $sformatf("overlay of PA frame %0d was expected to restart after an SDRAM-domain reset, but no reset fell inside its conversion",
                     number));
      if (raw_good_seen[16'(number)])
        report_note($realtime, "publish", $sformatf("overlay of PA frame %0d published %0.1f us after its raw publish", number,
                    ($realtime - raw_good_time[16'(number)]) / 1.0e6));
      read_frame(file, CINE_SLOT_BYTES, ok);
      if (ok) compare_slot($sformatf("overlay of PA frame %0d in buffer %0d", number, buffer),
                           OVERLAY_BASE + buffer * CINE_SLOT_BYTES, CINE_SLOT_BYTES, 1);
    end
    converting_buffer = -1;
    converting_restarted = 0;
  endtask

  // A conversion writes only into its own buffer, from row 0 on
  function automatic void check_overlay_write(int unsigned word);
    int buffer;
    int offset;
    buffer = (word - OVERLAY_BASE / 4) / (CINE_SLOT_BYTES / 4);
    offset = 4 * ((word - OVERLAY_BASE / 4) % (CINE_SLOT_BYTES / 4));
    if (converting_buffer < 0 || buffer != converting_buffer) begin
      if (overlay_write_reports < 8)
        report_error($realtime, "publish", $sformatf("write into overlay buffer %0d at row %0d outside a conversion into it",
                     buffer, offset / GRID_COLUMNS));
      overlay_write_reports++;
    end else begin
      if (converting_first_write && offset >= GRID_COLUMNS)
        report_error($realtime, "publish", $sformatf("conversion of PA frame %0d starts writing at row %0d, not row 0",
                     converting_frame, offset / GRID_COLUMNS));
      converting_first_write = 0;
      if (!overlay_word_written[offset / 4]) overlay_words_written++;
      overlay_word_written[offset / 4] = 1;
    end
  endfunction

  // Judge a header once it has been written
  task automatic judge_header(int slot);
    bit [31:0] words [8];
    bit [7:0] status;
    bit [7:0] kind;
    int expected_kind;
    int number;
    int index;
    string name;
    string file;
    bit ok;
    bit [13:0] fields;

    for (int i = 0; i < 8; i++) words[i] = sdram.peek(HEADER_FIRST_WORD + 8 * slot + i);
    header_written[slot] = 0;
    headers_seen++;
    status = words[0][7:0];
    kind = words[0][15:8];
    number = words[1];

    // Header fields
    if (slot < CINE_SLOTS) begin
      expected_kind = 1;
      index = slot;
      name = $sformatf("cine slot %0d", index);
    end else if (slot < FIRST_OVERLAY_HEADER) begin
      expected_kind = 2;
      index = slot - FIRST_RAW_HEADER;
      name = $sformatf("raw slot %0d", index);
    end else begin
      expected_kind = 3;
      index = slot - FIRST_OVERLAY_HEADER;
      name = $sformatf("overlay buffer %0d", index);
    end
    if (slot >= FIRST_OVERLAY_HEADER + 3)
      report_error($realtime, "publish", $sformatf("header %0d written, beyond the last overlay buffer", slot));
    if (kind != expected_kind)
      report_error($realtime, "publish", $sformatf("%s header has type %0d", name, kind));
    if (words[4] != 0 || words[5] != 0 || words[6] != 0 || words[7] != 0)
      report_error($realtime, "publish", $sformatf("%s header words 4 to 7 are %h %h %h %h, not zero",
                   name, words[4], words[5], words[6], words[7]));
    if (status > 2)
      report_error($realtime, "publish", $sformatf("%s header has status %0d", name, status));

    report_note($realtime, "publish", $sformatf("%s header: status %s, number %0d, N %0d, configuration %0d, U %0d, sequence %0d",
                name, status_name(status), number, words[2][3:0], words[2][8], words[2][23:16], words[3]));

    // Opening the slot that holds the newest published frame would write over the frame video shows
    if (expected_kind == 1 && status == 0 && index == last_cine_slot)
      report_error($realtime, "publish", $sformatf("%s is opened for set %0d while it holds set %0d, the newest published frame",
                   name, number, last_cine_set));

    // Cine publish
    if (expected_kind == 1 && status == 1) begin
      cine_published++;
      if (is_never(number))
        report_error($realtime, "publish", $sformatf("set %0d is published, but it must never be", number));
      if (cine_sets.size() == 0) begin
        report_error($realtime, "publish", $sformatf("unexpected publish of set %0d in %s", number, name));
      end else begin
        file = cine_files.pop_front();
        fields = cine_fields.pop_front();
        if (fields[13] && (words[2][3:0] != fields[3:0] || words[2][23:16] != fields[11:4] || words[2][8] != fields[12]))
          report_error($realtime, "publish", $sformatf("%s header says N %0d, U %0d, configuration %0d, expected N %0d, U %0d, configuration %0d",
                       name, words[2][3:0], words[2][23:16], words[2][8], fields[3:0], fields[11:4], fields[12]));
        if (number >= 0 && number < SET_NUMBERS && set_last_line_end[number] > 0) begin
          realtime latency;
          latency = $realtime - set_last_line_end[number];
          report_note($realtime, "publish", $sformatf("set %0d in memory %0.1f us after its last line", number, latency / 1.0e6));
          if (latency > frame_limit)
            report_error($realtime, "publish", $sformatf("set %0d reached memory %0.1f us after its last line, beyond %0.0f us",
                         number, latency / 1.0e6, frame_limit / 1.0e6));
        end
        if (cine_sets[0] != number)
          report_error($realtime, "publish", $sformatf("publish of set %0d in %s, expected set %0d", number, name, cine_sets[0]));
        void'(cine_sets.pop_front());
        read_frame(file, CINE_SLOT_BYTES, ok);
        if (ok) compare_slot($sformatf("set %0d in %s", number, name), index * CINE_SLOT_BYTES, CINE_SLOT_BYTES, 1);
        last_cine_slot = index;
        last_cine_set = number;
        last_cine_file = file;
      end
    end

    // Overlay publish, in every case
    if (expected_kind == 3 && status == 1) begin
      held_overlay = index;
      held_overlay_frame = number;
      held_overlay_reported = 0;
    end

    // Skip the bad marks written to every header after a board reset, which carry number and sequence zero
    if (status == 2 && number == 0 && words[3] == 0)
      return;

    // Overlay header
    if (expected_kind == 3 && overlays_checked) judge_overlay(index, status, number, words[3]);

    // Raw PA header with a final status
    if (expected_kind == 2 && (status == 1 || status == 2)) begin
      pa_judged++;
      if (pa_frames.size() == 0) begin
        report_error($realtime, "publish", $sformatf("unexpected raw header for PA frame %0d in %s", number, name));
      end else begin
        file = pa_files.pop_front();
        if (pa_frames[0] != number)
          report_error($realtime, "publish", $sformatf("raw header for PA frame %0d in %s, expected frame %0d",
                       number, name, pa_frames[0]));
        if (pa_good[0] != (status == 1))
          report_error($realtime, "publish", $sformatf("PA frame %0d in %s is %s, expected %s", number, name,
                       status_name(status), status_name(pa_good[0] ? 8'd1 : 8'd2)));
        void'(pa_frames.pop_front());
        if (status == 1) begin
          raw_good_time[16'(number)] = $realtime;
          raw_good_seen[16'(number)] = 1;
          if (converting_buffer >= 0 && number > converting_frame) newer_during_conversion++;
          if (number > newest_raw_good) begin
            newest_raw_good = number;
            newest_raw_time = $realtime;
          end
        end
        if (pa_good.pop_front() && status == 1) begin
          read_frame(file, RAW_SLOT_BYTES, ok);
          if (ok) compare_slot($sformatf("PA frame %0d in %s", number, name), RAW_BASE + index * RAW_SLOT_BYTES, RAW_SLOT_BYTES, 0);
        end
      end
    end
  endtask

  // Report the first write into the overlay buffer that holds the newest published overlay
  function automatic void check_held_overlay(int unsigned word);
    int buffer;
    bit header;
    buffer = -1;
    header = 0;
    if (word >= OVERLAY_BASE / 4 && word < OVERLAY_BASE / 4 + OVERLAY_BUFFERS * CINE_SLOT_BYTES / 4) begin
      buffer = (word - OVERLAY_BASE / 4) / (CINE_SLOT_BYTES / 4);
    end else if (word >= HEADER_FIRST_WORD + 8 * FIRST_OVERLAY_HEADER && word < HEADER_FIRST_WORD + 8 * (FIRST_OVERLAY_HEADER + OVERLAY_BUFFERS)) begin
      buffer = (word - HEADER_FIRST_WORD) / 8 - FIRST_OVERLAY_HEADER;
      header = 1;
    end
    if (buffer < 0 || buffer != held_overlay || held_overlay_reported) return;
    held_overlay_reported = 1;
    report_error($realtime, "publish", $sformatf("%s of overlay buffer %0d written while it holds the newest published overlay, of PA frame %0d",
                 header ? "header" : "data", buffer, held_overlay_frame));
  endfunction

  // Collect header writes, judge a header once all eight words are in
  always @(write_toggle) begin
    int slot;
    check_held_overlay(write_word);
    if (overlays_checked && write_word >= OVERLAY_BASE / 4 && write_word < OVERLAY_BASE / 4 + OVERLAY_BUFFERS * CINE_SLOT_BYTES / 4)
      check_overlay_write(write_word);
    if (write_word >= HEADER_FIRST_WORD && write_word < HEADER_FIRST_WORD + HEADER_BYTES / 4) begin
      slot = (write_word - HEADER_FIRST_WORD) / 8;
      if (pending_header >= 0 && pending_header != slot) judge_header(pending_header);
      header_written[slot][(write_word - HEADER_FIRST_WORD) % 8] = 1;
      pending_header = slot;
      idle_edges = 0;
      if (header_written[slot] == 8'hFF) begin
        judge_header(slot);
        pending_header = -1;
      end
    end
  end

  // Judge a partly written header once writes to it stop
  always @(posedge sdram_clk) begin
    if (overlays_checked && overlay_frames.size() > 0) check_overlay_deadlines();
    if (pending_header >= 0) begin
      idle_edges++;
      if (idle_edges > STALE_EDGES) begin
        report_note($realtime, "publish", $sformatf("header %0d judged after a partial write (words %b)",
                    pending_header, header_written[pending_header]));
        judge_header(pending_header);
        pending_header = -1;
      end
    end
  end

  // Take a lower frame-in-memory limit only to see the check fail
  initial begin
    int limit_us;
    if ($value$plusargs("frame_limit_us=%d", limit_us)) frame_limit = limit_us * 1.0e6;
  end

  initial begin
    pending_header = -1;
    last_expected_set = -1;
    newest_raw_good = -1;
    converting_buffer = -1;
    foreach (port_minimum[p]) port_minimum[p] = -1;
    foreach (port_wait_bound[p]) port_wait_bound[p] = -1;
  end

endmodule
