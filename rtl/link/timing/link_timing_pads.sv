// Link receiver timing wrapper on pads

module link_timing_pads (
  input  logic       link_clk_p,
  input  logic [7:0] link_data_p,
  output logic       link_fc_p,
  input  logic       core_clock_pad,
  input  logic       reset_pad,
  input  logic       scan_enable,
  input  logic       scan_in,
  output logic       scan_out
);

  localparam int OUTPUT_BITS = 102;
  localparam int INPUT_BITS = 51;

  logic link_clk;
  logic core_clk;
  logic link_rst;
  logic core_rst;

  assign core_clk = core_clock_pad;

  // resets, asserted at once and released in their own clock
  logic [1:0] link_reset_sync;
  logic [1:0] core_reset_sync;

  always_ff @(posedge link_clk or posedge reset_pad) begin
    if (reset_pad) link_reset_sync <= 2'b11;
    else link_reset_sync <= {link_reset_sync[0], 1'b0};
  end

  always_ff @(posedge core_clk or posedge reset_pad) begin
    if (reset_pad) core_reset_sync <= 2'b11;
    else core_reset_sync <= {core_reset_sync[0], 1'b0};
  end

  assign link_rst = link_reset_sync[1];
  assign core_rst = core_reset_sync[1];

  // Drive the core-side ports from a scan chain and capture them into it, so that every
  // path into and out of the receiver runs between flops in core_clk.
  logic [OUTPUT_BITS+INPUT_BITS-1:0] chain;
  logic [OUTPUT_BITS-1:0]            observed;

  logic        link_reset_request;
  logic        link_up;
  logic        line_valid;
  logic [63:0] line_data;
  logic        line_first;
  logic        line_last;
  logic        rb_ready;
  logic [31:0] rb_rdata;

  assign observed = {link_reset_request, link_up, line_valid, line_data, line_first, line_last,
                     rb_ready, rb_rdata};

  always_ff @(posedge core_clk) begin
    if (scan_enable) chain <= {chain[OUTPUT_BITS+INPUT_BITS-2:0], scan_in};
    else chain[OUTPUT_BITS-1:0] <= observed;
  end

  assign scan_out = chain[OUTPUT_BITS+INPUT_BITS-1];

  link_receiver receiver (
    .link_clk_p        (link_clk_p),
    .link_data_p       (link_data_p),
    .link_fc_p         (link_fc_p),
    .link_clk          (link_clk),
    .link_rst          (link_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .link_reset_request(link_reset_request),
    .link_up           (link_up),
    .line_valid        (line_valid),
    .line_ready        (chain[OUTPUT_BITS]),
    .line_data         (line_data),
    .line_first        (line_first),
    .line_last         (line_last),
    .rb_valid          (chain[OUTPUT_BITS+1]),
    .rb_write          (chain[OUTPUT_BITS+2]),
    .rb_addr           (chain[OUTPUT_BITS+3 +: 16]),
    .rb_wdata          (chain[OUTPUT_BITS+19 +: 32]),
    .rb_ready          (rb_ready),
    .rb_rdata          (rb_rdata)
  );

endmodule
