// USB FIFO bridge model
`timescale 1ps/1ps

module usb_bridge_model #(
  parameter int unsigned STREAM = 30,
  parameter real OUTPUT_DELAY_PS = 3000.0,
  parameter int RESPONSE_LIMIT_CYCLES = 20000
) (
  input  wire        usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  output bit         usb_txe_n,
  output bit         usb_rxf_n,
  input  wire        usb_wr_n,
  input  wire        usb_rd_n,
  input  wire        usb_oe_n,
  input  wire        usb_reset_n,
  input  wire        usb_wakeup_n
);
  import tb_pkg::*;

  // Words in each direction
  bit [31:0] to_device [$];
  bit [31:0] from_device [$];
  longint words_pushed;
  longint words_taken;
  int reads_waiting;

  // Stall spells
  bit stalls_enabled;
  int unsigned stall_state;
  int receive_stall;
  int transmit_stall;

  // Host drives the bus while the bridge holds usb_oe_n low
  bit [31:0] host_word;
  assign usb_data = (usb_oe_n == 1'b0) ? host_word : 32'bz;
  assign usb_be = (usb_oe_n == 1'b0) ? 4'hF : 4'bz;

  longint cycle;
  bit previous_oe_low;
  int register_writes;
  int register_reads;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stall_state = random_seed(seed, STREAM);
    stalls_enabled = !$test$plusargs("usb_no_stall");
    usb_rxf_n = 1;
    usb_txe_n = 1;
  end

  // Draw a stall spell of 1 to 32 cycles that starts with probability 1/16
  function automatic int next_spell();
    stall_state = random_next(stall_state);
    if (!stalls_enabled || stall_state[3:0] != 0) return 0;
    return 1 + stall_state[8:4];
  endfunction

  always @(posedge usb_clk) begin
    bit oe_low;
    bit rd_low;
    bit wr_low;
    bit [31:0] data;
    bit [3:0] enables;

    cycle++;
    oe_low = (usb_oe_n === 1'b0);
    rd_low = (usb_rd_n === 1'b0);
    wr_low = (usb_wr_n === 1'b0);

    // Check the bridge's control levels
    if (usb_reset_n === 1'b1 && has_unknown({usb_oe_n, usb_rd_n, usb_wr_n, usb_wakeup_n}))
      report_error($realtime, "usb", $sformatf("unknown level: oe_n %b rd_n %b wr_n %b wakeup_n %b",
                   usb_oe_n, usb_rd_n, usb_wr_n, usb_wakeup_n));

    if (usb_reset_n !== 1'b1) begin
      previous_oe_low = 0;
    end else begin

      // Word to the bridge
      if (rd_low && !usb_rxf_n) begin
        if (!oe_low || !previous_oe_low)
          report_error($realtime, "usb", "usb_rd_n low without usb_oe_n low in this and the previous cycle");
        void'(to_device.pop_front());
        words_taken++;
      end

      // Word from the bridge
      if (wr_low && !usb_txe_n) begin
        data = usb_data;
        enables = usb_be;
        if (oe_low) report_error($realtime, "usb", "usb_wr_n and usb_oe_n low together");
        if (has_unknown(data) || has_unknown(enables))
          report_error($realtime, "usb", $sformatf("unknown bits in a word to the host: data %h be %b", usb_data, usb_be));
        else if (enables != 4'hF)
          report_error($realtime, "usb", $sformatf("word to the host with usb_be %b", enables));
        if (reads_waiting == 0)
          report_error($realtime, "usb", $sformatf("unexpected word 0x%08h to the host", data));
        else
          from_device.push_back(data);
      end
      previous_oe_low = oe_low;
    end

    // Stall spells in each direction
    if (receive_stall > 0) receive_stall--;
    else receive_stall = next_spell();
    if (transmit_stall > 0) transmit_stall--;
    else transmit_stall = next_spell();

    // Update the flags and data after the clock-to-output delay
    #(OUTPUT_DELAY_PS);
    if (usb_reset_n !== 1'b1) begin
      usb_rxf_n = 1;
      usb_txe_n = 1;
    end else begin
      usb_rxf_n = !(to_device.size() > 0 && receive_stall == 0);
      usb_txe_n = (transmit_stall != 0);
    end
    if (to_device.size() > 0) host_word = to_device[0];
  end

  // Send a register write and wait until the bridge has taken both words
  task automatic register_write(bit [15:0] address, bit [31:0] data);
    longint target;
    int waited;

    to_device.push_back(32'h1000_0000 | address);
    to_device.push_back(data);
    words_pushed += 2;
    target = words_pushed;
    waited = 0;
    while (words_taken < target && waited < RESPONSE_LIMIT_CYCLES && !abort_requested) begin
      @(posedge usb_clk);
      waited++;
    end
    if (words_taken < target)
      report_error($realtime, "usb", $sformatf("register write 0x%04h not taken by the bridge within %0d cycles",
                   address, RESPONSE_LIMIT_CYCLES));
    register_writes++;
  endtask

  // Send a register read and return the word that comes back
  task automatic register_read(bit [15:0] address, output bit [31:0] data, output bit valid);
    int waited;

    reads_waiting++;
    to_device.push_back(32'h2000_0000 | address);
    words_pushed += 1;
    waited = 0;
    while (from_device.size() == 0 && waited < RESPONSE_LIMIT_CYCLES && !abort_requested) begin
      @(posedge usb_clk);
      waited++;
    end
    reads_waiting--;
    valid = (from_device.size() > 0);
    data = valid ? from_device.pop_front() : 32'd0;
    if (!valid)
      report_error($realtime, "usb", $sformatf("no answer to the register read of 0x%04h within %0d cycles",
                   address, RESPONSE_LIMIT_CYCLES));
    register_reads++;
  endtask

endmodule
