// SDRAM controller logic

module sdram_core #(
    parameter int POWER_UP_CYCLES = 25_000,
    parameter int REFRESH_INTERVAL = 960
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            pixel_clk,
    input  logic            pixel_rst,
    input  logic            core_clk,
    input  logic            core_rst,
    input  logic            usb_clk,
    input  logic            usb_rst,

    input  logic [5:0]       cmd_valid,
    output logic [5:0]       cmd_ready,
    input  logic [5:0]       cmd_write,
    input  logic [5:0][23:0] cmd_addr,
    input  logic [5:0][5:0]  cmd_len,
    input  logic [5:0]       wr_valid,
    output logic [5:0]       wr_ready,
    input  logic [5:0][31:0] wr_data,
    output logic [5:0]       rd_valid,
    output logic [5:0][31:0] rd_data,
    output logic [5:0]       port_lost,
    output logic [5:0]       port_idle,

    input  logic            rb_valid,
    input  logic            rb_write,
    input  logic [15:0]     rb_addr,
    input  logic [31:0]     rb_wdata,
    output logic            rb_ready,
    output logic [31:0]     rb_rdata,

    output logic            cke,
    output logic            cs_n,
    output logic            ras_n,
    output logic            cas_n,
    output logic            we_n,
    output logic [1:0]      ba,
    output logic [12:0]     a,
    output logic [3:0]      dqm,
    output logic [31:0]     dq_out,
    output logic            dq_tristate,
    input  logic [31:0]     dq_in
);

    localparam int PORTS = 6;
    localparam bit [PORTS-1:0] PORT_WRITE = 6'b010110;
    localparam logic [31:0] PATTERN_A = 32'hC3A5_5A3C;

    logic [PORTS-1:0]       client_clk;
    logic [PORTS-1:0]       client_rst;
    logic [PORTS-1:0]       hold;
    logic [PORTS-1:0]       ready;
    logic [PORTS-1:0][23:0] address;
    logic [PORTS-1:0][5:0]  length;
    logic [PORTS-1:0]       grant;
    logic [PORTS-1:0]       fetch;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PORTS-1:0][31:0] fetch_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [PORTS-1:0]       push;
    logic [PORTS-1:0][31:0] command_count;

    logic        offer_valid;
    logic [2:0]  offer_port;
    logic        offer_write;
    logic [23:0] offer_address;
    logic [5:0]  offer_length;
    logic        offer_taken;
    logic        engine_free;

    logic [3:0]  issue_command;
    logic [1:0]  issue_ba;
    logic [12:0] issue_a;
    logic        issue_cke;
    logic        issue_dqm_high;
    logic        fetch_valid;
    logic [2:0]  fetch_source;
    logic        read_valid;
    logic [2:0]  read_port;

    logic [31:0]      captured;
    logic [31:0]      returned;
    logic [15:0]      tag_valid;
    logic [15:0][2:0] tag_port;
    logic [PORTS-1:0] returning;
    logic [3:0]  read_latency;
    logic        init_done;
    logic        calibration_error;
    logic [31:0] refresh_count;

    // Clock of each port
    assign client_clk = {usb_clk, core_clk, core_clk, core_clk, core_clk, pixel_clk};

    // Give each core-side port its own reset flop
    // The four ports sit next to their clients across the die, so one reset net would cross it. Each port
    // therefore enters and leaves reset one core cycle after its client, which is safe because the client
    // offers nothing in its first reset cycle and the port's hold outlasts the release by the handshake.
    logic [4:1] core_port_reset;

    for (genvar p = 1; p <= 4; p++) begin : g_core_reset
        (* keep *) always_ff @(posedge core_clk) core_port_reset[p] <= core_rst;
    end

    assign client_rst = {usb_rst, core_port_reset, pixel_rst};

    // Ports
    for (genvar p = 0; p < PORTS; p++) begin : g_port
        sdram_port #(.WRITE(PORT_WRITE[p])) port (
            .client_clk(client_clk[p]), .client_rst(client_rst[p]),
            .cmd_valid(cmd_valid[p]), .cmd_ready(cmd_ready[p]), .cmd_write(cmd_write[p]),
            .cmd_addr(cmd_addr[p]), .cmd_len(cmd_len[p]),
            .wr_valid(wr_valid[p]), .wr_ready(wr_ready[p]), .wr_data(wr_data[p]),
            .rd_valid(rd_valid[p]), .rd_data(rd_data[p]), .port_lost(port_lost[p]), .port_idle(port_idle[p]),
            .clk(clk), .rst(rst), .hold(hold[p]), .ready(ready[p]),
            .address(address[p]), .length(length[p]), .grant(grant[p]),
            .fetch(fetch[p]), .fetch_data(fetch_data[p]),
            .push(push[p]), .push_data(returned)
        );
    end

    // Arbiter and engine
    sdram_arbiter #(.PORTS(PORTS), .PORT_WRITE(PORT_WRITE)) arbiter (
        .clk(clk), .rst(rst), .ready(ready), .address(address), .length(length), .engine_free(engine_free),
        .grant(grant),
        .offer_valid(offer_valid), .offer_port(offer_port), .offer_write(offer_write),
        .offer_address(offer_address), .offer_length(offer_length), .offer_taken(offer_taken),
        .command_count(command_count)
    );

    sdram_engine #(
        .PORTS(PORTS), .POWER_UP_CYCLES(POWER_UP_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .PATTERN_A(PATTERN_A)
    ) engine (
        .clk(clk), .rst(rst), .hold(hold),
        .offer_valid(offer_valid), .offer_port(offer_port), .offer_write(offer_write),
        .offer_address(offer_address), .offer_length(offer_length), .offer_taken(offer_taken),
        .free(engine_free),
        .cke(issue_cke), .cs_n(issue_command[3]), .ras_n(issue_command[2]), .cas_n(issue_command[1]),
        .we_n(issue_command[0]), .ba(issue_ba), .a(issue_a), .dqm_high(issue_dqm_high),
        .fetch_valid(fetch_valid), .fetch_source(fetch_source),
        .read_valid(read_valid), .read_port(read_port),
        .captured(captured), .read_latency(read_latency), .init_done(init_done),
        .calibration_error(calibration_error), .refresh_count(refresh_count)
    );

    // Write data path
    // Delay the command by four stages so that it meets its data, which takes a block RAM read, two registers
    // and a select.
    logic [3:0]  command_1, command_2, command_3;
    logic [1:0]  ba_1, ba_2, ba_3;
    logic [12:0] a_1, a_2, a_3;
    logic        cke_1, cke_2, cke_3;
    logic        dqm_high_1, dqm_high_2, dqm_high_3;
    logic        write_1, write_2, write_3;
    logic [2:0]  source_1, source_2, source_3;
    logic        mask_1, mask_2, mask_3;
    logic [31:0] selected_data;

    for (genvar p = 0; p < PORTS; p++) begin : g_fetch
        assign fetch[p] = fetch_valid && fetch_source == 3'(p) && !hold[p];
    end

    always_ff @(posedge clk) begin
        command_1 <= issue_command;
        ba_1 <= issue_ba;
        a_1 <= issue_a;
        cke_1 <= issue_cke;
        dqm_high_1 <= issue_dqm_high;
        write_1 <= fetch_valid;
        source_1 <= fetch_source;
        mask_1 <= fetch_valid && fetch_source < 3'd6 && hold[fetch_source];

        command_2 <= command_1;
        ba_2 <= ba_1;
        a_2 <= a_1;
        cke_2 <= cke_1;
        dqm_high_2 <= dqm_high_1;
        write_2 <= write_1;
        source_2 <= source_1;
        mask_2 <= mask_1;

        command_3 <= command_2;
        ba_3 <= ba_2;
        a_3 <= a_2;
        cke_3 <= cke_2;
        dqm_high_3 <= dqm_high_2;
        write_3 <= write_2;
        source_3 <= source_2;
        mask_3 <= mask_2;
    end

    assign selected_data = source_3 == 3'd1 ? fetch_data[1]
        : source_3 == 3'd2 ? fetch_data[2]
        : source_3 == 3'd4 ? fetch_data[4]
        : source_3 == 3'd6 ? PATTERN_A
        : ~PATTERN_A;

    // Register the pin signals
    // A word whose port went into reset after its write was issued goes out with every byte masked.
    always_ff @(posedge clk) begin
        {cs_n, ras_n, cas_n, we_n} <= command_3;
        ba <= ba_3;
        a <= a_3;
        cke <= cke_3;
        dqm <= (dqm_high_3 || (write_3 && mask_3)) ? 4'hF : 4'h0;
        dq_out <= selected_data;
        dq_tristate <= !write_3;
    end

    // Read data path
    // Register the port select of each returning word, since the tap select and the pointer update do not fit
    // in one cycle.
    always_ff @(posedge clk) begin
        captured <= dq_in;
        returned <= captured;
        tag_valid <= {tag_valid[14:0], read_valid};
        tag_port <= {tag_port[14:0], read_port};
        for (int p = 0; p < PORTS; p++) begin
            returning[p] <= !PORT_WRITE[p] && tag_valid[read_latency - 1'b1]
                && tag_port[read_latency - 1'b1] == 3'(p);
        end
        if (rst) begin
            tag_valid <= '0;
            returning <= '0;
        end
    end

    assign push = returning & ~hold;

    // Status
    sdram_status #(.PORTS(PORTS)) status (
        .clk(clk), .rst(rst), .init_done(init_done), .calibration_error(calibration_error),
        .read_latency(read_latency), .hold(hold), .refresh_count(refresh_count),
        .command_count(command_count),
        .core_clk(core_clk), .core_rst(core_rst), .rb_valid(rb_valid), .rb_write(rb_write),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_ready(rb_ready), .rb_rdata(rb_rdata)
    );

endmodule
