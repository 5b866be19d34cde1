// Beamformer link receiver

module link_receiver
  import link_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8,
  parameter int MEASURE_PERIODS = 3,
  parameter int SKEW_LIMIT = 24,
  parameter int ABSENT_CYCLES = 64,
  parameter int RELEASE_CYCLES = 256
) (
  // pins
  input  logic             link_clk_p,
  input  logic [LANES-1:0] link_data_p,
  output logic             link_fc_p,

  // link domain
  output logic link_clk,
  input  logic link_rst,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        link_reset_request,
  output logic        link_up,
  output logic        line_valid,
  input  logic        line_ready,
  output logic [63:0] line_data,
  output logic        line_first,
  output logic        line_last,
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ready,
  output logic [31:0] rb_rdata
);

  // capture
  logic [LANES-1:0]      delay_loadn;
  logic [LANES-1:0]      delay_move;
  logic [LANES-1:0]      delay_direction;
  logic [LANES-1:0][3:0] lane_bits;

  link_capture capture (
    .link_clk_p     (link_clk_p),
    .link_data_p    (link_data_p),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .link_clk       (link_clk),
    .lane_bits      (lane_bits)
  );

  // training
  logic [LANES-1:0]               aligned;
  logic [LANES-1:0][TAP_BITS-1:0] window_end;
  logic [LANES-1:0][TAP_BITS:0]   window_width;
  logic                           trained;

  link_training #(
    .SETTLE_CYCLES  (SETTLE_CYCLES),
    .MEASURE_PERIODS(MEASURE_PERIODS)
  ) training (
    .link_clk       (link_clk),
    .link_rst       (link_rst),
    .lane_bits      (lane_bits),
    .aligned        (aligned),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .window_end     (window_end),
    .window_width   (window_width),
    .trained        (trained)
  );

  // lanes
  logic [LANES-1:0]      code_valid;
  logic [LANES-1:0][9:0] code;
  logic [LANES-1:0]      code_start;
  logic [LANES-1:0]      code_stop;
  logic [LANES-1:0]      alignment_lost;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    link_lane lane_receiver (
      .link_clk      (link_clk),
      .link_rst      (link_rst),
      .trained       (trained),
      .lane_bits     (lane_bits[lane]),
      .code_valid    (code_valid[lane]),
      .code          (code[lane]),
      .code_start    (code_start[lane]),
      .code_stop     (code_stop[lane]),
      .aligned       (aligned[lane]),
      .alignment_lost(alignment_lost[lane])
    );
  end

  // every lane aligned
  logic link_ready;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) link_ready <= 1'b0;
    else link_ready <= aligned == '1;
  end

  // deskew, decoding and framing
  logic                  column_valid;
  logic [LANES-1:0][9:0] column;
  logic                  line_abort;
  logic                  skew_error;

  link_deskew #(
    .SKEW_LIMIT(SKEW_LIMIT)
  ) deskew (
    .link_clk     (link_clk),
    .link_rst     (link_rst),
    .lanes_aligned(link_ready),
    .code_valid   (code_valid),
    .code         (code),
    .code_start   (code_start),
    .code_stop    (code_stop),
    .column_valid (column_valid),
    .column       (column),
    .line_abort   (line_abort),
    .skew_error   (skew_error)
  );

  logic             decoded_valid;
  logic [63:0]      decoded_data;
  logic [LANES-1:0] decoded_start;
  logic [LANES-1:0] decoded_end;
  logic [LANES-1:0] decoded_stop;
  logic [LANES-1:0] decoded_clean;
  logic [LANES-1:0] decoded_error;

  link_column_decoder column_decoder (
    .link_clk     (link_clk),
    .link_rst     (link_rst),
    .column_valid (column_valid),
    .column       (column),
    .decoded_valid(decoded_valid),
    .decoded_data (decoded_data),
    .decoded_start(decoded_start),
    .decoded_end  (decoded_end),
    .decoded_stop (decoded_stop),
    .decoded_clean(decoded_clean),
    .decoded_error(decoded_error)
  );

  logic        fifo_room;
  logic        fifo_room_for_two;
  logic        fifo_open;
  logic        line_open;
  logic        word_write;
  logic [65:0] word_data;
  logic        line_commit;
  logic        line_discard;
  logic        committed;
  logic        dropped;
  logic        crc_failed;
  logic        code_failed;
  logic        overflowed;
  logic        clear_peak;
  logic [10:0] peak_fill;

  link_framer framer (
    .link_clk    (link_clk),
    .link_rst    (link_rst),
    .column_valid(decoded_valid),
    .column_data (decoded_data),
    .column_start(decoded_start),
    .column_end  (decoded_end),
    .column_stop (decoded_stop),
    .column_clean(decoded_clean),
    .column_error(decoded_error),
    .line_abort  (line_abort),
    .skew_error  (skew_error),
    .fifo_room   (fifo_room),
    .fifo_open   (fifo_open),
    .line_open   (line_open),
    .word_write  (word_write),
    .word_data   (word_data),
    .line_commit (line_commit),
    .line_discard(line_discard),
    .committed   (committed),
    .dropped     (dropped),
    .crc_failed  (crc_failed),
    .code_failed (code_failed),
    .overflowed  (overflowed)
  );

  // line FIFO
  link_line_fifo line_fifo (
    .link_clk          (link_clk),
    .link_rst          (link_rst),
    .line_open         (line_open),
    .word_write        (word_write),
    .word_data         (word_data),
    .line_commit       (line_commit),
    .line_discard      (line_discard),
    .room_for_line     (fifo_room),
    .room_for_two_lines(fifo_room_for_two),
    .open              (fifo_open),
    .clear_peak        (clear_peak),
    .peak_fill         (peak_fill),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_data         (line_data),
    .line_first        (line_first),
    .line_last         (line_last)
  );

  // flow control return pair
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) link_fc_p <= 1'b0;
    else link_fc_p <= link_ready && fifo_room_for_two;
  end

  // clock monitor
  logic clock_present;
  logic clock_lost;

  link_monitor #(
    .ABSENT_CYCLES (ABSENT_CYCLES),
    .RELEASE_CYCLES(RELEASE_CYCLES)
  ) monitor (
    .link_clk          (link_clk),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .clock_present     (clock_present),
    .link_reset_request(link_reset_request),
    .clock_lost        (clock_lost)
  );

  // The synchronized flag freezes when link_clk stops, so gate it with the monitor.
  logic [1:0] ready_sync;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) ready_sync <= '0;
    else ready_sync <= {ready_sync[0], link_ready};
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) link_up <= 1'b0;
    else link_up <= ready_sync[1] && clock_present && !link_reset_request;
  end

  // status registers
  link_status status (
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .committed       (committed),
    .dropped         (dropped),
    .crc_failed      (crc_failed),
    .code_failed     (code_failed),
    .overflowed      (overflowed),
    .skew_error      (skew_error),
    .alignment_lost  (alignment_lost),
    .trained         (trained),
    .aligned         (aligned),
    .window_end      (window_end),
    .window_width    (window_width),
    .peak_fill       (peak_fill),
    .clear_peak      (clear_peak),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .link_up         (link_up),
    .clock_present   (clock_present),
    .clock_lost      (clock_lost),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ready        (rb_ready),
    .rb_rdata        (rb_rdata)
  );

endmodule
