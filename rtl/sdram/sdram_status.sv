// SDRAM status registers

module sdram_status #(
    parameter int PORTS = 6,
    parameter logic [7:0] BLOCK = 8'h04
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   init_done,
    input  logic                   calibration_error,
    input  logic [3:0]             read_latency,
    input  logic [PORTS-1:0]       hold,
    input  logic [31:0]            refresh_count,
    input  logic [PORTS-1:0][31:0] command_count,

    input  logic                   core_clk,
    input  logic                   core_rst,
    input  logic                   rb_valid,
    input  logic                   rb_write,
    input  logic [15:0]            rb_addr,
    input  logic [31:0]            rb_wdata,
    output logic                   rb_ready,
    output logic [31:0]            rb_rdata
);

    localparam int WIDTH = 32 + 32 * PORTS + 16;

    logic             request;
    logic             request_seen;
    logic             acknowledge;
    logic             acknowledge_seen;
    logic [WIDTH-1:0] snapshot;
    logic [WIDTH-1:0] copy;
    logic [15:0]      status_word;
    logic [31:0]      refresh_copy;
    logic [PORTS-1:0][31:0] count_copy;
    logic             selected;
    logic [7:0]       offset;
    logic [7:0]       count_index;
    logic [31:0]      read_value;
    logic [31:0]      refresh_base;
    logic [PORTS-1:0][31:0] count_base;
    logic [31:0]      resets_seen;
    logic             resetting;
    logic             resetting_seen;
    logic             resetting_before;
    logic             clear;

    initial begin
        request = 1'b0;
        acknowledge = 1'b0;
        snapshot = '0;
        resetting = 1'b1;
        resetting_before = 1'b1;
    end

    // Take a snapshot in the SDRAM domain on every new request
    sdram_sync_bit request_to_sdram (.clk(clk), .in(request), .out(request_seen));

    always_ff @(posedge clk) begin
        if (request_seen != acknowledge) begin
            snapshot <= {refresh_count, command_count,
                {2'b00, hold, read_latency, 2'b00, calibration_error, init_done}};
            acknowledge <= request_seen;
        end
    end

    // Copy it in the core domain once it has settled
    // The snapshot holds still from the acknowledge until the next request, so the copy is quasi-static.
    sdram_sync_bit acknowledge_to_core (.clk(core_clk), .in(acknowledge), .out(acknowledge_seen));

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            request <= 1'b0;
            copy <= '0;
        end else if (acknowledge_seen == request) begin
            copy <= snapshot;
            request <= !request;
        end
    end

    assign {refresh_copy, count_copy, status_word} = copy;

    // Register bus
    assign selected = rb_valid && rb_addr[15:8] == BLOCK;

    assign offset = rb_addr[7:0];
    assign count_index = (offset - 8'h10) >> 2;
    assign clear = selected && !rb_ready && rb_write && offset == 8'h0C && rb_wdata[0];

    logic unused_wdata;
    assign unused_wdata = ^rb_wdata[31:1];

    // Count SDRAM-domain resets by the rising edges of the reset itself
    // The port_lost outputs also rise for a reset of the client domain, so they cannot tell the two apart. A reset
    // that is already running when the core domain leaves its own reset is not counted, so the board reset reads 0.
    always_ff @(posedge clk) resetting <= rst;

    sdram_sync_bit #(.INIT(1'b1)) reset_to_core (.clk(core_clk), .in(resetting), .out(resetting_seen));

    always_ff @(posedge core_clk) begin
        resetting_before <= resetting_seen;
        if (core_rst || clear)
            resets_seen <= '0;
        else if (resetting_seen && !resetting_before)
            resets_seen <= resets_seen + 1'b1;
    end

    // Clear the SDRAM-domain counters by keeping their values at the clear as a base
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            refresh_base <= '0;
            count_base <= '0;
        end else if (clear) begin
            refresh_base <= refresh_copy;
            count_base <= count_copy;
        end
    end

    assign read_value = offset == 8'h00 ? {16'h0000, status_word}
        : offset == 8'h04 ? refresh_copy - refresh_base
        : offset == 8'h08 ? resets_seen
        : (offset >= 8'h10 && offset[1:0] == 2'b00 && count_index < 8'(PORTS))
            ? count_copy[count_index[2:0]] - count_base[count_index[2:0]]
        : '0;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            rb_ready <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ready <= selected && !rb_ready;
            rb_rdata <= (selected && !rb_ready && !rb_write) ? read_value : '0;
        end
    end

endmodule
