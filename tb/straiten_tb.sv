// Top-level testbench
`timescale 1ps/1ps

// Domain reset probe
module reset_probe #(
  parameter int SDRAM_SYNC_CYCLES = 6,
  parameter int OUTPUT_SETTLE_CYCLES = 4,
  parameter int USB_SETTLE_CYCLES = 1
) (
  input wire        link_clk,
  input wire        link_reset,
  input wire        core_clk,
  input wire        core_reset,
  input wire        sdram_clk,
  input wire        sdram_reset,
  input wire        pixel_clk,
  input wire        pixel_reset,
  input wire        usb_clk,
  input wire        usb_reset,

  input wire        link_up,
  input wire        link_fc_p,
  input wire        line_valid,
  input wire        line_ready,
  input wire        line_first,
  input wire        line_last,
  input wire [63:0] line_data,

  input wire        host_valid,
  input wire        host_write,
  input wire [15:0] host_addr,
  input wire        host_ready,

  input wire [5:0]  port_clk,
  input wire [5:0]  port_reset,
  input wire [5:0]  cmd_valid,
  input wire [5:0]  cmd_ready,
  input wire [5:0]  wr_valid,
  input wire [5:0]  wr_ready,
  input wire [5:0]  port_lost,

  input wire [8:0]  cine_notice_slot,
  input wire [31:0] cine_notice_sequence,
  input wire [8:0]  video_held_slot,
  input wire [31:0] video_held_sequence,

  input wire        vid_de,
  input wire        vid_hsync,
  input wire        vid_vsync,
  input wire [23:0] vid_rgb,

  input wire        usb_rd_n,
  input wire        usb_wr_n,
  input wire        usb_oe_n
);
  import tb_pkg::*;

  localparam int LINE_WORDS = 82;
  localparam int REPORT_LIMIT = 5;

  bit checking;
  int reports;

  function automatic void fault(string message);
    if (reports < REPORT_LIMIT) report_error($realtime, "reset", message);
    reports++;
  endfunction

  // Level of one domain's reset
  function automatic bit in_reset(string domain);
    if (domain == "link") return link_reset === 1'b1;
    if (domain == "core") return core_reset === 1'b1;
    if (domain == "sdram") return sdram_reset === 1'b1;
    if (domain == "pixel") return pixel_reset === 1'b1;
    return usb_reset === 1'b1;
  endfunction

  // Wait for a domain's reset to assert, at most limit_ns
  task automatic wait_assert(string domain, int limit_ns, output bit seen);
    realtime limit;
    limit = $realtime + limit_ns * 1.0e3;
    while (!in_reset(domain) && $realtime < limit) #(1.0e3);
    seen = in_reset(domain);
    if (!seen) fault($sformatf("%s reset did not assert within %0d ns", domain, limit_ns));
  endtask

  // Return at the first rising edge of the domain's clock at which its reset is low
  task automatic first_edge(string domain, output realtime at);
    do begin
      if (domain == "link") @(posedge link_clk);
      else if (domain == "core") @(posedge core_clk);
      else if (domain == "sdram") @(posedge sdram_clk);
      else if (domain == "pixel") @(posedge pixel_clk);
      else @(posedge usb_clk);
    end while (in_reset(domain));
    at = $realtime;
  endtask

  // Register bus: no access while the core domain is in reset, and count the writes to one address
  localparam bit [15:0] COUNTED_ADDRESS = 16'h000C;
  int counted_writes;

  always @(posedge core_clk) begin
    if (checking && core_reset === 1'b1 && host_valid === 1'b1)
      fault($sformatf("register bus access to 0x%04h while the core domain is in reset", host_addr));
    if (core_reset !== 1'b1 && host_valid === 1'b1 && host_ready === 1'b1 && host_write === 1'b1 &&
        host_addr === COUNTED_ADDRESS)
      counted_writes++;
  end

  // Line FIFO read side: whole lines of 82 words, nothing while the link or core domain is in reset.
  // Either reset clears both sides of the FIFO, so it may cut a line that the sequencer is reading.
  int line_words;
  bit line_open;
  int lines_read;
  bit [15:0] first_tag;
  bit first_tag_seen;

  always @(posedge core_clk) begin
    if (core_reset === 1'b1 || link_reset === 1'b1) begin
      if (checking && line_valid === 1'b1) fault("line_valid high while the link or core domain is in reset");
      line_open = 0;
      line_words = 0;
      first_tag_seen = 0;
    end else if (checking && line_valid === 1'b1 && line_ready === 1'b1) begin
      if (line_first === 1'b1) begin
        if (line_open) fault($sformatf("line FIFO: new line after %0d words of the previous one", line_words));
        line_open = 1;
        line_words = 0;
        if (!first_tag_seen) first_tag = line_data[63:48];
        first_tag_seen = 1;
      end else if (!line_open) begin
        fault("line FIFO: word without a line start");
      end
      line_words++;
      if (line_last === 1'b1) begin
        if (line_words != LINE_WORDS)
          fault($sformatf("line FIFO: line of %0d words, expected %0d", line_words, LINE_WORDS));
        line_open = 0;
        lines_read++;
      end
    end
  end

  // Link: link_fc_p low while the link domain is in reset, timed by core_clk because link_clk may stop
  int link_reset_edges;

  always @(posedge core_clk) begin
    if (link_reset === 1'b1) link_reset_edges++;
    else link_reset_edges = 0;
    if (checking && link_reset_edges > OUTPUT_SETTLE_CYCLES && link_fc_p !== 1'b0)
      fault("link_fc_p high while the link domain is in reset");
  end

  // SDRAM ports: refused while lost, and lost while the SDRAM domain is in reset
  for (genvar p = 0; p < 6; p++) begin : port_check
    int sdram_reset_edges;

    always @(posedge port_clk[p]) begin
      if (sdram_reset === 1'b1) sdram_reset_edges++;
      else sdram_reset_edges = 0;
      if (checking) begin
        if (port_lost[p] === 1'b1 && ((cmd_valid[p] && cmd_ready[p]) || (wr_valid[p] && wr_ready[p])))
          fault($sformatf("port %0d accepted a transfer while port_lost is high", p));
        if (port_reset[p] === 1'b1 && (cmd_ready[p] === 1'b1 || wr_ready[p] === 1'b1))
          fault($sformatf("port %0d ready while its client domain is in reset", p));
        if (sdram_reset_edges > SDRAM_SYNC_CYCLES && (cmd_ready[p] !== 1'b0 || wr_ready[p] !== 1'b0 || port_lost[p] !== 1'b1))
          fault($sformatf("port %0d: cmd_ready %b wr_ready %b port_lost %b while the SDRAM domain is in reset",
                p, cmd_ready[p], wr_ready[p], port_lost[p]));
      end
    end
  end

  // Port state at the first client edge after a release, as a table row
  function automatic string port_states();
    string text;
    text = "";
    for (int p = 0; p < 6; p++)
      text = {text, $sformatf(" port %0d valid %b ready %b lost %b;", p, cmd_valid[p] | wr_valid[p],
              cmd_ready[p] | wr_ready[p], port_lost[p])};
    return text;
  endfunction

  // Video outputs idle while the pixel domain is in reset, after the output registers have settled
  int pixel_reset_edges;

  always @(posedge pixel_clk) begin
    if (pixel_reset === 1'b1) pixel_reset_edges++;
    else pixel_reset_edges = 0;
    if (checking && pixel_reset_edges > OUTPUT_SETTLE_CYCLES &&
        (vid_de !== 1'b0 || vid_hsync !== 1'b0 || vid_vsync !== 1'b0 || vid_rgb !== 24'd0))
      fault($sformatf("video not idle in a pixel reset: vid_de %b hsync %b vsync %b rgb %h", vid_de, vid_hsync,
            vid_vsync, vid_rgb));
  end

  // USB strobes high while the usb domain is in reset
  int usb_reset_edges;
  longint usb_cycle;
  realtime usb_reset_rise;

  always @(posedge usb_reset) usb_reset_rise = $realtime;

  always @(posedge usb_clk) begin
    usb_cycle++;
    if (usb_reset === 1'b1) usb_reset_edges++;
    else usb_reset_edges = 0;
    if (checking && usb_reset_edges > USB_SETTLE_CYCLES &&
        (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1))
      fault($sformatf("usb strobes in a usb reset: rd_n %b wr_n %b oe_n %b", usb_rd_n, usb_wr_n, usb_oe_n));
  end

  // Wait until video holds the newest notice, at most limit_us
  task automatic wait_notice_held(int limit_us, string when);
    realtime limit;
    limit = $realtime + limit_us * 1.0e6;
    while ((video_held_slot !== cine_notice_slot || video_held_sequence !== cine_notice_sequence) && $realtime < limit)
      #(0.1e6);
    if (video_held_slot !== cine_notice_slot || video_held_sequence !== cine_notice_sequence)
      fault($sformatf("%s: video holds slot %0d sequence %0d, the newest notice is slot %0d sequence %0d",
            when, video_held_slot, video_held_sequence, cine_notice_slot, cine_notice_sequence));
    else
      report_note($realtime, "reset", $sformatf("%s: video holds slot %0d sequence %0d", when, video_held_slot,
                  video_held_sequence));
  endtask

endmodule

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

  // Abort clears and line FIFO fill
  int required_dirty_blocks;
  int most_dirty_blocks;
  int longest_clear_cycles;
  int highest_fifo_fill;

  initial begin : clear_watch
    bit clearing;
    int cycles;
    int blocks;

    clearing = 0;
    forever begin
      @(posedge dut.banks.clear.clk);
      if (dut.banks.clear.rst === 1'b1) begin
        clearing = 0;
        continue;
      end

      // Count from the first abort to clear_done, with the most blocks dirty at once
      if (dut.banks.clear.abort_valid === 1'b1 && !clearing) begin
        clearing = 1;
        cycles = 0;
        blocks = 0;
      end
      if (!clearing) continue;
      cycles++;
      if ($countones(dut.banks.clear.dirty) > blocks) blocks = $countones(dut.banks.clear.dirty);
      if (dut.banks.clear.clear_done === 1'b1) begin
        clearing = 0;
        if (blocks > most_dirty_blocks) most_dirty_blocks = blocks;
        if (cycles > longest_clear_cycles) longest_clear_cycles = cycles;
        report_note($realtime, "clear", $sformatf("abort clear of %0d dirty blocks done %0d cycles after the abort",
                    blocks, cycles));
      end
    end
  end

  // Abort clear beside the drain of an earlier set
  // A clear overlaps the drain when the earlier set still has stripes to drain at the clear's first block
  // write and the drain has read the banks between the abort and that write.
  bit required_clear_overlap;
  int overlapped_clears;

  initial begin : clear_overlap_watch
    bit clearing;
    bit writing;
    bit earlier_epoch;
    bit earlier_pending;
    bit overlapped;
    string state;
    int passed_stripes;
    int reads_before;
    int reads_during;
    int blocks_written;
    logic [1:0]      pending_now;
    logic [1:0][3:0] passed_now;

    clearing = 0;
    forever begin
      @(posedge dut.banks.clear.clk);
      if (dut.banks.clear.rst === 1'b1) begin
        clearing = 0;
        continue;
      end

      // Open the record at the first abort
      if (dut.banks.clear.abort_valid === 1'b1 && !clearing) begin
        clearing = 1;
        writing = 0;
        earlier_epoch = !dut.banks.clear.abort_epoch;
        reads_before = 0;
        reads_during = 0;
        blocks_written = 0;
      end
      if (!clearing) continue;

      // Count drain reads and note the drain's state at the first block write
      if (dut.banks.arbiter.dr_valid === 1'b1 && dut.banks.arbiter.dr_ready === 1'b1) begin
        if (writing) reads_during++;
        else reads_before++;
      end
      if (dut.banks.clear.clear_write === 1'b1 && !writing) begin
        writing = 1;
        pending_now = dut.banks.clear.pending;
        passed_now = dut.banks.clear.passed;
        earlier_pending = pending_now[earlier_epoch];
        passed_stripes = int'(passed_now[earlier_epoch]);
        state = earlier_pending ? "still owed" : "finished";
        report_note($realtime, "clear", $sformatf("first block write of the abort clear, drain of the earlier set %s (%0d of 12 stripes passed), %0d drain reads since the abort",
                    state, passed_stripes, reads_before));
      end
      if (dut.banks.clear.block_cleared === 1'b1) blocks_written++;

      // Judge the overlap at clear_done
      if (dut.banks.clear.clear_done === 1'b1) begin
        clearing = 0;
        overlapped = writing && earlier_pending && reads_before > 0;
        if (overlapped) overlapped_clears++;
        state = overlapped ? "overlapping the drain of the earlier set" : "no overlap with a drain";
        report_note($realtime, "clear", $sformatf("abort clear ended: %0d blocks written, %0d drain reads before the first block write and %0d after it, %s",
                    blocks_written, reads_before, reads_during, state));
      end
    end
  end

  // Fail a case that asks for an overlap and saw none
  task automatic judge_clear_overlap();
    report_note($realtime, "clear", $sformatf("%0d abort clears overlapped the drain of an earlier set%s", overlapped_clears,
                required_clear_overlap ? ", at least one required" : ""));
    if (required_clear_overlap && overlapped_clears == 0)
      report_error($realtime, "clear", "no abort clear wrote a block while the drain of an earlier set was still reading the banks");
  endtask

  // Commit check stretched by the testbench
  // Hold the tables' commit check for a given number of core cycles from each commit start, so that a table
  // access waiting behind the check meets the register bus time-out of 1,024 cycles. The engine's own check of
  // the largest configuration ends well before that. Status reads still go ahead with bit 2 set.
  // The tables decide an access from commit_busy a cycle ahead, so commit_busy is forced from the cycle after
  // the commit start and commit_active one cycle later than commit_busy, on and off. Forced together, the
  // two would disagree for a cycle and stop the case on the tables' access_go check.
  int commit_hold_cycles;
  bit commit_hold_from_plusarg;

  initial commit_hold_from_plusarg = $value$plusargs("commit_hold_cycles=%d", commit_hold_cycles);

  initial begin : commit_hold
    string waiting;
    forever begin
      @(posedge dut.core_clk);
      if (commit_hold_cycles > 0 && dut.core_reset[0] === 1'b0 && dut.sequencer.tables.commit_start === 1'b1) begin
        @(posedge dut.core_clk);
        force dut.sequencer.tables.commit_busy = 1'b1;
        report_note($realtime, "commit", $sformatf("commit check held for %0d core cycles", commit_hold_cycles));
        @(posedge dut.core_clk);
        force dut.sequencer.tables.commit_active = 1'b1;
        repeat (commit_hold_cycles - 1) @(posedge dut.core_clk);
        release dut.sequencer.tables.commit_busy;

        // Show whether an access of the sequencer block was still waiting when the hold ended
        waiting = dut.sequencer.rb_valid === 1'b1 ? "waiting" : "idle";
        report_note($realtime, "commit", {"commit hold released, register access to the sequencer block ", waiting});
        @(posedge dut.core_clk);
        release dut.sequencer.tables.commit_active;
      end
    end
  end

  // Measure the engine's own check while the hold is in use, up to its result, since commit_busy is forced
  initial begin : commit_length
    int cycles;
    cycles = -1;
    forever begin
      @(posedge dut.core_clk);
      if (commit_hold_cycles == 0 || dut.core_reset[0] !== 1'b0) begin
        cycles = -1;
        continue;
      end
      if (dut.sequencer.tables.commit_start === 1'b1) cycles = 0;
      else if (cycles >= 0 && dut.sequencer.tables.commit_finish !== 1'b1) cycles++;
      else if (cycles >= 0) begin
        report_note($realtime, "commit", $sformatf("commit check of configuration %0d ran %0d core cycles",
                    dut.sequencer.tables.commit_config, cycles));
        cycles = -1;
      end
    end
  end

  always @(posedge dut.link.line_fifo.link_clk)
    if (dut.link.line_fifo.write_reset === 1'b0 && int'(dut.link.line_fifo.used) > highest_fifo_fill)
      highest_fifo_fill = int'(dut.link.line_fifo.used);

  // Flow control that must never hold the link
  int fifo_fill_limit = -1;

  task automatic judge_flow_control();
    bit [31:0] fill;
    bit valid;

    usb.register_read(16'h012C, fill, valid);
    report_note($realtime, "flow", $sformatf("link_fc_p fell %0d times after its first rise, highest line FIFO fill %0d words, 0x012C read %0d, limit %0d words",
                link.drift_downs, highest_fifo_fill, fill[10:0], fifo_fill_limit));
    if (link.drift_downs > 0)
      report_error($realtime, "flow", $sformatf("link_fc_p fell %0d times after its first rise, it must stay high", link.drift_downs));
    if (highest_fifo_fill > fifo_fill_limit)
      report_error($realtime, "flow", $sformatf("line FIFO filled to %0d words, beyond %0d", highest_fifo_fill, fifo_fill_limit));
    if (!valid)
      report_error($realtime, "flow", "read of 0x012C had no answer");
    else if (fill[10:0] > fifo_fill_limit)
      report_error($realtime, "flow", $sformatf("0x012C read %0d words, beyond %0d", fill[10:0], fifo_fill_limit));
  endtask

  // Bank group forwarding
  // Every group counts in simulation the operands that its adder takes from WR, RT and LT, so the
  // testbench only reads the 72 counters at the end. The group indices are written out because
  // tb/netlist_shell.py resolves only literal indices; in the netlist run it ties the counters low.
  localparam int BANK_GROUPS = 24;

  int required_write_forwards;
  int required_retire_forwards;
  int required_last_forwards;

  task automatic group_forwards(input int group, output longint write, output longint retire, output longint last);
    write = 0;
    retire = 0;
    last = 0;
    case (group)
      0: begin
        write = dut.banks.groups[0].group.write_forwards;
        retire = dut.banks.groups[0].group.retire_forwards;
        last = dut.banks.groups[0].group.last_forwards;
      end
      1: begin
        write = dut.banks.groups[1].group.write_forwards;
        retire = dut.banks.groups[1].group.retire_forwards;
        last = dut.banks.groups[1].group.last_forwards;
      end
      2: begin
        write = dut.banks.groups[2].group.write_forwards;
        retire = dut.banks.groups[2].group.retire_forwards;
        last = dut.banks.groups[2].group.last_forwards;
      end
      3: begin
        write = dut.banks.groups[3].group.write_forwards;
        retire = dut.banks.groups[3].group.retire_forwards;
        last = dut.banks.groups[3].group.last_forwards;
      end
      4: begin
        write = dut.banks.groups[4].group.write_forwards;
        retire = dut.banks.groups[4].group.retire_forwards;
        last = dut.banks.groups[4].group.last_forwards;
      end
      5: begin
        write = dut.banks.groups[5].group.write_forwards;
        retire = dut.banks.groups[5].group.retire_forwards;
        last = dut.banks.groups[5].group.last_forwards;
      end
      6: begin
        write = dut.banks.groups[6].group.write_forwards;
        retire = dut.banks.groups[6].group.retire_forwards;
        last = dut.banks.groups[6].group.last_forwards;
      end
      7: begin
        write = dut.banks.groups[7].group.write_forwards;
        retire = dut.banks.groups[7].group.retire_forwards;
        last = dut.banks.groups[7].group.last_forwards;
      end
      8: begin
        write = dut.banks.groups[8].group.write_forwards;
        retire = dut.banks.groups[8].group.retire_forwards;
        last = dut.banks.groups[8].group.last_forwards;
      end
      9: begin
        write = dut.banks.groups[9].group.write_forwards;
        retire = dut.banks.groups[9].group.retire_forwards;
        last = dut.banks.groups[9].group.last_forwards;
      end
      10: begin
        write = dut.banks.groups[10].group.write_forwards;
        retire = dut.banks.groups[10].group.retire_forwards;
        last = dut.banks.groups[10].group.last_forwards;
      end
      11: begin
        write = dut.banks.groups[11].group.write_forwards;
        retire = dut.banks.groups[11].group.retire_forwards;
        last = dut.banks.groups[11].group.last_forwards;
      end
      12: begin
        write = dut.banks.groups[12].group.write_forwards;
        retire = dut.banks.groups[12].group.retire_forwards;
        last = dut.banks.groups[12].group.last_forwards;
      end
      13: begin
        write = dut.banks.groups[13].group.write_forwards;
        retire = dut.banks.groups[13].group.retire_forwards;
        last = dut.banks.groups[13].group.last_forwards;
      end
      14: begin
        write = dut.banks.groups[14].group.write_forwards;
        retire = dut.banks.groups[14].group.retire_forwards;
        last = dut.banks.groups[14].group.last_forwards;
      end
      15: begin
        write = dut.banks.groups[15].group.write_forwards;
        retire = dut.banks.groups[15].group.retire_forwards;
        last = dut.banks.groups[15].group.last_forwards;
      end
      16: begin
        write = dut.banks.groups[16].group.write_forwards;
        retire = dut.banks.groups[16].group.retire_forwards;
        last = dut.banks.groups[16].group.last_forwards;
      end
      17: begin
        write = dut.banks.groups[17].group.write_forwards;
        retire = dut.banks.groups[17].group.retire_forwards;
        last = dut.banks.groups[17].group.last_forwards;
      end
      18: begin
        write = dut.banks.groups[18].group.write_forwards;
        retire = dut.banks.groups[18].group.retire_forwards;
        last = dut.banks.groups[18].group.last_forwards;
      end
      19: begin
        write = dut.banks.groups[19].group.write_forwards;
        retire = dut.banks.groups[19].group.retire_forwards;
        last = dut.banks.groups[19].group.last_forwards;
      end
      20: begin
        write = dut.banks.groups[20].group.write_forwards;
        retire = dut.banks.groups[20].group.retire_forwards;
        last = dut.banks.groups[20].group.last_forwards;
      end
      21: begin
        write = dut.banks.groups[21].group.write_forwards;
        retire = dut.banks.groups[21].group.retire_forwards;
        last = dut.banks.groups[21].group.last_forwards;
      end
      22: begin
        write = dut.banks.groups[22].group.write_forwards;
        retire = dut.banks.groups[22].group.retire_forwards;
        last = dut.banks.groups[22].group.last_forwards;
      end
      23: begin
        write = dut.banks.groups[23].group.write_forwards;
        retire = dut.banks.groups[23].group.retire_forwards;
        last = dut.banks.groups[23].group.last_forwards;
      end
      default: ;
    endcase
  endtask

  // Print the totals on one line and fail a path below its required count
  task automatic judge_forwarding();
    longint write;
    longint retire;
    longint last;
    longint write_total;
    longint retire_total;
    longint last_total;
    int groups_used;

    write_total = 0;
    retire_total = 0;
    last_total = 0;
    groups_used = 0;
    for (int g = 0; g < BANK_GROUPS; g++) begin
      group_forwards(g, write, retire, last);
      if (write + retire + last > 0) groups_used++;
      write_total += write;
      retire_total += retire;
      last_total += last;
    end
    report_note($realtime, "forwarding", $sformatf("WR %0d RT %0d LT %0d groups %0d required WR %0d RT %0d LT %0d",
                write_total, retire_total, last_total, groups_used, required_write_forwards, required_retire_forwards,
                required_last_forwards));
    if (write_total < required_write_forwards || retire_total < required_retire_forwards ||
        last_total < required_last_forwards)
      report_error($realtime, "forwarding", $sformatf("operands from WR %0d, RT %0d, LT %0d, below the required %0d, %0d, %0d",
                   write_total, retire_total, last_total, required_write_forwards, required_retire_forwards,
                   required_last_forwards));
  endtask

  // Wait of a strip's last request
  // Count from the first cycle in which the arbiter marks a lane's last request ready (last_ready) to its
  // pop. Cycles in which a clear pauses the banks are left out, and a lane flush drops the wait.
  localparam int STRIP_END_LANES = 6;

  // Longest wait allowed in core cycles, unless +strip_end_wait_limit gives another
  localparam int STRIP_END_WAIT_LIMIT = 55;

  int strip_end_wait_limit;
  int longest_strip_end_wait;
  int longest_strip_end_lane;
  realtime longest_strip_end_time;
  longint strip_ends_seen;

  logic [STRIP_END_LANES-1:0] strip_end_valid;
  logic [STRIP_END_LANES-1:0] strip_end_last;
  logic [STRIP_END_LANES-1:0] strip_end_ready;
  logic [STRIP_END_LANES-1:0] strip_end_pop;

  assign strip_end_valid = dut.banks.arbiter.head_valid;
  assign strip_end_last = dut.banks.arbiter.head_last;
  assign strip_end_ready = dut.banks.arbiter.last_ready;
  assign strip_end_pop = dut.banks.arbiter.pop;

  initial begin
    if (!$value$plusargs("strip_end_wait_limit=%d", strip_end_wait_limit)) strip_end_wait_limit = STRIP_END_WAIT_LIMIT;
    longest_strip_end_wait = -1;
  end

  initial begin : strip_end_watch
    bit waiting [STRIP_END_LANES];
    int cycles [STRIP_END_LANES];
    for (int l = 0; l < STRIP_END_LANES; l++) waiting[l] = 0;
    forever begin
      @(posedge dut.banks.arbiter.clk);
      for (int l = 0; l < STRIP_END_LANES; l++) begin
        // Drop the wait on a reset, a lane flush or a head that is no last request
        if (dut.banks.arbiter.rst !== 1'b0 || dut.banks.arbiter.lane_flush === 1'b1 || strip_end_valid[l] !== 1'b1
            || strip_end_last[l] !== 1'b1) begin
          waiting[l] = 0;
          continue;
        end

        // Start when the arbiter marks the request ready, and count every cycle but a clear's pause
        if (!waiting[l] && strip_end_ready[l] === 1'b1) begin
          waiting[l] = 1;
          cycles[l] = 0;
        end else if (waiting[l] && dut.banks.arbiter.pause !== 1'b1) begin
          cycles[l]++;
        end

        // Record the wait at the pop
        if (waiting[l] && strip_end_pop[l] === 1'b1) begin
          waiting[l] = 0;
          strip_ends_seen++;
          if (cycles[l] > longest_strip_end_wait) begin
            longest_strip_end_wait = cycles[l];
            longest_strip_end_lane = l;
            longest_strip_end_time = $realtime;
          end
        end
      end
    end
  end

  // Print the longest wait and fail a wait beyond the limit
  task automatic judge_strip_end_wait();
    if (strip_ends_seen == 0) begin
      report_note($realtime, "strip end", $sformatf("no last request granted, limit %0d cycles", strip_end_wait_limit));
      return;
    end
    report_note($realtime, "strip end", $sformatf("longest wait of a last request %0d cycles, lane %0d, granted at %0.3f us, over %0d last requests, limit %0d cycles",
                longest_strip_end_wait, longest_strip_end_lane, longest_strip_end_time / 1.0e6, strip_ends_seen,
                strip_end_wait_limit));
    if (longest_strip_end_wait > strip_end_wait_limit)
      report_error($realtime, "strip end", $sformatf("last request of lane %0d waited %0d cycles until %0.3f us, beyond the limit of %0d",
                   longest_strip_end_lane, longest_strip_end_wait, longest_strip_end_time / 1.0e6,
                   strip_end_wait_limit));
  endtask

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

  // SDRAM board timing
  // Delay the clock, commands and write data by the nominal output delay of 4.5 ns plus the nominal return flight
  // of 0.5 ns, which is folded in here because read data come back undelayed. The model's figures are widened by
  // the spread of each path and by the FPGA input register, so a case fails where the window of the budget ends.
  localparam int SDRAM_BOARD_DELAY_PS = 5000;
  localparam real SDRAM_OUTPUT_SPREAD_PS = 700.0;
  localparam real SDRAM_RETURN_SPREAD_PS = 200.0;
  localparam real FPGA_INPUT_SETUP_PS = 1000.0;
  localparam real FPGA_INPUT_HOLD_PS = 500.0;

  int sdram_skew_ps;
  initial begin
    if (!$value$plusargs("sdram_skew_ps=%d", sdram_skew_ps)) sdram_skew_ps = 0;
    if (sdram_skew_ps < -SDRAM_BOARD_DELAY_PS)
      report_error(0, "sdram", $sformatf("+sdram_skew_ps=%0d is below -%0d", sdram_skew_ps,
                   SDRAM_BOARD_DELAY_PS));
    if (sdram_skew_ps != 0)
      report_note(0, "sdram", $sformatf("SDRAM clock moved by %0d ps against commands and data", sdram_skew_ps));
  end

  bit         board_sdram_clk;
  wire        board_sdram_cke;
  wire        board_sdram_cs_n;
  wire        board_sdram_ras_n;
  wire        board_sdram_cas_n;
  wire        board_sdram_we_n;
  wire [1:0]  board_sdram_ba;
  wire [12:0] board_sdram_a;
  wire [3:0]  board_sdram_dqm;

  // Delay each clock edge in its own thread, because an inertial delay longer than half a period swallows it
  // verilator lint_off BLKSEQ
  always @(posedge sdram_clk) begin
    fork
      begin
        #(SDRAM_BOARD_DELAY_PS + sdram_skew_ps);
        board_sdram_clk = 1'b1;
      end
    join_none
  end

  always @(negedge sdram_clk) begin
    fork
      begin
        #(SDRAM_BOARD_DELAY_PS + sdram_skew_ps);
        board_sdram_clk = 1'b0;
      end
    join_none
  end
  // verilator lint_on BLKSEQ

  assign #(SDRAM_BOARD_DELAY_PS) {board_sdram_cke, board_sdram_cs_n, board_sdram_ras_n, board_sdram_cas_n,
                                  board_sdram_we_n, board_sdram_ba, board_sdram_a, board_sdram_dqm} =
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  sdram_model #(
    .ACCESS_PS          (5400.0 + SDRAM_OUTPUT_SPREAD_PS + SDRAM_RETURN_SPREAD_PS + FPGA_INPUT_SETUP_PS),
    .OUTPUT_HOLD_PS     (2500.0 - SDRAM_OUTPUT_SPREAD_PS - SDRAM_RETURN_SPREAD_PS - FPGA_INPUT_HOLD_PS),
    .INPUT_SETUP_PS     (1500.0 + 2.0 * SDRAM_OUTPUT_SPREAD_PS),
    .INPUT_HOLD_PS      (800.0 + 2.0 * SDRAM_OUTPUT_SPREAD_PS),
    .WRITE_DATA_DELAY_PS(SDRAM_BOARD_DELAY_PS)
  ) sdram (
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
    .vid_clk      (vid_clk),
    .vid_rgb      (vid_rgb),
    .vid_hsync    (vid_hsync),
    .vid_vsync    (vid_vsync),
    .vid_de       (vid_de),
    .write_toggle (write_toggle),
    .write_word   (write_word)
  );

  reset_probe probe (
    .link_clk             (dut.link_clk),
    .link_reset           (dut.link_reset),
    .core_clk             (dut.core_clk),
    .core_reset           (dut.core_reset[0]),
    .sdram_clk            (dut.sdram_clock),
    .sdram_reset          (dut.sdram_reset),
    .pixel_clk            (dut.pixel_clk),
    .pixel_reset          (dut.pixel_reset),
    .usb_clk              (usb_clk),
    .usb_reset            (dut.usb_reset),
    .link_up              (dut.link_up),
    .link_fc_p            (link_fc_p),
    .line_valid           (dut.line_valid),
    .line_ready           (dut.line_ready),
    .line_first           (dut.line_first),
    .line_last            (dut.line_last),
    .line_data            (dut.line_data),
    .host_valid           (dut.host_valid),
    .host_write           (dut.host_write),
    .host_addr            (dut.host_addr),
    .host_ready           (dut.host_ready),
    .port_clk             (dut.sdram.core.client_clk),
    .port_reset           (dut.sdram.core.client_rst),
    .cmd_valid            (dut.sdram.core.cmd_valid),
    .cmd_ready            (dut.sdram.core.cmd_ready),
    .wr_valid             (dut.sdram.core.wr_valid),
    .wr_ready             (dut.sdram.core.wr_ready),
    .port_lost            (dut.sdram.core.port_lost),
    .cine_notice_slot     (dut.cine_notice_slot),
    .cine_notice_sequence (dut.cine_notice_sequence),
    .video_held_slot      (dut.video_held_slot),
    .video_held_sequence  (dut.video_held_sequence),
    .vid_de               (vid_de),
    .vid_hsync            (vid_hsync),
    .vid_vsync            (vid_vsync),
    .vid_rgb              (vid_rgb),
    .usb_rd_n             (usb_rd_n),
    .usb_wr_n             (usb_wr_n),
    .usb_oe_n             (usb_oe_n)
  );

  // Mid-traffic reset state
  bit first_cycle_busy;
  bit line_up_pending;
  bit [15:0] lined_up_tag;
  bit dma_built;

  // Case settings
  string case_name;
  string case_dir;
  realtime end_wait_ps;
  bit case_finished;
  int total_lines;
  int lines_played;
  int commands_played;

  // Control outputs must never be unknown once their domain has left reset
  bit x_check;
  bit link_judged;
  bit core_judged;
  bit sdram_judged;
  bit pixel_judged;
  bit usb_judged;
  int unknown_reports;

  // Output enables of the bidirectional pins
  wire [31:0] sdram_dq_tristate;
  wire        usb_drive;

  for (genvar i = 0; i < 32; i++) begin : g_dq_tristate
    assign sdram_dq_tristate[i] = dut.sdram.phy.g_dq[i].tristate_bit;
  end
  assign usb_drive = dut.host.port.drive_at_pin;

  function automatic void report_unknown(string levels);
    if (unknown_reports < 20) report_error($realtime, "pins", {"unknown level after reset: ", levels});
    unknown_reports++;
  endfunction

  // Start judging each domain at the first release of its reset after reset_n
  initial begin : judge_link
    wait (x_check && dut.link_reset === 1'b0);
    link_judged = 1;
  end

  initial begin : judge_core
    wait (x_check && dut.core_reset[0] === 1'b0);
    core_judged = 1;
  end

  initial begin : judge_sdram
    wait (x_check && dut.sdram_reset === 1'b0);
    sdram_judged = 1;
    sdram.unknown_checking = 1;
  end

  initial begin : judge_pixel
    wait (x_check && dut.pixel_reset === 1'b0);
    pixel_judged = 1;
  end

  initial begin : judge_usb
    wait (x_check && dut.usb_reset === 1'b0);
    usb_judged = 1;
  end

  // Unknown levels of each group, empty when all are known or the group is not judged yet.
  // The SDRAM address and bank are judged only with a command, because they are free while cs_n is high.
  function automatic string link_unknown();
    if (!link_judged || !has_unknown(link_fc_p)) return "";
    return $sformatf("link_fc_p %b", link_fc_p);
  endfunction

  function automatic string sdram_unknown();
    if (!sdram_judged || !(has_unknown({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                        sdram_dqm, sdram_dq_tristate})
                           || (sdram_cs_n === 1'b0 && has_unknown({sdram_ba, sdram_a}))))
      return "";
    return $sformatf("sdram_clk %b cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b a %b dqm %b dq tristate %b",
                     sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                     sdram_dqm, sdram_dq_tristate);
  endfunction

  function automatic string pixel_unknown();
    if (!pixel_judged || !has_unknown({vid_clk, vid_hsync, vid_vsync, vid_de})) return "";
    return $sformatf("vid_clk %b hsync %b vsync %b de %b", vid_clk, vid_hsync, vid_vsync, vid_de);
  endfunction

  function automatic string usb_unknown();
    if (!usb_judged || !has_unknown({usb_wr_n, usb_rd_n, usb_oe_n, usb_drive})) return "";
    return $sformatf("usb_wr_n %b rd_n %b oe_n %b data drive %b", usb_wr_n, usb_rd_n, usb_oe_n, usb_drive);
  endfunction

  function automatic string board_unknown();
    if (!x_check || !has_unknown({usb_reset_n, usb_wakeup_n, vid_scl, vid_sda})) return "";
    return $sformatf("usb_reset_n %b wakeup_n %b, vid_scl %b sda %b", usb_reset_n, usb_wakeup_n, vid_scl, vid_sda);
  endfunction

  function automatic string core_unknown();
    if (!core_judged || !has_unknown(led)) return "";
    return $sformatf("led %b", led);
  endfunction

  // Judge every change
  always @(link_judged or link_fc_p)
    if (link_unknown() != "") report_unknown(link_unknown());

  always @(sdram_judged or sdram_clk or sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or
           sdram_ba or sdram_a or sdram_dqm or sdram_dq_tristate)
    if (sdram_unknown() != "") report_unknown(sdram_unknown());

  always @(pixel_judged or vid_clk or vid_hsync or vid_vsync or vid_de)
    if (pixel_unknown() != "") report_unknown(pixel_unknown());

  always @(usb_judged or usb_wr_n or usb_rd_n or usb_oe_n or usb_drive)
    if (usb_unknown() != "") report_unknown(usb_unknown());

  always @(x_check or usb_reset_n or usb_wakeup_n or vid_scl or vid_sda)
    if (board_unknown() != "") report_unknown(board_unknown());

  always @(core_judged or led)
    if (core_unknown() != "") report_unknown(core_unknown());

  // Planted unknown on vid_de, to show that the judgement fails a run
  initial begin : plant_unknown
    int value;
    if ($value$plusargs("plant_unknown_us=%d", value)) begin
      #(value * 1.0e6);
      report_note($realtime, "pins", "planted unknown level on vid_de for 100 ns");
      force vid_de = 1'bx;
      #(100.0e3);
      release vid_de;
    end
  end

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
        "V": if ($sscanf(text, "V %d", value) == 1) length += value * 16.7e9;
        "W": length += 0.2e6;
        "Z": length += 10.0e6;
        "R": length += 0.5e6;
        "H": length += 0.2e6;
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

  // Count the fields of a stimulus line that are separated by blanks
  function automatic int count_fields(string text);
    int fields;
    bit blank;
    fields = 0;
    blank = 1;
    for (int n = 0; n < text.len(); n++) begin
      if (text[n] == " " || text[n] == "\t" || text[n] == "\n" || text[n] == "\r") begin
        blank = 1;
      end else begin
        if (blank) fields++;
        blank = 0;
      end
    end
    return fields;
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
    int longest;
    bit [31:0] host_word_0;
    bit [31:0] host_word_1;
    bit [31:0] host_word_2;
    bit [31:0] host_word_3;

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
            wait (!first_cycle_busy);
            if (address == 32'h0008)
              report_note($realtime, "stimulus", $sformatf("software reset 0x%0h", data));
            usb.register_write(address[15:0], data);
            if (address == 32'h0008 && data[1]) publish.note_core_reset();
            if (address == 32'h0008 && data[2]) begin
              publish.note_sdram_reset();
              usb.sdram_reset_seen();
            end
            video.register_written(address[15:0], data);
          end
        end

        // Register read under mask
        "R": begin
          if ($sscanf(text, "R %h %h %h", address, data, mask) != 3 || address > 32'hFFFF) begin
            parse_error(line_number, text);
          end else begin
            link.wait_drained();
            wait (!first_cycle_busy);
            usb.register_read(address[15:0], got, got_valid);
            if (video.standin && address[15:8] == 8'h05)
              report_note($realtime, "stimulus", $sformatf("register 0x%04h read 0x%08h, not judged with the video stand-in", address, got));
            else if (got_valid && ((got ^ data) & mask) != 0)
              report_error($realtime, "stimulus", $sformatf("register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h (stim.txt line %0d)",
                           address, got, data, mask, line_number));
          end
        end

        // Raw words to the bridge that ask for no answer
        "H": begin
          value = count_fields(text) - 1;
          case (value)
            1: count = $sscanf(text, "H %h", host_word_0);
            2: count = $sscanf(text, "H %h %h", host_word_0, host_word_1);
            3: count = $sscanf(text, "H %h %h %h", host_word_0, host_word_1, host_word_2);
            4: count = $sscanf(text, "H %h %h %h %h", host_word_0, host_word_1, host_word_2, host_word_3);
            default: count = 0;
          endcase
          if (count != value || value < 1) begin
            parse_error(line_number, text);
          end else begin
            link.wait_drained();
            wait (!first_cycle_busy);
            usb.send_words({host_word_3, host_word_2, host_word_1, host_word_0}, count);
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
            if (line_up_pending) lined_up_tag = tag;
            line_up_pending = 0;
            link.send_line(line_type, configuration, set_number, index, tag, samples);
            lines_played++;
            if (lines_played % progress_step == 0 || lines_played == total_lines)
              report_note($realtime, "stimulus", $sformatf("line %0d of %0d queued (type %0d, set %0d, k %0d)",
                          lines_played, total_lines, line_type, set_number, index));
          end
        end

        // Fault on the next line
        "X": begin
          value = 0;
          case (count_fields(text))
            2: count = $sscanf(text, "X %s", word) + 1;
            3: count = $sscanf(text, "X %s %d", word, value);
            default: count = 0;
          endcase
          if (count != 2 || !link.arm_fault(word, value)) parse_error(line_number, text);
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

        // Reset one domain in mid-traffic
        "Z": begin
          if ($sscanf(text, "Z %s", word) != 1 ||
              !(word == "link" || word == "core" || word == "sdram" || word == "pixel" || word == "usb"))
            parse_error(line_number, text);
          else
            reset_in_traffic(word);
        end

        // Wait for whole video frames
        "V": begin
          if ($sscanf(text, "V %d", value) != 1 || value < 1) begin
            parse_error(line_number, text);
          end else begin
            link.wait_drained();
            video.wait_frames(value);
          end
        end

        // Least number of blocks that one abort must leave dirty
        "B": begin
          if ($sscanf(text, "B %d", value) != 1 || value < 1 || value > 32) parse_error(line_number, text);
          else required_dirty_blocks = value;
        end

        // Hold every commit check for this many core cycles
        "A": begin
          if ($sscanf(text, "A %d", value) != 1 || value < 0 || value > 100000) parse_error(line_number, text);
          else if (!commit_hold_from_plusarg) commit_hold_cycles = value;
        end

        // An abort clear must overlap the drain of an earlier set
        "K": begin
          if ($sscanf(text, "K %s", word) == 1) parse_error(line_number, text);
          else required_clear_overlap = 1;
        end

        // link_fc_p never falls after its first rise, and the line FIFO stays within a fill
        "J": begin
          if ($sscanf(text, "J %d", value) != 1 || value < 0 || value > 1024) parse_error(line_number, text);
          else fifo_fill_limit = value;
        end

        // Least number of operands from WR, RT and LT over all bank groups
        "G": begin
          if ($sscanf(text, "G %d %d %d", required_write_forwards, required_retire_forwards, required_last_forwards) != 3
              || required_write_forwards < 0 || required_retire_forwards < 0 || required_last_forwards < 0)
            parse_error(line_number, text);
        end

        // Stall pattern of the USB FIFO bridge
        "U": begin
          if ($sscanf(text, "U %d %d", value, longest) != 2 || value < 1 || value > 65536 || longest < 1 || longest > 4096)
            parse_error(line_number, text);
          else
            usb.set_stalls(value, longest);
        end

        // Edge drift of the link lanes after training
        "E": begin
          if ($sscanf(text, "E %d %d %s", value, longest, word) != 3) parse_error(line_number, text);
          else link.case_drift(value, longest, word);
        end

        // Capture window and data jitter of the link lanes
        "C": begin
          if ($sscanf(text, "C %d %d", value, longest) != 2) parse_error(line_number, text);
          else link.case_eye(value, longest);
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
    wait (!first_cycle_busy);
    measure_window = 0;
    report_note($realtime, "stimulus", $sformatf("stimulus done: %0d commands, %0d lines, %0d register writes, %0d reads",
                commands_played, lines_played, usb.register_writes, usb.register_reads));
  endtask

  // Mid-traffic domain resets with accesses in the first cycle after them
  localparam int SOFTWARE_RESET_CYCLES = 64;
  localparam int ASSERT_LIMIT_NS = 10000;
  localparam bit [31:0] IDENTITY = 32'h5354_5231;
  localparam bit [31:0] LED_OVERRIDE = 32'h0000_0105;
  localparam int PATTERN_WORD = 480 * CINE_SLOT_BYTES / 4;
  localparam int PATTERN_WORDS = 256;
  localparam int DMA_WORDS = 16;
  localparam int PORT_RELEASE_LIMIT_US = 200;
  localparam int TRAINING_LIMIT_US = 50;
  localparam int NOTICE_LIMIT_US = 50;
  localparam int NEXT_PUBLISH_LIMIT_US = 3000;


  // Fill a slot that the ring never reaches with a pattern for the DMA reads
  function automatic bit [31:0] pattern(int index);
    return {8'hA5, 24'(index * 32'h010101)};
  endfunction

  initial begin
    dma_built = !$test$plusargs("dma_refused");
    for (int i = 0; i < PATTERN_WORDS; i++) sdram.memory[PATTERN_WORD + i] = pattern(i);
  end

  // Read a register and compare it under a mask
  task automatic check_read(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string when);
    bit [31:0] got;
    bit valid;
    usb.register_read(address, got, valid);
    if (valid && ((got ^ expected) & mask) != 0)
      report_error($realtime, "reset", $sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h",
                   when, address, got, expected, mask));
  endtask

  // Count DMA words that differ from the pattern, and the zero words where those are allowed
  int dma_zeros;

  function automatic int dma_mismatches(bit zero_allowed);
    int mismatches;
    mismatches = 0;
    dma_zeros = 0;
    for (int i = 0; i < usb.dma_words.size(); i++) begin
      if (zero_allowed && usb.dma_words[i] == 32'd0) dma_zeros++;
      else if (usb.dma_words[i] != pattern(i)) mismatches++;
    end
    return mismatches;
  endfunction

  // Start the reset; the usb domain has no software reset, so force its hold as the reset controller drives it
  task automatic start_reset(string domain);
    bit [31:0] bits;
    if (domain == "usb") begin
      fork
        begin
          @(posedge osc25_clk);
          force dut.resets.usb_hold = 1'b1;
          repeat (SOFTWARE_RESET_CYCLES) @(posedge osc25_clk);
          release dut.resets.usb_hold;
        end
      join_none
      report_note($realtime, "reset", "usb domain reset forced for 64 cycles of osc25_clk");
      return;
    end
    bits = (domain == "link") ? 32'h1 : (domain == "core") ? 32'h2 : (domain == "sdram") ? 32'h4 : 32'h8;
    report_note($realtime, "stimulus", $sformatf("software reset 0x%0h in mid-traffic", bits));
    usb.register_write(16'h0008, bits);
    if (domain == "core") publish.note_core_reset();
  endtask

  task automatic reset_in_traffic(string domain);
    bit seen;
    bit [31:0] resets_before;
    bit valid;
    realtime asserted;

    wait (!first_cycle_busy);
    first_cycle_busy = 1;

    // Count SDRAM resets before this one
    resets_before = 0;
    if (domain == "sdram") usb.register_read(16'h0408, resets_before, valid);

    // The usb reset cuts a DMA read, so the whole sequence runs beside the stimulus
    if (domain == "usb") begin
      fork
        after_reset(domain, 0, 0);
      join_none
      return;
    end

    // Issue the reset in the idle gap after a line, so the lined-up line can follow at once
    if (domain == "link" || domain == "core") wait (link.queued_columns <= 10);
    start_reset(domain);
    probe.wait_assert(domain, ASSERT_LIMIT_NS, seen);
    asserted = $realtime;
    if (!seen) begin
      first_cycle_busy = 0;
      return;
    end
    report_note($realtime, "reset", $sformatf("%s reset asserted", domain));
    fork
      after_reset(domain, asserted, resets_before);
    join_none

    // Line up the next line: its start with the link release, its end with the core release.
    // The release comes 64 osc25_clk cycles and a few domain cycles after the assertion. Queue the line two
    // cycles early for the link, and 54 cycles early for the core, which is one line of 2.125 us plus the
    // queue lead.
    line_up_pending = (domain == "link" || domain == "core");
    if (domain == "link") repeat (SOFTWARE_RESET_CYCLES - 2) @(posedge osc25_clk);
    if (domain == "core") repeat (10) @(posedge osc25_clk);
    if ((domain == "link" || domain == "core") && link.queued_columns != 0)
      report_error($realtime, "reset", $sformatf("cannot line up a line with the %s release: %0d columns still queued",
                   domain, link.queued_columns));
  endtask

  task automatic after_reset(string domain, realtime reset_time, bit [31:0] resets_before);
    realtime first;
    realtime limit;
    bit [31:0] got;
    bit valid;
    bit taken;
    int lines_before;
    int writes_before;
    int mismatches;
    longint taken_before;
    realtime asserted;

    asserted = reset_time;
    if (domain == "link") begin
      check_read(16'h0100, 32'h0, 32'h1, "link status during the link reset");
      probe.first_edge("link", first);
      report_note(first, "reset", $sformatf("first link_clk edge with link_reset low, %0.1f ns after the reset asserted; the next line starts at the pins %0.1f ns from it",
                  (first - asserted) / 1.0e3, (link.last_line_start - first) / 1.0e3));
      if (dut.link_up !== 1'b0 || link_fc_p !== 1'b0)
        report_error(first, "reset", $sformatf("first cycle after the link reset: link_up %b link_fc_p %b, expected both low",
                     dut.link_up, link_fc_p));

      // Lines before link_up are lost, so none may reach the sequencer
      lines_before = probe.lines_read;
      limit = first + TRAINING_LIMIT_US * 1.0e6;
      while (dut.link_up !== 1'b1 && $realtime < limit) begin
        @(posedge dut.core_clk);
        if (probe.lines_read != lines_before)
          report_error($realtime, "reset", "a line reached the sequencer before link_up rose");
        lines_before = probe.lines_read;
      end
      if (dut.link_up !== 1'b1)
        report_error($realtime, "reset", $sformatf("link_up still low %0d us after the link release", TRAINING_LIMIT_US));
      else
        report_note($realtime, "reset", $sformatf("link_up rose %0.2f us after the link release", ($realtime - first) / 1.0e6));
    end else if (domain == "core") begin
      // The bridge takes the write and holds it until the reset ends
      writes_before = probe.counted_writes;
      usb.register_write(16'h000C, LED_OVERRIDE);
      if (probe.in_reset("core"))
        report_note($realtime, "reset", "LED override write taken by the bridge during the core reset");
      else
        report_error($realtime, "reset", "the core reset ended before the bridge took the held write");
      probe.first_edge("core", first);
      report_note(first, "reset", $sformatf("first core_clk edge with core_reset low, %0.1f ns after the reset asserted; the last line ends at the pins %0.1f ns from it",
                  (first - asserted) / 1.0e3, (link.last_line_start + LINE_COLUMNS * 25.0e3 - first) / 1.0e3));
      if (dut.line_valid !== 1'b0)
        report_error(first, "reset", "line_valid high in the first cycle after the core reset");
      if (probe.counted_writes != writes_before)
        report_error(first, "reset", "the held write reached the register bus during the core reset");
      check_read(16'h0000, IDENTITY, 32'hFFFF_FFFF, "identity after the core reset");
      check_read(16'h000C, LED_OVERRIDE, 32'h0000_010F, "held LED override write");
      if (probe.counted_writes != writes_before + 1)
        report_error($realtime, "reset", $sformatf("the held write reached the register bus %0d times",
                     probe.counted_writes - writes_before));
      usb.register_write(16'h000C, 32'h0);

      // The lined-up line is taken whole or dropped, and no line from the reset comes through
      limit = first + 50.0e6;
      while (!probe.first_tag_seen && $realtime < limit) #(0.1e6);
      if (!probe.first_tag_seen)
        report_error($realtime, "reset", "no line read from the line FIFO within 50 us of the core release");
      else if (16'(probe.first_tag - lined_up_tag) > 16'h8000)
        report_error($realtime, "reset", $sformatf("line with tag 0x%04h, sent before the lined-up line 0x%04h, came through the core reset",
                     probe.first_tag, lined_up_tag));
      else if (probe.first_tag == lined_up_tag)
        report_note($realtime, "reset", $sformatf("first line after the core reset is the lined-up line 0x%04h, taken whole",
                    lined_up_tag));
      else
        report_note($realtime, "reset", $sformatf("first line after the core reset has tag 0x%04h, so the lined-up line 0x%04h was dropped",
                    probe.first_tag, lined_up_tag));
    end else if (domain == "sdram") begin
      // A DMA read behind the reset returns every word, zero where it could not be read, or is refused
      if (dma_built) begin
        usb.push_words(32'h3000_0000 | DMA_WORDS, PATTERN_WORD * 4, 2);
        usb.dma_collect(DMA_WORDS, 20000);
        mismatches = dma_mismatches(1);
        if (usb.dma_words.size() != DMA_WORDS || mismatches != 0)
          report_error($realtime, "reset", $sformatf("DMA read across the SDRAM reset: %0d of %0d words, %0d wrong",
                       usb.dma_words.size(), DMA_WORDS, mismatches));
        if (dma_zeros > 0) check_read(16'h0010, 32'h8000_0000, 32'h8000_0000, "DMA error after zero words");
      end else begin
        usb.push_words(32'h3000_0000 | DMA_WORDS, PATTERN_WORD * 4, 2);
        usb.wait_taken(taken);
        check_read(16'h0014, 32'h0, 32'h0, "DMA refusal count");
      end

      // Register traffic while the controller is in reset
      while (probe.in_reset("sdram")) check_read(16'h0000, IDENTITY, 32'hFFFF_FFFF, "identity during the SDRAM reset");
      probe.first_edge("sdram", first);
      report_note(first, "reset", $sformatf("first sdram_clk edge with sdram_reset low, %0.1f ns after the reset asserted;%s",
                  (first - asserted) / 1.0e3, probe.port_states()));

      // Every port accepts commands again
      limit = first + PORT_RELEASE_LIMIT_US * 1.0e6;
      while (dut.sdram.core.port_lost !== 6'd0 && $realtime < limit) #(0.1e6);
      if (dut.sdram.core.port_lost !== 6'd0)
        report_error($realtime, "reset", $sformatf("port_lost %b still high %0d us after the SDRAM release",
                     dut.sdram.core.port_lost, PORT_RELEASE_LIMIT_US));
      else
        report_note($realtime, "reset", $sformatf("every port_lost low %0.2f us after the SDRAM release", ($realtime - first) / 1.0e6));
      check_read(16'h0408, resets_before + 1, 32'hFFFF_FFFF, "SDRAM resets seen");
    end else if (domain == "pixel") begin
      check_read(16'h0000, IDENTITY, 32'hFFFF_FFFF, "identity during the pixel reset");
      probe.first_edge("pixel", first);
      report_note(first, "reset", $sformatf("first pixel_clk edge with pixel_reset low, %0.1f ns after the reset asserted; port 0 valid %b ready %b lost %b",
                  (first - asserted) / 1.0e3, dut.sdram.core.cmd_valid[0], dut.sdram.core.cmd_ready[0],
                  dut.sdram.core.port_lost[0]));
      probe.wait_notice_held(NOTICE_LIMIT_US, "notice sent again after the pixel reset");
      fork
        next_notice();
      join_none
    end else begin
      // A DMA read in progress is cut by the reset and must not resume
      check_read(16'h0000, IDENTITY, 32'hFFFF_FFFF, "identity before the usb reset");
      usb.dma_cut = 0;
      usb.push_words(32'h3000_0000 | PATTERN_WORDS, PATTERN_WORD * 4, 2);
      if (dma_built) begin
        fork
          usb.dma_collect(PATTERN_WORDS, 20000);
        join_none
        while (usb.from_device.size() == 0 && usb.dma_words.size() == 0 && !abort_requested) @(posedge usb_clk);
      end else begin
        usb.wait_taken(taken);
      end
      start_reset("usb");
      probe.wait_assert("usb", ASSERT_LIMIT_NS, valid);
      asserted = $realtime;
      usb.mark_usb_reset(probe.usb_reset_rise);
      usb.dma_cut = 1;
      #(0.1e6);
      usb.from_device.delete();
      report_note($realtime, "reset", $sformatf("usb reset asserted, DMA read cut after %0d words", usb.dma_words.size()));

      // Queue a register read and a DMA read while the bridge is in reset
      taken_before = usb.words_taken;
      usb.push_words(32'h2000_0000, 32'h0, 1);
      usb.push_words(32'h3000_0000 | DMA_WORDS, PATTERN_WORD * 4, 2);
      probe.first_edge("usb", first);
      if (usb.words_taken != taken_before)
        report_error(first, "reset", "the bridge took a host word during the usb reset");
      while (usb.words_taken == taken_before && !abort_requested) @(posedge usb_clk);
      report_note($realtime, "reset", $sformatf("first usb_clk edge with usb_reset low %0.1f ns after the reset asserted; first word 0x%08h taken %0.1f ns after it",
                  (first - asserted) / 1.0e3, usb.last_taken_word, ($realtime - first) / 1.0e3));
      if (usb.last_taken_word != 32'h2000_0000 && usb.words_taken == taken_before + 1)
        report_error($realtime, "reset", $sformatf("first word after the usb reset was 0x%08h, expected the read command",
                     usb.last_taken_word));

      // Answer of the read, then the DMA words or its refusal
      usb.reads_waiting++;
      limit = $realtime + 200.0e6;
      while (usb.from_device.size() == 0 && $realtime < limit && !abort_requested) @(posedge usb_clk);
      usb.reads_waiting--;
      if (usb.from_device.size() == 0) begin
        report_error($realtime, "reset", "no answer to the register read queued during the usb reset");
      end else begin
        got = usb.from_device.pop_front();
        if (got != IDENTITY)
          report_error($realtime, "reset", $sformatf("read queued during the usb reset returned 0x%08h", got));
      end
      if (dma_built) begin
        usb.dma_cut = 0;
        usb.dma_collect(DMA_WORDS, 20000);
        mismatches = dma_mismatches(0);
        if (usb.dma_words.size() != DMA_WORDS || mismatches != 0)
          report_error($realtime, "reset", $sformatf("DMA read queued during the usb reset: %0d of %0d words, %0d wrong",
                       usb.dma_words.size(), DMA_WORDS, mismatches));
        check_read(16'h0010, 32'h0000_0001, 32'h80FF_FFFF, "DMA status after the usb reset");
      end else begin
        usb.wait_taken(taken);
        check_read(16'h0014, 32'h1, 32'hFFFF_FFFF, "DMA requests refused since the usb reset");
      end
    end

    first_cycle_busy = 0;
  endtask

  // The next publish after a pixel reset reaches video
  task automatic next_notice();
    bit [31:0] sequence_now;
    realtime limit;
    sequence_now = dut.cine_notice_sequence;
    limit = $realtime + NEXT_PUBLISH_LIMIT_US * 1.0e6;
    while (dut.cine_notice_sequence === sequence_now && $realtime < limit && !case_finished) #(1.0e6);
    if (case_finished) return;
    if (dut.cine_notice_sequence === sequence_now)
      report_error($realtime, "reset", $sformatf("no publish notice within %0d us of the pixel reset", NEXT_PUBLISH_LIMIT_US));
    else
      probe.wait_notice_held(NOTICE_LIMIT_US, "next publish after the pixel reset");
  endtask

  // Print the verdict and stop
  task automatic finish_case(string note);
    string unknown_text;
    if (case_finished) return;
    case_finished = 1;

    // Control outputs still unknown at the end
    unknown_text = {link_unknown(), core_unknown(), sdram_unknown(), pixel_unknown(), usb_unknown(), board_unknown()};
    if (unknown_text != "")
      report_error($realtime, "pins", {"control outputs still unknown at the end: ", unknown_text});
    report_note($realtime, "pins", $sformatf("unknown levels judged from the release of each domain reset: link %0d, core %0d, sdram %0d, pixel %0d, usb %0d",
                link_judged, core_judged, sdram_judged, pixel_judged, usb_judged));
    publish.recheck_newest_frame();

    // Read capture calibration of the SDRAM controller
    if (dut.sdram.core.engine.calibration_error !== 1'b0)
      report_error($realtime, "sdram", $sformatf("read capture calibration failed (calibration_error %b, read latency %0d)",
                   dut.sdram.core.engine.calibration_error, dut.sdram.core.engine.read_latency));
    else
      report_note($realtime, "sdram", $sformatf("read capture calibrated, read latency %0d cycles",
                  dut.sdram.core.engine.read_latency));

    ports.summary();
    video.finish_checks(note.len() > 0);
    report_note($realtime, "clear", $sformatf("most dirty blocks in one abort clear %0d, longest clear %0d cycles, highest line FIFO fill %0d words",
                most_dirty_blocks, longest_clear_cycles, highest_fifo_fill));
    if (most_dirty_blocks < required_dirty_blocks)
      report_error($realtime, "clear", $sformatf("no abort left %0d dirty blocks, at most %0d",
                   required_dirty_blocks, most_dirty_blocks));
    judge_forwarding();
    judge_strip_end_wait();
    judge_clear_overlap();
    report_note($realtime, "case", $sformatf("%0d cine publishes, %0d PA headers judged, %0d lines on the link (%0d while link_fc_p was low, %0d holds of the link, longest %0.2f us, %0d dips of link_fc_p under 1 us)",
                publish.cine_published, publish.pa_judged, link.lines_sent, link.lines_sent_while_held,
                link.lines_held_back, link.longest_hold_ps / 1.0e6, link.flow_control_dips));
    if (note.len() > 0) report_note($realtime, "case", note);
    if (error_count == 0)
      $display("CASE %s PASS at %0.3f us", case_name, $realtime / 1.0e6);
    else
      $display("CASE %s FAIL at %0.3f us: %0d errors, first: %s", case_name, $realtime / 1.0e6, error_count, first_error);
    $finish;
  endtask

  // Check that no lane lost alignment and no line dropped after training, so every lane kept its trained tap
  task automatic check_link_after_training();
    bit [31:0] low_taps;
    bit [31:0] high_taps;
    bit [31:0] losses;
    bit [31:0] dropped;
    bit [31:0] status;
    bit valid [5];

    usb.register_read(16'h0104, low_taps, valid[0]);
    usb.register_read(16'h0108, high_taps, valid[1]);
    usb.register_read(16'h011C, losses, valid[2]);
    usb.register_read(16'h0120, dropped, valid[3]);
    usb.register_read(16'h0100, status, valid[4]);
    report_note($realtime, "link", $sformatf("taps at the end, lanes 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d; link_fc_p fell %0d times after training",
                low_taps[6:0], low_taps[14:8], low_taps[22:16], low_taps[30:24],
                high_taps[6:0], high_taps[14:8], high_taps[22:16], high_taps[30:24], link.drift_downs));

    if (!(valid[0] && valid[1] && valid[2] && valid[3] && valid[4]))
      report_error($realtime, "link", "a link register read after training had no answer");
    else if (losses != 0 || dropped != 0 || (status & 32'h00FF_FF03) != 32'h00FF_FF03)
      report_error($realtime, "link", $sformatf("link after training: %0d lane alignment losses (0x011C), %0d lines dropped (0x0120), status 0x%08h (0x0100)",
                   losses, dropped, status));
    else
      report_note($realtime, "link", "no lane alignment loss and no line dropped after training");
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

    video.load_expectations(case_dir);

    // Board reset
    reset_n = 0;
    #(reset_ns * 1.0e3);
    reset_n = 1;
    report_note($realtime, "case", "reset_n released");
    #(x_delay_ns * 1.0e3);
    x_check = 1;
    probe.checking = 1;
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
    if (!abort_requested && (link.drift_ps != 0.0 || link.capture_window_ps > 0.0)) check_link_after_training();
    if (!abort_requested && fifo_fill_limit >= 0) judge_flow_control();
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
