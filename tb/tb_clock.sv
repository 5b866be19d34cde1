// Drifting clock source
`timescale 1ps/1ps

module tb_clock #(
  parameter real NOMINAL_HZ = 25.0e6,
  parameter real OFFSET_PPM_LIMIT = 50.0,
  parameter real WANDER_PPM = 20.0,
  parameter int unsigned STREAM = 1,
  parameter NAME = "clock"
) (
  output bit clk
);
  import tb_pkg::*;

  real offset_ppm;
  real wander_ppm;
  real wander_period_ps;
  real wander_phase;

  function automatic real half_period(realtime now);
    real ppm;
    ppm = offset_ppm + wander_ppm * triangle(now, wander_period_ps, wander_phase);
    return 0.5e12 / (NOMINAL_HZ * (1.0 + ppm * 1.0e-6));
  endfunction

  initial begin
    int unsigned seed;
    int unsigned state;
    realtime next_edge;

    // Draw this run's offset and wander
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = random_seed(seed, STREAM);
    offset_ppm = (2.0 * random_unit(state) - 1.0) * OFFSET_PPM_LIMIT;
    state = random_next(state);
    wander_period_ps = (200.0 + 400.0 * random_unit(state)) * 1.0e6;
    state = random_next(state);
    wander_phase = random_unit(state);
    wander_ppm = WANDER_PPM;
    if ($test$plusargs("no_drift")) begin
      offset_ppm = 0.0;
      wander_ppm = 0.0;
    end
    report_note(0, NAME, $sformatf("%0.3f MHz, offset %0.1f ppm, wander +-%0.1f ppm over %0.0f us",
                NOMINAL_HZ / 1.0e6, offset_ppm, wander_ppm, wander_period_ps / 1.0e6));

    // Start at a random phase
    state = random_next(state);
    next_edge = random_unit(state) * 2.0 * half_period(0);
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge += half_period(next_edge);
    end
  end

endmodule
