// SDRAM controller and six-port arbiter

module sdram_controller #(
    parameter int POWER_UP_CYCLES = 25_000,
    parameter int REFRESH_INTERVAL = 960
) (
    input  logic        clk,
    input  logic        sdram_clk_shift,
    input  logic        rst,
    input  logic        pixel_clk,
    input  logic        pixel_rst,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        usb_clk,
    input  logic        usb_rst,

    // Port 0, video read
    input  logic        video_cmd_valid,
    output logic        video_cmd_ready,
    input  logic        video_cmd_write,
    input  logic [23:0] video_cmd_addr,
    input  logic [5:0]  video_cmd_len,
    output logic        video_rd_valid,
    output logic [31:0] video_rd_data,
    output logic        video_port_lost,
    output logic        video_port_idle,

    // Port 1, PA raw write
    input  logic        raw_cmd_valid,
    output logic        raw_cmd_ready,
    input  logic        raw_cmd_write,
    input  logic [23:0] raw_cmd_addr,
    input  logic [5:0]  raw_cmd_len,
    input  logic        raw_wr_valid,
    output logic        raw_wr_ready,
    input  logic [31:0] raw_wr_data,
    output logic        raw_port_lost,
    output logic        raw_port_idle,

    // Port 2, drain write
    input  logic        drain_cmd_valid,
    output logic        drain_cmd_ready,
    input  logic        drain_cmd_write,
    input  logic [23:0] drain_cmd_addr,
    input  logic [5:0]  drain_cmd_len,
    input  logic        drain_wr_valid,
    output logic        drain_wr_ready,
    input  logic [31:0] drain_wr_data,
    output logic        drain_port_lost,
    output logic        drain_port_idle,

    // Port 3, overlay converter raw read
    input  logic        convert_cmd_valid,
    output logic        convert_cmd_ready,
    input  logic        convert_cmd_write,
    input  logic [23:0] convert_cmd_addr,
    input  logic [5:0]  convert_cmd_len,
    output logic        convert_rd_valid,
    output logic [31:0] convert_rd_data,
    output logic        convert_port_lost,
    output logic        convert_port_idle,

    // Port 4, overlay write
    input  logic        overlay_cmd_valid,
    output logic        overlay_cmd_ready,
    input  logic        overlay_cmd_write,
    input  logic [23:0] overlay_cmd_addr,
    input  logic [5:0]  overlay_cmd_len,
    input  logic        overlay_wr_valid,
    output logic        overlay_wr_ready,
    input  logic [31:0] overlay_wr_data,
    output logic        overlay_port_lost,
    output logic        overlay_port_idle,

    // Port 5, host DMA read
    input  logic        host_cmd_valid,
    output logic        host_cmd_ready,
    input  logic        host_cmd_write,
    input  logic [23:0] host_cmd_addr,
    input  logic [5:0]  host_cmd_len,
    output logic        host_rd_valid,
    output logic [31:0] host_rd_data,
    output logic        host_port_lost,
    output logic        host_port_idle,

    // Register bus
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ready,
    output logic [31:0] rb_rdata,

    // Pins
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    logic [5:0]       cmd_valid;
    logic [5:0]       cmd_ready;
    logic [5:0]       cmd_write;
    logic [5:0][23:0] cmd_addr;
    logic [5:0][5:0]  cmd_len;
    logic [5:0]       wr_valid;
    logic [5:0][31:0] wr_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]       wr_ready;
    logic [5:0]       rd_valid;
    logic [5:0][31:0] rd_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]       port_lost;
    logic [5:0]       port_idle;

    logic        cke;
    logic        cs_n;
    logic        ras_n;
    logic        cas_n;
    logic        we_n;
    logic [1:0]  ba;
    logic [12:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq_out;
    logic        dq_tristate;
    logic [31:0] dq_in;

    // Gather the ports
    assign cmd_valid[0] = video_cmd_valid;
    assign cmd_write[0] = video_cmd_write;
    assign cmd_addr[0] = video_cmd_addr;
    assign cmd_len[0] = video_cmd_len;
    assign video_cmd_ready = cmd_ready[0];
    assign video_port_lost = port_lost[0];
    assign video_port_idle = port_idle[0];
    assign wr_valid[0] = 1'b0;
    assign wr_data[0] = '0;
    assign video_rd_valid = rd_valid[0];
    assign video_rd_data = rd_data[0];

    assign cmd_valid[1] = raw_cmd_valid;
    assign cmd_write[1] = raw_cmd_write;
    assign cmd_addr[1] = raw_cmd_addr;
    assign cmd_len[1] = raw_cmd_len;
    assign raw_cmd_ready = cmd_ready[1];
    assign raw_port_lost = port_lost[1];
    assign raw_port_idle = port_idle[1];
    assign wr_valid[1] = raw_wr_valid;
    assign wr_data[1] = raw_wr_data;
    assign raw_wr_ready = wr_ready[1];

    assign cmd_valid[2] = drain_cmd_valid;
    assign cmd_write[2] = drain_cmd_write;
    assign cmd_addr[2] = drain_cmd_addr;
    assign cmd_len[2] = drain_cmd_len;
    assign drain_cmd_ready = cmd_ready[2];
    assign drain_port_lost = port_lost[2];
    assign drain_port_idle = port_idle[2];
    assign wr_valid[2] = drain_wr_valid;
    assign wr_data[2] = drain_wr_data;
    assign drain_wr_ready = wr_ready[2];

    assign cmd_valid[3] = convert_cmd_valid;
    assign cmd_write[3] = convert_cmd_write;
    assign cmd_addr[3] = convert_cmd_addr;
    assign cmd_len[3] = convert_cmd_len;
    assign convert_cmd_ready = cmd_ready[3];
    assign convert_port_lost = port_lost[3];
    assign convert_port_idle = port_idle[3];
    assign wr_valid[3] = 1'b0;
    assign wr_data[3] = '0;
    assign convert_rd_valid = rd_valid[3];
    assign convert_rd_data = rd_data[3];

    assign cmd_valid[4] = overlay_cmd_valid;
    assign cmd_write[4] = overlay_cmd_write;
    assign cmd_addr[4] = overlay_cmd_addr;
    assign cmd_len[4] = overlay_cmd_len;
    assign overlay_cmd_ready = cmd_ready[4];
    assign overlay_port_lost = port_lost[4];
    assign overlay_port_idle = port_idle[4];
    assign wr_valid[4] = overlay_wr_valid;
    assign wr_data[4] = overlay_wr_data;
    assign overlay_wr_ready = wr_ready[4];

    assign cmd_valid[5] = host_cmd_valid;
    assign cmd_write[5] = host_cmd_write;
    assign cmd_addr[5] = host_cmd_addr;
    assign cmd_len[5] = host_cmd_len;
    assign host_cmd_ready = cmd_ready[5];
    assign host_port_lost = port_lost[5];
    assign host_port_idle = port_idle[5];
    assign wr_valid[5] = 1'b0;
    assign wr_data[5] = '0;
    assign host_rd_valid = rd_valid[5];
    assign host_rd_data = rd_data[5];

    sdram_core #(.POWER_UP_CYCLES(POWER_UP_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL)) core (
        .clk(clk), .rst(rst), .pixel_clk(pixel_clk), .pixel_rst(pixel_rst),
        .core_clk(core_clk), .core_rst(core_rst), .usb_clk(usb_clk), .usb_rst(usb_rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write), .cmd_addr(cmd_addr),
        .cmd_len(cmd_len), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .rd_valid(rd_valid), .rd_data(rd_data), .port_lost(port_lost), .port_idle(port_idle),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_ready(rb_ready),
        .rb_rdata(rb_rdata),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
        .dqm(dqm), .dq_out(dq_out), .dq_tristate(dq_tristate), .dq_in(dq_in)
    );

    sdram_phy phy (
        .clk(clk), .clk_shift(sdram_clk_shift),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
        .dqm(dqm), .dq_out(dq_out), .dq_tristate(dq_tristate), .dq_in(dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

endmodule
