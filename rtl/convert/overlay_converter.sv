// PA overlay converter

module overlay_converter (
    input  logic        clk,
    input  logic        rst,
    input  logic        board_rst,

    // Raw publish from the PA raw path
    input  logic        raw_publish,
    input  logic [6:0]  raw_publish_slot,
    input  logic [15:0] raw_publish_frame,
    input  logic        raw_publish_config,
    input  logic [1:0][7:0]  pa_first,
    input  logic [1:0][15:0] pa_pitch,

    // Configuration table reads
    output logic        table_read,
    output logic        table_config,
    output logic [7:0]  table_position,
    output logic [1:0]  table_field,
    input  logic        table_granted,
    input  logic        table_returned,
    input  logic [35:0] table_data,
    input  logic        table_valid,
    input  logic [7:0]  table_lines,

    // SDRAM port 3, raw frames
    output logic        convert_cmd_valid,
    input  logic        convert_cmd_ready,
    output logic        convert_cmd_write,
    output logic [23:0] convert_cmd_addr,
    output logic [5:0]  convert_cmd_len,
    input  logic        convert_rd_valid,
    input  logic [31:0] convert_rd_data,
    input  logic        convert_port_lost,

    // SDRAM port 4, overlay buffers
    output logic        overlay_cmd_valid,
    input  logic        overlay_cmd_ready,
    output logic        overlay_cmd_write,
    output logic [23:0] overlay_cmd_addr,
    output logic [5:0]  overlay_cmd_len,
    output logic        overlay_wr_valid,
    input  logic        overlay_wr_ready,
    output logic [31:0] overlay_wr_data,
    input  logic        overlay_port_lost,
    input  logic        overlay_port_idle,

    // Notices to and from the pixel domain
    output logic        overlay_notice_request,
    input  logic        overlay_notice_acknowledge,
    output logic [1:0]  overlay_notice_buffer,
    output logic [31:0] overlay_notice_sequence,
    input  logic        overlay_held_request,
    output logic        overlay_held_acknowledge,
    input  logic [1:0]  video_held_overlay,
    input  logic [31:0] video_held_overlay_sequence,
    input  logic [1:0]  video_shown_overlay,

    // Figures for the PA path registers
    output logic [1:0]  overlay_buffer,
    output logic [31:0] overlay_publish_count,
    output logic [31:0] conversions_cancelled,
    input  logic        counters_clear,
    output logic [15:0] refill_count
);

    localparam logic [23:0] OVERLAY_BASE  = 24'd16578560;
    localparam logic [23:0] BUFFER_WORDS  = 24'd30720;
    localparam logic [23:0] HEADER_BASE   = 24'd16675272;
    localparam logic [23:0] ROW_WORDS     = 24'd96;
    localparam logic [8:0]  LAST_ROW      = 9'd319;
    localparam logic [1:0]  NO_BUFFER     = 2'd3;
    localparam logic [1:0]  STATUS_OPEN   = 2'd0;
    localparam logic [1:0]  STATUS_GOOD   = 2'd1;
    localparam logic [1:0]  STATUS_BAD    = 2'd2;

    typedef enum logic [3:0] {
        CONVERT_SWEEP, CONVERT_RING, CONVERT_IDLE, CONVERT_CHOOSE, CONVERT_SETUP, CONVERT_OPEN,
        CONVERT_ROWS, CONVERT_GOOD, CONVERT_SETTLE, CONVERT_PUBLISH, CONVERT_LOST
    } convert_state_t;

    typedef enum logic [2:0] {
        WRITER_IDLE, WRITER_HEADER_COMMAND, WRITER_HEADER_DATA, WRITER_ROW_FIRST, WRITER_ROW_SECOND,
        WRITER_ROW_DATA
    } writer_state_t;

    convert_state_t state;
    writer_state_t  writer;
    logic           lost;
    logic           writer_done;

    assign lost = convert_port_lost || overlay_port_lost;

    // Learn what video holds, from the second word after a reset
    logic        held_valid;
    logic [1:0]  held_buffer;
    logic [31:0] held_sequence;
    logic [1:0]  shown_buffer;
    logic [1:0]  held_words;
    logic        ring_known;

    word_handshake_receive #(.WIDTH(36)) held_receiver (
        .clk(clk),
        .rst(rst),
        .request(overlay_held_request),
        .word({video_shown_overlay, video_held_overlay_sequence, video_held_overlay}),
        .acknowledge(overlay_held_acknowledge),
        .valid(held_valid),
        .value({shown_buffer, held_sequence, held_buffer})
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            held_words <= '0;
            ring_known <= 1'b0;
        end else if (held_valid && !ring_known) begin
            held_words <= held_words + 2'd1;
            if (held_words == 2'd1)
                ring_known <= 1'b1;
        end
    end

    // Mark every overlay header bad once after a board reset, again if a reset cuts the sweep short
    logic sweep_needed;
    logic sweep_finished;

    always_ff @(posedge clk) begin
        if (board_rst)
            sweep_needed <= 1'b1;
        else if (sweep_finished)
            sweep_needed <= 1'b0;
    end

    // Keep the newest raw publish
    logic        pending;
    logic [6:0]  pending_slot;
    logic [15:0] pending_frame;
    logic        pending_config;
    logic        job_take;
    logic        skipped;

    assign skipped = raw_publish && pending && !job_take;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end else if (raw_publish) begin
            pending        <= 1'b1;
            pending_slot   <= raw_publish_slot;
            pending_frame  <= raw_publish_frame;
            pending_config <= raw_publish_config;
        end else if (job_take) begin
            pending <= 1'b0;
        end
    end

    // Conversion job
    logic [6:0]  job_slot;
    logic [15:0] job_frame;
    logic        job_config;
    logic [1:0]  job_buffer;
    logic [1:0]  last_buffer;
    logic [31:0] next_sequence;
    logic [1:0]  sweep_buffer;
    logic        job_taken;

    assign job_take     = state == CONVERT_IDLE && pending && !lost;
    assign table_config = job_config;

    // Choose a buffer that video neither shows nor holds, nor is about to hold
    logic [1:0] candidate_first;
    logic [1:0] candidate_second;
    logic       first_free;
    logic       second_free;

    assign candidate_first  = last_buffer == 2'd2 ? 2'd0 : last_buffer == NO_BUFFER ? 2'd0 : last_buffer + 2'd1;
    assign candidate_second = candidate_first == 2'd2 ? 2'd0 : candidate_first + 2'd1;
    assign first_free       = candidate_first != held_buffer && candidate_first != shown_buffer
                              && candidate_first != last_buffer;
    assign second_free      = candidate_second != held_buffer && candidate_second != shown_buffer
                              && candidate_second != last_buffer;

    // Walk the rows
    logic        walk_start;
    logic        walk_abandon;
    logic        walk_busy;
    logic        walk_walking;
    logic        walk_refused;
    logic        walk_walked;
    logic        walk_word_valid;
    logic        walk_word_ready;
    logic [31:0] walk_word;

    logic        walk_started;

    assign walk_start   = state == CONVERT_SETUP && !walk_started && !walk_busy && !lost;
    assign walk_abandon = lost && state != CONVERT_LOST;

    overlay_walk walk (
        .clk(clk),
        .rst(rst),
        .abandon(walk_abandon),
        .start(walk_start),
        .start_slot(job_slot),
        .start_first(pa_first[job_config]),
        .start_pitch(pa_pitch[job_config]),
        .busy(walk_busy),
        .walking(walk_walking),
        .refused(walk_refused),
        .walked(walk_walked),
        .table_read(table_read),
        .table_position(table_position),
        .table_field(table_field),
        .table_granted(table_granted),
        .table_returned(table_returned),
        .table_data(table_data),
        .table_valid(table_valid),
        .table_lines(table_lines),
        .cmd_valid(convert_cmd_valid),
        .cmd_ready(convert_cmd_ready),
        .cmd_addr(convert_cmd_addr),
        .cmd_len(convert_cmd_len),
        .rd_valid(convert_rd_valid),
        .rd_data(convert_rd_data),
        .word_valid(walk_word_valid),
        .word_ready(walk_word_ready),
        .word_data(walk_word),
        .refill_count(refill_count)
    );

    assign convert_cmd_write = 1'b0;

    logic unused_walked;
    assign unused_walked = walk_walked;

    // Conversion sequence
    logic        publish_valid;
    logic [1:0]  header_status;
    logic [1:0]  header_buffer;
    logic        header_start;
    logic [1:0]  settle_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            state                 <= CONVERT_SWEEP;
            sweep_buffer          <= '0;
            sweep_finished        <= 1'b0;
            header_start          <= 1'b0;
            publish_valid         <= 1'b0;
            walk_started          <= 1'b0;
            overlay_buffer        <= NO_BUFFER;
            overlay_publish_count <= '0;
            conversions_cancelled <= '0;
            last_buffer           <= NO_BUFFER;
            next_sequence         <= 32'd1;
            job_taken             <= 1'b0;
        end else begin
            sweep_finished <= 1'b0;
            header_start   <= 1'b0;
            walk_started   <= state == CONVERT_SETUP && (walk_started || walk_start);

            if (counters_clear)
                conversions_cancelled <= '0;
            else if (skipped || (walk_refused && !lost))
                conversions_cancelled <= conversions_cancelled + 32'd1;

            // Restart the ring after the buffer that video holds
            if (held_valid && held_words == 2'd1 && !ring_known) begin
                last_buffer   <= held_buffer;
                next_sequence <= held_buffer == NO_BUFFER ? 32'd1 : held_sequence + 32'd1;
            end

            if (lost && state != CONVERT_LOST && state != CONVERT_RING && state != CONVERT_IDLE
                && state != CONVERT_CHOOSE) begin
                sweep_buffer <= '0;
                state        <= CONVERT_LOST;
            end else begin
                unique case (state)
                    CONVERT_SWEEP: begin
                        if (!sweep_needed) begin
                            state <= CONVERT_RING;
                        end else if (writer == WRITER_IDLE && !header_start && !writer_done) begin
                            header_status <= STATUS_BAD;
                            header_buffer <= sweep_buffer;
                            header_start  <= 1'b1;
                        end
                        if (writer_done) begin
                            sweep_buffer <= sweep_buffer + 2'd1;
                            if (sweep_buffer == 2'd2) begin
                                sweep_finished <= 1'b1;
                                state          <= CONVERT_RING;
                            end
                        end
                    end

                    CONVERT_RING: begin
                        if (ring_known)
                            state <= CONVERT_IDLE;
                    end

                    CONVERT_IDLE: begin
                        if (job_take) begin
                            job_taken  <= 1'b1;
                            job_slot   <= pending_slot;
                            job_frame  <= pending_frame;
                            job_config <= pending_config;
                            state      <= CONVERT_CHOOSE;
                        end
                    end

                    // Wait for a fresh word from video when every buffer is taken
                    CONVERT_CHOOSE: begin
                        if (first_free || second_free) begin
                            job_buffer <= first_free ? candidate_first : candidate_second;
                            state      <= CONVERT_SETUP;
                        end
                    end

                    CONVERT_SETUP: begin
                        if (walk_refused) begin
                            state <= CONVERT_IDLE;
                        end else if (walk_walking) begin
                            header_status <= STATUS_OPEN;
                            header_buffer <= job_buffer;
                            header_start  <= 1'b1;
                            state         <= CONVERT_OPEN;
                        end
                    end

                    CONVERT_OPEN: begin
                        if (writer_done)
                            state <= CONVERT_ROWS;
                    end

                    CONVERT_ROWS: begin
                        if (writer_done) begin
                            header_status <= STATUS_GOOD;
                            header_buffer <= job_buffer;
                            header_start  <= 1'b1;
                            state         <= CONVERT_GOOD;
                        end
                    end

                    CONVERT_GOOD: begin
                        settle_count <= '0;
                        if (writer_done)
                            state <= CONVERT_SETTLE;
                    end

                    // Publish only after the port has written the good header
                    CONVERT_SETTLE: begin
                        if (settle_count != 2'd3)
                            settle_count <= settle_count + 2'd1;
                        else if (overlay_port_idle)
                            state <= CONVERT_PUBLISH;
                    end

                    CONVERT_PUBLISH: begin
                        publish_valid         <= 1'b1;
                        overlay_buffer        <= job_buffer;
                        overlay_publish_count <= next_sequence;
                        next_sequence         <= next_sequence + 32'd1;
                        last_buffer           <= job_buffer;
                        state                 <= CONVERT_IDLE;
                    end

                    // Abandon the port traffic and start the same conversion again
                    // The ports also report lost during their own handshake after a core-domain reset, and then the
                    // job registers hold an earlier job or power-up contents, so only a job taken since the reset
                    // is restarted.
                    CONVERT_LOST: begin
                        if (!lost && !walk_busy)
                            state <= convert_state_t'(sweep_needed ? CONVERT_SWEEP : job_taken ? CONVERT_SETUP : CONVERT_RING);
                    end

                    default: state <= CONVERT_IDLE;
                endcase
            end
        end
    end

    // The rows start with the open header on the port
    logic rows_running;
    assign rows_running = state == CONVERT_ROWS && !lost;

    // Overlay port writer
    logic [2:0]  header_word;
    logic [8:0]  row;
    logic [6:0]  row_words;
    logic [23:0] row_base;
    logic [23:0] buffer_base;
    logic [31:0] header_data;

    assign buffer_base = OVERLAY_BASE + (job_buffer == 2'd0 ? 24'd0
                                         : job_buffer == 2'd1 ? BUFFER_WORDS : {BUFFER_WORDS[22:0], 1'b0});

    always_comb begin
        unique case (header_word)
            3'd0:    header_data = {16'd0, 8'd3, 6'd0, header_status};
            3'd1:    header_data = state == CONVERT_SWEEP ? 32'd0 : {16'd0, job_frame};
            3'd2:    header_data = state == CONVERT_SWEEP ? 32'd0 : {23'd0, job_config, 8'd0};
            3'd3:    header_data = header_status == STATUS_GOOD ? next_sequence : 32'd0;
            default: header_data = 32'd0;
        endcase
    end

    always_comb begin
        overlay_cmd_valid = 1'b0;
        overlay_cmd_addr  = HEADER_BASE + {19'd0, header_buffer, 3'd0};
        overlay_cmd_len   = 6'd7;
        overlay_wr_valid  = 1'b0;
        overlay_wr_data   = header_data;
        walk_word_ready   = 1'b0;
        unique case (writer)
            WRITER_HEADER_COMMAND: overlay_cmd_valid = !lost;
            WRITER_HEADER_DATA:    overlay_wr_valid  = !lost;
            WRITER_ROW_FIRST: begin
                overlay_cmd_valid = !lost;
                overlay_cmd_addr  = row_base;
                overlay_cmd_len   = 6'd63;
            end
            WRITER_ROW_SECOND: begin
                overlay_cmd_valid = !lost;
                overlay_cmd_addr  = row_base + 24'd64;
                overlay_cmd_len   = 6'd31;
            end
            WRITER_ROW_DATA: begin
                overlay_wr_valid = walk_word_valid && !lost;
                overlay_wr_data  = walk_word;
                walk_word_ready  = overlay_wr_ready && !lost;
            end
            default: ;
        endcase
    end

    assign overlay_cmd_write = 1'b1;

    always_ff @(posedge clk) begin
        if (rst || lost) begin
            writer      <= WRITER_IDLE;
            writer_done <= 1'b0;
        end else begin
            writer_done <= 1'b0;
            unique case (writer)
                WRITER_IDLE: begin
                    header_word <= '0;
                    row         <= '0;
                    row_words   <= '0;
                    row_base    <= buffer_base;
                    if (header_start)
                        writer <= WRITER_HEADER_COMMAND;
                    else if (rows_running && !writer_done)
                        writer <= WRITER_ROW_FIRST;
                end

                WRITER_HEADER_COMMAND: begin
                    if (overlay_cmd_ready)
                        writer <= WRITER_HEADER_DATA;
                end

                WRITER_HEADER_DATA: begin
                    if (overlay_wr_ready) begin
                        header_word <= header_word + 3'd1;
                        if (header_word == 3'd7) begin
                            writer_done <= 1'b1;
                            writer      <= WRITER_IDLE;
                        end
                    end
                end

                WRITER_ROW_FIRST: begin
                    if (overlay_cmd_ready)
                        writer <= WRITER_ROW_SECOND;
                end

                WRITER_ROW_SECOND: begin
                    row_words <= '0;
                    if (overlay_cmd_ready)
                        writer <= WRITER_ROW_DATA;
                end

                WRITER_ROW_DATA: begin
                    if (overlay_wr_valid && overlay_wr_ready) begin
                        row_words <= row_words + 7'd1;
                        if (row_words == 7'd95) begin
                            row      <= row + 9'd1;
                            row_base <= row_base + ROW_WORDS;
                            if (row == LAST_ROW) begin
                                writer_done <= 1'b1;
                                writer      <= WRITER_IDLE;
                            end else begin
                                writer <= WRITER_ROW_FIRST;
                            end
                        end
                    end
                end

                default: writer <= WRITER_IDLE;
            endcase
        end
    end

    // Publish notice to video, sent again after every acknowledge
    word_handshake_send #(.WIDTH(34)) notice_sender (
        .clk(clk),
        .rst(rst),
        .enable(publish_valid),
        .value({overlay_publish_count, overlay_buffer}),
        .request(overlay_notice_request),
        .acknowledge(overlay_notice_acknowledge),
        .word({overlay_notice_sequence, overlay_notice_buffer})
    );

endmodule
