// Top-level testbench
`timescale 1ps/1ps

module straiten_tb;
  import tb_pkg::*;

  // Board clocks
  wire osc25_clk;
  wire osc27_clk;
  wire usb_clk;
  tb_clock #(.NOMINAL_HZ(25.0e6),  .STREAM(1), .NAME("osc25_clk")) osc25 (.clk(osc25_clk));
  tb_clock #(.NOMINAL_HZ(27.0e6),  .STREAM(2), .NAME("osc27_clk")) osc27 (.clk(osc27_clk));
  tb_clock #(.NOMINAL_HZ(100.0e6), .STREAM(3), .NAME("usb_clk"))   usb_oscillator (.clk(usb_clk));

  bit reset_n;

  // Device pins
  wire        link_clk_p;
  wire [7:0]  link_data_p;
  wire        link_fc_p;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_txe_n;
  wire        usb_rxf_n;
  wire        usb_wr_n;
  wire        usb_rd_n;
  wire        usb_oe_n;
  wire        usb_reset_n;
  wire        usb_wakeup_n;
  wire        vid_clk;
  wire [23:0] vid_rgb;
  wire        vid_hsync;
  wire        vid_vsync;
  wire        vid_de;
  wire        vid_scl;
  wire        vid_sda;
  wire [3:0]  led;

  // Transmitter I2C pull-ups
  pullup (vid_scl);
  pullup (vid_sda);

  straiten_top dut (
    .link_clk_p   (link_clk_p),
    .link_data_p  (link_data_p),
    .link_fc_p    (link_fc_p),
    .osc25_clk    (osc25_clk),
    .osc27_clk    (osc27_clk),
    .reset_n      (reset_n),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_txe_n    (usb_txe_n),
    .usb_rxf_n    (usb_rxf_n),
    .usb_wr_n     (usb_wr_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .usb_reset_n  (usb_reset_n),
    .usb_wakeup_n (usb_wakeup_n),
    .vid_clk      (vid_clk),
    .vid_rgb      (vid_rgb),
    .vid_hsync    (vid_hsync),
    .vid_vsync    (vid_vsync),
    .vid_de       (vid_de),
    .vid_scl      (vid_scl),
    .vid_sda      (vid_sda),
    .led          (led)
  );

  link_model link (
    .link_clk_p  (link_clk_p),
    .link_data_p (link_data_p),
    .link_fc_p   (link_fc_p)
  );

  usb_bridge_model usb (
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_txe_n    (usb_txe_n),
    .usb_rxf_n    (usb_rxf_n),
    .usb_wr_n     (usb_wr_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .usb_reset_n  (usb_reset_n),
    .usb_wakeup_n (usb_wakeup_n)
  );

  wire        write_toggle;
  wire [23:0] write_word;

  // Delay the SDRAM clock and commands by the FPGA output delay, so that read data meet the capture edge as on
  // the board. Write data stay undelayed, which moves them earlier against the SDRAM clock but inside its window.
  localparam int SDRAM_OUTPUT_DELAY_PS = 3500;

  wire        board_sdram_clk;
  wire        board_sdram_cke;
  wire        board_sdram_cs_n;
  wire        board_sdram_ras_n;
  wire        board_sdram_cas_n;
  wire        board_sdram_we_n;
  wire [1:0]  board_sdram_ba;
  wire [12:0] board_sdram_a;
  wire [3:0]  board_sdram_dqm;

  assign #(SDRAM_OUTPUT_DELAY_PS) board_sdram_clk = sdram_clk;
  assign #(SDRAM_OUTPUT_DELAY_PS) {board_sdram_cke, board_sdram_cs_n, board_sdram_ras_n, board_sdram_cas_n,
                                   board_sdram_we_n, board_sdram_ba, board_sdram_a, board_sdram_dqm} =
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  sdram_model sdram (
    .clk          (board_sdram_clk),
    .cke          (board_sdram_cke),
    .cs_n         (board_sdram_cs_n),
    .ras_n        (board_sdram_ras_n),
    .cas_n        (board_sdram_cas_n),
    .we_n         (board_sdram_we_n),
    .ba           (board_sdram_ba),
    .a            (board_sdram_a),
    .dqm          (board_sdram_dqm),
    .dq           (sdram_dq),
    .write_toggle (write_toggle),
    .write_word   (write_word)
  );

  publish_checker publish (
    .sdram_clk    (board_sdram_clk),
    .write_toggle (write_toggle),
    .write_word   (write_word)
  );

  // SDRAM port monitors and the memory traffic summary
  port_monitors ports ();

  // Force a domain reset as the reset controller asserts it, and return once the domain is in reset
  task automatic force_domain_reset(string domain, int ns);
    if (domain == "usb") begin
      force dut.resets.usb_hold = 1'b1;
      wait (dut.usb_reset === 1'b1);
      usb.usb_reset_seen();
      fork
        begin
          #(ns * 1.0e3);
          release dut.resets.usb_hold;
        end
      join_none
    end else begin
      force dut.resets.sdram_hold = 1'b1;
      wait (dut.sdram_reset === 1'b1);
      publish.note_sdram_reset();
      usb.sdram_reset_seen();
      fork
        begin
          #(ns * 1.0e3);
          release dut.resets.sdram_hold;
        end
      join_none
    end
    report_note($realtime, "stimulus", $sformatf("%s-domain reset forced for %0d ns", domain, ns));
  endtask

  video_sink video (
    .vid_clk   (vid_clk),
    .vid_rgb   (vid_rgb),
    .vid_hsync (vid_hsync),
    .vid_vsync (vid_vsync),
    .vid_de    (vid_de)
  );

  // Case settings
  string case_name;
  string case_dir;
  realtime end_wait_ps;
  bit case_finished;
  int total_lines;
  int lines_played;
  int commands_played;

  // Control outputs must never be unknown once reset is released
  bit x_check;
  int unknown_reports;

  function automatic void report_unknown(string levels);
    if (unknown_reports < 20) report_error($realtime, "pins", {"unknown level after reset: ", levels});
    unknown_reports++;
  endfunction

  always @(x_check or link_fc_p or sdram_clk or vid_clk)
    if (x_check && has_unknown({link_fc_p, sdram_clk, vid_clk}))
      report_unknown($sformatf("link_fc_p %b sdram_clk %b vid_clk %b", link_fc_p, sdram_clk, vid_clk));

  always @(x_check or sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm)
    if (x_check && has_unknown({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}))
      report_unknown($sformatf("sdram_cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b a %b dqm %b",
                               sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm));

  always @(x_check or usb_wr_n or usb_rd_n or usb_oe_n or usb_reset_n or usb_wakeup_n)
    if (x_check && has_unknown({usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n}))
      report_unknown($sformatf("usb_wr_n %b rd_n %b oe_n %b reset_n %b wakeup_n %b",
                               usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n));

  always @(x_check or vid_hsync or vid_vsync or vid_de or vid_scl or vid_sda or led)
    if (x_check && has_unknown({vid_hsync, vid_vsync, vid_de, vid_scl, vid_sda, led}))
      report_unknown($sformatf("vid_hsync %b vsync %b de %b scl %b sda %b led %b",
                               vid_hsync, vid_vsync, vid_de, vid_scl, vid_sda, led));

  // Estimate the stimulus length from its commands
  function automatic realtime stimulus_length(string path);
    int fd;
    int value;
    int words;
    int count;
    string text;
    string word;
    realtime length;

    length = 0;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    while ($fgets(text, fd)) begin
      if (text.len() == 0) continue;
      case (text[0])
        "L": begin
          length += LINE_COLUMNS * 25.0e3;
          total_lines++;
        end
        "I": if ($sscanf(text, "I %d", value) == 1) length += value * 25.0e3;
        "T", "S": if ($sscanf(text, "%s %d", word, value) == 2) length += value * 1.0e3;
        "D": if ($sscanf(text, "D %h %h %d", value, words, count) == 3) length += 4.0 * words * count / 100.0e6 * 1.0e12;
        "W": length += 0.2e6;
        "R": length += 0.5e6;
        default: ;
      endcase
    end
    $fclose(fd);
    return length;
  endfunction

  // Turn 1,280 hexadecimal digits into samples, sample 0 in the low byte
  bit [5119:0] samples;

  function automatic bit parse_samples(string text);
    int high;
    int low;
    samples = '0;
    if (text.len() != 2 * LINE_SAMPLES) return 0;
    for (int i = 0; i < LINE_SAMPLES; i++) begin
      high = hex_digit(text[2 * i]);
      low = hex_digit(text[2 * i + 1]);
      if (high < 0 || low < 0) return 0;
      samples[8 * i +: 8] = 8'(16 * high + low);
    end
    return 1;
  endfunction

  // Stop the case at a line that cannot be played
  function automatic void parse_error(int line_number, string text);
    report_error($realtime, "stimulus", $sformatf("stim.txt line %0d cannot be parsed: %s", line_number, text));
    abort_requested = 1;
  endfunction

  // Play stim.txt
  task automatic run_stimulus(string path);
    int fd;
    int line_number;
    int count;
    int progress_step;
    int writes_before_lines;
    int reads_before_lines;
    string text;
    string word;
    string sample_text;
    bit [31:0] address;
    bit [31:0] data;
    bit [31:0] mask;
    bit [31:0] got;
    bit got_valid;
    bit [7:0] line_type;
    bit [7:0] configuration;
    bit [15:0] set_number;
    bit [15:0] index;
    bit [15:0] tag;
    int value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($realtime, "stimulus", {"cannot open ", path});
      abort_requested = 1;
      return;
    end
    progress_step = (total_lines >= 10) ? total_lines / 10 : 1;
    line_number = 0;

    while (!abort_requested && $fgets(text, fd)) begin
      line_number++;
      word = "";
      count = $sscanf(text, "%s", word);
      if (count < 1 || word[0] == "#") continue;
      commands_played++;
      if (word.len() != 1) begin
        parse_error(line_number, text);
        continue;
      end

      case (word[0])

        // Register write
        "W": begin
          if ($sscanf(text, "W %h %h", address, data) != 2 || address > 32'hFFFF) begin
            parse_error(line_number, text);
          end else begin
            link.wait_drained();
            if (address == 32'h0008)
              report_note($realtime, "stimulus", $sformatf("software reset 0x%0h", data));
            usb.register_write(address[15:0], data);
            if (address == 32'h0008 && data[2]) begin
              publish.note_sdram_reset();
              usb.sdram_reset_seen();
            end
          end
        end

        // Register read under mask
        "R": begin
          if ($sscanf(text, "R %h %h %h", address, data, mask) != 3 || address > 32'hFFFF) begin
            parse_error(line_number, text);
          end else begin
            link.wait_drained();
            usb.register_read(address[15:0], got, got_valid);
            if (got_valid && ((got ^ data) & mask) != 0)
              report_error($realtime, "stimulus", $sformatf("register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h (stim.txt line %0d)",
                           address, got, data, mask, line_number));
          end
        end

        // Line
        "L": begin
          if ($sscanf(text, "L %h %h %h %h %h %s", line_type, configuration, set_number, index, tag, sample_text) != 6
              || !parse_samples(sample_text)) begin
            parse_error(line_number, text.substr(0, 40));
          end else begin
            if (lines_played == 0) begin
              measure_waits = 1;
              measure_window = 1;
              writes_before_lines = usb.register_writes;
              reads_before_lines = usb.register_reads;
              report_note($realtime, "stimulus", $sformatf("%0d register writes and %0d reads done before the first line",
                          writes_before_lines, reads_before_lines));
            end
            link.send_line(line_type, configuration, set_number, index, tag, samples);
            lines_played++;
            if (lines_played % progress_step == 0 || lines_played == total_lines)
              report_note($realtime, "stimulus", $sformatf("line %0d of %0d queued (type %0d, set %0d, k %0d)",
                          lines_played, total_lines, line_type, set_number, index));
          end
        end

        // Fault on the next line
        "X": begin
          if ($sscanf(text, "X %s", word) != 1) parse_error(line_number, text);
          else if (word == "crc") link.arm_crc_fault();
          else if (word == "code") link.arm_code_fault();
          else parse_error(line_number, text);
        end

        // Idle columns
        "I": begin
          if ($sscanf(text, "I %d", value) != 1 || value < 0) parse_error(line_number, text);
          else link.send_idle(value);
        end

        // Wait with the link idle
        "T": begin
          if ($sscanf(text, "T %d", value) != 1 || value < 0) begin
            parse_error(line_number, text);
          end else begin
            link.wait_drained();
            #(value * 1.0e3);
          end
        end

        // DMA reads, queued at once
        "D": begin
          if ($sscanf(text, "D %h %h %d %s", address, value, count, word) != 4 || value < 1 || count < 1) begin
            parse_error(line_number, text);
          end else begin
            link.wait_drained();
            usb.dma_read(address, value, count, {case_dir, "/", word});
          end
        end

        // Wait for every host request to be answered
        "Y": begin
          link.wait_drained();
          usb.wait_answers();
        end

        // Forced domain reset
        "Q": begin
          if ($sscanf(text, "Q %s %d", word, value) != 2 || !(word == "usb" || word == "sdram") || value < 1)
            parse_error(line_number, text);
          else
            force_domain_reset(word, value);
        end

        // Stop the forwarded clock
        "S": begin
          if ($sscanf(text, "S %d", value) != 1 || value < 0) parse_error(line_number, text);
          else link.stop_clock(value);
        end

        default: parse_error(line_number, text);
      endcase
    end
    $fclose(fd);
    link.wait_drained();
    measure_window = 0;
    report_note($realtime, "stimulus", $sformatf("stimulus done: %0d commands, %0d lines, %0d register writes, %0d reads",
                commands_played, lines_played, usb.register_writes, usb.register_reads));
  endtask

  // Print the verdict and stop
  task automatic finish_case(string note);
    if (case_finished) return;
    case_finished = 1;

    // Control outputs still unknown at the end
    if (x_check && has_unknown({link_fc_p, sdram_clk, vid_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                sdram_we_n, sdram_ba, sdram_a, sdram_dqm, usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n,
                                usb_wakeup_n, vid_hsync, vid_vsync, vid_de, vid_scl, vid_sda, led}))
      report_error($realtime, "pins", $sformatf("control outputs still unknown at the end: sdram_cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b a %b dqm %b, usb_wr_n %b rd_n %b oe_n %b reset_n %b wakeup_n %b, link_fc_p %b, vid_clk %b hsync %b vsync %b de %b scl %b sda %b, led %b",
                   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
                   usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n, link_fc_p, vid_clk, vid_hsync, vid_vsync,
                   vid_de, vid_scl, vid_sda, led));
    publish.recheck_newest_frame();

    // Read capture calibration of the SDRAM controller
    if (dut.sdram.core.engine.calibration_error !== 1'b0)
      report_error($realtime, "sdram", $sformatf("read capture calibration failed (calibration_error %b, read latency %0d)",
                   dut.sdram.core.engine.calibration_error, dut.sdram.core.engine.read_latency));
    else
      report_note($realtime, "sdram", $sformatf("read capture calibrated, read latency %0d cycles",
                  dut.sdram.core.engine.read_latency));

    ports.summary();
    report_note($realtime, "case", $sformatf("%0d cine publishes, %0d PA headers judged, %0d lines on the link (%0d while link_fc_p was low, %0d dips of link_fc_p under 1 us)",
                publish.cine_published, publish.pa_judged, link.lines_sent, link.lines_sent_while_held, link.flow_control_dips));
    if (note.len() > 0) report_note($realtime, "case", note);
    if (error_count == 0)
      $display("CASE %s PASS at %0.3f us", case_name, $realtime / 1.0e6);
    else
      $display("CASE %s FAIL at %0.3f us: %0d errors, first: %s", case_name, $realtime / 1.0e6, error_count, first_error);
    $finish;
  endtask

  // Case sequence
  initial begin : case_sequence
    realtime length;
    realtime watchdog_ps;
    int reset_ns;
    int x_delay_ns;
    int value;

    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 1000;
    if (!$value$plusargs("xcheck_delay_ns=%d", x_delay_ns)) x_delay_ns = 1000;
    if (!$value$plusargs("end_wait_us=%d", value)) value = 2000;
    end_wait_ps = value * 1.0e6;

    // Watchdog from the stimulus length, with room for the overlay limits
    publish.load_expectations(case_dir);
    usb.required_rate_mb_s = publish.host_rate_floor;
    length = stimulus_length({case_dir, "/stim.txt"});
    if ($value$plusargs("timeout_us=%d", value)) watchdog_ps = value * 1.0e6;
    else watchdog_ps = 2.0 * length + end_wait_ps + 2.0e9 + (publish.overlays_checked ? 3.0 * publish.CONVERSION_LIMIT_PS : 0.0);
    report_note(0, "case", $sformatf("%s from %s: %0d lines, about %0.1f us of stimulus, watchdog at %0.1f us",
                case_name, case_dir, total_lines, length / 1.0e6, watchdog_ps / 1.0e6));
    fork
      begin
        #(watchdog_ps);
        report_error($realtime, "case", "watchdog expired");
        finish_case("");
      end
    join_none

    // Board reset
    reset_n = 0;
    #(reset_ns * 1.0e3);
    reset_n = 1;
    report_note($realtime, "case", "reset_n released");
    #(x_delay_ns * 1.0e3);
    x_check = 1;
    sdram.checking = 1;
    video.start_checks();

    // Stimulus, then the publishes still to come
    run_stimulus({case_dir, "/stim.txt"});
    length = $realtime + end_wait_ps;
    while (!abort_requested && (!publish.done() || !usb.idle()) && ($realtime < length || publish.overlay_waiting()))
      #(1.0e6);
    if (!abort_requested && publish.never_after_last()) begin
      report_note($realtime, "case", "waiting the full end time, since a never-published set may follow the last frame");
      while (!abort_requested && $realtime < length) #(1.0e6);
    end
    if (!abort_requested && publish.cine_sets.size() > 0)
      report_error($realtime, "case", $sformatf("set %0d not published within %0.0f us of the end of the stimulus (%0d cine publishes missing)",
                   publish.cine_sets[0], end_wait_ps / 1.0e6, publish.cine_sets.size()));
    if (!abort_requested && !usb.idle())
      report_error($realtime, "case", "host requests still unanswered at the end of the case");
    if (!abort_requested) publish.report_missing_overlays();
    if (!abort_requested && publish.pa_frames.size() > 0)
      report_error($realtime, "case", $sformatf("raw header of PA frame %0d not written within %0.0f us of the end of the stimulus (%0d missing)",
                   publish.pa_frames[0], end_wait_ps / 1.0e6, publish.pa_frames.size()));
    finish_case("");
  end

  // Short runs stop early and judge only the checks made so far
  initial begin : early_stop
    int value;
    if ($value$plusargs("stop_after_us=%d", value)) begin
      #(value * 1.0e6);
      finish_case($sformatf("stopped after %0d us, expected publishes not judged", value));
    end
  end

  // Stop at the error limit
  initial begin : error_limit
    wait (abort_requested);
    finish_case($sformatf("stopped at %0d errors", error_count));
  end

endmodule
