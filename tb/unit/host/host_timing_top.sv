// Host bridge timing wrapper

module host_timing_top (
    input  logic        usb_clk,
    input  logic        usb_reset,
    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_txe_n,
    input  logic        usb_rxf_n,
    output logic        usb_wr_n,
    output logic        usb_rd_n,
    output logic        usb_oe_n,

    output logic        host_cmd_valid,
    input  logic        host_cmd_ready,
    output logic        host_cmd_write,
    output logic [23:0] host_cmd_addr,
    output logic [5:0]  host_cmd_len,
    input  logic        host_rd_valid,
    input  logic [31:0] host_rd_data,
    input  logic        host_port_lost,

    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        core_in_reset,
    output logic        host_valid,
    output logic        host_write,
    output logic [15:0] host_addr,
    output logic [31:0] host_wdata,
    input  logic        host_ready,
    input  logic [31:0] host_rdata,
    output logic        bus_quiet,
    output logic [31:0] dma_status,
    output logic [31:0] dma_refused_count,
    output logic [15:0] unknown_command_count
);
    host_bridge bridge (
        .usb_clk(usb_clk), .usb_reset(usb_reset), .usb_data(usb_data), .usb_be(usb_be),
        .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .host_cmd_valid(host_cmd_valid), .host_cmd_ready(host_cmd_ready), .host_cmd_write(host_cmd_write),
        .host_cmd_addr(host_cmd_addr), .host_cmd_len(host_cmd_len), .host_rd_valid(host_rd_valid),
        .host_rd_data(host_rd_data), .host_port_lost(host_port_lost),
        .core_clk(core_clk), .core_reset(core_reset), .core_in_reset(core_in_reset),
        .host_valid(host_valid), .host_write(host_write), .host_addr(host_addr), .host_wdata(host_wdata),
        .host_ready(host_ready), .host_rdata(host_rdata), .bus_quiet(bus_quiet),
        .dma_status(dma_status), .dma_refused_count(dma_refused_count),
        .unknown_command_count(unknown_command_count)
    );
endmodule

// I/O cell stand-ins for the timing run, which has no pads
// The pad is read as an input, and the output and its enable are folded into the input so that the synthesis keeps
// them and their paths are timed. The I/O registers become fabric flip-flops.
module BB (
    inout  wire  B,
    input  logic I,
    input  logic T,
    output logic O
);
    assign O = B ^ (I & !T);
endmodule

module IFS1P3DX (
    input  logic SCLK,
    input  logic SP,
    input  logic CD,
    input  logic D,
    output logic Q
);
    always_ff @(posedge SCLK)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3DX (
    input  logic SCLK,
    input  logic SP,
    input  logic CD,
    input  logic D,
    output logic Q
);
    always_ff @(posedge SCLK)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3BX (
    input  logic SCLK,
    input  logic SP,
    input  logic PD,
    input  logic D,
    output logic Q
);
    always_ff @(posedge SCLK)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule
