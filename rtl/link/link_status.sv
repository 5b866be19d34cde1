// Link status counters and registers

module link_status
  import link_pkg::*;
(
  // link domain
  input  logic                link_clk,
  input  logic                link_rst,
  input  logic                committed,
  input  logic                dropped,
  input  logic                crc_failed,
  input  logic                overflowed,
  input  logic                skew_error,
  input  logic [LANES-1:0]    alignment_lost,
  input  logic [LANES-1:0]    symbol_error,
  input  logic                training_finished,
  input  logic                trained,
  input  logic [LANES-1:0]    aligned,
  input  logic [LANES-1:0][TAP_BITS-1:0] window_end,
  input  logic [LANES-1:0][TAP_BITS:0]   window_width,

  // core domain
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                link_up,
  input  logic                clock_present,
  input  logic                link_reset_request,
  input  logic                clock_lost,
  input  logic                rb_valid,
  input  logic                rb_write,
  input  logic [15:0]         rb_addr,
  input  logic [31:0]         rb_wdata,
  output logic                rb_ready,
  output logic [31:0]         rb_rdata
);

  typedef struct packed {
    logic [31:0]                  committed_lines;
    logic [31:0]                  dropped_lines;
    logic [15:0]                  crc_errors;
    logic [15:0]                  code_errors;
    logic [15:0]                  alignment_losses;
    logic [15:0]                  overflow_drops;
    logic [15:0]                  trainings;
    logic                         trained;
    logic [LANES-1:0]             aligned;
    logic [LANES-1:0][TAP_BITS-1:0] window_end;
    logic [LANES-1:0][TAP_BITS:0]   window_width;
  } snapshot_t;

  function automatic logic [3:0] count_ones(logic [LANES-1:0] flags);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) total = total + 4'(flags[i]);
    return total;
  endfunction

  function automatic logic [15:0] saturate(logic [15:0] count, logic [3:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [15:0] count_up(logic [15:0] count, logic event_seen);
    return (event_seen && count != 16'hFFFF) ? count + 1'b1 : count;
  endfunction

  // link domain counters
  logic [31:0] committed_lines;
  logic [31:0] dropped_lines;
  logic [15:0] crc_errors;
  logic [15:0] code_errors;
  logic [15:0] alignment_losses;
  logic [15:0] overflow_drops;
  logic [15:0] trainings;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      committed_lines <= '0;
      dropped_lines <= '0;
      crc_errors <= '0;
      code_errors <= '0;
      alignment_losses <= '0;
      overflow_drops <= '0;
      trainings <= '0;
    end else begin
      committed_lines <= committed_lines + 32'(committed);
      dropped_lines <= dropped_lines + 32'(dropped);
      crc_errors <= count_up(crc_errors, crc_failed);
      code_errors <= saturate(code_errors, count_ones(symbol_error));
      alignment_losses <= saturate(alignment_losses,
                                   count_ones(alignment_lost | {{(LANES - 1){1'b0}}, skew_error}));
      overflow_drops <= count_up(overflow_drops, overflowed);
      trainings <= count_up(trainings, training_finished);
    end
  end

  snapshot_t live;

  assign live = {committed_lines, dropped_lines, crc_errors, code_errors, alignment_losses,
                 overflow_drops, trainings, trained, aligned, window_end, window_width};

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

  // clock losses in the core domain
  logic [15:0] clock_losses;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) clock_losses <= '0;
    else clock_losses <= count_up(clock_losses, clock_lost);
  end

  // lane window, parked half its width below its end
  logic [2:0]          lane;
  logic [TAP_BITS-1:0] lane_end;
  logic [TAP_BITS:0]   lane_width;
  logic [TAP_BITS-1:0] lane_tap;

  logic [LANES-1:0][TAP_BITS-1:0] window_end_copy;
  logic [LANES-1:0][TAP_BITS:0]   window_width_copy;
  logic [LANES-1:0]               aligned_copy;

  assign window_end_copy = copy.window_end;
  assign window_width_copy = copy.window_width;
  assign aligned_copy = copy.aligned;
  assign lane = rb_addr[4:2];
  assign lane_end = window_end_copy[lane];
  assign lane_width = window_width_copy[lane];
  assign lane_tap = lane_end - lane_width[TAP_BITS:1];

  // register read
  logic [31:0] value;

  always_comb begin
    case (rb_addr[7:2])
      6'h00: value = {16'd0, copy.aligned, 4'd0, copy.trained, link_reset_request, clock_present, link_up};
      6'h01: value = copy.committed_lines;
      6'h02: value = copy.dropped_lines;
      6'h03: value = {16'd0, copy.crc_errors};
      6'h04: value = {16'd0, copy.code_errors};
      6'h05: value = {16'd0, copy.alignment_losses};
      6'h06: value = {16'd0, copy.overflow_drops};
      6'h07: value = {16'd0, copy.trainings};
      6'h08: value = {16'd0, clock_losses};
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17:
        value = {14'd0, aligned_copy[lane], copy.trained, lane_width, 1'b0, lane_tap};
      default: value = '0;
    endcase
  end

  // Acknowledge one cycle after the access, and never twice for a held request.
  logic selected;

  assign selected = rb_valid && rb_addr[15:8] == 8'h01 && !rb_ready;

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
  assign unused = ^{rb_wdata, rb_addr[1:0]};

endmodule
