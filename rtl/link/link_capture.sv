// Link pin capture

module link_capture
  import link_pkg::*;
(
  input  logic                  link_clk_p,
  input  logic [LANES-1:0]      link_data_p,
  input  logic [LANES-1:0]      delay_loadn,
  input  logic [LANES-1:0]      delay_move,
  input  logic [LANES-1:0]      delay_direction,
  output logic                  link_clk,
  output logic [LANES-1:0][3:0] lane_bits
);

  logic link_eclk;

  // clocks
  link_eclksyncb edge_sync (
    .clock_in (link_clk_p),
    .stop     (1'b0),
    .clock_out(link_eclk)
  );

  // Leave the divider out of every reset so link_clk keeps running for the clock monitor.
  link_clkdivf divider (
    .clock_in (link_eclk),
    .reset    (1'b0),
    .clock_out(link_clk)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic       delayed;
    logic [3:0] ddr_bits;

    link_delayf delay (
      .pad      (link_data_p[lane]),
      .loadn    (delay_loadn[lane]),
      .move     (delay_move[lane]),
      .direction(delay_direction[lane]),
      .delayed  (delayed)
    );

    // The lanes find their word boundaries on commas, so the gearing needs no bus reset.
    link_iddrx2f ddr (
      .data      (delayed),
      .edge_clock(link_eclk),
      .slow_clock(link_clk),
      .reset     (1'b0),
      .bits      (ddr_bits)
    );

    always_ff @(posedge link_clk) lane_bits[lane] <= ddr_bits;
  end

endmodule
