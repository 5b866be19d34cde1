// Column decoder, four lanes a cycle

module link_column_decoder
  import link_pkg::*;
(
  input  logic                  link_clk,
  input  logic                  link_rst,
  input  logic                  column_valid,
  input  logic [LANES-1:0][9:0] column,
  output logic                  decoded_valid,
  output logic [63:0]           decoded_data,
  output logic [LANES-1:0]      decoded_start,
  output logic [LANES-1:0]      decoded_end,
  output logic [LANES-1:0]      decoded_stop,
  output logic [LANES-1:0]      decoded_clean,
  output logic [LANES-1:0]      decoded_error
);

  localparam int HALF = LANES / 2;

  // A column is held for two cycles. The lower lanes are picked in the first and the
  // upper lanes in the second, and each half decodes a cycle after it is picked.
  logic                 upper;
  logic                 decode_lower;
  logic                 decode_upper;
  logic [HALF-1:0][9:0] picked;
  logic [LANES-1:0]     running;

  always_ff @(posedge link_clk) begin
    for (int lane = 0; lane < HALF; lane++) begin
      picked[lane] <= upper ? column[lane + HALF] : column[lane];
    end
  end

  // decoders and symbol classes
  symbol_t [HALF-1:0] symbol;
  logic [HALF-1:0]    leaving;
  logic [HALF-1:0]    is_start;
  logic [HALF-1:0]    is_end;
  logic [HALF-1:0]    is_stop;
  logic [HALF-1:0]    is_clean;

  for (genvar lane = 0; lane < HALF; lane++) begin : gen_decoder
    logic restart;

    // restart the disparity on the start character
    assign restart = picked[lane] == K27_7_NEGATIVE || picked[lane] == K27_7_POSITIVE;

    link_decoder decoder (
      .code   (picked[lane]),
      .restart(restart),
      .running(decode_upper ? running[lane + HALF] : running[lane]),
      .symbol (symbol[lane]),
      .leaving(leaving[lane])
    );

    assign is_start[lane] = symbol[lane].control && symbol[lane].data == K27_7 && !symbol[lane].error;
    assign is_end[lane] = symbol[lane].control && symbol[lane].data == K29_7 && !symbol[lane].error;
    assign is_stop[lane] = symbol[lane].control
                        && (symbol[lane].data == K29_7 || symbol[lane].data == K28_5);
    assign is_clean[lane] = !symbol[lane].control && !symbol[lane].error;
  end

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      upper <= 1'b0;
      decode_lower <= 1'b0;
      decode_upper <= 1'b0;
      running <= '0;
      decoded_valid <= 1'b0;
    end else begin
      upper <= column_valid;
      decode_lower <= column_valid;
      decode_upper <= upper;
      decoded_valid <= decode_upper;

      for (int lane = 0; lane < HALF; lane++) begin
        if (decode_lower) running[lane] <= leaving[lane];
        if (decode_upper) running[lane + HALF] <= leaving[lane];
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int lane = 0; lane < HALF; lane++) begin
      if (decode_lower) begin
        decoded_data[8*lane +: 8] <= symbol[lane].data;
        decoded_start[lane] <= is_start[lane];
        decoded_end[lane] <= is_end[lane];
        decoded_stop[lane] <= is_stop[lane];
        decoded_clean[lane] <= is_clean[lane];
        decoded_error[lane] <= symbol[lane].error;
      end
      if (decode_upper) begin
        decoded_data[8*(lane + HALF) +: 8] <= symbol[lane].data;
        decoded_start[lane + HALF] <= is_start[lane];
        decoded_end[lane + HALF] <= is_end[lane];
        decoded_stop[lane + HALF] <= is_stop[lane];
        decoded_clean[lane + HALF] <= is_clean[lane];
        decoded_error[lane + HALF] <= symbol[lane].error;
      end
    end
  end

endmodule
