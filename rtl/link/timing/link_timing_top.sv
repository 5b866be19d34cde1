// Link receiver timing wrapper

module link_timing_top (
  input  logic        link_clk_pad,
  input  logic [7:0]  link_data_pad,
  output logic        link_fc_pad,
  output logic        link_clk,
  input  logic        link_rst,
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

  logic       clock_in;
  logic [7:0] data_in;
  logic       fc_out;

  // Place the pads on the link balls of bank 7, because the input delays and DDR cells
  // only pack next to a placed pad. Out of context, nextpnr adds no pads of its own.
  (* LOC = "F2", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) clock_pad (.B(link_clk_pad), .I(1'b0), .T(1'b1), .O(clock_in));

  (* LOC = "G3", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_0 (.B(link_data_pad[0]), .I(1'b0), .T(1'b1), .O(data_in[0]));

  (* LOC = "H4", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_1 (.B(link_data_pad[1]), .I(1'b0), .T(1'b1), .O(data_in[1]));

  (* LOC = "H5", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_2 (.B(link_data_pad[2]), .I(1'b0), .T(1'b1), .O(data_in[2]));

  (* LOC = "C1", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_3 (.B(link_data_pad[3]), .I(1'b0), .T(1'b1), .O(data_in[3]));

  (* LOC = "D2", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_4 (.B(link_data_pad[4]), .I(1'b0), .T(1'b1), .O(data_in[4]));

  (* LOC = "A2", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_5 (.B(link_data_pad[5]), .I(1'b0), .T(1'b1), .O(data_in[5]));

  (* LOC = "F4", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_6 (.B(link_data_pad[6]), .I(1'b0), .T(1'b1), .O(data_in[6]));

  (* LOC = "E5", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) data_pad_7 (.B(link_data_pad[7]), .I(1'b0), .T(1'b1), .O(data_in[7]));

  (* LOC = "E4", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) fc_pad (.B(link_fc_pad), .I(fc_out), .T(1'b0), .O());

  link_receiver receiver (
    .link_clk_p        (clock_in),
    .link_data_p       (data_in),
    .link_fc_p         (fc_out),
    .link_clk          (link_clk),
    .link_rst          (link_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .link_reset_request(link_reset_request),
    .link_up           (link_up),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_data         (line_data),
    .line_first        (line_first),
    .line_last         (line_last),
    .rb_valid          (rb_valid),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ready          (rb_ready),
    .rb_rdata          (rb_rdata)
  );

endmodule
