// Host bridge

module host_bridge (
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
    localparam logic [3:0] REGISTER_WRITE = 4'h1;
    localparam logic [3:0] REGISTER_READ = 4'h2;
    localparam logic [3:0] DMA_READ = 4'h3;

    logic        receive_valid;
    logic        receive_ready;
    logic [31:0] receive_data;
    logic        transmit_hold;
    logic        transmit_valid;
    logic [31:0] transmit_data;
    logic        transmit_ready;

    usb_fifo_port port (
        .clock(usb_clk),
        .reset(usb_reset),
        .usb_data(usb_data),
        .usb_be(usb_be),
        .usb_txe_n(usb_txe_n),
        .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n),
        .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n),
        .receive_valid(receive_valid),
        .receive_ready(receive_ready),
        .receive_data(receive_data),
        .transmit_hold(transmit_hold),
        .transmit_valid(transmit_valid),
        .transmit_data(transmit_data),
        .transmit_ready(transmit_ready)
    );

    // DMA reads on SDRAM port 5
    logic        dma_start;
    logic [23:0] dma_words;
    logic        dma_busy;
    logic        dma_finished;
    logic        dma_error;
    logic        dma_word_valid;
    logic        dma_word_ready;
    logic [31:0] dma_word_data;

    host_dma dma (
        .clock(usb_clk),
        .reset(usb_reset),
        .start(dma_start),
        .start_words(dma_words),
        .start_address(receive_data[25:2]),
        .busy(dma_busy),
        .finished(dma_finished),
        .finished_error(dma_error),
        .word_valid(dma_word_valid),
        .word_ready(dma_word_ready),
        .word_data(dma_word_data),
        .cmd_valid(host_cmd_valid),
        .cmd_ready(host_cmd_ready),
        .cmd_write(host_cmd_write),
        .cmd_addr(host_cmd_addr),
        .cmd_len(host_cmd_len),
        .rd_valid(host_rd_valid),
        .rd_data(host_rd_data),
        .port_lost(host_port_lost)
    );

    // Command parser
    typedef enum logic [2:0] {COMMAND, WRITE_DATA, ACCESS, RESPOND, DMA_ADDRESS, DMA_SEND} state_t;
    state_t      state;
    logic        request_valid;
    logic        request_write;
    logic [15:0] request_addr;
    logic [31:0] request_wdata;
    logic        request_done;
    logic [31:0] request_rdata;
    logic [31:0] response;
    logic        unknown_command;
    logic        status_settled;

    // Start a register access only once the DMA status in the core domain is current
    assign receive_ready = state == COMMAND || state == WRITE_DATA || state == DMA_ADDRESS;
    assign request_valid = state == ACCESS && status_settled;
    assign dma_start = state == DMA_ADDRESS && receive_valid && dma_words != '0;
    assign transmit_hold = state == RESPOND || state == DMA_SEND;
    assign transmit_valid = state == RESPOND || (state == DMA_SEND && dma_word_valid);
    assign transmit_data = state == RESPOND ? response : dma_word_data;
    assign dma_word_ready = state == DMA_SEND && transmit_ready;

    always_ff @(posedge usb_clk) begin
        if (usb_reset) begin
            state <= COMMAND;
            request_write <= 1'b0;
            request_addr <= '0;
            request_wdata <= '0;
            response <= '0;
            dma_words <= '0;
            unknown_command <= 1'b0;
        end else begin
            unknown_command <= 1'b0;
            case (state)
                COMMAND: begin
                    if (receive_valid) begin
                        request_addr <= receive_data[15:0];
                        dma_words <= receive_data[23:0];
                        case (receive_data[31:28])
                            REGISTER_WRITE: begin
                                request_write <= 1'b1;
                                state <= WRITE_DATA;
                            end
                            REGISTER_READ: begin
                                request_write <= 1'b0;
                                state <= ACCESS;
                            end
                            DMA_READ: state <= DMA_ADDRESS;
                            default: unknown_command <= 1'b1;
                        endcase
                    end
                end

                WRITE_DATA: begin
                    if (receive_valid) begin
                        request_wdata <= receive_data;
                        state <= ACCESS;
                    end
                end

                ACCESS: begin
                    if (request_done && request_write) begin
                        state <= COMMAND;
                    end else if (request_done) begin
                        response <= request_rdata;
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (transmit_ready)
                        state <= COMMAND;
                end

                // A request of zero words is refused and sends nothing
                DMA_ADDRESS: begin
                    if (receive_valid)
                        state <= state_t'(dma_words == '0 ? COMMAND : DMA_SEND);
                end

                DMA_SEND: begin
                    if (dma_finished)
                        state <= COMMAND;
                end

                default: state <= COMMAND;
            endcase
        end
    end

    // DMA status and refused count
    logic [15:0] completed_count;
    logic [7:0]  error_count;
    logic        last_error;
    logic [31:0] refused_count;
    logic        refused;
    logic        status_changed;

    assign refused = state == DMA_ADDRESS && receive_valid && dma_words == '0;
    assign status_changed = refused || dma_finished;

    always_ff @(posedge usb_clk) begin
        if (usb_reset) begin
            completed_count <= '0;
            error_count <= '0;
            last_error <= 1'b0;
            refused_count <= '0;
        end else begin
            if (refused)
                refused_count <= refused_count + 1'b1;
            if (dma_finished) begin
                completed_count <= completed_count + 1'b1;
                last_error <= dma_error;
                if (dma_error && error_count != 8'hFF)
                    error_count <= error_count + 1'b1;
            end
        end
    end

    // Send the status to the core domain after every change, and report it settled once the core holds it
    logic        status_pending;
    logic        status_request;
    logic        status_acknowledge;
    logic        status_acknowledge_seen;
    logic [63:0] status_word;

    level_synchronizer #(.WIDTH(1)) status_acknowledge_sync (
        .clock(usb_clk),
        .level_in(status_acknowledge),
        .level_out(status_acknowledge_seen)
    );

    assign status_settled = !status_pending && !status_request && !status_acknowledge_seen;

    always_ff @(posedge usb_clk) begin
        if (usb_reset) begin
            status_pending <= 1'b1;
            status_request <= 1'b0;
        end else begin
            if (status_pending && !status_request && !status_acknowledge_seen) begin
                status_word <= {refused_count, last_error, 7'b0, error_count, completed_count};
                status_request <= 1'b1;
            end else if (status_request && status_acknowledge_seen) begin
                status_request <= 1'b0;
            end
            if (status_changed)
                status_pending <= 1'b1;
            else if (!status_request && !status_acknowledge_seen)
                status_pending <= 1'b0;
        end
    end

    logic unused_status_valid;

    word_handshake_receive #(.WIDTH(64)) status_receive (
        .clk(core_clk),
        .rst(core_reset),
        .request(status_request),
        .word(status_word),
        .acknowledge(status_acknowledge),
        .valid(unused_status_valid),
        .value({dma_refused_count, dma_status})
    );

    register_crossing crossing (
        .usb_clock(usb_clk),
        .usb_reset(usb_reset),
        .core_in_reset(core_in_reset),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_addr(request_addr),
        .request_wdata(request_wdata),
        .request_done(request_done),
        .request_rdata(request_rdata),
        .core_clock(core_clk),
        .core_reset(core_reset),
        .host_valid(host_valid),
        .host_write(host_write),
        .host_addr(host_addr),
        .host_wdata(host_wdata),
        .host_ready(host_ready),
        .host_rdata(host_rdata),
        .quiet(bus_quiet)
    );

    count_crossing unknown_count (
        .source_clock(usb_clk),
        .source_reset(usb_reset),
        .increment(unknown_command),
        .destination_clock(core_clk),
        .count(unknown_command_count)
    );

    logic unused_busy;
    assign unused_busy = dma_busy;
endmodule
