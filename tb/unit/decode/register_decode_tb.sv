// Register decode unit testbench
`timescale 1ns/1ps

module decode_stub_block (
  input  logic        clock,
  input  logic        reset,
  input  int          latency,
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ready,
  output logic [31:0] rb_rdata,
  output int          taken
);
  // Take one access at a time, as the sequencer's table window does, and answer after the latency
  logic [31:0] words [64];
  logic        pending;
  int          count;
  logic        held_write;
  logic [5:0]  held_index;
  logic [31:0] held_wdata;

  initial for (int i = 0; i < 64; i++) words[i] = 32'h5A00_0000 | 32'(i);

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
      rb_ready <= 1'b0;
      taken <= 0;
    end else begin
      rb_ready <= 1'b0;
      if (rb_valid && !pending && !rb_ready) begin
        pending <= 1'b1;
        count <= latency;
        held_write <= rb_write;
        held_index <= rb_addr[7:2];
        held_wdata <= rb_wdata;
        taken <= taken + 1;
      end else if (pending) begin
        if (count <= 1) begin
          pending <= 1'b0;
          rb_ready <= 1'b1;
          rb_rdata <= held_write ? 32'd0 : words[held_index];
          if (held_write)
            words[held_index] <= held_wdata;
        end else begin
          count <= count - 1;
        end
      end
    end
  end
endmodule

module register_decode_tb;
  localparam int BLOCKS = 7;
  localparam int TABLES = 2;
  localparam logic [31:0] UNMAPPED = 32'hDEAD_BEEF;

  // Clock and reset
  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5.5 clock = !clock;

  // Host side and bus
  logic                    host_valid = 1'b0;
  logic                    host_write = 1'b0;
  logic [15:0]             host_addr = '0;
  logic [31:0]             host_wdata = '0;
  logic                    host_ready;
  logic [31:0]             host_rdata;
  logic [BLOCKS-1:0]       rb_valid;
  logic                    rb_write;
  logic [15:0]             rb_addr;
  logic [31:0]             rb_wdata;
  logic [BLOCKS-1:0]       rb_ready;
  logic [BLOCKS-1:0][31:0] rb_rdata;
  logic                    access;
  logic [15:0]             timeout_count;
  logic                    answer_owed;
  int                      latency [BLOCKS];
  int                      taken [BLOCKS];

  register_decode #(.BLOCKS(BLOCKS), .TABLES(TABLES)) dut (
    .clock(clock), .reset(reset),
    .host_valid(host_valid), .host_write(host_write), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_ready(host_ready), .host_rdata(host_rdata), .hold(1'b0),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ready(rb_ready), .rb_rdata(rb_rdata),
    .access(access), .timeout_count(timeout_count), .answer_owed(answer_owed)
  );

  for (genvar b = 0; b < BLOCKS; b++) begin : blocks
    decode_stub_block block (
      .clock(clock), .reset(reset), .latency(latency[b]),
      .rb_valid(rb_valid[b]), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
      .rb_ready(rb_ready[b]), .rb_rdata(rb_rdata[b]), .taken(taken[b])
    );
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic judge(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Run one access as the register crossing does, holding host_valid until host_ready
  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] answer, output int cycles);
    @(posedge clock);
    host_valid <= 1'b1;
    host_write <= write;
    host_addr <= address;
    host_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clock);
      cycles++;
    end while (!host_ready);
    answer = host_rdata;
    host_valid <= 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(posedge clock);
  endtask

  localparam logic [15:0] TABLE_WORD = 16'h2010;
  localparam logic [15:0] OTHER_WORD = 16'h2014;

  logic [31:0] answer;
  int          cycles;
  int          count_before;
  int          taken_before;
  int          plain_cycles;

  initial begin
    for (int b = 0; b < BLOCKS; b++) latency[b] = 1;
    idle(4);
    reset <= 1'b0;
    idle(2);

    // Check plain accesses of every block
    $display("decode: plain accesses");
    for (int b = 0; b < BLOCKS; b++) begin
      bus(1'b1, 16'(b * 256 + 8), 32'h1000 + 32'(b), answer, cycles);
      bus(1'b0, 16'(b * 256 + 8), '0, answer, cycles);
      judge($sformatf("block %0d write and read back", b), answer == 32'h1000 + 32'(b),
            $sformatf("read 0x%08h", answer));
    end
    plain_cycles = cycles;
    bus(1'b0, 16'h0700, '0, answer, cycles);
    judge("unmapped read", answer == UNMAPPED && cycles <= 2 && timeout_count == 0,
          $sformatf("0x%08h after %0d cycles, %0d time-outs", answer, cycles, timeout_count));

    // Time out a write, then read it back at once: the read waits for the late answer
    $display("decode: write times out, next access waits");
    latency[TABLES] = 1500;
    count_before = timeout_count;
    bus(1'b1, TABLE_WORD, 32'hCAFE_0001, answer, cycles);
    judge("timed-out write answered at the time-out", answer == UNMAPPED && cycles >= 1024 && cycles <= 1028
          && timeout_count == 16'(count_before + 1),
          $sformatf("0x%08h after %0d cycles, %0d time-outs", answer, cycles, timeout_count));
    judge("owed answer shown", answer_owed, "answer_owed low");
    latency[TABLES] = 1;
    bus(1'b0, TABLE_WORD, '0, answer, cycles);
    judge("next read returns the late write", answer == 32'hCAFE_0001 && timeout_count == 16'(count_before + 1),
          $sformatf("read 0x%08h after %0d cycles, %0d time-outs", answer, cycles, timeout_count));
    judge("owed answer cleared", !answer_owed, "answer_owed high");

    // Time out a read, and check that another block answers at once meanwhile
    $display("decode: read times out, other blocks go on");
    latency[TABLES] = 1500;
    bus(1'b0, OTHER_WORD, '0, answer, cycles);
    judge("timed-out read answered with the pattern", answer == UNMAPPED && timeout_count == 16'(count_before + 2),
          $sformatf("0x%08h, %0d time-outs", answer, timeout_count));
    bus(1'b0, 16'h0008, '0, answer, cycles);
    judge("global block answers while the tables owe", answer == 32'h1000 && cycles == plain_cycles,
          $sformatf("0x%08h after %0d cycles against %0d", answer, cycles, plain_cycles));
    latency[TABLES] = 1;
    bus(1'b1, OTHER_WORD, 32'hCAFE_0002, answer, cycles);
    bus(1'b0, OTHER_WORD, '0, answer, cycles);
    judge("write after the late read lands", answer == 32'hCAFE_0002, $sformatf("read 0x%08h", answer));

    // Time out an access that still waits for an owed answer: it is never handed to the block
    $display("decode: waiting access times out");
    latency[TABLES] = 3000;
    bus(1'b1, TABLE_WORD, 32'hCAFE_0003, answer, cycles);
    taken_before = taken[TABLES];
    bus(1'b1, OTHER_WORD, 32'hCAFE_0004, answer, cycles);
    judge("waiting write answered at the time-out and not handed", answer == UNMAPPED && cycles >= 1024
          && taken[TABLES] == taken_before && timeout_count == 16'(count_before + 4) && answer_owed,
          $sformatf("0x%08h after %0d cycles, %0d taken, %0d time-outs", answer, cycles,
                    taken[TABLES] - taken_before, timeout_count));
    latency[TABLES] = 1;
    idle(1100);
    judge("owed answer cleared after the late answer", !answer_owed, "answer_owed high");
    bus(1'b0, TABLE_WORD, '0, answer, cycles);
    judge("handed write landed", answer == 32'hCAFE_0003, $sformatf("read 0x%08h", answer));
    bus(1'b0, OTHER_WORD, '0, answer, cycles);
    judge("waiting write lost", answer == 32'hCAFE_0002, $sformatf("read 0x%08h", answer));

    // Reset clears the owed answer with the blocks
    $display("decode: reset while an answer is owed");
    latency[TABLES] = 1500;
    bus(1'b0, TABLE_WORD, '0, answer, cycles);
    reset <= 1'b1;
    idle(3);
    reset <= 1'b0;
    latency[TABLES] = 1;
    idle(2);
    judge("reset clears the owed answer", !answer_owed && timeout_count == 0,
          $sformatf("answer_owed %0b, %0d time-outs", answer_owed, timeout_count));
    bus(1'b0, TABLE_WORD, '0, answer, cycles);
    judge("first access after reset", answer == 32'hCAFE_0003 && cycles == plain_cycles,
          $sformatf("0x%08h after %0d cycles against %0d", answer, cycles, plain_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL watchdog: the sequence did not end");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
