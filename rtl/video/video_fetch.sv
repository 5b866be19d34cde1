// Video slot switch and row fetch

module video_fetch (
    input  logic             clk,
    input  logic             rst,

    input  logic             cine_notice_request,
    output logic             cine_notice_acknowledge,
    input  logic [8:0]       cine_notice_slot,
    input  logic [31:0]      cine_notice_sequence,
    input  logic             overlay_notice_request,
    output logic             overlay_notice_acknowledge,
    input  logic [1:0]       overlay_notice_buffer,
    input  logic [31:0]      overlay_notice_sequence,

    output logic             video_held_request,
    input  logic             video_held_acknowledge,
    output logic [8:0]       video_held_slot,
    output logic [31:0]      video_held_sequence,
    output logic [8:0]       video_shown_slot,
    output logic             overlay_held_request,
    input  logic             overlay_held_acknowledge,
    output logic [1:0]       video_held_overlay,
    output logic [31:0]      video_held_overlay_sequence,
    output logic [1:0]       video_shown_overlay,

    input  logic             frame_tick,
    input  logic             row_release,
    input  logic             image_enable,
    input  logic             overlay_enable,
    output logic             fetch_bmode,
    output logic             fetch_overlay,
    output logic [8:0]       shown_slot,
    output logic [1:0]       shown_overlay,
    output logic [2:0]       row_ready,
    output logic [2:0][8:0]  row_number,

    output logic             buffer_write,
    output logic             buffer_overlay,
    output logic [8:0]       buffer_address,
    output logic [31:0]      buffer_data,

    output logic             cmd_valid,
    input  logic             cmd_ready,
    output logic             cmd_write,
    output logic [23:0]      cmd_addr,
    output logic [5:0]       cmd_len,
    input  logic             rd_valid,
    input  logic [31:0]      rd_data,
    input  logic             port_lost
);

    localparam logic [8:0]  NO_SLOT = 9'd511;
    localparam logic [1:0]  NO_OVERLAY = 2'd3;
    localparam logic [23:0] OVERLAY_BASE = 24'd16578560;
    localparam logic [23:0] HEADER_BASE = 24'd16670720;
    localparam logic [23:0] OVERLAY_HEADER_BASE = HEADER_BASE + 24'd4552;
    localparam logic [8:0]  ROWS = 9'd320;
    localparam logic [7:0]  GOOD_CINE = 8'd1;
    localparam logic [7:0]  GOOD_OVERLAY = 8'd3;

    typedef enum logic [2:0] {LOST, IDLE, START, HEADER, SWITCH, ROW} state_t;

    state_t state;

    // Take the newest notices
    logic        cine_notice_valid;
    logic [8:0]  cine_notice_slot_in;
    logic [31:0] cine_notice_sequence_in;
    logic        overlay_notice_valid;
    logic [1:0]  overlay_notice_buffer_in;
    logic [31:0] overlay_notice_sequence_in;

    word_handshake_receive #(.WIDTH(41)) cine_receiver (
        .clk(clk),
        .rst(rst),
        .request(cine_notice_request),
        .word({cine_notice_sequence, cine_notice_slot}),
        .acknowledge(cine_notice_acknowledge),
        .valid(cine_notice_valid),
        .value({cine_notice_sequence_in, cine_notice_slot_in})
    );

    word_handshake_receive #(.WIDTH(34)) overlay_receiver (
        .clk(clk),
        .rst(rst),
        .request(overlay_notice_request),
        .word({overlay_notice_sequence, overlay_notice_buffer}),
        .acknowledge(overlay_notice_acknowledge),
        .valid(overlay_notice_valid),
        .value({overlay_notice_sequence_in, overlay_notice_buffer_in})
    );

    logic [8:0]  held_slot;
    logic [31:0] held_sequence;
    logic [1:0]  held_overlay;
    logic [31:0] held_overlay_sequence;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_slot <= NO_SLOT;
            held_sequence <= '0;
            held_overlay <= NO_OVERLAY;
            held_overlay_sequence <= '0;
        end else begin
            if (cine_notice_valid) begin
                held_slot <= cine_notice_slot_in;
                held_sequence <= cine_notice_sequence_in;
            end
            if (overlay_notice_valid) begin
                held_overlay <= overlay_notice_buffer_in;
                held_overlay_sequence <= overlay_notice_sequence_in;
            end
        end
    end

    // Return what is held and shown, again after every acknowledge
    word_handshake_send #(.WIDTH(50)) cine_held_sender (
        .clk(clk),
        .rst(rst),
        .enable(1'b1),
        .value({shown_slot, held_sequence, held_slot}),
        .request(video_held_request),
        .acknowledge(video_held_acknowledge),
        .word({video_shown_slot, video_held_sequence, video_held_slot})
    );

    word_handshake_send #(.WIDTH(36)) overlay_held_sender (
        .clk(clk),
        .rst(rst),
        .enable(1'b1),
        .value({shown_overlay, held_overlay_sequence, held_overlay}),
        .request(overlay_held_request),
        .acknowledge(overlay_held_acknowledge),
        .word({video_shown_overlay, video_held_overlay_sequence, video_held_overlay})
    );

    // Remember a vertical sync until the current job has ended
    logic frame_pending;

    always_ff @(posedge clk) begin
        if (rst) frame_pending <= 1'b0;
        else if (frame_tick) frame_pending <= 1'b1;
        else if (state == START) frame_pending <= 1'b0;
    end

    // Candidates for the switch, taken at the frame start
    logic [8:0]  candidate_slot;
    logic [31:0] candidate_sequence;
    logic [1:0]  candidate_overlay;
    logic [31:0] candidate_overlay_sequence;
    logic        check_cine;
    logic        check_overlay;
    logic [31:0] shown_sequence;
    logic [31:0] shown_overlay_sequence;
    logic        cine_newer;
    logic        overlay_newer;
    logic        cine_good;
    logic        overlay_good;
    logic        frame_lost;

    assign cine_newer = held_slot != NO_SLOT && (shown_slot == NO_SLOT || held_sequence != shown_sequence);
    assign overlay_newer = held_overlay != NO_OVERLAY
                        && (shown_overlay == NO_OVERLAY || held_overlay_sequence != shown_overlay_sequence);

    // Job bookkeeping
    logic [3:0]  entries;
    logic        job_header;
    logic [1:0]  job_slot;
    logic        part;
    logic        part_overlay;
    logic        last_part;
    logic [6:0]  word;
    logic        last_word;
    logic        job_done;
    logic        header_status_good;

    // Row fetch state of the frame
    logic [8:0]  released_rows;
    logic [8:0]  fetch_row;
    logic [1:0]  fetch_slot;
    logic [23:0] bmode_address;
    logic [23:0] overlay_address;
    logic        start_row;

    // Row r may replace row r - 3 once the display has released that row
    assign start_row = state == IDLE && !frame_pending && !port_lost && (fetch_bmode || fetch_overlay)
                    && fetch_row < ROWS && {1'b0, fetch_row} < {1'b0, released_rows} + 10'd3;

    always_ff @(posedge clk) begin
        if (rst || state == START) released_rows <= '0;
        else if (row_release) released_rows <= released_rows + 9'd1;
    end

    // The first part of a row is B-mode when it is fetched, and a header job reads the cine header first
    assign part_overlay = part || (job_header ? !check_cine : !fetch_bmode);
    assign last_part = part || (job_header ? !(check_cine && check_overlay) : !(fetch_bmode && fetch_overlay));
    assign last_word = job_header ? word == 7'd3 : word == 7'd95;
    assign job_done = rd_valid && last_word && last_part;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= LOST;
            entries <= '0;
            job_header <= 1'b0;
            job_slot <= '0;
            part <= 1'b0;
            word <= '0;
            shown_slot <= NO_SLOT;
            shown_sequence <= '0;
            shown_overlay <= NO_OVERLAY;
            shown_overlay_sequence <= '0;
            check_cine <= 1'b0;
            check_overlay <= 1'b0;
            cine_good <= 1'b0;
            overlay_good <= 1'b0;
            frame_lost <= 1'b0;
            header_status_good <= 1'b0;
            candidate_slot <= NO_SLOT;
            candidate_sequence <= '0;
            candidate_overlay <= NO_OVERLAY;
            candidate_overlay_sequence <= '0;
            fetch_bmode <= 1'b0;
            fetch_overlay <= 1'b0;
            fetch_row <= '0;
            fetch_slot <= '0;
            bmode_address <= '0;
            overlay_address <= '0;
            row_ready <= '0;
            row_number <= '0;
        end else begin
            if (cmd_valid && cmd_ready) entries <= entries & (entries - 4'd1);

            // Count the words of the job in command order
            if (rd_valid && (state == HEADER || state == ROW)) begin
                word <= last_word ? 7'd0 : word + 7'd1;
                if (last_word) part <= 1'b1;
            end

            case (state)
                LOST: if (frame_pending) state <= START;

                IDLE: begin
                    if (port_lost) begin
                        state <= LOST;
                    end else if (frame_pending) begin
                        state <= START;
                    end else if (start_row) begin
                        state <= ROW;
                        job_header <= 1'b0;
                        job_slot <= fetch_slot;
                        entries <= {fetch_overlay, fetch_overlay, fetch_bmode, fetch_bmode};
                        part <= 1'b0;
                        word <= '0;
                        row_ready[fetch_slot] <= 1'b0;
                        row_number[fetch_slot] <= fetch_row;
                    end
                end

                // Read the headers of the newest notices that differ from what is shown
                START: begin
                    candidate_slot <= held_slot;
                    candidate_sequence <= held_sequence;
                    candidate_overlay <= held_overlay;
                    candidate_overlay_sequence <= held_overlay_sequence;
                    check_cine <= cine_newer && !port_lost;
                    check_overlay <= overlay_newer && !port_lost;
                    entries <= port_lost ? 4'd0 : {1'b0, overlay_newer, 1'b0, cine_newer};
                    cine_good <= 1'b0;
                    overlay_good <= 1'b0;
                    frame_lost <= port_lost;
                    fetch_row <= '0;
                    fetch_slot <= '0;
                    row_ready <= '0;
                    job_header <= 1'b1;
                    part <= 1'b0;
                    word <= '0;
                    state <= HEADER;
                end

                HEADER: begin
                    if (port_lost || frame_lost) begin
                        state <= SWITCH;
                        entries <= '0;
                        frame_lost <= 1'b1;
                        cine_good <= 1'b0;
                        overlay_good <= 1'b0;
                    end else if (!check_cine && !check_overlay) begin
                        state <= SWITCH;
                    end else begin
                        if (rd_valid && word == 7'd0)
                            header_status_good <= rd_data[7:0] == 8'd1
                                               && rd_data[15:8] == (part_overlay ? GOOD_OVERLAY : GOOD_CINE);
                        if (rd_valid && word == 7'd3) begin
                            if (part_overlay) overlay_good <= header_status_good && rd_data == candidate_overlay_sequence;
                            else              cine_good <= header_status_good && rd_data == candidate_sequence;
                        end
                        if (job_done) state <= SWITCH;
                    end
                end

                // Switch to what checked good, and set up the rows of the frame
                SWITCH: begin
                    if (cine_good) begin
                        shown_slot <= candidate_slot;
                        shown_sequence <= candidate_sequence;
                        bmode_address <= ({15'd0, candidate_slot} << 15) - ({15'd0, candidate_slot} << 11);
                    end else begin
                        bmode_address <= ({15'd0, shown_slot} << 15) - ({15'd0, shown_slot} << 11);
                    end
                    if (overlay_good) begin
                        shown_overlay <= candidate_overlay;
                        shown_overlay_sequence <= candidate_overlay_sequence;
                        overlay_address <= OVERLAY_BASE + ({22'd0, candidate_overlay} << 15)
                                         - ({22'd0, candidate_overlay} << 11);
                    end else begin
                        overlay_address <= OVERLAY_BASE + ({22'd0, shown_overlay} << 15)
                                         - ({22'd0, shown_overlay} << 11);
                    end
                    fetch_bmode <= image_enable && (cine_good || shown_slot != NO_SLOT);
                    fetch_overlay <= image_enable && overlay_enable && (overlay_good || shown_overlay != NO_OVERLAY);
                    if (port_lost || frame_lost) state <= LOST;
                    else                         state <= IDLE;
                end

                ROW: begin
                    if (port_lost) begin
                        state <= LOST;
                        entries <= '0;
                    end else if (job_done) begin
                        state <= IDLE;
                        row_ready[job_slot] <= 1'b1;
                        fetch_row <= fetch_row + 9'd1;
                        fetch_slot <= (fetch_slot == 2'd2) ? 2'd0 : fetch_slot + 2'd1;
                        bmode_address <= bmode_address + 24'd96;
                        overlay_address <= overlay_address + 24'd96;
                    end
                end

                default: state <= LOST;
            endcase
        end
    end

    // Issue the job's commands, the lowest remaining entry first
    logic [23:0] header_address;

    assign header_address = entries[0] ? HEADER_BASE + {12'd0, candidate_slot, 3'd0}
                                       : OVERLAY_HEADER_BASE + {19'd0, candidate_overlay, 3'd0};
    assign cmd_valid = entries != 4'd0;
    assign cmd_write = 1'b0;

    always_comb begin
        if (job_header) begin
            cmd_addr = header_address;
            cmd_len = 6'd3;
        end else if (entries[0]) begin
            cmd_addr = bmode_address;
            cmd_len = 6'd63;
        end else if (entries[1]) begin
            cmd_addr = bmode_address + 24'd64;
            cmd_len = 6'd31;
        end else if (entries[2]) begin
            cmd_addr = overlay_address;
            cmd_len = 6'd63;
        end else begin
            cmd_addr = overlay_address + 24'd64;
            cmd_len = 6'd31;
        end
    end

    // Write the row words into the line buffer of their image
    always_ff @(posedge clk) begin
        buffer_write <= rd_valid && state == ROW && !port_lost;
        buffer_overlay <= part_overlay;
        buffer_address <= {1'b0, job_slot, 6'd0} + {2'd0, job_slot, 5'd0} + {2'd0, word};
        buffer_data <= rd_data;
    end

endmodule
