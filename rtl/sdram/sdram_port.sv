// SDRAM client port

module sdram_port #(
    parameter bit WRITE = 1'b0,
    parameter int DRAIN_CYCLES = 32
) (
    input  logic        client_clk,
    input  logic        client_rst,
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic        cmd_write,
    input  logic [23:0] cmd_addr,
    input  logic [5:0]  cmd_len,
    // Each port uses either the write or the read lanes, so the other lanes stay unconnected
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [31:0] wr_data,
    output logic        rd_valid,
    output logic [31:0] rd_data,
    output logic        port_lost,
    output logic        port_idle,

    input  logic        clk,
    input  logic        rst,
    output logic        hold,
    output logic        ready,
    output logic [23:0] address,
    output logic [5:0]  length,
    input  logic        grant,
    input  logic        fetch,
    output logic [31:0] fetch_data,
    input  logic        push,
    input  logic [31:0] push_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    logic        client_hold;
    logic        client_clear;
    logic        clear;
    logic        available;
    logic        head_valid;
    logic [29:0] head;
    logic [29:0] head_word;
    logic [9:0]  space;
    logic [6:0]  words;
    logic        granted;
    logic        settling;

    initial begin
        ready = 1'b0;
        head_valid = 1'b0;
        granted = 1'b0;
        settling = 1'b0;
    end

    // Reset handshake
    sdram_port_reset #(.DRAIN_CYCLES(DRAIN_CYCLES)) reset_bridge (
        .client_clk(client_clk), .client_rst(client_rst),
        .client_hold(client_hold), .client_clear(client_clear),
        .clk(clk), .rst(rst), .hold(hold), .clear(clear)
    );

    assign port_lost = client_hold;

    logic commands_empty;
    logic data_empty;

    // Commands
    sdram_command_fifo #(.WIDTH(30), .ADDRESS_BITS(4)) commands (
        .client_clk(client_clk), .client_hold(client_hold), .client_clear(client_clear),
        .client_valid(cmd_valid), .client_ready(cmd_ready), .client_data({cmd_len, cmd_addr}),
        .client_empty(commands_empty),
        .clk(clk), .clear(clear), .available(available), .head(head_word), .pop(granted)
    );

    // Register the head entry
    // The distributed RAM read is slow, and the three-cycle grant mask already covers the extra cycle.
    always_ff @(posedge clk) begin
        head_valid <= available;
        head <= head_word;
    end

    assign address = head[23:0];
    assign length = head[29:24];
    assign words = {1'b0, length} + 7'd1;

    // Data
    if (WRITE) begin : g_write
        sdram_write_fifo #(.ADDRESS_BITS(9)) data_fifo (
            .client_clk(client_clk), .client_hold(client_hold), .client_clear(client_clear),
            .client_valid(wr_valid), .client_ready(wr_ready), .client_data(wr_data),
            .client_empty(data_empty),
            .clk(clk), .clear(clear), .unclaimed(space), .claim(granted), .claim_words(words),
            .fetch(fetch), .data(fetch_data)
        );

        assign rd_valid = 1'b0;
        assign rd_data = '0;
    end else begin : g_read
        sdram_read_fifo #(.ADDRESS_BITS(9)) data_fifo (
            .client_clk(client_clk), .client_hold(client_hold), .client_clear(client_clear),
            .client_valid(rd_valid), .client_data(rd_data),
            .clk(clk), .clear(clear), .unreserved(space), .reserve(granted), .reserve_words(words),
            .push(push), .push_data(push_data)
        );

        assign wr_ready = 1'b0;
        assign fetch_data = '0;
        assign data_empty = 1'b1;
    end

    // Report the port idle after both FIFOs have looked empty for IDLE_CYCLES client cycles
    // The words leave the write FIFO a few SDRAM cycles before they reach the pins, so the extra client cycles
    // cover that pipeline as well as the pointer synchronizer.
    logic [2:0] idle_count;

    always_ff @(posedge client_clk) begin
        if (client_hold || !commands_empty || !data_empty || (cmd_valid && cmd_ready) || (wr_valid && wr_ready)) begin
            idle_count <= '0;
            port_idle <= 1'b0;
        end else if (idle_count != 3'd4) begin
            idle_count <= idle_count + 1'b1;
            port_idle <= 1'b0;
        end else begin
            port_idle <= 1'b1;
        end
    end

    // Offer the head command once its data or its room is complete
    // Pop the command one cycle after its grant, and stay quiet for three cycles until the registered space
    // shows it.
    always_ff @(posedge clk) begin
        granted <= grant;
        settling <= granted;
        ready <= !hold && !grant && !granted && !settling && head_valid && (space > {4'b0000, length});
    end

`ifndef SYNTHESIS
    // Check the command direction
    always @(posedge client_clk) begin
        if (cmd_valid && cmd_ready && cmd_write != WRITE)
            $error("%m: command direction %0d on a port of direction %0d", cmd_write, WRITE);
    end
`endif

endmodule
