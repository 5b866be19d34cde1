// PA raw path

module pa_raw_path (
    input  logic        clk,
    input  logic        rst,
    input  logic        board_rst,

    // PA lines from the intake
    input  logic        line_valid,
    output logic        line_ready,
    input  logic [15:0] line_k,
    input  logic [15:0] line_frame,
    input  logic        line_config,
    input  logic        word_valid,
    output logic        word_ready,
    input  logic [63:0] word_data,
    input  logic        word_last,
    input  logic        line_cut,
    input  logic        frame_break,

    // SDRAM port 1
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [23:0] cmd_addr,
    output logic [5:0]  cmd_len,
    output logic        wr_valid,
    input  logic        wr_ready,
    output logic [31:0] wr_data,
    input  logic        port_lost,
    input  logic        port_idle,

    // Publish notice to the overlay converter
    output logic        publish,
    output logic [6:0]  publish_slot,
    output logic [15:0] publish_frame,
    output logic        publish_config,
    output logic [31:0] publish_sequence,

    // Converter figures shown in this block
    input  logic [1:0]  overlay_buffer,
    input  logic [31:0] overlay_publish_count,
    input  logic [31:0] conversions_cancelled,
    output logic        counters_clear,

    // Registers 0x0600 to 0x061C
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [7:0]  rb_addr,
    input  logic        rb_wdata,
    output logic        rb_ready,
    output logic [31:0] rb_rdata
);
    // Word addresses in the SDRAM
    localparam logic [23:0] RAW_BASE = 24'd14776320;
    localparam logic [23:0] SLOT_WORDS = 24'd20480;
    localparam logic [23:0] LINE_WORDS = 24'd160;
    localparam logic [23:0] HEADER_BASE = 24'd16674568;
    localparam logic [6:0]  LAST_SLOT = 7'd87;

    localparam logic [1:0] STATUS_OPEN = 2'd0;
    localparam logic [1:0] STATUS_GOOD = 2'd1;
    localparam logic [1:0] STATUS_BAD = 2'd2;

    typedef enum logic [2:0] {
        WRITER_IDLE,
        WRITER_HEADER_COMMAND,
        WRITER_HEADER_DATA,
        WRITER_LINE_COMMAND,
        WRITER_LINE_DATA,
        WRITER_LINE_PAD,
        WRITER_DROP
    } writer_state_t;

    writer_state_t state;

    // Frame in progress
    logic        frame_open;
    logic [6:0]  frame_slot;
    logic [15:0] frame_number;
    logic        frame_config;
    logic [7:0]  next_line;
    logic [23:0] line_base;
    logic [6:0]  next_slot;
    logic [23:0] next_slot_base;
    logic        bad_pending;
    logic        good_pending;
    logic        announcing;
    logic [1:0]  settle;
    logic [31:0] publish_count;
    logic [31:0] bad_count;

    // Header being written
    logic [1:0]  header_status;
    logic [6:0]  header_slot;
    logic        header_opens_line;
    logic        header_for_init;
    logic [2:0]  header_word;

    // Line being written
    logic [1:0]  chunk;
    logic [6:0]  chunk_left;
    logic        line_is_last;
    logic [63:0] hold;
    logic        hold_full;
    logic        hold_high;
    logic [63:0] spare;
    logic        spare_full;
    logic        words_pending;

    // Board-reset header sweep, redone after any core reset that interrupts it
    logic        sweep_needed;
    logic [6:0]  sweep_slot;
    logic        sweep_finished;
    logic        sweeping;

    assign sweeping = sweep_needed && !sweep_finished;

    always_ff @(posedge clk) begin
        if (board_rst)
            sweep_needed <= 1'b1;
        else if (sweep_finished)
            sweep_needed <= 1'b0;
    end

    // Decide on an offered line
    logic line_continues;
    logic take_line;
    logic drop_line;
    logic start_frame;
    logic refuse_frame;
    logic idle_for_line;

    assign idle_for_line = state == WRITER_IDLE && line_valid;
    assign line_continues = frame_open && line_k == 16'(next_line) && line_frame == frame_number
                         && line_config == frame_config;

    always_comb begin
        drop_line = 1'b0;
        take_line = 1'b0;
        start_frame = 1'b0;
        refuse_frame = 1'b0;
        if (idle_for_line) begin
            if (port_lost || sweeping) begin
                drop_line = 1'b1;
            end else if (!bad_pending && !good_pending && !announcing) begin
                if (line_k == 16'd0) begin
                    if (frame_open)
                        refuse_frame = 1'b1;
                    else
                        start_frame = 1'b1;
                end else if (line_continues) begin
                    take_line = 1'b1;
                end else begin
                    refuse_frame = frame_open;
                    drop_line = 1'b1;
                end
            end
        end
    end

    assign line_ready = drop_line || take_line || start_frame;

    // Push words of the held line word, low half first
    // Words are taken into the hold register and a spare, and word_ready comes from flops only, because a
    // ready that followed the port's wr_ready reached the line FIFO's read enable in the same cycle.
    logic word_fire;
    logic write_fire;
    logic command_fire;
    logic in_line;
    logic hold_emptied;

    assign in_line = state == WRITER_LINE_COMMAND || state == WRITER_LINE_DATA;
    assign write_fire = wr_valid && wr_ready;
    assign command_fire = cmd_valid && cmd_ready;
    assign word_ready = state == WRITER_DROP || (in_line && !spare_full);
    assign word_fire = word_valid && word_ready;
    assign hold_emptied = write_fire && hold_high && state == WRITER_LINE_DATA;

    // Port outputs
    logic [31:0] header_data;

    always_comb begin
        unique case (header_word)
            3'd0: header_data = {16'd0, 8'd2, 6'd0, header_status};
            3'd1: header_data = header_for_init ? 32'd0 : {16'd0, frame_number};
            3'd2: header_data = header_for_init ? 32'd0 : {8'd0, 8'd128, 7'd0, frame_config, 8'd0};
            3'd3: header_data = header_status == STATUS_GOOD ? publish_count + 32'd1 : 32'd0;
            default: header_data = 32'd0;
        endcase
    end

    assign cmd_write = 1'b1;

    // Gate the port and register handshakes while in reset
    logic command_valid;
    logic write_valid;
    logic register_ready;

    assign cmd_valid = command_valid && !rst;
    assign wr_valid = write_valid && !rst;
    assign rb_ready = register_ready && !rst;

    always_comb begin
        command_valid = 1'b0;
        cmd_addr = HEADER_BASE + {14'd0, header_slot, 3'd0};
        cmd_len = 6'd7;
        write_valid = 1'b0;
        wr_data = header_data;
        unique case (state)
            WRITER_HEADER_COMMAND: command_valid = !port_lost;
            WRITER_HEADER_DATA: write_valid = !port_lost;
            WRITER_LINE_COMMAND: begin
                command_valid = !port_lost;
                cmd_addr = line_base + {16'd0, chunk, 6'd0};
                cmd_len = chunk == 2'd2 ? 6'd31 : 6'd63;
            end
            WRITER_LINE_DATA: begin
                write_valid = hold_full && !port_lost;
                wr_data = hold_high ? hold[63:32] : hold[31:0];
            end
            WRITER_LINE_PAD: begin
                write_valid = !port_lost;
                wr_data = 32'd0;
            end
            default: ;
        endcase
    end

    // Writer sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= WRITER_IDLE;
            frame_open <= 1'b0;
            words_pending <= 1'b0;
            bad_pending <= 1'b0;
            good_pending <= 1'b0;
            announcing <= 1'b0;
            publish_count <= '0;
            publish <= 1'b0;
            publish_slot <= 7'd127;
            publish_frame <= '0;
            publish_config <= 1'b0;
            next_slot <= '0;
            next_slot_base <= RAW_BASE;
            sweep_slot <= '0;
            sweep_finished <= 1'b0;
            hold_full <= 1'b0;
            hold_high <= 1'b0;
            spare_full <= 1'b0;
            bad_count <= '0;
        end else begin
            publish <= 1'b0;
            sweep_finished <= 1'b0;

            if (counters_clear)
                bad_count <= '0;

            // Break the open frame
            if ((frame_break || port_lost || refuse_frame) && frame_open) begin
                frame_open <= 1'b0;
                bad_pending <= 1'b1;
            end

            // Publish once the port has written the good header
            // The port reports idle only from the cycle after a push, so the first three cycles are not trusted.
            if (announcing) begin
                if (port_lost) begin
                    announcing <= 1'b0;
                    bad_pending <= 1'b1;
                end else if (settle != 2'd3) begin
                    settle <= settle + 2'd1;
                end else if (port_idle) begin
                    announcing <= 1'b0;
                    publish <= 1'b1;
                    publish_slot <= frame_slot;
                    publish_frame <= frame_number;
                    publish_config <= frame_config;
                    publish_count <= publish_count + 32'd1;
                end
            end

            if (port_lost && good_pending) begin
                good_pending <= 1'b0;
                bad_pending <= 1'b1;
            end

            // Track the words of an accepted line that have still to come
            if (line_valid && line_ready)
                words_pending <= 1'b1;
            else if ((word_fire && word_last) || line_cut)
                words_pending <= 1'b0;

            // Drop everything on a port loss, but keep taking the words of an accepted line
            // A line may end in this cycle, since word_ready no longer waits for the port.
            if (port_lost) begin
                hold_full <= 1'b0;
                hold_high <= 1'b0;
                spare_full <= 1'b0;
                sweep_slot <= '0;
                if (state == WRITER_IDLE) begin
                    if (drop_line)
                        state <= WRITER_DROP;
                end else if (state != WRITER_DROP) begin
                    state <= writer_state_t'(words_pending && !((word_fire && word_last) || line_cut) ? WRITER_DROP
                                                                                                       : WRITER_IDLE);
                end else if ((word_fire && word_last) || line_cut) begin
                    state <= WRITER_IDLE;
                end
            end else begin
                unique case (state)
                    WRITER_IDLE: begin
                        if (drop_line) begin
                            state <= WRITER_DROP;
                        end else if (sweeping) begin
                            header_status <= STATUS_BAD;
                            header_slot <= sweep_slot;
                            header_for_init <= 1'b1;
                            header_opens_line <= 1'b0;
                            state <= WRITER_HEADER_COMMAND;
                        end else if (bad_pending) begin
                            header_status <= STATUS_BAD;
                            header_slot <= frame_slot;
                            header_for_init <= 1'b0;
                            header_opens_line <= 1'b0;
                            state <= WRITER_HEADER_COMMAND;
                        end else if (good_pending) begin
                            header_status <= STATUS_GOOD;
                            header_slot <= frame_slot;
                            header_for_init <= 1'b0;
                            header_opens_line <= 1'b0;
                            state <= WRITER_HEADER_COMMAND;
                        end else if (start_frame) begin
                            frame_open <= 1'b1;
                            frame_slot <= next_slot;
                            frame_number <= line_frame;
                            frame_config <= line_config;
                            next_line <= 8'd0;
                            line_base <= next_slot_base;
                            next_slot <= next_slot == LAST_SLOT ? 7'd0 : next_slot + 7'd1;
                            next_slot_base <= next_slot == LAST_SLOT ? RAW_BASE : next_slot_base + SLOT_WORDS;
                            header_status <= STATUS_OPEN;
                            header_slot <= next_slot;
                            header_for_init <= 1'b0;
                            header_opens_line <= 1'b1;
                            line_is_last <= 1'b0;
                            state <= WRITER_HEADER_COMMAND;
                        end else if (take_line) begin
                            line_is_last <= line_k == 16'd127;
                            state <= WRITER_LINE_COMMAND;
                        end
                        header_word <= '0;
                        chunk <= '0;
                        chunk_left <= 7'd64;
                    end

                    WRITER_HEADER_COMMAND: begin
                        if (command_fire)
                            state <= WRITER_HEADER_DATA;
                    end

                    WRITER_HEADER_DATA: begin
                        if (write_fire) begin
                            header_word <= header_word + 3'd1;
                            if (header_word == 3'd7) begin
                                state <= writer_state_t'(header_opens_line && words_pending ? WRITER_LINE_COMMAND : WRITER_IDLE);
                                if (header_for_init) begin
                                    sweep_slot <= sweep_slot + 7'd1;
                                    sweep_finished <= sweep_slot == LAST_SLOT;
                                end else if (header_status == STATUS_BAD) begin
                                    bad_pending <= 1'b0;
                                    bad_count <= bad_count + 32'd1;
                                end else if (header_status == STATUS_GOOD) begin
                                    good_pending <= 1'b0;
                                    announcing <= 1'b1;
                                    settle <= '0;
                                end
                            end
                        end
                    end

                    WRITER_LINE_COMMAND: begin
                        if (line_cut) begin
                            state <= WRITER_IDLE;
                        end else if (command_fire) begin
                            state <= WRITER_LINE_DATA;
                        end
                    end

                    WRITER_LINE_DATA: begin
                        if (line_cut) begin
                            chunk_left <= chunk_left - 7'(write_fire);
                            state <= writer_state_t'(chunk_left == 7'(write_fire) ? WRITER_IDLE : WRITER_LINE_PAD);
                        end else if (write_fire) begin
                            chunk_left <= chunk_left - 7'd1;
                            if (chunk_left == 7'd1) begin
                                chunk <= chunk + 2'd1;
                                chunk_left <= chunk == 2'd1 ? 7'd32 : 7'd64;
                                state <= writer_state_t'(chunk == 2'd2 ? WRITER_IDLE : WRITER_LINE_COMMAND);
                                if (chunk == 2'd2) begin
                                    next_line <= next_line + 8'd1;
                                    line_base <= line_base + LINE_WORDS;
                                    if (line_is_last && frame_open) begin
                                        frame_open <= 1'b0;
                                        good_pending <= 1'b1;
                                    end
                                end
                            end
                        end
                    end

                    // Complete the command of a cut line so the port never waits for its words
                    WRITER_LINE_PAD: begin
                        if (write_fire) begin
                            chunk_left <= chunk_left - 7'd1;
                            if (chunk_left == 7'd1)
                                state <= WRITER_IDLE;
                        end
                    end

                    WRITER_DROP: begin
                        if ((word_fire && word_last) || line_cut)
                            state <= WRITER_IDLE;
                    end

                    default: state <= WRITER_IDLE;
                endcase

                // Hold register and its spare
                if (state == WRITER_LINE_PAD || line_cut) begin
                    hold_full <= 1'b0;
                    hold_high <= 1'b0;
                    spare_full <= 1'b0;
                end else begin
                    if (write_fire && state == WRITER_LINE_DATA)
                        hold_high <= !hold_high;

                    if (hold_emptied) begin
                        hold <= spare_full ? spare : word_data;
                        hold_full <= spare_full || (word_fire && in_line);
                        spare_full <= 1'b0;
                    end else if (word_fire && in_line && hold_full) begin
                        spare <= word_data;
                        spare_full <= 1'b1;
                    end else if (word_fire && in_line) begin
                        hold <= word_data;
                        hold_full <= 1'b1;
                    end
                end
            end
        end
    end

    assign publish_sequence = publish_count;

    // Registers
    logic access;
    assign access = rb_valid && !register_ready;
    assign counters_clear = access && rb_write && rb_addr == 8'h1C && rb_wdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            register_ready <= 1'b0;
            rb_rdata <= '0;
        end else begin
            register_ready <= access;
            if (access) begin
                unique case (rb_addr)
                    8'h00: rb_rdata <= {25'd0, publish_slot};
                    8'h04: rb_rdata <= {16'd0, publish_frame};
                    8'h08: rb_rdata <= publish_count;
                    8'h0C: rb_rdata <= bad_count;
                    8'h10: rb_rdata <= {30'd0, overlay_buffer};
                    8'h14: rb_rdata <= overlay_publish_count;
                    8'h18: rb_rdata <= conversions_cancelled;
                    8'h1C: rb_rdata <= '0;
                    default: rb_rdata <= 32'hDEAD_BEEF;
                endcase
            end
        end
    end
endmodule
