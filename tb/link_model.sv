// Beamformer link model
`timescale 1ps/1ps

module link_model #(
  parameter real OFFSET_PPM_LIMIT = 100.0,
  parameter real WANDER_PPM = 20.0,
  parameter int unsigned STREAM = 4
) (
  output bit       link_clk_p,
  output bit [7:0] link_data_p,
  input  wire      link_fc_p
);
  import tb_pkg::*;

  localparam real UNIT_INTERVAL_PS = 2500.0;
  localparam int RING = 64;
  localparam int LEAD_UNITS = 24;
  localparam int QUEUE_LIMIT = 256;
  // A column takes ten unit intervals on the wire
  localparam real LINE_END_LEAD_PS = 10.0 * UNIT_INTERVAL_PS;
  localparam int CODE_FAULT_COLUMN = 42;
  localparam int CODE_FAULT_LANE = 3;
  // Beyond the deskew limit of 24 link_clk cycles, which is 9.6 symbol times
  localparam int SKEW_FAULT_SYMBOLS = 16;
  localparam int LANE_RING = 1024;
  // Fault fields of a queued column, one bit a lane
  localparam int INVALID_FIELD = 0;
  localparam int DISPARITY_FIELD = 8;
  localparam int SLIP_FIELD = 16;
  localparam int LATE_FIELD = 24;
  // Lane skew, jitter, capture window and edge drift move a bit at most 2.6 unit intervals ahead of its start
  localparam real START_DECISION_LEAD_PS = 10.0 * UNIT_INTERVAL_PS;
  localparam real DRIFT_LIMIT_PS = 5000.0;
  localparam real CAPTURE_WINDOW_LIMIT_PS = 1500.0;

  // Run settings
  int unsigned run_seed;
  real offset_ppm;
  real wander_period_ps;
  real wander_phase;
  real wander_ppm;
  real lane_skew_ps [8];
  real jitter_ps;
  realtime training_ps;

  // Columns waiting for the wire: late, slip, disparity and invalid lanes, control lanes, bytes
  bit [103:0] columns [$];
  int queued_columns;

  // Bit timeline shared by the clock and lane drivers
  realtime unit_start [RING];
  realtime unit_length [RING];
  bit [7:0] unit_bits [RING];
  longint units_written;
  longint units_clocked;

  // Clock stop handshake
  bit stop_pending;
  realtime stop_length_ps;
  realtime resume_time;
  int stops_done;

  // Bits of every lane waiting for the bit timeline, so that one lane can run behind the others
  bit lane_ring [8][LANE_RING];
  int lane_head [8];
  int lane_tail [8];
  int lane_lag [8];
  bit lane_last_bit [8];

  // Fault armed for the next line
  string line_fault;
  int line_fault_columns;
  bit skip_next_idle;

  // Counters
  int lines_queued;
  int lines_sent;
  int lines_sent_while_held;
  bit first_line_queued;
  realtime last_line_start;

  // Edge drift of every lane against the forwarded clock, ramped in once the link is first up
  real drift_ps;
  real drift_ramp_ps;
  string drift_signs;
  real drift_sign [8];
  bit drift_from_plusargs;
  bit drift_running;
  realtime drift_start;
  int drift_downs;

  // Capture window, made by landing each data edge on either side of it
  real capture_window_ps;
  bit eye_from_plusargs;

  // Flow control: lines still allowed since link_fc_p last fell, and lines held back
  bit ignore_flow_control;
  int lines_allowed;
  int lines_held_back;
  realtime longest_hold_ps;

  function automatic real lane_drift(int lane, realtime at);
    real fraction;
    if (!drift_running || at <= drift_start) return 0.0;
    fraction = (drift_ramp_ps > 0.0) ? (at - drift_start) / drift_ramp_ps : 1.0;
    if (fraction > 1.0) fraction = 1.0;
    return drift_sign[lane] * drift_ps * fraction;
  endfunction

  function automatic bit drift_signs_valid(string signs);
    if (signs.len() != 8) return 0;
    for (int lane = 0; lane < 8; lane++)
      if (signs[lane] != "+" && signs[lane] != "-" && signs[lane] != "0") return 0;
    return 1;
  endfunction

  function automatic real unit_interval(realtime now);
    real ppm;
    ppm = offset_ppm + wander_ppm * triangle(now, wander_period_ps, wander_phase);
    return UNIT_INTERVAL_PS / (1.0 + ppm * 1.0e-6);
  endfunction

  // Draw the run settings
  initial begin
    int unsigned state;
    int skew_limit_ui;
    real skew_fraction;
    real jitter_ui;
    int training_us;
    int drift_ramp_us;

    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("link_skew_ui=%d", skew_limit_ui)) skew_limit_ui = 3;
    if (!$value$plusargs("link_skew_fraction=%f", skew_fraction)) skew_fraction = 0.1;
    if (!$value$plusargs("link_jitter_ui=%f", jitter_ui)) jitter_ui = 0.03;
    if (!$value$plusargs("link_train_us=%d", training_us)) training_us = 100;
    training_ps = training_us * 1.0e6;
    jitter_ps = jitter_ui * UNIT_INTERVAL_PS;
    eye_from_plusargs = $test$plusargs("link_jitter_ui=") || $test$plusargs("link_capture_window_ps=");
    if (!$value$plusargs("link_capture_window_ps=%f", capture_window_ps)) capture_window_ps = 0.0;

    // Edge drift, zero unless asked for
    drift_from_plusargs = $test$plusargs("link_drift_");
    if (!$value$plusargs("link_drift_ps=%f", drift_ps)) drift_ps = 0.0;
    if (!$value$plusargs("link_drift_ramp_us=%d", drift_ramp_us)) drift_ramp_us = 100;
    if (!$value$plusargs("link_drift_lanes=%s", drift_signs)) drift_signs = "++++++++";
    set_drift(drift_ps, drift_ramp_us, drift_signs);
    set_capture_window(capture_window_ps);

    state = random_seed(run_seed, STREAM);
    offset_ppm = (2.0 * random_unit(state) - 1.0) * OFFSET_PPM_LIMIT;
    state = random_next(state);
    wander_period_ps = (200.0 + 400.0 * random_unit(state)) * 1.0e6;
    state = random_next(state);
    wander_phase = random_unit(state);
    wander_ppm = WANDER_PPM;
    ignore_flow_control = $test$plusargs("link_ignore_fc");
    if ($test$plusargs("no_drift")) begin
      offset_ppm = 0.0;
      wander_ppm = 0.0;
    end

    // Skew each lane by whole unit intervals and a small fraction around the eye centre
    for (int lane = 0; lane < 8; lane++) begin
      state = random_next(state);
      lane_skew_ps[lane] = (state % (skew_limit_ui + 1)) * UNIT_INTERVAL_PS;
      state = random_next(state);
      lane_skew_ps[lane] += (2.0 * random_unit(state) - 1.0) * skew_fraction * UNIT_INTERVAL_PS;
    end

    report_note(0, "link", $sformatf("forwarded clock 200 MHz, offset %0.1f ppm, wander +-%0.1f ppm over %0.0f us",
                offset_ppm, wander_ppm, wander_period_ps / 1.0e6));
    if (ignore_flow_control) report_note(0, "link", "lines are never held back for link_fc_p");
    report_note(0, "link", $sformatf("lane skew ps: %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f, jitter +-%0.0f ps, training idles %0d us",
                lane_skew_ps[0], lane_skew_ps[1], lane_skew_ps[2], lane_skew_ps[3],
                lane_skew_ps[4], lane_skew_ps[5], lane_skew_ps[6], lane_skew_ps[7], jitter_ps, training_us));
  end

  // Serialize columns onto the bit timeline
  initial begin : serializer
    bit [103:0] column;
    bit [10:0] coded;
    bit disparity [8];
    realtime next_start;
    realtime length;
    longint written;
    bit holding;
    realtime hold_start;

    for (int lane = 0; lane < 8; lane++) disparity[lane] = 0;
    next_start = 1000.0;
    written = 0;
    holding = 0;

    // Start 1 ps late, so the run settings are drawn before they are used
    #1;

    forever begin
      wait (units_written - units_clocked < LEAD_UNITS);

      // Apply a clock stop between columns
      if (stop_pending) begin
        next_start += stop_length_ps;
        resume_time = next_start;
        stop_pending = 0;
      end

      // Take the next column or an idle comma
      if (columns.size() > 0) begin
        column = columns.pop_front();
        queued_columns = columns.size();
      end else begin
        column = {32'h0, 8'hFF, {8{K28_5}}};
      end

      // Decide on a line start as late as the lanes allow, one column before it goes on the wire
      if (column[71:64] == 8'hFF && column[7:0] == K27_7) begin
        if ($realtime < next_start - START_DECISION_LEAD_PS) #(next_start - START_DECISION_LEAD_PS - $realtime);
        if (link_fc_p !== 1'b1 && lines_allowed == 0 && !ignore_flow_control) begin
          columns.push_front(column);
          queued_columns = columns.size();
          column = {32'h0, 8'hFF, {8{K28_5}}};
          if (!holding) begin
            holding = 1;
            hold_start = next_start;
            lines_held_back++;
            report_note($realtime, "link", $sformatf("line %0d held back while link_fc_p is %b", lines_sent + 1, link_fc_p));
          end
        end else begin
          if (link_fc_p !== 1'b1 && lines_allowed > 0) lines_allowed--;
          if (holding) begin
            holding = 0;
            if (next_start - hold_start > longest_hold_ps) longest_hold_ps = next_start - hold_start;
            report_note($realtime, "link", $sformatf("line %0d resumes after %0.2f us held back",
                        lines_sent + 1, (next_start - hold_start) / 1.0e6));
          end
        end
      end

      // Note when the last column of a B-mode line leaves
      if (column[71:64] == 8'hFF && column[7:0] == K29_7 && ending_sets.size() > 0) begin
        int ending;
        ending = ending_sets.pop_front();
        if (ending >= 0) set_last_line_end[ending] = next_start + LINE_END_LEAD_PS;
      end
      if (column[71:64] == 8'hFF && column[7:0] == K27_7) begin
        lines_sent++;
        last_line_start = next_start;
        if (link_fc_p !== 1'b1) begin
          lines_sent_while_held++;
          if (lines_sent_while_held <= 5)
            report_note(next_start, "link", $sformatf("line %0d starts while link_fc_p is %b", lines_sent, link_fc_p));
        end
      end

      // Encode every lane into its own bit queue
      for (int lane = 0; lane < 8; lane++) begin
        // Send a late lane's commas ahead of the column, and take them back from the next idles
        if (column[72 + LATE_FIELD + lane]) begin
          for (int extra = 0; extra < SKEW_FAULT_SYMBOLS; extra++) begin
            coded = encode_8b10b(K28_5, 1'b1, disparity[lane]);
            push_symbol(lane, coded[9:0]);
            disparity[lane] = coded[10];
          end
          lane_lag[lane] += SKEW_FAULT_SYMBOLS;
        end
        if (lane_lag[lane] > 0 && column[64 + lane] && column[8 * lane +: 8] == K28_5 && column[72 + lane] == 1'b0) begin
          lane_lag[lane]--;
          continue;
        end

        // Repeat one bit on a slipping lane, which moves its symbol boundary by one unit interval
        if (column[72 + SLIP_FIELD + lane]) push_bit(lane, lane_last_bit[lane]);

        if (column[72 + INVALID_FIELD + lane]) begin
          push_symbol(lane, invalid_symbol(disparity[lane]));
        end else if (column[72 + DISPARITY_FIELD + lane]) begin
          // D.0.0 at the wrong running disparity is a valid code group in the wrong place
          coded = encode_8b10b(8'h00, 1'b0, !disparity[lane]);
          push_symbol(lane, coded[9:0]);
          disparity[lane] = coded[10];
        end else begin
          coded = encode_8b10b(column[8 * lane +: 8], column[64 + lane], disparity[lane]);
          push_symbol(lane, coded[9:0]);
          disparity[lane] = coded[10];
        end
      end

      // Publish ten unit intervals, bit a first
      for (int b = 0; b < 10; b++) begin
        length = unit_interval(next_start);
        unit_start[written % RING] = next_start;
        unit_length[written % RING] = length;
        for (int lane = 0; lane < 8; lane++) begin
          if (lane_head[lane] == lane_tail[lane]) $fatal(1, "link: lane %0d bit queue ran dry", lane);
          unit_bits[written % RING][lane] = lane_ring[lane][lane_head[lane]];
          lane_head[lane] = (lane_head[lane] + 1) % LANE_RING;
        end
        next_start += length;
        written++;
      end
      units_written = written;
    end
  end

  function automatic void push_bit(int lane, bit value);
    lane_ring[lane][lane_tail[lane]] = value;
    lane_tail[lane] = (lane_tail[lane] + 1) % LANE_RING;
    lane_last_bit[lane] = value;
  endfunction

  function automatic void push_symbol(int lane, bit [9:0] symbol);
    for (int b = 9; b >= 0; b--) push_bit(lane, symbol[b]);
  endfunction

  // Forwarded clock, one edge in the middle of every unit interval
  initial begin : forwarded_clock
    int unsigned state;
    longint unit;
    realtime edge_time;

    #1;
    state = random_seed(run_seed, STREAM + 100);
    unit = 0;
    forever begin
      wait (units_written > unit);
      state = random_next(state);
      edge_time = unit_start[unit % RING] + 0.5 * unit_length[unit % RING]
                + (random_unit(state) - 0.5) * jitter_ps;
      if (edge_time > $realtime) #(edge_time - $realtime);
      link_clk_p = ~link_clk_p;
      unit++;
      units_clocked = unit;
    end
  end

  // Lane drivers, each with its own skew and jitter
  for (genvar lane = 0; lane < 8; lane++) begin : lane_driver
    initial begin
      int unsigned state;
      longint unit;
      realtime change_time;
      bit value;

      #1;
      state = random_seed(run_seed, STREAM + 10 + lane);
      unit = 0;
      forever begin
        wait (units_written > unit);
        value = unit_bits[unit % RING][lane];
        if (value != link_data_p[lane]) begin
          state = random_next(state);
          change_time = unit_start[unit % RING] + lane_skew_ps[lane] + lane_drift(lane, unit_start[unit % RING])
                      + (2.0 * random_unit(state) - 1.0) * jitter_ps;

          // Move the edge to one side of the capture window at random, so a clock edge inside it takes either bit
          if (capture_window_ps > 0.0) begin
            state = random_next(state);
            change_time += (random_unit(state) < 0.5 ? -0.5 : 0.5) * capture_window_ps;
          end
          if (change_time > $realtime) #(change_time - $realtime);
          link_data_p[lane] = value;
        end
        unit++;
      end
    end
  end

  // Start the edge drift when link_fc_p first rises, and count every fall after that
  initial begin : drift_ramp
    #1;
    wait (link_fc_p === 1'b1);
    drift_start = $realtime;
    drift_running = 1;
    if (drift_ps != 0.0)
      report_note($realtime, "link", $sformatf("edge drift starts, %0.0f ps on lanes %s over %0.0f us",
                  drift_ps, drift_signs, drift_ramp_ps / 1.0e6));
    fork
      begin
        #(drift_ramp_ps);
        if (drift_ps != 0.0) report_note($realtime, "link", $sformatf("edge drift at its full %0.0f ps", drift_ps));
      end
      forever begin
        @(negedge link_fc_p);
        drift_downs++;
        if (drift_ps != 0.0)
          report_note($realtime, "link", $sformatf("link_fc_p fell under edge drift of %0.0f ps on lane 0",
                      lane_drift(0, $realtime)));
      end
    join_none
  end

  // Allow one more line start after each fall of link_fc_p from high
  initial begin : flow_control_rule
    logic previous;

    lines_allowed = 0;
    previous = 1'b0;
    forever begin
      @(link_fc_p);
      // A line decided before the fall but not yet on the wire starts after it, so it takes the allowance
      if (previous === 1'b1 && link_fc_p !== 1'b1) begin
        lines_allowed = 1;
        if (last_line_start > $realtime) begin
          lines_allowed = 0;
          lines_sent_while_held++;
          if (lines_sent_while_held <= 5)
            report_note(last_line_start, "link", $sformatf("line %0d starts %0.1f ns after link_fc_p fell",
                        lines_sent, (last_line_start - $realtime) / 1.0e3));
        end
      end
      previous = link_fc_p;
    end
  end

  // Report how long the receiver takes to raise flow control, counting short dips only
  int flow_control_dips;
  localparam real TRAIN_LIMIT_US = 50.0;

  initial begin : flow_control_watch
    realtime reference;
    int reported_stops;
    string cause;

    int reset_ns;

    reported_stops = 0;
    reset_ns = 1000;
    void'($value$plusargs("reset_ns=%d", reset_ns));
    reference = 0;
    cause = "after the forwarded clock started";
    forever begin
      @(posedge link_fc_p);
      if (stops_done != reported_stops) begin
        reported_stops = stops_done;
        reference = resume_time;
        cause = "after the forwarded clock resumed";
      end
      if ($realtime - reference >= 1.0e6 || cause != "after it fell")
        report_note($realtime, "link", $sformatf("link_fc_p high %0.1f us %s", ($realtime - reference) / 1.0e6, cause));
      else
        flow_control_dips++;

      // Check training against the idle that the beamformer sends, counted from the reset_n release at start
      if (cause == "after the forwarded clock started" && $realtime - reset_ns * 1.0e3 > TRAIN_LIMIT_US * 1.0e6)
        report_error($realtime, "link", $sformatf("link_fc_p high %0.1f us after reset_n rose, beyond the %0.0f us of idle",
                     ($realtime - reset_ns * 1.0e3) / 1.0e6, TRAIN_LIMIT_US));
      if (cause == "after the forwarded clock resumed" && $realtime - reference > TRAIN_LIMIT_US * 1.0e6)
        report_error($realtime, "link", $sformatf("link_fc_p high %0.1f us after the clock resumed, beyond the %0.0f us of idle",
                     ($realtime - reference) / 1.0e6, TRAIN_LIMIT_US));
      @(negedge link_fc_p);
      reference = $realtime;
      cause = "after it fell";
    end
  end

  // Check and set the edge drift
  function automatic void set_drift(real final_ps, int ramp_us, string signs);
    if (drift_running) begin
      report_error($realtime, "link", "edge drift set after the link came up");
      return;
    end
    if (final_ps > DRIFT_LIMIT_PS || final_ps < -DRIFT_LIMIT_PS || ramp_us < 0 || !drift_signs_valid(signs)) begin
      report_error($realtime, "link", $sformatf("edge drift of %0.0f ps over %0d us on lanes %s is not allowed",
                   final_ps, ramp_us, signs));
      return;
    end
    drift_ps = final_ps;
    drift_ramp_ps = ramp_us * 1.0e6;
    drift_signs = signs;
    for (int lane = 0; lane < 8; lane++)
      drift_sign[lane] = (signs[lane] == "+") ? 1.0 : (signs[lane] == "-") ? -1.0 : 0.0;
    if (drift_ps != 0.0)
      report_note($realtime, "link", $sformatf("edge drift of %0.0f ps on lanes %s (lane 0 first), ramped over %0d us after training",
                  drift_ps, signs, ramp_us));
  endfunction

  // Take the case's edge drift unless a plusarg has set it
  function automatic void case_drift(real final_ps, int ramp_us, string signs);
    if (drift_from_plusargs)
      report_note($realtime, "link", $sformatf("case edge drift of %0.0f ps on lanes %s ignored, the plusargs set it",
                  final_ps, signs));
    else
      set_drift(final_ps, ramp_us, signs);
  endfunction

  function automatic void set_capture_window(real window_ps);
    if (window_ps < 0.0 || window_ps > CAPTURE_WINDOW_LIMIT_PS) begin
      report_error($realtime, "link", $sformatf("capture window of %0.0f ps is not allowed", window_ps));
      return;
    end
    capture_window_ps = window_ps;
    if (capture_window_ps > 0.0)
      report_note($realtime, "link", $sformatf("capture window %0.0f ps, data jitter +-%0.0f ps, clock jitter +-%0.0f ps",
                  capture_window_ps, jitter_ps, 0.5 * jitter_ps));
  endfunction

  // Take the case's capture window and jitter unless a plusarg has set them
  function automatic void case_eye(real window_ps, real data_jitter_ps);
    if (eye_from_plusargs) begin
      report_note($realtime, "link", "case capture window and jitter ignored, the plusargs set them");
    end else if (drift_running) begin
      report_error($realtime, "link", "capture window set after the link came up");
    end else if (data_jitter_ps < 0.0 || data_jitter_ps > 0.2 * UNIT_INTERVAL_PS) begin
      report_error($realtime, "link", $sformatf("data jitter of %0.0f ps is not allowed", data_jitter_ps));
    end else begin
      jitter_ps = data_jitter_ps;
      set_capture_window(window_ps);
    end
  endfunction

  // Queue columns without letting the queue grow without bound
  task automatic push_column(bit [31:0] faults, bit [7:0] control, bit [63:0] data);
    while (columns.size() >= QUEUE_LIMIT) #(100 * UNIT_INTERVAL_PS);
    columns.push_back({faults, control, data});
    queued_columns = columns.size();
  endtask

  // Queue one line with framing and CRC, samples with sample 0 in the low byte
  task automatic send_line(bit [7:0] line_type, bit [7:0] configuration, bit [15:0] set_number,
                           bit [15:0] index, bit [15:0] tag, bit [5119:0] samples);
    bit [63:0] header0;
    bit [63:0] header1;
    bit [31:0] crc;
    bit [31:0] faults;
    bit [7:0] control;
    bit [63:0] data;
    bit [7:0] fault_lane;
    string fault;

    // Give the receiver its training time before the first line
    if (!first_line_queued) begin
      if ($realtime < training_ps) #(training_ps - $realtime);
      first_line_queued = 1;
    end
    fault = line_fault;
    fault_lane = 8'd1 << CODE_FAULT_LANE;

    // Header and CRC
    header0 = {tag, index, set_number, configuration, line_type};
    header1 = 64'd0;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 8; i++) crc = crc32_byte(crc, header0[8 * i +: 8]);
    for (int i = 0; i < 8; i++) crc = crc32_byte(crc, header1[8 * i +: 8]);
    for (int i = 0; i < LINE_SAMPLES; i++) crc = crc32_byte(crc, samples[8 * i +: 8]);
    crc = ~crc;
    if (fault == "crc") crc[0] = ~crc[0];

    // Slip one lane twice in the idles just ahead of the start column
    if (fault == "slip_idle") begin
      push_column(32'(fault_lane) << SLIP_FIELD, 8'hFF, {8{K28_5}});
      push_column(32'(fault_lane) << SLIP_FIELD, 8'hFF, {8{K28_5}});
      push_column(32'h0, 8'hFF, {8{K28_5}});
    end

    // Start and header
    push_column(fault == "skew" ? 32'(fault_lane) << LATE_FIELD : 32'h0, 8'hFF, {8{K27_7}});
    push_column(32'h0, 8'h00, header0);
    push_column(32'h0, 8'h00, header1);

    // Samples, with a fault in the middle column
    for (int m = 0; m < 80; m++) begin
      faults = 32'h0;
      control = 8'h00;
      data = samples[64 * m +: 64];
      if (m + 3 == CODE_FAULT_COLUMN) begin
        if (fault == "code") faults = 32'(fault_lane) << INVALID_FIELD;
        if (fault == "disparity") faults = 32'(fault_lane) << DISPARITY_FIELD;
        if (fault == "slip") faults = 32'(fault_lane) << SLIP_FIELD;
        if (fault == "control") begin
          control = fault_lane;
          data[8 * CODE_FAULT_LANE +: 8] = K28_0;
        end
        if (fault == "cut" || fault == "restart" || fault == "short") break;
      end
      push_column(faults, control, data);
    end

    // CRC, late end and end
    if (!(fault == "cut" || fault == "restart" || fault == "short")) begin
      push_column(32'h0, 8'h00, {32'd0, crc});
      if (fault == "long")
        for (int extra = 0; extra < line_fault_columns; extra++) push_column(32'h0, 8'h00, 64'd0);
      if (fault == "no_end") begin
        push_column(32'h0, 8'hFF, {8{K28_5}});
      end else begin
        ending_sets.push_back(line_type == 8'h01 && fault == "" ? int'(set_number) : -1);
        push_column(32'h0, 8'hFF, {8{K29_7}});
      end
    end else if (fault == "short") begin
      ending_sets.push_back(-1);
      push_column(32'h0, 8'hFF, {8{K29_7}});
    end
    if (fault == "restart") skip_next_idle = 1;
    if (fault != "") report_note($realtime, "link", $sformatf("line with tag %0d queued with fault %s", tag, fault));

    line_fault = "";
    line_fault_columns = 0;
    lines_queued++;
  endtask

  task automatic send_idle(int count);
    // A line cut by the next start column runs straight into it
    if (skip_next_idle) begin
      skip_next_idle = 0;
      return;
    end
    for (int i = 0; i < count; i++) push_column(32'h0, 8'hFF, {8{K28_5}});
  endtask

  // Arm a fault for the next line, and refuse a name that the model does not know
  function automatic bit arm_fault(string kind, int extra_columns);
    if (!(kind == "crc" || kind == "code" || kind == "disparity" || kind == "slip" || kind == "slip_idle"
          || kind == "skew" || kind == "control" || kind == "short" || kind == "cut" || kind == "restart"
          || kind == "long" || kind == "no_end"))
      return 0;
    if ((kind == "long") != (extra_columns > 0)) return 0;
    line_fault = kind;
    line_fault_columns = extra_columns;
    return 1;
  endfunction

  // Wait until every queued column has gone to the bit timeline
  task automatic wait_drained();
    wait (queued_columns == 0);
  endtask

  // Stop the forwarded clock and data, then resume with idles
  task automatic stop_clock(int length_ns);
    wait_drained();
    stop_length_ps = length_ns * 1000.0;
    stop_pending = 1;
    wait (stop_pending == 0);
    stops_done++;
    report_note($realtime, "link", $sformatf("forwarded clock stops for %0d ns", length_ns));
    #(resume_time - $realtime);
  endtask

endmodule
