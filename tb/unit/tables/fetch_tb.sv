// Strip fetch testbench
`timescale 1ns/1ps

module fetch_tb;
  logic clock = 1'b0;
  logic reset = 1'b1;
  logic board_reset = 1'b1;

  always #5.555 clock = ~clock;

  logic        access_start = 1'b0;
  logic        access_write = 1'b0;
  logic        access_config = 1'b0;
  logic [12:0] access_offset = '0;
  logic [31:0] access_wdata = '0;
  logic        access_done;
  logic [31:0] access_rdata;

  logic        fetch_start = 1'b0;
  logic        fetch_config = 1'b0;
  logic [7:0]  fetch_position = '0;
  logic [3:0]  fetch_angle = '0;

  logic [1:0]            config_valid;
  logic [1:0]            config_written;
  logic [1:0][3:0]       config_angles;
  logic [1:0][7:0]       config_lines;
  logic [1:0][15:0]      config_pitch;
  logic [1:0][15:0]      config_gain;
  logic [1:0][11:0][7:0] config_release;
  logic [1:0][7:0]       config_pa_first;
  logic [1:0][15:0]      config_pa_pitch;
  logic                  fetch_done;
  logic [80:0]           fetch_left;
  logic [80:0]           fetch_right;
  logic [15:0]           fetch_cos;
  logic [15:0]           fetch_sin;
  logic [8:0]            fetch_weight;
  logic                  ray_granted;
  logic                  ray_returned;
  logic [35:0]           ray_data;
  logic                  ray_config_valid;
  logic [7:0]            ray_config_lines;

  sequencer_tables dut (
    .clk(clock),
    .rst(reset),
    .board_rst(board_reset),
    .access_start(access_start),
    .access_write(access_write),
    .access_config(access_config),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .config_valid(config_valid),
    .config_written(config_written),
    .config_angles(config_angles),
    .config_lines(config_lines),
    .config_pitch(config_pitch),
    .config_gain(config_gain),
    .config_release(config_release),
    .config_pa_first(config_pa_first),
    .config_pa_pitch(config_pa_pitch),
    .fetch_start(fetch_start),
    .fetch_config(fetch_config),
    .fetch_position(fetch_position),
    .fetch_angle(fetch_angle),
    .fetch_done(fetch_done),
    .fetch_left(fetch_left),
    .fetch_right(fetch_right),
    .fetch_cos(fetch_cos),
    .fetch_sin(fetch_sin),
    .fetch_weight(fetch_weight),
    .ray_read(1'b0),
    .ray_config(1'b0),
    .ray_position(8'd0),
    .ray_field(2'd0),
    .ray_granted(ray_granted),
    .ray_returned(ray_returned),
    .ray_data(ray_data),
    .ray_config_valid(ray_config_valid),
    .ray_config_lines(ray_config_lines)
  );

  localparam int LINES = 192;
  localparam int ANGLES = 11;
  localparam int FETCH_LATENCY = 11;
  localparam int SETTLE = 40;
  localparam int TIMEOUT = 1024;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Derive each written word from its configuration, field and index
  function automatic logic [31:0] scramble(input bit config_index, input int field, input int index);
    return (32'(config_index) << 11 | 32'(field) << 8 | 32'(index)) * 32'h9E3779B1 + 32'h7F4A7C15;
  endfunction

  function automatic logic [19:0] origin_x(input bit config_index, input int u);
    return scramble(config_index, 0, u)[19:0];
  endfunction

  function automatic logic [19:0] origin_z(input bit config_index, input int u);
    return scramble(config_index, 1, u)[19:0];
  endfunction

  function automatic logic [15:0] direction_x(input bit config_index, input int u);
    return scramble(config_index, 2, u)[15:0];
  endfunction

  function automatic logic [15:0] direction_z(input bit config_index, input int u);
    return scramble(config_index, 3, u)[15:0];
  endfunction

  function automatic logic [8:0] taper(input bit config_index, input int u);
    return 9'(u) ^ (config_index ? 9'h1A5 : 9'h05A);
  endfunction

  function automatic logic [15:0] rotation_cos(input bit config_index, input int a);
    return scramble(config_index, 4, a)[15:0];
  endfunction

  function automatic logic [15:0] rotation_sin(input bit config_index, input int a);
    return scramble(config_index, 5, a)[15:0];
  endfunction

  function automatic logic [8:0] weight(input bit config_index, input int a);
    return 9'({config_index, 4'(a)}) * 9'd37 + 9'd11;
  endfunction

  function automatic logic [80:0] ray(input bit config_index, input int u);
    return {origin_x(config_index, u), origin_z(config_index, u), direction_x(config_index, u),
            direction_z(config_index, u), taper(config_index, u)};
  endfunction

  // Issue one register access and wait for its answer
  task automatic write_word(input bit config_index, input logic [12:0] offset, input logic [31:0] data);
    int cycles;
    @(posedge clock);
    access_start <= 1'b1;
    access_write <= 1'b1;
    access_config <= config_index;
    access_offset <= offset;
    access_wdata <= data;
    @(posedge clock);
    access_start <= 1'b0;
    cycles = 1;
    while (access_done !== 1'b1) begin
      @(posedge clock);
      cycles++;
      if (cycles > TIMEOUT) begin
        $display("FAIL access: no answer to the write of 0x%03x after %0d cycles", offset, cycles);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
    end
  endtask

  // Write every ray and angle entry of one configuration
  task automatic fill(input bit config_index);
    logic [19:0] value;
    for (int u = 0; u < LINES; u++) begin
      value = origin_x(config_index, u);
      write_word(config_index, 13'h1000 + 13'(16 * u), {{12{value[19]}}, value});
      value = origin_z(config_index, u);
      write_word(config_index, 13'h1004 + 13'(16 * u), {{12{value[19]}}, value});
      write_word(config_index, 13'h1008 + 13'(16 * u), {direction_z(config_index, u), direction_x(config_index, u)});
      write_word(config_index, 13'h100C + 13'(16 * u), 32'(taper(config_index, u)));
    end
    for (int a = 0; a < ANGLES; a++) begin
      write_word(config_index, 13'h040 + 13'(8 * a), {rotation_sin(config_index, a), rotation_cos(config_index, a)});
      write_word(config_index, 13'h044 + 13'(8 * a), 32'(weight(config_index, a)));
    end
  endtask

  // Record every request and completion by cycle
  typedef struct {
    int          cycle;
    logic [80:0] left;
    logic [80:0] right;
    logic [15:0] cos_value;
    logic [15:0] sin_value;
    logic [8:0]  weight_value;
  } completion_t;

  int          cycle = 0;
  int          requests[$];
  completion_t completions[$];

  always @(posedge clock) begin
    if (fetch_start === 1'b1)
      requests.push_back(cycle);
    if (fetch_done === 1'b1)
      completions.push_back('{cycle, fetch_left, fetch_right, fetch_cos, fetch_sin, fetch_weight});
    else if (fetch_done !== 1'b0) begin
      failed++;
      $display("FAIL fetch_done: unknown value in cycle %0d", cycle);
    end
    cycle <= cycle + 1;
  end

  task automatic clear_record();
    requests.delete();
    completions.delete();
  endtask

  // Drive a request for one cycle and hold its fields
  task automatic drive(input bit config_index, input int u, input int a);
    fetch_start <= 1'b1;
    fetch_config <= config_index;
    fetch_position <= 8'(u);
    fetch_angle <= 4'(a);
  endtask

  // Compare one completion with the words of a fetch
  function automatic string mismatches(input completion_t seen, input bit config_index, input int u, input int a);
    string text = "";
    if (seen.left !== ray(config_index, u - 1))
      text = {text, $sformatf(" left 0x%021x, written 0x%021x", seen.left, ray(config_index, u - 1))};
    if (seen.right !== ray(config_index, u))
      text = {text, $sformatf(" right 0x%021x, written 0x%021x", seen.right, ray(config_index, u))};
    if (seen.cos_value !== rotation_cos(config_index, a))
      text = {text, $sformatf(" cos 0x%04x, written 0x%04x", seen.cos_value, rotation_cos(config_index, a))};
    if (seen.sin_value !== rotation_sin(config_index, a))
      text = {text, $sformatf(" sin 0x%04x, written 0x%04x", seen.sin_value, rotation_sin(config_index, a))};
    if (seen.weight_value !== weight(config_index, a))
      text = {text, $sformatf(" weight 0x%03x, written 0x%03x", seen.weight_value, weight(config_index, a))};
    return text == "" ? text : text.substr(1, text.len() - 1);
  endfunction

  // List requests and completions in cycles from the given one
  function automatic string offset(input int cycles);
    return cycles < 0 ? $sformatf("%0d", cycles) : $sformatf("+%0d", cycles);
  endfunction

  function automatic string trace(input int origin);
    string text = "";
    foreach (requests[i])
      text = {text, " request ", offset(requests[i] - origin)};
    foreach (completions[i])
      text = {text, " done ", offset(completions[i].cycle - origin)};
    return text;
  endfunction

  // Fetch one strip alone and check its timing and words
  task automatic single(input bit config_index, input int u, input int a);
    string name;
    string wrong;
    int start;
    name = $sformatf("single, config %0d u %0d a %0d", config_index, u, a);
    clear_record();
    @(posedge clock);
    drive(config_index, u, a);
    @(posedge clock);
    fetch_start <= 1'b0;
    repeat (SETTLE) @(posedge clock);

    start = requests[0];
    check({name, ", timing"}, completions.size() == 1 && completions[0].cycle - start == FETCH_LATENCY,
          $sformatf("%0d fetch_done pulses, cycles from the request:%s", completions.size(), trace(start)));
    if (completions.size() > 0) begin
      wrong = mismatches(completions[0], config_index, u, a);
      check({name, ", words"}, wrong == "", wrong == "" ? "every field matches the written words" : wrong);
    end
  endtask

  // Replace a running fetch by a request k cycles later
  task automatic replace(input string sweep, input int k, input bit first_config, input int first_u,
                         input int first_a, input bit second_config, input int second_u, input int second_a);
    string name;
    string wrong;
    int first;
    int second;
    int late;
    int on_time;
    int unexpected;
    bit after_request;
    bit first_complete;
    int expected_low;
    int expected_high;
    completion_t second_done;
    completion_t first_done;

    name = $sformatf("replacement, %s, k %0d", sweep, k);
    clear_record();
    @(posedge clock);
    drive(first_config, first_u, first_a);
    for (int i = 1; i <= k; i++) begin
      @(posedge clock);
      if (i == k)
        drive(second_config, second_u, second_a);
      else
        fetch_start <= 1'b0;
    end
    @(posedge clock);
    fetch_start <= 1'b0;
    repeat (SETTLE) @(posedge clock);

    if (requests.size() != 2 || requests[1] - requests[0] != k) begin
      check({name, ", stimulus"}, 1'b0, $sformatf("requests at%s", trace(requests.size() > 0 ? requests[0] : 0)));
      return;
    end
    first = requests[0];
    second = requests[1];

    // Sort the completions by their cycle relative to the second request
    late = 0;
    on_time = 0;
    unexpected = 0;
    after_request = 1'b0;
    first_complete = 1'b0;
    foreach (completions[i]) begin
      if (completions[i].cycle == second + FETCH_LATENCY) begin
        on_time++;
        second_done = completions[i];
      end else if (completions[i].cycle > second + 1) begin
        late++;
      end else begin
        if (completions[i].cycle == second + 1)
          after_request = 1'b1;
        if (completions[i].cycle == first + FETCH_LATENCY) begin
          first_complete = 1'b1;
          first_done = completions[i];
        end else begin
          unexpected++;
        end
      end
    end

    if (after_request)
      $display("%s: a fetch_done in the cycle after the second request, trace%s", name, trace(second));
    else
      $display("%s: no fetch_done in the cycle after the second request, trace%s", name, trace(second));

    check({name, ", no late completion"}, late == 0,
          $sformatf("%0d fetch_done pulses later than one cycle after the second request other than at +%0d, trace%s",
                    late, FETCH_LATENCY, trace(second)));
    check({name, ", second completion"}, on_time == 1,
          $sformatf("%0d fetch_done pulses %0d cycles after the second request", on_time, FETCH_LATENCY));
    if (on_time == 1) begin
      wrong = mismatches(second_done, second_config, second_u, second_a);
      check({name, ", second words"}, wrong == "", wrong == "" ? "every field matches the second fetch" : wrong);
    end

    // The first fetch can complete only at its own time, which is allowed up to the cycle after the second request
    expected_low = (first + FETCH_LATENCY < second + 1) ? 2 : 1;
    expected_high = (first + FETCH_LATENCY <= second + 1) ? 2 : 1;
    check({name, ", pulse count"},
          unexpected == 0 && completions.size() >= expected_low && completions.size() <= expected_high,
          $sformatf("%0d fetch_done pulses, %0d to %0d allowed, %0d at a cycle no fetch completes, trace%s",
                    completions.size(), expected_low, expected_high, unexpected, trace(second)));
    if (first_complete && first + FETCH_LATENCY < second + 1) begin
      wrong = mismatches(first_done, first_config, first_u, first_a);
      check({name, ", first words"}, wrong == "", wrong == "" ? "every field matches the first fetch" : wrong);
    end
  endtask

  int positions[2][5] = '{'{1, LINES - 1, 2, 96, 130}, '{1, LINES - 1, 50, 100, LINES - 2}};
  int angles[2][5] = '{'{0, ANGLES - 1, 5, 3, 7}, '{4, 0, ANGLES - 1, 6, 2}};

  initial begin
    repeat (4) @(posedge clock);
    board_reset <= 1'b0;
    reset <= 1'b0;
    repeat (4) @(posedge clock);

    // Fill both configurations with uncommitted words
    $display("fetch: writing %0d rays and %0d angles of configuration 0", LINES, ANGLES);
    clear_record();
    fill(1'b0);
    $display("fetch: writing %0d rays and %0d angles of configuration 1", LINES, ANGLES);
    fill(1'b1);
    repeat (SETTLE) @(posedge clock);
    check("idle", completions.size() == 0,
          $sformatf("%0d fetch_done pulses with no request, valid 0b%02b", completions.size(), config_valid));

    // Fetch single strips of each configuration
    for (int c = 0; c < 2; c++) begin
      $display("fetch: single fetches of configuration %0d", c);
      for (int i = 0; i < 5; i++)
        single(1'(c), positions[c][i], angles[c][i]);
    end

    // Replace a running fetch by one of the other configuration
    $display("fetch: replacement by the other configuration");
    for (int k = 1; k <= 12; k++)
      replace("other configuration", k, 1'(k), 20 + k, k % ANGLES, !1'(k), 150 - k, (k + 5) % ANGLES);

    // Replace a running fetch by one of the same configuration
    $display("fetch: replacement within one configuration");
    for (int k = 1; k <= 12; k++)
      replace("same configuration", k, 1'(k), LINES - 1 - k, (k + 3) % ANGLES, 1'(k), k, (k + 8) % ANGLES);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("FAIL watchdog: the run did not end");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
