// Link lane word alignment

module link_lane
  import link_pkg::*;
#(
  parameter int LOCK_COMMAS = 4,
  parameter int COMMA_WATCHDOG = 255
) (
  input  logic       link_clk,
  input  logic       link_rst,
  input  logic       trained,
  input  logic [3:0] lane_bits,
  output logic       code_valid,
  output logic [9:0] code,
  output logic       code_start,
  output logic       code_stop,
  output logic       aligned,
  output logic       alignment_lost
);

  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    LOCKED
  } state_t;

  state_t state;

  // gearbox, 4 bits in and 10 bits out
  logic [8:0]  stream;
  logic [12:0] stream_next;
  logic [3:0]  fill;
  logic [3:0]  fill_added;
  logic [1:0]  emit_start;
  logic        emit;

  // Bit 12 is the newest. A code is emitted once ten unread bits are held, and its first
  // bit then sits at 0 to 3, so those are the only places a comma is searched for.
  assign stream_next = {lane_bits, stream};
  always_ff @(posedge link_clk) stream <= stream_next[12:4];

  assign fill_added = fill + 4'd4;
  assign emit = fill_added >= 4'd10;
  assign emit_start = 2'(4'd13 - fill_added);

  // Search the comma sequence abcdeif of K28.5, and register it with its window so that
  // the compares stay out of the code selection below.
  logic [3:0]  comma_seen;
  logic [3:0]  comma_at;
  logic [12:0] window;
  logic        comma_found;
  logic [1:0]  comma_start;

  for (genvar p = 0; p < 4; p++) begin : gen_comma
    logic [6:0] candidate;
    assign candidate = stream_next[p +: 7];
    assign comma_seen[p] = candidate == COMMA_NEGATIVE[6:0] || candidate == COMMA_POSITIVE[6:0];
  end

  always_ff @(posedge link_clk) begin
    window <= stream_next;
    comma_at <= comma_seen;
  end

  always_comb begin
    comma_found = |comma_at;
    comma_start = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (comma_at[p]) comma_start = 2'(p);
    end
  end

  logic       comma_in_place;
  logic       realign;
  logic [1:0] take_from;

  // Realign on any comma out of place, because a valid stream never shows one there.
  assign comma_in_place = comma_found && emit && comma_start == emit_start;
  assign realign = trained && comma_found && !comma_in_place;
  assign take_from = realign ? comma_start : emit_start;

  // emitted code
  logic code_is_comma;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      fill <= '0;
      code_valid <= 1'b0;
      code <= '0;
      code_is_comma <= 1'b0;
    end else begin
      code_valid <= realign || emit;
      code_is_comma <= realign || comma_in_place;
      case (take_from)
        2'd0: code <= window[9:0];
        2'd1: code <= window[10:1];
        2'd2: code <= window[11:2];
        default: code <= window[12:3];
      endcase
      if (realign) fill <= 4'd3 - 4'(comma_start);
      else fill <= emit ? fill_added - 4'd10 : fill_added;
    end
  end

  // alignment state
  localparam int COMMA_BITS = $clog2(LOCK_COMMAS + 1);
  localparam int WATCHDOG_BITS = $clog2(COMMA_WATCHDOG + 1);

  logic [COMMA_BITS-1:0]    commas;
  logic [WATCHDOG_BITS-1:0] since_comma;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      state <= SEARCH;
      commas <= '0;
      since_comma <= '0;
      alignment_lost <= 1'b0;
    end else begin
      alignment_lost <= 1'b0;

      if (!trained) begin
        state <= SEARCH;
      end else begin
        case (state)
          // wait for a comma, then count commas in place
          SEARCH: begin
            if (comma_found) begin
              state <= CONFIRM;
              commas <= '0;
            end
          end

          CONFIRM: begin
            if (realign) begin
              commas <= '0;
            end else if (code_valid) begin
              if (code_is_comma) begin
                commas <= commas + 1'b1;
                if (commas == COMMA_BITS'(LOCK_COMMAS - 1)) begin
                  state <= LOCKED;
                  since_comma <= '0;
                end
              end else begin
                state <= SEARCH;
              end
            end
          end

          // Idle commas come between every two lines, so a long stretch without one
          // means the lane no longer sees a valid stream.
          LOCKED: begin
            if (realign) begin
              state <= CONFIRM;
              commas <= '0;
              alignment_lost <= 1'b1;
            end else if (code_valid) begin
              if (code_is_comma) begin
                since_comma <= '0;
              end else begin
                since_comma <= since_comma + 1'b1;
                if (since_comma == WATCHDOG_BITS'(COMMA_WATCHDOG - 1)) begin
                  state <= SEARCH;
                  alignment_lost <= 1'b1;
                end
              end
            end
          end

          default: state <= SEARCH;
        endcase
      end
    end
  end

  assign aligned = state == LOCKED;

  // Mark start and stop characters for the deskew. K27.7 and K29.7 both begin with bit a
  // set at negative disparity, so one polarity covers both forms.
  logic [9:0] upright;

  assign upright = code[0] ? code : ~code;
  assign code_start = upright == K27_7_NEGATIVE;
  assign code_stop = upright == K29_7_NEGATIVE || code_is_comma;

endmodule
