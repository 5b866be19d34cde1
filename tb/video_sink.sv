// Video output sink
`timescale 1ps/1ps

module video_sink #(
  parameter real PIXEL_HZ = 74.25e6,
  parameter real FREQUENCY_TOLERANCE_PPM = 500.0,
  parameter int MEASURE_CYCLES = 4096,
  parameter bit SYNC_ACTIVE_HIGH = 1'b1
) (
  input wire        vid_clk,
  input wire [23:0] vid_rgb,
  input wire        vid_hsync,
  input wire        vid_vsync,
  input wire        vid_de
);
  import tb_pkg::*;

  bit checking;
  bit video_built;
  realtime last_edge;
  realtime window_start;
  int window_cycles;
  int measurements;
  int idle_errors;

  // Raster counters when video is built
  int line_cycles;
  int active_cycles;
  int frame_lines;
  int active_lines;
  bit line_had_active;
  bit previous_hsync;
  bit previous_vsync;
  int frames_seen;

  initial video_built = $test$plusargs("video_built");

  always @(posedge vid_clk) begin
    if (checking) begin

      // Frequency over a window of edges
      if (window_cycles == 0) window_start = $realtime;
      window_cycles++;
      if (window_cycles == MEASURE_CYCLES + 1) begin
        real measured_hz;
        real error_ppm;
        measured_hz = MEASURE_CYCLES * 1.0e12 / ($realtime - window_start);
        error_ppm = (measured_hz / PIXEL_HZ - 1.0) * 1.0e6;
        if (error_ppm > FREQUENCY_TOLERANCE_PPM || error_ppm < -FREQUENCY_TOLERANCE_PPM)
          report_error($realtime, "video", $sformatf("vid_clk at %0.4f MHz, %0.0f ppm from %0.2f MHz",
                       measured_hz / 1.0e6, error_ppm, PIXEL_HZ / 1.0e6));
        else if (measurements == 0)
          report_note($realtime, "video", $sformatf("vid_clk at %0.4f MHz (%0.0f ppm)", measured_hz / 1.0e6, error_ppm));
        measurements++;
        window_cycles = 0;
      end

      // Idle outputs while video is not built
      if (!video_built && idle_errors < 5 &&
          (vid_de !== 1'b0 || vid_hsync !== !SYNC_ACTIVE_HIGH || vid_vsync !== !SYNC_ACTIVE_HIGH)) begin
        idle_errors++;
        report_error($realtime, "video", $sformatf("output not idle: vid_de %b vid_hsync %b vid_vsync %b",
                     vid_de, vid_hsync, vid_vsync));
      end

      // Raster size once video is built
      if (video_built) count_raster();
    end
    last_edge = $realtime;
  end

  // Count 1650 x 750 totals and 1280 x 720 active pixels
  function automatic void count_raster();
    bit hsync_active;
    bit vsync_active;
    hsync_active = (vid_hsync === SYNC_ACTIVE_HIGH);
    vsync_active = (vid_vsync === SYNC_ACTIVE_HIGH);
    line_cycles++;
    if (vid_de === 1'b1) begin
      active_cycles++;
      line_had_active = 1;
    end
    if (hsync_active && !previous_hsync) begin
      if (frames_seen > 0 && line_cycles != 1650)
        report_error($realtime, "video", $sformatf("line of %0d pixel clocks, expected 1650", line_cycles));
      if (frames_seen > 0 && line_had_active && active_cycles != 1280)
        report_error($realtime, "video", $sformatf("line with %0d active pixels, expected 1280", active_cycles));
      if (line_had_active) active_lines++;
      frame_lines++;
      line_cycles = 0;
      active_cycles = 0;
      line_had_active = 0;
    end
    if (vsync_active && !previous_vsync) begin
      if (frames_seen > 0 && frame_lines != 750)
        report_error($realtime, "video", $sformatf("frame of %0d lines, expected 750", frame_lines));
      if (frames_seen > 0 && active_lines != 720)
        report_error($realtime, "video", $sformatf("frame with %0d active lines, expected 720", active_lines));
      frames_seen++;
      frame_lines = 0;
      active_lines = 0;
    end
    previous_hsync = hsync_active;
    previous_vsync = vsync_active;
  endfunction

  // Report a stopped pixel clock once per stop
  initial begin
    bit reported;
    forever begin
      #(1.0e6);
      if (checking && $realtime - last_edge > 1.0e6) begin
        if (!reported) report_error($realtime, "video", "vid_clk has not toggled for 1 us");
        reported = 1;
      end else begin
        reported = 0;
      end
    end
  end

  // Start the raster count again, as after a pixel-domain reset
  function automatic void restart_raster();
    frames_seen = 0;
    frame_lines = 0;
    active_lines = 0;
    line_cycles = 0;
    active_cycles = 0;
    line_had_active = 0;
  endfunction

  task automatic start_checks();
    checking = 1;
    last_edge = $realtime;
    window_cycles = 0;
  endtask

endmodule
