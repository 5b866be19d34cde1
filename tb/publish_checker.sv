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

  // Header words written since the header was last judged
  bit [7:0] header_written [HEADER_SLOTS];
  int pending_header;
  int idle_edges;

  // Results
  int cine_published;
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
    return cine_sets.size() == 0 && pa_frames.size() == 0;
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
      end else begin
        report_error($realtime, "publish", $sformatf("expect.txt line %0d: unknown entry '%s'", line_number, kind));
      end
    end
    $fclose(fd);
    report_note($realtime, "publish", $sformatf("expecting %0d cine publishes, %0d PA headers, %0d sets never published",
                cine_sets.size(), pa_frames.size(), never_sets.size()));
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
        if (set_last_line_end.exists(number)) begin
          realtime latency;
          latency = $realtime - set_last_line_end[number];
          report_note($realtime, "publish", $sformatf("set %0d in memory %0.1f us after its last line", number, latency / 1.0e6));
          if (latency > FRAME_IN_MEMORY_LIMIT_PS)
            report_error($realtime, "publish", $sformatf("set %0d reached memory %0.1f us after its last line, beyond %0.0f us",
                         number, latency / 1.0e6, FRAME_IN_MEMORY_LIMIT_PS / 1.0e6));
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

    // Skip the bad marks written to every header after a board reset, which carry number and sequence zero
    if (status == 2 && number == 0 && words[3] == 0)
      return;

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
        if (pa_good.pop_front() && status == 1) begin
          read_frame(file, RAW_SLOT_BYTES, ok);
          if (ok) compare_slot($sformatf("PA frame %0d in %s", number, name), RAW_BASE + index * RAW_SLOT_BYTES, RAW_SLOT_BYTES, 0);
        end
      end
    end
  endtask

  // Collect header writes, judge a header once all eight words are in
  always @(write_toggle) begin
    int slot;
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

  initial begin
    pending_header = -1;
    last_expected_set = -1;
  end

endmodule
