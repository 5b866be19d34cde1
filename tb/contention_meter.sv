// SDRAM contention of each drain
`timescale 1ps/1ps

module contention_meter;
  import tb_pkg::*;

  localparam int PORTS = 6;
  localparam int SNAPSHOTS = 16384;
  localparam real SNAPSHOT_PS = 1.0e6;
  localparam real CYCLE_PS = 8000.0;

  // Counter layout
  localparam int WORDS = 0;
  localparam int COMMANDS = PORTS;
  localparam int READY = 2 * PORTS;
  localparam int CYCLES = 3 * PORTS;
  localparam int DRAIN_SHARED = CYCLES + 1;
  localparam int DRAIN_ABOVE = CYCLES + 2;
  localparam int COUNTS = CYCLES + 3;

  longint total [COUNTS];
  longint history [SNAPSHOTS * COUNTS];
  int snapshots;

  wire clk = straiten_tb.dut.sdram.core.g_port[2].port.clk;
  wire [PORTS-1:0] ready = {straiten_tb.dut.sdram.core.g_port[5].port.ready, straiten_tb.dut.sdram.core.g_port[4].port.ready,
                            straiten_tb.dut.sdram.core.g_port[3].port.ready, straiten_tb.dut.sdram.core.g_port[2].port.ready,
                            straiten_tb.dut.sdram.core.g_port[1].port.ready, straiten_tb.dut.sdram.core.g_port[0].port.ready};
  wire [PORTS-1:0] grant = {straiten_tb.dut.sdram.core.g_port[5].port.grant, straiten_tb.dut.sdram.core.g_port[4].port.grant,
                            straiten_tb.dut.sdram.core.g_port[3].port.grant, straiten_tb.dut.sdram.core.g_port[2].port.grant,
                            straiten_tb.dut.sdram.core.g_port[1].port.grant, straiten_tb.dut.sdram.core.g_port[0].port.grant};
  wire [PORTS-1:0] word = {straiten_tb.dut.sdram.core.g_port[5].port.push, straiten_tb.dut.sdram.core.g_port[4].port.fetch,
                           straiten_tb.dut.sdram.core.g_port[3].port.push, straiten_tb.dut.sdram.core.g_port[2].port.fetch,
                           straiten_tb.dut.sdram.core.g_port[1].port.fetch, straiten_tb.dut.sdram.core.g_port[0].port.push};

  // Count words, commands and offered cycles of every port
  always @(posedge clk) begin
    total[CYCLES]++;
    for (int p = 0; p < PORTS; p++) begin
      if (word[p] === 1'b1) total[WORDS + p]++;
      if (grant[p] === 1'b1) total[COMMANDS + p]++;
      if (ready[p] === 1'b1) total[READY + p]++;
    end
    if (ready[2] === 1'b1 && (ready[5:3] & 3'b111) != 3'b000) total[DRAIN_SHARED]++;
    if (ready[2] === 1'b1 && (ready[1:0] & 2'b11) != 2'b00) total[DRAIN_ABOVE]++;
  end

  // Keep the counters of every microsecond
  initial begin
    snapshots = 0;
    forever begin
      for (int c = 0; c < COUNTS; c++) history[(snapshots % SNAPSHOTS) * COUNTS + c] = total[c];
      snapshots++;
      #(SNAPSHOT_PS);
    end
  end

  // Name the ports as the port monitors do
  // Icarus does not take an unpacked array parameter, so the names come from a case.
  function automatic string port_name(int port);
    case (port)
      0: return "video";
      1: return "PA raw";
      2: return "drain";
      3: return "converter, raw";
      4: return "converter, overlay";
      default: return "host DMA";
    endcase
  endfunction

  function automatic longint counter(int snapshot, int index);
    return history[(snapshot % SNAPSHOTS) * COUNTS + index];
  endfunction

  function automatic longint change(int first, int last, int index);
    return counter(last, index) - counter(first, index);
  endfunction

  // Describe the traffic between two snapshots
  function automatic string window(int first, int last);
    string text;
    real cycles;
    real microseconds;
    cycles = change(first, last, CYCLES);
    microseconds = (last - first) * SNAPSHOT_PS / 1.0e6;
    if (cycles <= 0) return "no SDRAM cycles";
    text = $sformatf("%0.1f us, drain ready in %0.1f%% of the cycles, beside a ready shared port in %0.1f%% and beside video or PA raw in %0.1f%%;",
                     microseconds, 100.0 * change(first, last, READY + 2) / cycles, 100.0 * change(first, last, DRAIN_SHARED) / cycles,
                     100.0 * change(first, last, DRAIN_ABOVE) / cycles);
    for (int p = 0; p < PORTS; p++)
      text = {text, $sformatf(" %s %0.1f%% of the cycles charged, %0.1f MB/s, ready %0.1f%%%s", port_name(p),
                              100.0 * (change(first, last, WORDS + p) + 8 * change(first, last, COMMANDS + p)) / cycles,
                              4.0 * change(first, last, WORDS + p) / microseconds, 100.0 * change(first, last, READY + p) / cycles,
                              p == PORTS - 1 ? "" : ",")};
    return text;
  endfunction

  // Report the drain of a set that has just been published, split at the end of the PA raw writes
  task automatic report_set(int number);
    realtime last_line;
    int start;
    int now;
    int first;
    int raw_end;
    last_line = set_last_line_end[number];
    now = snapshots - 1;
    start = int'($ceil(last_line / SNAPSHOT_PS));
    if (last_line <= 0 || now - start >= SNAPSHOTS || now <= start) return;

    // Find the first drain word and the last PA raw word after the last line
    first = start;
    while (first < now && change(first, first + 1, WORDS + 2) == 0) first++;
    raw_end = -1;
    for (int s = first; s < now; s++) if (change(s, s + 1, WORDS + 1) > 0) raw_end = s + 1;

    report_note($realtime, "contention", $sformatf("set %0d: first drain word %0d to %0d us after its last line",
                number, first - start, first + 1 - start));
    report_note($realtime, "contention", $sformatf("set %0d, whole drain: %s", number, window(first, now)));
    if (raw_end > first && raw_end < now) begin
      report_note($realtime, "contention", $sformatf("set %0d, drain while PA raw writes: %s", number, window(first, raw_end)));
      report_note($realtime, "contention", $sformatf("set %0d, drain after the PA raw writes: %s", number, window(raw_end, now)));
    end
  endtask

  // Report each cine publish of a traffic case, once the checker has taken it
  always @(straiten_tb.publish.cine_published) begin
    #1;
    if (straiten_tb.publish.port_minimum[2] >= 0) report_set(straiten_tb.publish.last_cine_set);
  end

endmodule
