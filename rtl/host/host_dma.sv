// Host DMA read

module host_dma #(
    parameter int BUFFER_WORDS = 512
) (
    input  logic        clock,
    input  logic        reset,

    input  logic        start,
    input  logic [23:0] start_words,
    input  logic [23:0] start_address,
    output logic        busy,
    output logic        finished,
    output logic        finished_error,

    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data,

    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [23:0] cmd_addr,
    output logic [5:0]  cmd_len,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,
    input  logic        port_lost
);
    localparam int INDEX_BITS = $clog2(BUFFER_WORDS);
    localparam int COUNT_BITS = INDEX_BITS + 1;

    assign cmd_write = 1'b0;

    logic                  primed;
    logic                  lost;
    logic                  port_seen_ready;
    logic [23:0]           issue_address;
    logic [23:0]           issue_remaining;
    logic [23:0]           load_remaining;
    logic [23:0]           send_remaining;
    logic [6:0]            burst_words;
    logic [COUNT_BITS-1:0] reserved;
    logic [COUNT_BITS-1:0] awaited;
    logic [COUNT_BITS-1:0] stored;
    logic                  issue;
    logic                  fetch;
    logic                  take;

    // Size the next burst up to the next 64-word boundary, one cycle ahead of its use
    logic [6:0] boundary_words;

    assign boundary_words = 7'd64 - {1'b0, issue_address[5:0]};

    always_ff @(posedge clock) begin
        if (issue_remaining[23:7] == '0 && issue_remaining[6:0] < boundary_words)
            burst_words <= issue_remaining[6:0];
        else
            burst_words <= boundary_words;
    end

    // Offer a burst once the buffer has room for a whole block
    // The read port delivers words without backpressure, so every word on its way already owns a place. The room
    // is registered, and it is a cycle old when used, which is safe because an offer takes at least two cycles.
    logic credit;

    always_ff @(posedge clock)
        credit <= reserved <= COUNT_BITS'(BUFFER_WORDS - 64);

    assign issue = busy && primed && !cmd_valid && !lost && !port_lost && issue_remaining != '0 && credit;

    always_ff @(posedge clock) begin
        if (reset) begin
            cmd_valid <= 1'b0;
        end else if (issue) begin
            cmd_valid <= 1'b1;
            cmd_addr <= issue_address;
            cmd_len <= 6'(burst_words - 7'd1);
        end else if (cmd_ready || port_lost) begin
            cmd_valid <= 1'b0;
        end
    end

    // Take a port loss as the end of the reads only once the port has been ready since the last usb reset
    // The port reports itself lost from the usb reset until its own reset handshake ends, so a request made just
    // after a usb reset waits for the port instead.
    logic reads_open;

    assign reads_open = issue_remaining != '0 || awaited != '0 || cmd_valid;

    always_ff @(posedge clock) begin
        if (reset) begin
            port_seen_ready <= 1'b0;
        end else if (!port_lost) begin
            port_seen_ready <= 1'b1;
        end
    end

    // Request state
    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            primed <= 1'b0;
            lost <= 1'b0;
            issue_remaining <= '0;
            reserved <= '0;
            awaited <= '0;
        end else begin
            primed <= busy && !start;
            if (start) begin
                busy <= 1'b1;
                lost <= 1'b0;
                issue_address <= start_address;
                issue_remaining <= start_words;
                reserved <= '0;
                awaited <= '0;
            end else begin
                if (finished)
                    busy <= 1'b0;
                if (busy && port_lost && port_seen_ready && reads_open)
                    lost <= 1'b1;
                if (issue) begin
                    issue_address <= issue_address + 24'(burst_words);
                    issue_remaining <= issue_remaining - 24'(burst_words);
                end
                reserved <= reserved + (issue ? COUNT_BITS'(burst_words) : '0) - COUNT_BITS'(fetch);
                awaited <= awaited + (issue ? COUNT_BITS'(burst_words) : '0) - COUNT_BITS'(rd_valid);
            end
        end
    end

    // Read buffer
    logic [31:0]           memory [BUFFER_WORDS];
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [31:0]           fetched_data;
    logic                  fetched_valid;
    logic                  out_space;
    logic                  fetched_move;
    logic                  zero_load;

    assign take = word_valid && word_ready;
    assign out_space = !word_valid || take;
    assign fetched_move = fetched_valid && out_space;
    assign fetch = stored != '0 && (!fetched_valid || fetched_move);
    assign zero_load = busy && lost && stored == '0 && !fetched_valid && out_space && load_remaining != '0;

    always_ff @(posedge clock) begin
        if (rd_valid)
            memory[write_index] <= rd_data;
        if (fetch)
            fetched_data <= memory[read_index];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            write_index <= '0;
            read_index <= '0;
            stored <= '0;
            fetched_valid <= 1'b0;
        end else begin
            if (rd_valid)
                write_index <= write_index + 1'b1;
            if (fetch)
                read_index <= read_index + 1'b1;
            stored <= stored + COUNT_BITS'(rd_valid) - COUNT_BITS'(fetch);
            fetched_valid <= fetch || (fetched_valid && !fetched_move);
        end
    end

    // Words to the host, zero for every word that a port loss left unread
    always_ff @(posedge clock) begin
        if (reset) begin
            word_valid <= 1'b0;
            load_remaining <= '0;
            send_remaining <= '0;
            finished <= 1'b0;
            finished_error <= 1'b0;
        end else begin
            finished <= 1'b0;
            if (start) begin
                load_remaining <= start_words;
                send_remaining <= start_words;
            end else begin
                if (fetched_move || zero_load)
                    load_remaining <= load_remaining - 1'b1;
                if (take) begin
                    send_remaining <= send_remaining - 1'b1;
                    if (send_remaining == 24'd1) begin
                        finished <= 1'b1;
                        finished_error <= lost;
                    end
                end
            end
            if (fetched_move || zero_load)
                word_valid <= 1'b1;
            else if (take)
                word_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (fetched_move)
            word_data <= fetched_data;
        else if (zero_load)
            word_data <= '0;
    end

`ifndef SYNTHESIS
    // Check that the registered burst size and room are current when a burst is offered
    logic [6:0] burst_now;

    assign burst_now = issue_remaining[23:7] == '0 && issue_remaining[6:0] < boundary_words
        ? issue_remaining[6:0] : boundary_words;

    always @(posedge clock) begin
        if (!reset && issue && burst_words != burst_now)
            $error("%m: burst of %0d words offered, %0d expected", burst_words, burst_now);
        if (!reset && issue && reserved > COUNT_BITS'(BUFFER_WORDS - 64))
            $error("%m: burst offered with %0d words reserved", reserved);
        if (!reset && rd_valid && stored == COUNT_BITS'(BUFFER_WORDS))
            $error("%m: read word arrived with the buffer full");
    end
`endif
endmodule
