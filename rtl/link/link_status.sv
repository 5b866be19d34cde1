// Link status counters and registers

module link_status
  import link_pkg::*;
(
  // link domain
  input  logic                           link_clk,
  input  logic                           link_rst,
  input  logic                           committed,
  input  logic                           dropped,
  input  logic                           crc_failed,
  input  logic                           code_failed,
  input  logic                           overflowed,
  input  logic                           skew_error,
  input  logic [LANES-1:0]               alignment_lost,
  input  logic                           trained,
  input  logic [LANES-1:0]               aligned,
  input  logic [LANES-1:0][TAP_BITS-1:0] window_end,
  input  logic [LANES-1:0][TAP_BITS:0]   window_width,
  input  logic [10:0]                    peak_fill,
  output logic                           clear_peak,

  // core domain
  input  logic                           core_clk,
  input  logic                           core_rst,
  input  logic                           link_up,
  input  logic                           clock_present,
  input  logic                           clock_lost,
  input  logic                           rb_valid,
  input  logic                           rb_write,
  input  logic [15:0]                    rb_addr,
  input  logic [31:0]                    rb_wdata,
  output logic                           rb_ready,
  output logic [31:0]                    rb_rdata
);

  typedef struct packed {
    logic [31:0]                    committed_lines;
    logic [31:0]                    crc_errors;
    logic [31:0]                    code_errors;
    logic [31:0]                    alignment_losses;
    logic [31:0]                    dropped_lines;
    logic [31:0]                    overflow_drops;
    logic [10:0]                    peak_fill;
    logic                           trained;
    logic [LANES-1:0]               aligned;
    logic [LANES-1:0][TAP_BITS-1:0] taps;
  } snapshot_t;

  // clear command from the core domain
  logic       clear_toggle;
  logic [2:0] clear_sync;
  logic       clear;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) clear_sync <= '0;
    else clear_sync <= {clear_sync[1:0], clear_toggle};
  end

  assign clear = clear_sync[2] != clear_sync[1];
  assign clear_peak = clear;

  // link domain counters
  logic [31:0] committed_lines;
  logic [31:0] crc_errors;
  logic [31:0] code_errors;
  logic [31:0] alignment_losses;
  logic [31:0] dropped_lines;
  logic [31:0] overflow_drops;
  logic [3:0]  losses;

  always_comb begin
    losses = 4'(skew_error);
    for (int lane = 0; lane < LANES; lane++) losses = losses + 4'(alignment_lost[lane]);
  end

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      committed_lines <= '0;
      crc_errors <= '0;
      code_errors <= '0;
      alignment_losses <= '0;
      dropped_lines <= '0;
      overflow_drops <= '0;
    end else if (clear) begin
      committed_lines <= '0;
      crc_errors <= '0;
      code_errors <= '0;
      alignment_losses <= '0;
      dropped_lines <= '0;
      overflow_drops <= '0;
    end else begin
      committed_lines <= committed_lines + 32'(committed);
      crc_errors <= crc_errors + 32'(crc_failed);
      code_errors <= code_errors + 32'(code_failed);
      alignment_losses <= alignment_losses + 32'(losses);
      dropped_lines <= dropped_lines + 32'(dropped);
      overflow_drops <= overflow_drops + 32'(overflowed);
    end
  end

  // Each lane parks half its window below the end of the window.
  logic [LANES-1:0][TAP_BITS-1:0] taps;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign taps[lane] = window_end[lane] - window_width[lane][TAP_BITS:1];
  end

  snapshot_t live;

  assign live = {committed_lines, crc_errors, code_errors, alignment_losses, dropped_lines,
                 overflow_drops, peak_fill, trained, aligned, taps};

  // Hand a snapshot over with a toggle request and acknowledge. The held copy only
  // changes after a new request, so the core side copies it while it is still.
  logic       request;
  logic [1:0] request_sync;
  logic       acknowledge;
  logic [1:0] acknowledge_sync;
  snapshot_t  held;
  snapshot_t  copy;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      request_sync <= '0;
      acknowledge <= 1'b0;
      held <= '0;
    end else begin
      request_sync <= {request_sync[0], request};
      if (request_sync[1] != acknowledge) begin
        held <= live;
        acknowledge <= request_sync[1];
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      acknowledge_sync <= '0;
      request <= 1'b0;
      copy <= '0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      if (acknowledge_sync[1] == request) begin
        copy <= held;
        request <= !request;
      end
    end
  end

  // register access
  logic        selected;
  logic        clear_write;
  logic [31:0] clock_losses;
  logic [31:0] value;

  assign selected = rb_valid && rb_addr[15:8] == 8'h01 && !rb_ready;
  assign clear_write = selected && rb_write && rb_addr[7:0] == 8'h0C && rb_wdata[0];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      clock_losses <= '0;
      clear_toggle <= 1'b0;
    end else begin
      clock_losses <= clear_write ? '0 : clock_losses + 32'(clock_lost);
      if (clear_write) clear_toggle <= !clear_toggle;
    end
  end

  always_comb begin
    case (rb_addr[7:0])
      8'h00: value = {8'd0, copy.aligned, {LANES{copy.trained}}, 6'd0, clock_present, link_up};
      8'h04: value = {1'b0, copy.taps[3], 1'b0, copy.taps[2], 1'b0, copy.taps[1], 1'b0, copy.taps[0]};
      8'h08: value = {1'b0, copy.taps[7], 1'b0, copy.taps[6], 1'b0, copy.taps[5], 1'b0, copy.taps[4]};
      8'h0C: value = '0;
      8'h10: value = copy.committed_lines;
      8'h14: value = copy.crc_errors;
      8'h18: value = copy.code_errors;
      8'h1C: value = copy.alignment_losses;
      8'h20: value = copy.dropped_lines;
      8'h24: value = copy.overflow_drops;
      8'h28: value = clock_losses;
      8'h2C: value = {21'd0, copy.peak_fill};
      default: value = 32'hDEAD_BEEF;
    endcase
  end

  // Acknowledge one cycle after the access, and never twice for a held request.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rb_ready <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ready <= selected;
      rb_rdata <= (selected && !rb_write) ? value : '0;
    end
  end

  logic unused;
  assign unused = ^rb_wdata[31:1];

endmodule
