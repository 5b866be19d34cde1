// Commit check order testbench
`timescale 1ns/1ps

module commit_order_tb;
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
    .fetch_start(1'b0),
    .fetch_config(1'b0),
    .fetch_position(8'd0),
    .fetch_angle(4'd0),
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

  localparam logic [12:0] SHAPE = 13'h000;
  localparam logic [12:0] PITCH = 13'h004;
  localparam logic [12:0] COMMIT = 13'h00C;

  // Longest wait of an access behind one check, 686 + 8 cycles, and the decode's time-out
  localparam int CHECK_LIMIT = 694;
  localparam int TIMEOUT = 1024;

  int passed = 0;
  int failed = 0;
  int longest_wait = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Issue one access and return its answer and the cycles it waited
  task automatic access(input bit write, input bit config_index, input logic [12:0] offset,
                        input logic [31:0] data, output logic [31:0] answer, output int cycles);
    @(posedge clock);
    access_start <= 1'b1;
    access_write <= write;
    access_config <= config_index;
    access_offset <= offset;
    access_wdata <= data;
    @(posedge clock);
    access_start <= 1'b0;
    cycles = 1;
    while (access_done !== 1'b1) begin
      @(posedge clock);
      cycles++;
      if (cycles > 4 * TIMEOUT) begin
        $display("FAIL access: no answer after %0d cycles", cycles);
        $finish;
      end
    end
    answer = access_rdata;
    if (cycles > longest_wait) longest_wait = cycles;
  endtask

  task automatic write_word(input bit config_index, input logic [12:0] offset, input logic [31:0] data);
    logic [31:0] answer;
    int cycles;
    access(1'b1, config_index, offset, data, answer, cycles);
  endtask

  // Poll the commit register until the check has ended
  task automatic read_result(input bit config_index, output logic [31:0] status);
    int cycles;
    int polls;
    polls = 0;
    do begin
      access(1'b0, config_index, COMMIT, '0, status, cycles);
      polls++;
    end while (status[2] && polls < 2000);
  endtask

  // Write configuration c with N angles and U lines, and one taper if it is to be rejected
  task automatic load(input bit config_index, input int angles, input int lines, input int taper);
    write_word(config_index, SHAPE, 32'(lines) << 8 | 32'(angles));
    write_word(config_index, PITCH, 32'd256);
    write_word(config_index, 13'h1000 | 13'h00C, 32'(taper));
  endtask

  // Run both commits back to back, the second after the given delay, and compare with each alone
  task automatic overlap(input string name, input bit first, input int delay, input logic [31:0] expect_first,
                         input logic [31:0] expect_second);
    logic [31:0] answer;
    logic [31:0] result_first;
    logic [31:0] result_second;
    int cycles;
    write_word(first, COMMIT, 32'd1);
    repeat (delay) @(posedge clock);
    access(1'b1, !first, COMMIT, 32'd1, answer, cycles);
    check({name, ", commit write wait"}, cycles <= CHECK_LIMIT + 4,
          $sformatf("the second commit write was answered after %0d cycles (at most %0d)", cycles, CHECK_LIMIT + 4));
    read_result(first, result_first);
    read_result(!first, result_second);
    check({name, ", first configuration"}, result_first == expect_first,
          $sformatf("configuration %0d reads 0x%08x, alone 0x%08x", first, result_first, expect_first));
    check({name, ", second configuration"}, result_second == expect_second,
          $sformatf("configuration %0d reads 0x%08x, alone 0x%08x", !first, result_second, expect_second));
  endtask

  logic [31:0] alone_large;
  logic [31:0] alone_small;
  logic [31:0] alone_rejected;
  int          gaps[4] = '{90, 280, 470, 680};

  initial begin
    repeat (4) @(posedge clock);
    board_reset <= 1'b0;
    reset <= 1'b0;
    repeat (4) @(posedge clock);

    // Take each configuration's own result alone
    $display("commit_order: results of each check alone");
    load(1'b0, 11, 192, 0);
    load(1'b1, 5, 100, 0);
    write_word(1'b0, COMMIT, 32'd1);
    read_result(1'b0, alone_large);
    write_word(1'b1, COMMIT, 32'd1);
    read_result(1'b1, alone_small);
    check("alone, both end", alone_large[1:0] != 2'b00 && alone_small[1:0] != 2'b00,
          $sformatf("configuration 0 reads 0x%08x, configuration 1 reads 0x%08x", alone_large, alone_small));

    // Commit the other configuration while the largest check runs, at several gaps
    $display("commit_order: second commit during the first check");
    foreach (gaps[i])
      overlap($sformatf("large first, gap %0d", gaps[i]), 1'b0, gaps[i], alone_large, alone_small);

    // A configuration that breaks the taper rule, committed during the other's check
    $display("commit_order: rejected configuration committed second");
    load(1'b0, 11, 192, 300);
    write_word(1'b0, COMMIT, 32'd1);
    read_result(1'b0, alone_rejected);
    check("alone, taper rejected", alone_rejected[1] && alone_rejected[15:8] == 8'd4,
          $sformatf("configuration 0 reads 0x%08x", alone_rejected));
    overlap("small first, rejected second", 1'b1, 40, alone_small, alone_rejected);
    overlap("rejected first", 1'b0, 60, alone_rejected, alone_small);

    // Read and table accesses of the other configuration stay undelayed
    $display("commit_order: other accesses during a check");
    load(1'b0, 11, 192, 0);
    write_word(1'b0, COMMIT, 32'd1);
    begin : other_accesses
      logic [31:0] answer;
      int cycles;
      repeat (20) @(posedge clock);
      access(1'b1, 1'b1, PITCH, 32'd512, answer, cycles);
      check("other configuration write", cycles < 10, $sformatf("answered after %0d cycles", cycles));
      access(1'b0, 1'b0, COMMIT, '0, answer, cycles);
      check("status read", cycles < 10 && answer[2], $sformatf("answered after %0d cycles with 0x%08x", cycles, answer));
      read_result(1'b0, answer);
    end

    $display("commit_order: longest access %0d cycles, time-out %0d", longest_wait, TIMEOUT);
    check("time-out budget", longest_wait < TIMEOUT, $sformatf("longest access %0d cycles", longest_wait));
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
