// Checker self-test
`timescale 1ps/1ps

module checker_selftest;
  import tb_pkg::*;

  // Clocks
  bit usb_clk;
  bit sdram_clk;
  bit client_clk;
  always #5000 usb_clk = !usb_clk;
  always #4000 sdram_clk = !sdram_clk;
  always #5555 client_clk = !client_clk;

  // SDRAM model, used only as the memory that the checkers read
  wire [31:0] sdram_dq;
  wire        unused_toggle;
  wire [23:0] unused_word;

  sdram_model sdram (
    .clk(1'b0), .cke(1'b0), .cs_n(1'b1), .ras_n(1'b1), .cas_n(1'b1), .we_n(1'b1), .ba(2'd0), .a(13'd0),
    .dqm(4'hF), .dq(sdram_dq), .write_toggle(unused_toggle), .write_word(unused_word)
  );

  // Publish checker, fed with the writes of this bench
  bit        write_toggle;
  bit [23:0] write_word;

  publish_checker publish (.sdram_clk(sdram_clk), .write_toggle(write_toggle), .write_word(write_word));

  // USB bridge model and the FPGA side of the bus
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_txe_n;
  wire        usb_rxf_n;
  bit         usb_wr_n = 1;
  bit         usb_rd_n = 1;
  bit         usb_oe_n = 1;
  bit         device_drive;
  bit  [31:0] device_data;

  assign usb_data = device_drive ? device_data : 32'bz;
  assign usb_be = device_drive ? 4'hF : 4'bz;

  usb_bridge_model usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
    .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n), .usb_reset_n(1'b1), .usb_wakeup_n(1'b1)
  );

  // Port monitor on hand-driven signals
  bit       cmd_valid;
  bit       cmd_ready;
  bit [5:0] cmd_len;
  bit       ready;
  bit       grant;
  bit [9:0] data_write_pointer;
  bit [9:0] data_read_pointer;
  bit       data_push;
  bit       data_pop;
  bit       transfer;
  bit       delivered;

  port_monitor #(.PORT(0), .WRITE(0), .NAME("self-test"), .ROW_LIMIT_PS(1.0e6)) monitor (
    .client_clk(client_clk), .clk(sdram_clk), .client_hold(1'b0), .hold(1'b0),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_len(cmd_len), .ready(ready), .grant(grant),
    .command_write_pointer(5'd0), .command_read_pointer(5'd0), .command_push(1'b0),
    .data_write_pointer(data_write_pointer), .data_read_pointer(data_read_pointer),
    .data_push(data_push), .data_pop(data_pop), .transfer(transfer), .delivered(delivered)
  );

  // Results
  string folder;
  int passed;
  int failed;
  int errors_before;
  bit [7:0] overlay [CINE_SLOT_BYTES];
  bit [7:0] raw [RAW_SLOT_BYTES];

  task automatic expect_errors(string name, int count);
    int found;
    found = error_count - errors_before;
    if (found == count) begin
      passed++;
      $display("selftest: %s: %0d errors as expected", name, found);
    end else begin
      failed++;
      $display("selftest: %s: FAIL, %0d errors, expected %0d", name, found, count);
    end
    errors_before = error_count;
  endtask

  // Write a file of one hexadecimal byte a line
  task automatic write_bytes(string name, int length, bit overlay_file);
    int fd;
    fd = $fopen({folder, "/", name}, "w");
    for (int i = 0; i < length; i++) $fwrite(fd, "%02h\n", overlay_file ? overlay[i] : raw[i]);
    $fclose(fd);
  endtask

  // Store one word in the model memory and announce it as a write beat
  task automatic store(int unsigned word, bit [31:0] value);
    sdram.memory[word[23:0]] = value;
    write_word = word[23:0];
    write_toggle = !write_toggle;
    #1000;
  endtask

  task automatic store_header(int slot, bit [31:0] first, bit [31:0] second, bit [31:0] third, bit [31:0] fourth);
    int unsigned base;
    base = HEADER_BASE / 4 + 8 * slot;
    store(base, first);
    store(base + 1, second);
    store(base + 2, third);
    store(base + 3, fourth);
    for (int i = 4; i < 8; i++) store(base + i, 32'd0);
  endtask

  // A good raw PA frame in its slot
  task automatic raw_frame(int frame, int slot);
    int unsigned base;
    base = (RAW_BASE + slot * RAW_SLOT_BYTES) / 4;
    for (int i = 0; i < RAW_SLOT_BYTES / 4; i++)
      store(base + i, {raw[4 * i + 3], raw[4 * i + 2], raw[4 * i + 1], raw[4 * i]});
    store_header(FIRST_RAW_HEADER + slot, 32'h0201, frame, 32'h0080_0000, frame);
  endtask

  // One conversion: open header, rows from first_row on, good header
  task automatic conversion(int frame, int buffer, int first_row, int publish_sequence, int bad_byte, int rows = 320);
    int unsigned base;
    bit [31:0] value;
    store_header(FIRST_OVERLAY_HEADER + buffer, 32'h0300, frame, 32'd0, 32'd0);
    base = (OVERLAY_BASE + buffer * CINE_SLOT_BYTES) / 4;
    for (int i = first_row * GRID_COLUMNS / 4; i < rows * GRID_COLUMNS / 4; i++) begin
      value = {overlay[4 * i + 3], overlay[4 * i + 2], overlay[4 * i + 1], overlay[4 * i]};
      if (i == bad_byte / 4) value = value ^ 32'h0000_0001 << (8 * (bad_byte % 4));
      store(base + i, value);
    end
    for (int i = 0; i < first_row * GRID_COLUMNS / 4; i++)
      store(base + i, {overlay[4 * i + 3], overlay[4 * i + 2], overlay[4 * i + 1], overlay[4 * i]});
    store_header(FIRST_OVERLAY_HEADER + buffer, 32'h0301, frame, 32'd0, publish_sequence);
  endtask

  // The FPGA side: take the queued request words, then send the given words
  task automatic device_reads_request();
    @(negedge usb_clk);
    usb_oe_n = 0;
    @(negedge usb_clk);
    usb_rd_n = 0;
    while (usb.to_device.size() > 0) @(negedge usb_clk);
    usb_rd_n = 1;
    usb_oe_n = 1;
  endtask

  task automatic device_sends(bit [31:0] value);
    @(negedge usb_clk);
    device_drive = 1;
    device_data = value;
    usb_wr_n = 0;
    @(negedge usb_clk);
    usb_wr_n = 1;
    device_drive = 0;
  endtask

  // Overlay and raw frame checks
  task automatic check_publish();
    int fd;

    for (int i = 0; i < CINE_SLOT_BYTES; i++) overlay[i] = 8'((i * 7) % 251);
    for (int i = 0; i < RAW_SLOT_BYTES; i++) raw[i] = 8'((i * 13) % 253);
    write_bytes("overlay.hex", CINE_SLOT_BYTES, 1);
    write_bytes("raw.hex", RAW_SLOT_BYTES, 0);
    fd = $fopen({folder, "/expect.txt"}, "w");
    for (int frame = 1; frame <= 7; frame++) $fwrite(fd, "P %04h good raw.hex\n", frame);
    for (int frame = 1; frame <= 7; frame++) $fwrite(fd, "O %04h overlay.hex must\n", frame);
    $fclose(fd);
    publish.load_expectations(folder);
    errors_before = error_count;

    raw_frame(1, 0);
    conversion(1, 0, 0, 1, -1);
    expect_errors("overlay equal to its file", 0);

    raw_frame(2, 1);
    conversion(2, 1, 0, 2, 1000);
    expect_errors("overlay with one byte changed", 2);

    raw_frame(3, 2);
    conversion(3, 2, 5, 5, -1);
    expect_errors("overlay started at row 5 with sequence 5", 2);

    raw_frame(4, 3);
    raw_frame(5, 4);
    #(100.0e6);
    conversion(4, 0, 0, 6, -1);
    expect_errors("conversion of an older frame after a newer publish", 1);

    conversion(5, 1, 0, 7, -1);
    expect_errors("overlay in order", 0);

    raw_frame(6, 5);
    conversion(6, 2, 0, 8, -1, 319);
    expect_errors("overlay published before its last row", 1);

    raw_frame(7, 6);
    #(10.1e9);
    expect_errors("overlay not published within 10 ms", 1);

    publish.busy_publishes = publish.newer_during_conversion + 1;
    publish.report_missing_overlays();
    expect_errors("too few raw publishes during a conversion", 1);

    conversion(7, 2, 0, 9, -1);
    expect_errors("conversion into the buffer of the newest overlay", 1);

    publish.note_core_reset();
    #(1.0e6);
    store_header(FIRST_OVERLAY_HEADER, 32'h0300, 7, 32'd0, 32'd0);
    expect_errors("conversion after a core-domain reset of an older frame", 1);
  endtask

  // DMA checks
  task automatic check_dma();
    int fd;
    bit [31:0] words [16];

    fd = $fopen({folder, "/reference.hex"}, "w");
    for (int i = 0; i < 16; i++) begin
      words[i] = 32'h1000_0000 + 32'(i) * 32'h0101_0101;
      if (i == 2) $fwrite(fd, "%08h 0000ffff\n", words[i]);
      else $fwrite(fd, "%08h\n", words[i]);
    end
    $fclose(fd);
    errors_before = error_count;

    usb.dma_read(32'h100, 16, 1, {folder, "/reference.hex"});
    device_reads_request();
    for (int i = 0; i < 16; i++) device_sends(i == 2 ? (words[i] ^ 32'hFFFF_0000) : words[i]);
    expect_errors("DMA read equal to its reference under the mask", 0);

    usb.dma_read(32'h100, 16, 1, {folder, "/reference.hex"});
    device_reads_request();
    for (int i = 0; i < 16; i++) device_sends(i == 7 ? (words[i] ^ 32'h0000_0100) : words[i]);
    expect_errors("DMA read with one word changed", 2);

    usb.dma_read(32'h100, 16, 1, {folder, "/reference.hex"});
    device_reads_request();
    usb.sdram_reset_seen();
    for (int i = 0; i < 16; i++) device_sends(i < 5 ? words[i] : 32'd0);
    expect_errors("DMA read with a zero tail after an SDRAM-domain reset", 0);

    usb.dma_read(32'h100, 16, 1, {folder, "/reference.hex"});
    device_reads_request();
    usb.sdram_reset_seen();
    for (int i = 0; i < 16; i++) device_sends(i >= 5 && i < 15 ? 32'd0 : words[i]);
    expect_errors("DMA read with data after its zero tail", 2);

    usb.dma_read(32'h100, 16, 1, {folder, "/reference.hex"});
    device_reads_request();
    for (int i = 0; i < 4; i++) device_sends(words[i]);
    @(negedge usb_clk);
    device_drive = 1;
    device_data = words[4];
    usb_wr_n = 0;
    usb.usb_reset_seen();
    @(negedge usb_clk);
    usb_wr_n = 1;
    device_drive = 0;
    expect_errors("word launched before a usb-domain reset", 0);

    usb.dma_read(32'h100, 16, 1, {folder, "/reference.hex"});
    device_reads_request();
    for (int i = 0; i < 4; i++) device_sends(words[i]);
    usb.usb_reset_seen();
    device_sends(words[4]);
    expect_errors("word after a usb-domain reset", 1);

    usb.dma_read(32'h100, 16, 1, {folder, "/reference.hex"});
    device_reads_request();
    for (int i = 0; i < 8; i++) device_sends(words[i]);
    #(250.0e6);
    expect_errors("DMA read that stops", 1);

    usb.required_rate_mb_s = 500.0;
    usb.judge_rate();
    expect_errors("host rate below its floor", 1);
  endtask

  // Port monitor checks
  task automatic check_ports();
    errors_before = error_count;
    measure_waits = 1;

    // One command of four words, delivered 2 us after its request
    @(negedge client_clk);
    cmd_valid = 1;
    cmd_ready = 1;
    cmd_len = 6'd3;
    @(negedge client_clk);
    cmd_valid = 0;
    repeat (10) @(negedge sdram_clk);
    grant = 1;
    @(negedge sdram_clk);
    grant = 0;
    repeat (4) begin
      transfer = 1;
      @(negedge sdram_clk);
    end
    transfer = 0;
    #(2.0e6);
    repeat (4) begin
      delivered = 1;
      @(negedge client_clk);
    end
    delivered = 0;
    expect_errors("video command later than its row limit", 1);

    // A push into a full read FIFO, and a pop from an empty one
    data_write_pointer = 10'd512;
    data_read_pointer = 10'd0;
    @(negedge sdram_clk);
    data_push = 1;
    @(negedge sdram_clk);
    data_push = 0;
    expect_errors("push into a full data FIFO", 1);
    data_write_pointer = 10'd40;
    data_read_pointer = 10'd40;
    @(negedge client_clk);
    data_pop = 1;
    @(negedge client_clk);
    data_pop = 0;
    expect_errors("pop from an empty data FIFO", 1);

    // Hold a command ready for 20 cycles before its grant
    @(negedge client_clk);
    cmd_valid = 1;
    cmd_ready = 1;
    cmd_len = 6'd3;
    @(negedge client_clk);
    cmd_valid = 0;
    repeat (4) @(negedge sdram_clk);
    ready = 1;
    repeat (20) @(negedge sdram_clk);
    grant = 1;
    @(negedge sdram_clk);
    grant = 0;
    ready = 0;
    repeat (4) begin
      transfer = 1;
      @(negedge sdram_clk);
    end
    transfer = 0;
    repeat (4) begin
      delivered = 1;
      @(negedge client_clk);
    end
    delivered = 0;

    // Judge that wait against a bound above it and one below it
    monitor.wait_bound = 30;
    monitor.summary(-1);
    expect_errors("port wait within its bound", 0);
    monitor.wait_bound = 10;
    monitor.summary(-1);
    expect_errors("port wait beyond its bound", 1);
    monitor.wait_bound = -1;

    monitor.summary(1000);
    expect_errors("port below its byte floor", 1);
  endtask

  initial begin
    if (!$value$plusargs("selftest_dir=%s", folder)) folder = ".";
    $display("selftest: files in %s", folder);
    #(100.0e3);
    check_dma();
    check_ports();
    check_publish();
    $display("selftest: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "checker self-test failed");
    $finish;
  end

endmodule
