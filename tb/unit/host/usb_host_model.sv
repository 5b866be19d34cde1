// USB FIFO bridge and host model for DMA reads
`timescale 1ps/1ps

module usb_host_model #(
  parameter real OUTPUT_DELAY_PS = 3000.0,
  parameter int BRIDGE_WORDS = 1024
) (
  input  wire        usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  output bit         usb_txe_n,
  output bit         usb_rxf_n,
  input  wire        usb_wr_n,
  input  wire        usb_rd_n,
  input  wire        usb_oe_n
);
  import tb_pkg::*;

  // Words in each direction
  bit [31:0] to_device [$];
  bit [31:0] from_device [$];
  longint words_taken;
  longint words_received;
  bit expecting;

  // Stall modes: 0 none, 1 random spells, 2 a host draining the bridge buffer at a fixed rate
  int stall_mode;
  int drain_period;
  int unsigned stall_state;
  int receive_stall;
  int transmit_stall;
  int bridge_fill;
  int drain_count;
  longint underruns;
  bit counting_underruns;

  bit [31:0] host_word;
  assign usb_data = (usb_oe_n == 1'b0) ? host_word : 32'bz;
  assign usb_be = (usb_oe_n == 1'b0) ? 4'hF : 4'bz;

  bit previous_oe_low;

  initial begin
    stall_state = random_seed(7, 11);
    usb_rxf_n = 1;
    usb_txe_n = 1;
    drain_period = 4;
  end

  function automatic int next_spell();
    stall_state = random_next(stall_state);
    if (stall_state[3:0] != 0) return 0;
    return 1 + stall_state[8:4];
  endfunction

  always @(posedge usb_clk) begin
    bit oe_low;
    bit rd_low;
    bit wr_low;
    oe_low = (usb_oe_n === 1'b0);
    rd_low = (usb_rd_n === 1'b0);
    wr_low = (usb_wr_n === 1'b0);

    if (has_unknown({usb_oe_n, usb_rd_n, usb_wr_n}))
      report_error($realtime, "usb", $sformatf("unknown strobe: oe_n %b rd_n %b wr_n %b", usb_oe_n, usb_rd_n, usb_wr_n));

    // Word to the device
    if (rd_low && !usb_rxf_n) begin
      if (!oe_low || !previous_oe_low)
        report_error($realtime, "usb", "usb_rd_n low without usb_oe_n low in this and the previous cycle");
      void'(to_device.pop_front());
      words_taken++;
    end

    // Word from the device
    if (wr_low && !usb_txe_n) begin
      if (oe_low) report_error($realtime, "usb", "usb_wr_n and usb_oe_n low together");
      if (has_unknown(usb_data) || usb_be !== 4'hF)
        report_error($realtime, "usb", $sformatf("bad word to the host: data %h be %b", usb_data, usb_be));
      if (!expecting)
        report_error($realtime, "usb", $sformatf("unexpected word 0x%08h to the host", usb_data));
      from_device.push_back(usb_data);
      words_received++;
      bridge_fill++;
    end
    previous_oe_low = oe_low;

    // Bridge buffer drained by the host at a fixed rate
    drain_count++;
    if (drain_count >= drain_period) begin
      drain_count = 0;
      if (bridge_fill > 0) bridge_fill--;
      else if (counting_underruns) underruns++;
    end
    if (stall_mode != 2) bridge_fill = 0;

    if (receive_stall > 0) receive_stall--;
    else if (stall_mode == 1) receive_stall = next_spell();
    if (transmit_stall > 0) transmit_stall--;
    else if (stall_mode == 1) transmit_stall = next_spell();

    #(OUTPUT_DELAY_PS);
    usb_rxf_n = !(to_device.size() > 0 && receive_stall == 0);
    usb_txe_n = (transmit_stall != 0) || (stall_mode == 2 && bridge_fill >= BRIDGE_WORDS);
    if (to_device.size() > 0) host_word = to_device[0];
  end

  task automatic send(bit [31:0] word);
    to_device.push_back(word);
  endtask

  // Wait for a number of words from the device, at most limit cycles
  task automatic collect(int count, int limit, output bit complete);
    int waited;
    waited = 0;
    while (from_device.size() < count && waited < limit) begin
      @(posedge usb_clk);
      waited++;
    end
    complete = from_device.size() >= count;
  endtask
endmodule
