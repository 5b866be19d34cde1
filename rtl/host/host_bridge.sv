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

    output logic [15:0] dma_unsupported_count,
    output logic [15:0] unknown_command_count
);
    localparam logic [3:0] REGISTER_WRITE = 4'h1;
    localparam logic [3:0] REGISTER_READ = 4'h2;
    localparam logic [3:0] DMA_READ = 4'h3;

    logic        receive_valid;
    logic        receive_ready;
    logic [31:0] receive_data;
    logic        transmit_valid;
    logic [31:0] transmit_data;
    logic        transmit_done;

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
        .transmit_valid(transmit_valid),
        .transmit_data(transmit_data),
        .transmit_done(transmit_done)
    );

    // Command parser
    typedef enum logic [2:0] {COMMAND, WRITE_DATA, ACCESS, RESPOND, DMA_ADDRESS} state_t;
    state_t      state;
    logic        request_valid;
    logic        request_write;
    logic [15:0] request_addr;
    logic [31:0] request_wdata;
    logic        request_done;
    logic [31:0] request_rdata;
    logic        dma_request;
    logic        unknown_command;

    assign receive_ready = state == COMMAND || state == WRITE_DATA || state == DMA_ADDRESS;
    assign request_valid = state == ACCESS;
    assign transmit_valid = state == RESPOND;

    always_ff @(posedge usb_clk) begin
        if (usb_reset) begin
            state <= COMMAND;
            request_write <= 1'b0;
            request_addr <= '0;
            request_wdata <= '0;
            transmit_data <= '0;
            dma_request <= 1'b0;
            unknown_command <= 1'b0;
        end else begin
            dma_request <= 1'b0;
            unknown_command <= 1'b0;
            case (state)
                COMMAND: begin
                    if (receive_valid) begin
                        request_addr <= receive_data[15:0];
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
                        transmit_data <= request_rdata;
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (transmit_done)
                        state <= COMMAND;
                end

                // Take the address word of a DMA read and send nothing back
                DMA_ADDRESS: begin
                    if (receive_valid) begin
                        dma_request <= 1'b1;
                        state <= COMMAND;
                    end
                end

                default: state <= COMMAND;
            endcase
        end
    end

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

    // Error counters for the global status
    count_crossing dma_count (
        .source_clock(usb_clk),
        .source_reset(usb_reset),
        .increment(dma_request),
        .destination_clock(core_clk),
        .count(dma_unsupported_count)
    );

    count_crossing unknown_count (
        .source_clock(usb_clk),
        .source_reset(usb_reset),
        .increment(unknown_command),
        .destination_clock(core_clk),
        .count(unknown_command_count)
    );
endmodule
