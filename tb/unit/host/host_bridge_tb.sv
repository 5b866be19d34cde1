// Host bridge unit testbench
`timescale 1ps/1ps

module host_bridge_tb;
  import tb_pkg::*;

  localparam int POWER_UP = 2500;

  // Clocks
  wire osc25_clk;
  wire osc27_clk;
  wire usb_pin_clk;
  wire core_clk;
  wire sdram_clk;
  wire sdram_clk_shift;
  wire pixel_clk;
  wire usb_clk;
  wire core_locked;
  wire sdram_locked;
  wire pixel_locked;
  wire usb_locked;
  wire core_unused;
  wire pixel_unused;

  tb_clock #(.NOMINAL_HZ(25.0e6), .STREAM(1), .NAME("osc25_clk")) osc25 (.clk(osc25_clk));
  tb_clock #(.NOMINAL_HZ(27.0e6), .STREAM(2), .NAME("osc27_clk")) osc27 (.clk(osc27_clk));
  tb_clock #(.NOMINAL_HZ(100.0e6), .STREAM(3), .NAME("usb_clk")) usb_oscillator (.clk(usb_pin_clk));

  clock_pll #(.INPUT_MHZ(25.0), .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7)) core_pll (
    .clock_in(osc25_clk), .primary(core_clk), .secondary(core_unused), .locked(core_locked));
  clock_pll #(.INPUT_MHZ(25.0), .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_PHASE(144)) sdram_pll (
    .clock_in(osc25_clk), .primary(sdram_clk), .secondary(sdram_clk_shift), .locked(sdram_locked));
  clock_pll #(.INPUT_MHZ(27.0), .CLKI_DIV(4), .CLKFB_DIV(11), .CLKOP_DIV(8)) pixel_pll (
    .clock_in(osc27_clk), .primary(pixel_clk), .secondary(pixel_unused), .locked(pixel_locked));
  usb_clock_pll usb_pll (.clock_pin(usb_pin_clk), .clock(usb_clk), .locked(usb_locked));

  // Resets driven by the test sequence
  bit usb_reset_request = 1;
  bit core_reset_request = 1;
  bit sdram_reset_request = 1;
  bit pixel_reset_request = 1;
  wire usb_reset;
  wire core_reset;
  wire sdram_reset;
  wire pixel_reset;

  domain_reset_sync usb_sync (.clock(usb_clk), .reset_request(usb_reset_request), .reset(usb_reset));
  domain_reset_sync core_sync (.clock(core_clk), .reset_request(core_reset_request), .reset(core_reset));
  domain_reset_sync sdram_sync (.clock(sdram_clk), .reset_request(sdram_reset_request), .reset(sdram_reset));
  domain_reset_sync pixel_sync (.clock(pixel_clk), .reset_request(pixel_reset_request), .reset(pixel_reset));

  // Pins
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_txe_n;
  wire        usb_rxf_n;
  wire        usb_wr_n;
  wire        usb_rd_n;
  wire        usb_oe_n;
  wire        sdram_pin_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  // Host bridge and port 5
  wire        host_valid;
  wire        host_write;
  wire [15:0] host_addr;
  wire [31:0] host_wdata;
  logic       host_ready;
  logic [31:0] host_rdata;
  wire        bus_quiet;
  wire [31:0] dma_status;
  wire [31:0] dma_refused_count;
  wire [15:0] unknown_command_count;
  wire        host_cmd_valid;
  wire        host_cmd_ready;
  wire        host_cmd_write;
  wire [23:0] host_cmd_addr;
  wire [5:0]  host_cmd_len;
  wire        host_rd_valid;
  wire [31:0] host_rd_data;
  wire        host_port_lost;
  wire        host_port_idle;

  host_bridge dut (
    .usb_clk(usb_clk), .usb_reset(usb_reset), .usb_data(usb_data), .usb_be(usb_be),
    .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .host_cmd_valid(host_cmd_valid), .host_cmd_ready(host_cmd_ready), .host_cmd_write(host_cmd_write),
    .host_cmd_addr(host_cmd_addr), .host_cmd_len(host_cmd_len), .host_rd_valid(host_rd_valid),
    .host_rd_data(host_rd_data), .host_port_lost(host_port_lost),
    .core_clk(core_clk), .core_reset(core_reset), .core_in_reset(core_reset_request),
    .host_valid(host_valid), .host_write(host_write), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_ready(host_ready), .host_rdata(host_rdata), .bus_quiet(bus_quiet),
    .dma_status(dma_status), .dma_refused_count(dma_refused_count), .unknown_command_count(unknown_command_count)
  );

  wire        unused_ready [5];
  wire        unused_rd_valid [2];
  wire [31:0] unused_rd_data [2];
  wire        unused_lost [5];
  wire        unused_idle [5];
  wire        unused_wr_ready [3];

  sdram_controller #(.POWER_UP_CYCLES(POWER_UP)) sdram (
    .clk(sdram_clk), .sdram_clk_shift(sdram_clk_shift), .rst(sdram_reset),
    .pixel_clk(pixel_clk), .pixel_rst(pixel_reset), .core_clk(core_clk), .core_rst(core_reset),
    .usb_clk(usb_clk), .usb_rst(usb_reset),
    .video_cmd_valid(1'b0), .video_cmd_ready(unused_ready[0]), .video_cmd_write(1'b0), .video_cmd_addr(24'd0),
    .video_cmd_len(6'd0), .video_rd_valid(unused_rd_valid[0]), .video_rd_data(unused_rd_data[0]),
    .video_port_lost(unused_lost[0]), .video_port_idle(unused_idle[0]),
    .raw_cmd_valid(1'b0), .raw_cmd_ready(unused_ready[1]), .raw_cmd_write(1'b1), .raw_cmd_addr(24'd0),
    .raw_cmd_len(6'd0), .raw_wr_valid(1'b0), .raw_wr_ready(unused_wr_ready[0]), .raw_wr_data(32'd0),
    .raw_port_lost(unused_lost[1]), .raw_port_idle(unused_idle[1]),
    .drain_cmd_valid(1'b0), .drain_cmd_ready(unused_ready[2]), .drain_cmd_write(1'b1), .drain_cmd_addr(24'd0),
    .drain_cmd_len(6'd0), .drain_wr_valid(1'b0), .drain_wr_ready(unused_wr_ready[1]), .drain_wr_data(32'd0),
    .drain_port_lost(unused_lost[2]), .drain_port_idle(unused_idle[2]),
    .convert_cmd_valid(1'b0), .convert_cmd_ready(unused_ready[3]), .convert_cmd_write(1'b0),
    .convert_cmd_addr(24'd0), .convert_cmd_len(6'd0), .convert_rd_valid(unused_rd_valid[1]),
    .convert_rd_data(unused_rd_data[1]), .convert_port_lost(unused_lost[3]), .convert_port_idle(unused_idle[3]),
    .overlay_cmd_valid(1'b0), .overlay_cmd_ready(unused_ready[4]), .overlay_cmd_write(1'b1),
    .overlay_cmd_addr(24'd0), .overlay_cmd_len(6'd0), .overlay_wr_valid(1'b0),
    .overlay_wr_ready(unused_wr_ready[2]), .overlay_wr_data(32'd0), .overlay_port_lost(unused_lost[4]),
    .overlay_port_idle(unused_idle[4]),
    .host_cmd_valid(host_cmd_valid), .host_cmd_ready(host_cmd_ready), .host_cmd_write(host_cmd_write),
    .host_cmd_addr(host_cmd_addr), .host_cmd_len(host_cmd_len), .host_rd_valid(host_rd_valid),
    .host_rd_data(host_rd_data), .host_port_lost(host_port_lost), .host_port_idle(host_port_idle),
    .rb_valid(1'b0), .rb_write(1'b0), .rb_addr(16'd0), .rb_ready(), .rb_rdata(),
    .sdram_clk(sdram_pin_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // Delay the clock and commands by the FPGA output delay, so read data meet the capture edge as on the board
  // Without it the read data of the model are valid from 8.6 to 13.9 ns after the launching edge of the READ
  // plus its latency, a window with no sdram_clk edge in it, and calibration fails.
  localparam int OUTPUT_DELAY_PS = 3500;
  wire        board_clk;
  wire        board_cke;
  wire        board_cs_n;
  wire        board_ras_n;
  wire        board_cas_n;
  wire        board_we_n;
  wire [1:0]  board_ba;
  wire [12:0] board_a;
  wire [3:0]  board_dqm;

  assign #(OUTPUT_DELAY_PS) board_clk = sdram_pin_clk;
  assign #(OUTPUT_DELAY_PS) {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm} =
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  wire        write_toggle;
  wire [23:0] write_word;

  sdram_model #(.POWER_UP_CYCLES(POWER_UP)) memory (
    .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
    .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm), .dq(sdram_dq),
    .write_toggle(write_toggle), .write_word(write_word)
  );

  usb_host_model host (
    .usb_clk(usb_pin_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
    .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n)
  );

  // Register bus answered in the core domain, with the DMA status where the global registers hold it
  int bus_delay;
  bit [15:0] last_write_addr;
  bit [31:0] last_write_data;

  always @(posedge core_clk) begin
    host_ready <= 1'b0;
    if (core_reset) begin
      bus_delay = 0;
    end else if (host_valid && !host_ready) begin
      bus_delay++;
      if (bus_delay == 3) begin
        bus_delay = 0;
        host_ready <= 1'b1;
        if (host_write) begin
          last_write_addr = host_addr;
          last_write_data = host_wdata;
        end
        case (host_addr)
          16'h0010: host_rdata <= dma_status;
          16'h0014: host_rdata <= dma_refused_count;
          default: host_rdata <= {16'hC0DE, host_addr};
        endcase
      end
    end
  end

  // Port 5 commands stay within one 64-word block, and the reads outstanding are counted
  int outstanding;
  int outstanding_peak;
  int commands_issued;

  always @(posedge usb_clk) begin
    if (usb_reset || host_port_lost) begin
      outstanding = 0;
    end else begin
      if (host_cmd_valid && host_cmd_ready) begin
        commands_issued++;
        outstanding += host_cmd_len + 1;
        if (host_cmd_write) report_error($realtime, "port", "write command on the host port");
        if (int'(host_cmd_addr[5:0]) + int'(host_cmd_len) > 63)
          report_error($realtime, "port", $sformatf("command at 0x%06h of %0d words crosses a 64-word block",
                                                    host_cmd_addr, host_cmd_len + 1));
      end
      if (host_rd_valid) outstanding--;
      if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    end
  end

  // Memory contents, never zero
  function automatic bit [31:0] pattern(bit [23:0] word);
    bit [31:0] value;
    value = {8'h00, word} * 32'h9E3779B1;
    return {1'b1, value[30:0] ^ {7'h00, word}};
  endfunction

  int passed;
  int failed;

  function automatic void verdict(bit ok, string name, string detail);
    if (ok) begin
      passed++;
      $display("%s  PASS %s: %s", stamp($realtime), name, detail);
    end else begin
      failed++;
      $display("%s  FAIL %s: %s", stamp($realtime), name, detail);
    end
  endfunction

  task automatic wait_usb(int cycles);
    repeat (cycles) @(posedge usb_pin_clk);
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] data, output bit ok);
    host.from_device.delete();
    host.expecting = 1;
    host.send(32'h2000_0000 | address);
    host.collect(1, 20000, ok);
    data = ok ? host.from_device.pop_front() : 32'd0;
    host.expecting = 0;
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    host.send(32'h1000_0000 | address);
    host.send(data);
    while (host.to_device.size() > 0) wait_usb(1);
    wait_usb(200);
  endtask

  // Start a DMA read, then collect its words and count the cycles to the last one
  task automatic dma_request(bit [31:0] byte_address, int words);
    host.from_device.delete();
    host.expecting = 1;
    host.send(32'h3000_0000 | words);
    host.send(byte_address);
  endtask

  task automatic dma_collect(int words, output bit complete, output longint cycles);
    longint start;
    start = $realtime;
    host.collect(words, 100 * words + 40000, complete);
    cycles = longint'(($realtime - start) / 10000.0);
    wait_usb(50);
    if (host.from_device.size() > words)
      report_error($realtime, "dma", $sformatf("%0d words received for a read of %0d", host.from_device.size(), words));
    host.expecting = 0;
  endtask

  // Count the words that differ from memory, and the position of the first
  // The SDRAM controller writes its calibration patterns into the last two words, so the model is read back
  // instead of the fill pattern.
  function automatic int mismatches(bit [31:0] byte_address, int words, output int first);
    int count;
    bit [23:0] word;
    count = 0;
    first = -1;
    word = byte_address[25:2];
    for (int i = 0; i < words; i++) begin
      if (i >= host.from_device.size() || host.from_device[i] != memory.peek(word)) begin
        if (first < 0) first = i;
        count++;
      end
      word++;
    end
    return count;
  endfunction

  task automatic dma_check(string name, bit [31:0] byte_address, int words);
    bit complete;
    longint cycles;
    int bad;
    int first;
    dma_request(byte_address, words);
    dma_collect(words, complete, cycles);
    bad = mismatches(byte_address, words, first);
    if (bad != 0 && first >= 0 && first < host.from_device.size())
      $display("%s  word %0d is 0x%08h, memory holds 0x%08h", stamp($realtime), first, host.from_device[first],
               memory.peek(24'(byte_address[25:2] + 24'(first))));
    verdict(complete && bad == 0 && host.from_device.size() == words, name,
            $sformatf("%0d words from 0x%08h, %0d received, %0d wrong (first at %0d), %0d cycles",
                      words, byte_address, host.from_device.size(), bad, first, cycles));
  endtask

  task automatic status_check(string name, int completed, int errors, bit last_error);
    bit [31:0] status;
    bit ok;
    register_read(16'h0010, status, ok);
    verdict(ok && status[15:0] == completed && status[23:16] == errors && status[31] == last_error, name,
            $sformatf("0x0010 reads 0x%08h, expected %0d completed, %0d errors, last error %0d",
                      status, completed, errors, last_error));
  endtask

  // Words after a port loss: a correct prefix, then zeros
  task automatic loss_check(string name, bit [31:0] byte_address, int words, bit complete);
    int correct;
    int zeros;
    bit [23:0] word;
    correct = 0;
    word = byte_address[25:2];
    while (correct < host.from_device.size() && host.from_device[correct] == memory.peek(word)) begin
      correct++;
      word++;
    end
    zeros = 0;
    for (int i = correct; i < host.from_device.size(); i++)
      if (host.from_device[i] == 32'd0) zeros++;
    verdict(complete && host.from_device.size() == words && correct + zeros == words && zeros > 0, name,
            $sformatf("%0d words, %0d correct, then %0d zero", host.from_device.size(), correct, zeros));
  endtask

  initial begin
    bit [31:0] data;
    bit ok;
    bit complete;
    longint cycles;
    int first;
    int bad;
    bit [31:0] address;
    longint words_before;
    int errors_before;

    $display("host_bridge_tb: filling the SDRAM model");
    for (int i = 0; i < 16777216; i++) memory.memory[i] = pattern(24'(i));

    // Release the resets once every PLL has locked
    wait (core_locked && sdram_locked && pixel_locked && usb_locked);
    #1us;
    core_reset_request = 0;
    sdram_reset_request = 0;
    pixel_reset_request = 0;
    usb_reset_request = 0;
    $display("%s  resets released", stamp($realtime));

    // Registers
    register_write(16'h0C0C, 32'h1234_5678);
    verdict(last_write_addr == 16'h0C0C && last_write_data == 32'h1234_5678, "register write",
            $sformatf("bus saw 0x%04h = 0x%08h", last_write_addr, last_write_data));
    register_read(16'h0A04, data, ok);
    verdict(ok && data == 32'hC0DE_0A04, "register read", $sformatf("0x0A04 reads 0x%08h", data));

    // DMA reads of several sizes and alignments, the first one before the SDRAM has initialized
    dma_check("dma one word at 0", 32'h0000_0000, 1);
    dma_check("dma five words", 32'h0000_0100, 5);
    dma_check("dma one aligned block", 32'h0000_1000, 64);
    dma_check("dma 65 words off a block boundary", 32'h0000_20FC, 65);
    dma_check("dma 1000 words at an odd word", 32'h0012_3454, 1000);
    dma_check("dma across the 64 MiB wrap", 32'h03FF_FE70, 300);
    dma_check("dma with address bits above 64 MiB", 32'hFC00_0040, 129);
    status_check("status after seven reads", 7, 0, 0);

    // A request of zero words
    dma_request(32'h0000_0000, 0);
    wait_usb(500);
    verdict(host.from_device.size() == 0, "dma of zero words sends nothing",
            $sformatf("%0d words received", host.from_device.size()));
    host.expecting = 0;
    register_read(16'h0014, data, ok);
    verdict(ok && data == 1, "dma of zero words is counted as refused", $sformatf("0x0014 reads %0d", data));
    dma_check("dma after a refused request", 32'h0000_0400, 16);

    // Rate with the bridge always ready, and with a host that drains 100 MB/s from a 4 KiB bridge buffer
    host.stall_mode = 0;
    dma_request(32'h0040_0000, 20000);
    dma_collect(20000, complete, cycles);
    bad = mismatches(32'h0040_0000, 20000, first);
    verdict(complete && bad == 0 && cycles < 20000 * 4, "dma rate without stalls",
            $sformatf("20000 words in %0d cycles, %.1f MB/s, %0d wrong, %0d words outstanding at most",
                      cycles, 400.0 * 20000 / cycles, bad, outstanding_peak));

    host.stall_mode = 2;
    host.bridge_fill = 0;
    host.underruns = 0;
    host.counting_underruns = 0;
    dma_request(32'h0080_0000, 60000);
    wait (host.bridge_fill >= 1024);
    host.counting_underruns = 1;
    wait (host.from_device.size() >= 60000 || host.underruns > 0);
    host.counting_underruns = 0;
    dma_collect(60000, complete, cycles);
    bad = mismatches(32'h0080_0000, 60000, first);
    verdict(complete && bad == 0 && host.underruns == 0, "dma keeps a 100 MB/s host fed",
            $sformatf("60000 words, %0d wrong, host found the bridge buffer empty %0d times", bad, host.underruns));
    host.stall_mode = 1;
    dma_check("dma with random bridge stalls", 32'h0100_0000, 20000);
    status_check("status after the rate runs", 11, 0, 0);

    // SDRAM-domain reset in mid-read
    address = 32'h0020_0000;
    dma_request(address, 6000);
    wait (host.from_device.size() >= 1500);
    sdram_reset_request = 1;
    #2us;
    sdram_reset_request = 0;
    dma_collect(6000, complete, cycles);
    loss_check("dma through an SDRAM reset ends in zeros", address, 6000, complete);
    status_check("status after the SDRAM reset", 12, 1, 1);
    #30us;
    dma_check("dma after the SDRAM reset", 32'h0030_0000, 3000);
    status_check("status after a good read", 13, 1, 0);

    // Request made while the SDRAM domain is in reset
    sdram_reset_request = 1;
    #1us;
    dma_request(32'h0000_8000, 100);
    dma_collect(100, complete, cycles);
    bad = 0;
    foreach (host.from_device[i]) if (host.from_device[i] != 0) bad++;
    verdict(complete && host.from_device.size() == 100 && bad == 0, "dma during an SDRAM reset returns zeros",
            $sformatf("%0d words, %0d nonzero", host.from_device.size(), bad));
    sdram_reset_request = 0;
    status_check("status after the read during reset", 14, 2, 1);
    #30us;

    // usb-domain reset in the cycle before a word is launched
    // The reset is raised 4 ns after an edge at which the port has decided to send, so the next edge is the first
    // of the reset and must not launch the word.
    host.stall_mode = 0;
    dma_request(32'h0070_0000, 4000);
    wait (host.from_device.size() >= 100);
    do begin
      @(posedge usb_clk);
      #1ps;
    end while (dut.port.send !== 1'b1);
    #4ns;
    usb_reset_request = 1;
    @(posedge usb_clk);
    #1ps;
    words_before = host.words_received;
    errors_before = error_count;
    wait_usb(10);
    verdict(host.words_received == words_before && error_count == errors_before, "no word after a usb reset met a launch",
            $sformatf("%0d words and %0d model errors after the first edge of the reset",
                      host.words_received - words_before, error_count - errors_before));
    usb_reset_request = 0;
    host.expecting = 0;
    host.from_device.delete();
    #30us;

    // usb-domain reset in the cycle before a read strobe
    for (int i = 0; i < 8; i++) begin
      host.send(32'h1000_0C10 + 32'(4 * i));
      host.send(32'(i));
    end
    do begin
      @(posedge usb_clk);
      #1ps;
    end while (dut.port.rd_n !== 1'b0 || usb_rxf_n !== 1'b0);
    #4ns;
    usb_reset_request = 1;
    @(posedge usb_clk);
    #1ps;
    words_before = host.words_taken;
    wait_usb(10);
    verdict(host.words_taken == words_before, "no host word taken after a usb reset met a read",
            $sformatf("%0d host words taken after the first edge of the reset, %0d left queued",
                      host.words_taken - words_before, host.to_device.size()));
    host.to_device.delete();
    usb_reset_request = 0;
    #30us;

    // usb-domain reset in mid-read, with the next request waiting in the bridge
    address = 32'h0050_0000;
    dma_request(address, 6000);
    wait (host.from_device.size() >= 1500);
    @(posedge usb_pin_clk);
    usb_reset_request = 1;
    dma_request(32'h0060_0100, 2000);
    wait_usb(6);
    host.from_device.delete();
    wait_usb(4);
    usb_reset_request = 0;
    wait (!usb_reset);
    first = 0;
    while (host_port_lost) begin
      @(posedge usb_clk);
      first++;
    end
    $display("%s  port 5 ready %0d usb_clk cycles after the usb reset", stamp($realtime), first);
    dma_collect(2000, complete, cycles);
    bad = mismatches(32'h0060_0100, 2000, first);
    verdict(complete && bad == 0 && host.from_device.size() == 2000, "dma requested at once after a usb reset",
            $sformatf("2000 words, %0d received, %0d wrong (first at %0d), %0d cycles",
                      host.from_device.size(), bad, first, cycles));
    status_check("status after the usb reset", 1, 0, 0);

    // Registers still answer
    register_read(16'h0A08, data, ok);
    verdict(ok && data == 32'hC0DE_0A08, "register read after the DMA tests", $sformatf("0x0A08 reads 0x%08h", data));

    verdict(error_count == 0, "model checks", $sformatf("%0d errors reported by the models%s", error_count,
            error_count ? {", first: ", first_error} : ""));
    $display("host_bridge_tb: %0d commands on port 5", commands_issued);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("host_bridge_tb: watchdog at 20 ms");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
