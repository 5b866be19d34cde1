// Bank grant log

module grant_log (
  input logic                          clk,
  input logic                          rst,
  input logic [5:0]                    lane_granted,
  input accum_pkg::entry_t [5:0]       head,
  input logic                          drain_granted,
  input logic                          drain_epoch,
  input logic [1:0]                    drain_quad,
  input logic                          drain_parity,
  input logic [2:0]                    drain_bank,
  input logic [9:0]                    drain_address,
  input logic                          drain_stripe_last,
  input logic                          clear_write,
  input logic [9:0]                    clear_address
);

  int fd;
  longint cycle;

  // Open the log only when a path is given
  initial begin
    string path;
    fd = 0;
    if ($value$plusargs("grant_log=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0) $display("grant_log: ERROR cannot open %s", path);
      else $fwrite(fd, "# cycle kind fields, lane: L lane epoch group bank address stripe last; drain: D epoch quad parity bank address last; clear: C address\n");
    end
  end

  // Write every grant in the cycle of the arbiter's decision
  // Lane, drain and clear requests reach their group one cycle later, each through the same transport.
  always @(posedge clk) begin
    cycle++;
    if (fd != 0 && rst !== 1'b1) begin
      for (int l = 0; l < 6; l++)
        if (lane_granted[l])
          $fwrite(fd, "%0d L %0d %0d %0d %0d %0d %0d %0d\n", cycle, l, head[l].epoch, {head[l].column, head[l].parity},
                  head[l].bank, head[l].address, head[l].stripe, head[l].last);
      if (drain_granted)
        $fwrite(fd, "%0d D %0d %0d %0d %0d %0d %0d\n", cycle, drain_epoch, drain_quad, drain_parity, drain_bank,
                drain_address, drain_stripe_last);
      if (clear_write)
        $fwrite(fd, "%0d C %0d\n", cycle - 1, clear_address);
    end
  end

  final if (fd != 0) $fclose(fd);

endmodule

bind accumulation_banks grant_log grants (
  .clk               (clk),
  .rst               (reset),
  .lane_granted      (arbiter.granted),
  .head              (head),
  .drain_granted     (arbiter.grant_valid),
  .drain_epoch       (arbiter.grant_epoch),
  .drain_quad        (arbiter.grant_quad),
  .drain_parity      (arbiter.grant_parity),
  .drain_bank        (arbiter.grant_bank),
  .drain_address     (arbiter.grant_address),
  .drain_stripe_last (arbiter.grant_stripe_last),
  .clear_write       (clear_write),
  .clear_address     (clear_address)
);
