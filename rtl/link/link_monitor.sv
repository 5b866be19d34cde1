// Link clock monitor

module link_monitor #(
  parameter int ABSENT_CYCLES = 64,
  parameter int RELEASE_CYCLES = 256
) (
  input  logic link_clk,
  input  logic core_clk,
  input  logic core_rst,
  output logic clock_present,
  output logic link_reset_request,
  output logic clock_lost
);

  localparam int SILENCE_BITS = $clog2(ABSENT_CYCLES + 1);
  localparam int HOLD_BITS = $clog2(RELEASE_CYCLES + 1);

  // Keep the heartbeat out of every reset, so the link reset that follows a clock loss
  // cannot stop it and hide the clock's return. A quarter of link_clk stays below the
  // Nyquist rate of core_clk.
  logic [1:0] heartbeat;

  initial heartbeat = 2'b00;

  always_ff @(posedge link_clk) heartbeat <= heartbeat + 1'b1;

  // synchronize and look for edges
  logic [2:0] beat;
  logic       beat_changed;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) beat <= '0;
    else beat <= {beat[1:0], heartbeat[1]};
  end

  assign beat_changed = beat[2] ^ beat[1];

  // clock presence and reset request
  logic [SILENCE_BITS-1:0] silence;
  logic [HOLD_BITS-1:0]    hold;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      silence <= '0;
      hold <= HOLD_BITS'(RELEASE_CYCLES);
      clock_present <= 1'b1;
      link_reset_request <= 1'b0;
      clock_lost <= 1'b0;
    end else begin
      if (beat_changed) silence <= '0;
      else if (silence != SILENCE_BITS'(ABSENT_CYCLES)) silence <= silence + 1'b1;

      clock_present <= silence != SILENCE_BITS'(ABSENT_CYCLES);
      clock_lost <= clock_present && silence == SILENCE_BITS'(ABSENT_CYCLES);

      if (!clock_present) hold <= '0;
      else if (hold != HOLD_BITS'(RELEASE_CYCLES)) hold <= hold + 1'b1;

      link_reset_request <= !clock_present || hold != HOLD_BITS'(RELEASE_CYCLES);
    end
  end

endmodule
