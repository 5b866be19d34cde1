// Drain, normalization and publish

module drain_unit (
    input  logic             clk,
    input  logic             rst,
    input  logic             board_rst,

    input  logic             dc_valid,
    output logic             dc_taken,
    input  logic             dc_epoch,
    input  logic [3:0]       dc_stripe,
    input  logic [15:0]      dc_set,
    input  logic [3:0]       dc_angles,
    input  logic             dc_config,
    input  logic [7:0]       dc_lines,
    input  logic [15:0]      dc_gain,

    input  logic             da_valid,
    output logic             da_taken,
    input  logic             da_epoch,
    input  logic [31:0]      da_touched,

    output logic             release_valid,
    output logic             release_epoch,
    output logic [3:0]       release_stripe,

    output logic             dr_valid,
    input  logic             dr_ready,
    output logic [8:0]       dr_x,
    output logic [8:0]       dr_z,
    output logic             dr_epoch,
    output logic             dr_stripe_last,
    input  logic             dr_data_valid,
    input  logic [3:0][17:0] dr_data,

    output logic             abort_valid,
    output logic             abort_epoch,
    output logic [31:0]      abort_touched,
    input  logic             block_cleared,

    output logic             cmd_valid,
    input  logic             cmd_ready,
    output logic             cmd_write,
    output logic [23:0]      cmd_addr,
    output logic [5:0]       cmd_len,
    output logic             wr_valid,
    input  logic             wr_ready,
    output logic [31:0]      wr_data,
    input  logic             port_lost,
    input  logic             port_idle,

    output logic             cine_notice_request,
    input  logic             cine_notice_acknowledge,
    output logic [8:0]       cine_notice_slot,
    output logic [31:0]      cine_notice_sequence,
    input  logic             video_held_request,
    output logic             video_held_acknowledge,
    input  logic [8:0]       video_held_slot,
    input  logic [31:0]      video_held_sequence,
    input  logic [8:0]       video_shown_slot,
    output logic [8:0]       shown_slot,

    input  logic             rb_valid,
    input  logic             rb_write,
    input  logic [15:0]      rb_addr,
    input  logic [31:0]      rb_wdata,
    output logic             rb_ready,
    output logic [31:0]      rb_rdata
);

    localparam int          SLOTS = 481;
    localparam logic [8:0]  NO_SLOT = 9'd511;
    localparam logic [23:0] HEADER_BASE = 24'd16670720;
    localparam logic [1:0]  OPEN_STATUS = 2'd0;
    localparam logic [1:0]  GOOD_STATUS = 2'd1;
    localparam logic [1:0]  BAD_STATUS = 2'd2;

    typedef enum logic [3:0] {START, INIT, INIT_WAIT, IDLE, OPEN, READ, FINISH, PUBLISH, BAD} state_t;

    state_t state;

    // Read back what video holds
    logic       held_valid;
    logic [8:0] held_slot;
    logic [31:0] held_sequence;
    logic [1:0] held_words;

    word_handshake_receive #(.WIDTH(50)) held_receiver (
        .clk(clk),
        .rst(rst),
        .request(video_held_request),
        .word({video_shown_slot, video_held_sequence, video_held_slot}),
        .acknowledge(video_held_acknowledge),
        .valid(held_valid),
        .value({shown_slot, held_sequence, held_slot})
    );

    // Restart the ring after the slot that video holds
    // The second word after reset is used, because the first may have been
    // sampled before a notice that was in flight at the reset reached video.
    logic        ring_known;
    logic [8:0]  ring_slot;
    logic [31:0] next_sequence;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_words <= '0;
            ring_known <= 1'b0;
        end else if (held_valid && !ring_known) begin
            held_words <= held_words + 2'd1;
            if (held_words == 2'd1) ring_known <= 1'b1;
        end
    end

    // Write every cine header bad once after a board reset
    logic       header_init_done;
    logic [8:0] init_slot;
    logic       init_lost;

    // Command channel
    logic       slot_open;
    logic       open_epoch;
    logic       cut;
    logic       lost_in_set;
    logic [15:0] set_number;
    logic [3:0] set_angles;
    logic       set_config;
    logic [7:0] set_lines;
    logic [15:0] gain;
    logic [23:0] slot_base;
    logic [11:0] stripes_done;
    logic       release_ok;
    logic       abort_ok;
    logic       release_take;
    logic       release_drop;
    logic       abort_take;

    // Command registers at the input, one for releases and one for aborts
    // The sequencer sends a one-cycle valid and holds the fields until the credit returns, so the fields
    // are copied in every cycle without an enable, to keep the valid off a wide fan-out across the die.
    logic        command_valid;
    logic        command_epoch;
    logic [3:0]  command_stripe;
    logic [15:0] command_set;
    logic [3:0]  command_angles;
    logic        command_config;
    logic [7:0]  command_lines;
    logic [15:0] command_gain;
    logic        abort_valid_in;
    logic        abort_command_epoch;
    logic [31:0] abort_command_touched;

    always_ff @(posedge clk) begin
        command_epoch   <= dc_epoch;
        command_stripe  <= dc_stripe;
        command_set     <= dc_set;
        command_angles  <= dc_angles;
        command_config  <= dc_config;
        command_lines   <= dc_lines;
        command_gain    <= dc_gain;
        abort_command_epoch   <= da_epoch;
        abort_command_touched <= da_touched;
    end

    assign release_ok   = state == IDLE && !cut && ring_known && header_init_done;
    assign abort_ok     = (state == IDLE || state == READ || state == FINISH || state == PUBLISH)
                          && !cut && ring_known && header_init_done;
    // Take a waiting abort first, and drop a waiting release of the set that it aborts, which is never drained
    assign release_take = command_valid && release_ok && !abort_valid_in;
    assign abort_take   = abort_valid_in && abort_ok;
    assign release_drop = abort_take && command_valid && command_epoch == abort_command_epoch;

    // Pass each take of a release to the arbiter's count
    assign release_valid  = release_take;
    assign release_epoch  = command_epoch;
    assign release_stripe = command_stripe;

    // Reads, and the row jobs that carry them to the port
    logic [3:0]  stripe;
    logic [8:0]  row;
    logic [2:0]  column;
    logic        row_started;
    logic        read_take;
    logic [4:0]  in_flight;
    logic [5:0]  expected;
    logic        reserve_ready;
    logic        reserve;
    logic        port_empty;
    logic        port_idle_seen;

    assign dr_valid       = state == READ && row_started;
    assign dr_x           = {stripe, column, 2'b00};
    assign dr_z           = row;
    assign dr_epoch       = open_epoch;
    assign dr_stripe_last = row == 9'd319 && column == 3'd7;
    assign read_take      = dr_valid && dr_ready;
    assign reserve        = state == READ && !row_started && !cut && !lost_in_set && reserve_ready;

    // Return the credit one cycle after the take
    // An abort that cuts the set in the middle of its reads keeps the credit until the row in hand has had
    // its last read, because the sequencer starts the next set on the same epoch once the credit is back.
    logic cut_reading;
    logic abort_owed;

    assign cut_reading = slot_open && open_epoch == abort_command_epoch && state == READ;

    always_ff @(posedge clk) begin
        if (rst) begin
            command_valid  <= 1'b0;
            abort_valid_in <= 1'b0;
            dc_taken       <= 1'b0;
            da_taken       <= 1'b0;
            abort_owed     <= 1'b0;
        end else begin
            if (dc_valid)
                command_valid <= 1'b1;
            else if (release_take || release_drop)
                command_valid <= 1'b0;

            if (da_valid)
                abort_valid_in <= 1'b1;
            else if (abort_take)
                abort_valid_in <= 1'b0;

            if (abort_take && cut_reading)
                abort_owed <= 1'b1;
            else if (!row_started)
                abort_owed <= 1'b0;

            dc_taken <= release_take || release_drop;
            da_taken <= (abort_take && !cut_reading) || (abort_owed && !row_started);
        end
    end

    // Jobs for the port
    logic        job_push;
    logic        job_header;
    logic [23:0] job_address;
    logic [1:0]  job_status;

    always_comb begin
        job_push    = 1'b0;
        job_header  = 1'b1;
        job_address = HEADER_BASE + {12'd0, ring_slot, 3'd0};
        job_status  = BAD_STATUS;
        case (state)
            INIT: begin
                job_push    = reserve_ready && !port_lost && !init_lost;
                job_address = HEADER_BASE + {12'd0, init_slot, 3'd0};
            end
            OPEN: begin
                job_push   = reserve_ready && !lost_in_set;
                job_status = OPEN_STATUS;
            end
            READ: begin
                job_push    = reserve;
                job_header  = 1'b0;
                job_address = slot_base + {8'd0, row, 7'd0} - {10'd0, row, 5'd0} + {17'd0, stripe, 3'd0};
            end
            FINISH: begin
                job_push   = reserve_ready && !lost_in_set && !cut;
                job_status = GOOD_STATUS;
            end
            BAD: job_push = reserve_ready && !port_lost && in_flight == 5'd0;
            default: ;
        endcase
    end

    // Main sequence
    always_ff @(posedge clk) begin
        if (board_rst) header_init_done <= 1'b0;
        else if (state == INIT_WAIT && !init_lost && port_empty && port_idle_seen)
            header_init_done <= 1'b1;
    end

    logic       published_valid;
    logic [8:0] published_slot;
    logic [15:0] published_set;
    logic [31:0] publish_count;
    logic [31:0] abort_count;
    logic [31:0] bad_count;
    logic [31:0] blocks_cleared;
    logic       counters_clear;

    always_ff @(posedge clk) begin
        if (rst) begin
            state           <= START;
            init_slot       <= '0;
            init_lost       <= 1'b0;
            slot_open       <= 1'b0;
            open_epoch      <= 1'b0;
            cut             <= 1'b0;
            lost_in_set     <= 1'b0;
            stripes_done    <= '0;
            row_started     <= 1'b0;
            stripe          <= '0;
            row             <= '0;
            column          <= '0;
            ring_slot       <= '0;
            next_sequence   <= 32'd1;
            published_valid <= 1'b0;
            published_slot  <= NO_SLOT;
            published_set   <= '0;
            publish_count   <= '0;
            abort_count     <= '0;
            bad_count       <= '0;
            abort_valid     <= 1'b0;
            abort_epoch     <= 1'b0;
            abort_touched   <= '0;
        end else begin
            abort_valid <= 1'b0;

            // Take the ring position once
            if (held_valid && held_words == 2'd1 && !ring_known) begin
                ring_slot     <= (held_slot >= 9'(SLOTS)) ? 9'd0
                               : (held_slot == 9'(SLOTS - 1)) ? 9'd0 : held_slot + 9'd1;
                next_sequence <= (held_slot >= 9'(SLOTS)) ? 32'd1 : held_sequence + 32'd1;
            end

            // Hand an abort to the banks and cut the set if it is the one being drained
            if (abort_take) begin
                abort_valid   <= 1'b1;
                abort_epoch   <= abort_command_epoch;
                abort_touched <= abort_command_touched;
                abort_count   <= abort_count + 32'd1;
                if (slot_open && open_epoch == abort_command_epoch) cut <= 1'b1;
            end

            if (slot_open && port_lost) lost_in_set <= 1'b1;
            if ((state == INIT || state == INIT_WAIT) && port_lost) init_lost <= 1'b1;

            case (state)
                START: begin
                    if (header_init_done) state <= IDLE;
                    else                  state <= INIT;
                end

                // Queue 481 bad headers, again from slot 0 if the port was lost
                INIT: begin
                    if (init_lost) begin
                        if (!port_lost) begin
                            init_lost <= 1'b0;
                            init_slot <= '0;
                        end
                    end else if (job_push) begin
                        init_slot <= init_slot + 9'd1;
                        if (init_slot == 9'(SLOTS - 1)) state <= INIT_WAIT;
                    end
                end

                INIT_WAIT: begin
                    if (init_lost) state <= INIT;
                    else if (port_empty && port_idle_seen) state <= IDLE;
                end

                IDLE: begin
                    if (cut) begin
                        state <= BAD;
                    end else if (release_take) begin
                        stripe      <= command_stripe;
                        row         <= '0;
                        column      <= '0;
                        row_started <= 1'b0;
                        if (command_stripe == 4'd0) begin
                            state        <= OPEN;
                            slot_open    <= 1'b1;
                            open_epoch   <= command_epoch;
                            lost_in_set  <= port_lost;
                            stripes_done <= '0;
                            set_number   <= command_set;
                            set_angles   <= command_angles;
                            set_config   <= command_config;
                            set_lines    <= command_lines;
                            gain         <= command_gain;
                            slot_base    <= 24'({ring_slot, 11'd0}) * 24'd15;
                        end else begin
                            state <= READ;
                        end
                    end
                end

                // Open the slot before its first data write
                OPEN: if (job_push || lost_in_set) state <= READ;

                // Eight reads of four pixels a row, with eight words reserved first
                READ: begin
                    if (!row_started) begin
                        if (cut)                            state       <= BAD;
                        else if (lost_in_set || reserve)    row_started <= 1'b1;
                    end else if (read_take) begin
                        column <= column + 3'd1;
                        if (column == 3'd7) begin
                            row_started <= 1'b0;
                            row         <= row + 9'd1;
                            if (row == 9'd319) begin
                                stripes_done[stripe] <= 1'b1;
                                if (stripe == 4'd11) state <= FINISH;
                                else                 state <= IDLE;
                            end
                        end
                    end
                end

                FINISH: begin
                    if (cut || lost_in_set) state <= BAD;
                    else if (job_push)      state <= PUBLISH;
                end

                // Publish once the port has executed the good header
                PUBLISH: begin
                    if (cut || lost_in_set) begin
                        state <= BAD;
                    end else if (port_empty && port_idle_seen && in_flight == 5'd0) begin
                        state           <= IDLE;
                        slot_open       <= 1'b0;
                        published_valid <= 1'b1;
                        published_slot  <= ring_slot;
                        published_set   <= set_number;
                        publish_count   <= next_sequence;
                        next_sequence   <= next_sequence + 32'd1;
                        ring_slot       <= (ring_slot == 9'(SLOTS - 1)) ? 9'd0 : ring_slot + 9'd1;
                    end
                end

                // Mark the slot bad once the port is back, and reuse it
                BAD: begin
                    if (job_push) begin
                        state       <= IDLE;
                        slot_open   <= 1'b0;
                        cut         <= 1'b0;
                        lost_in_set <= 1'b0;
                        if (lost_in_set) bad_count <= bad_count + 32'd1;
                        if (lost_in_set && !cut && !abort_take) abort_count <= abort_count + 32'd1;
                    end
                end

                default: state <= START;
            endcase

            if (counters_clear) begin
                abort_count <= '0;
                bad_count   <= '0;
            end
        end
    end

    // Count reads whose pixels have not come back
    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= '0;
            expected  <= '0;
        end else begin
            in_flight <= in_flight + 5'(read_take) - 5'(dr_data_valid);
            expected  <= expected + (reserve ? 6'd8 : 6'd0) - 6'(dr_data_valid && expected != 6'd0);
        end
    end

    // Normalize and queue the words of reserved rows
    logic        word_valid;
    logic [31:0] word;

    drain_normalize normalize (
        .clk(clk),
        .rst(rst),
        .gain(gain),
        .in_valid(dr_data_valid),
        .in_keep(expected != 6'd0),
        .in_sum(dr_data),
        .out_valid(word_valid),
        .out_word(word)
    );

    drain_port port (
        .clk(clk),
        .rst(rst),
        .reserve_ready(reserve_ready),
        .reserve(reserve),
        .job_push(job_push),
        .job_header(job_header),
        .job_address(job_address),
        .job_status(job_status),
        .job_set(state == INIT ? 16'd0 : set_number),
        .job_angles(state == INIT ? 4'd0 : set_angles),
        .job_config(state == INIT ? 1'b0 : set_config),
        .job_lines(state == INIT ? 8'd0 : set_lines),
        .job_sequence(state == INIT ? 32'd0 : next_sequence),
        .word_push(word_valid),
        .word(word),
        .empty(port_empty),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_write(cmd_write),
        .cmd_addr(cmd_addr),
        .cmd_len(cmd_len),
        .wr_valid(wr_valid),
        .wr_ready(wr_ready),
        .wr_data(wr_data),
        .port_lost(port_lost)
    );

    // Require idle in two cycles after the writer emptied, so a stale idle from
    // before the last command is never taken.
    logic port_empty_delayed;

    always_ff @(posedge clk) begin
        if (rst) begin
            port_empty_delayed <= 1'b0;
            port_idle_seen     <= 1'b0;
        end else begin
            port_empty_delayed <= port_empty;
            port_idle_seen     <= port_empty && port_empty_delayed && port_idle && !port_lost;
        end
    end

    // Publish notice to video, sent again after every acknowledge
    word_handshake_send #(.WIDTH(41)) notice_sender (
        .clk(clk),
        .rst(rst),
        .enable(published_valid),
        .value({publish_count, published_slot}),
        .request(cine_notice_request),
        .acknowledge(cine_notice_acknowledge),
        .word({cine_notice_sequence, cine_notice_slot})
    );

    // Count blocks cleared after aborts
    always_ff @(posedge clk) begin
        if (rst || counters_clear) blocks_cleared <= '0;
        else if (block_cleared)    blocks_cleared <= blocks_cleared + 32'd1;
    end

    // Registers
    logic [31:0] read_value;

    // verilator lint_off UNUSEDSIGNAL
    logic unused_bus_bits;
    assign unused_bus_bits = ^{rb_addr[15:8], rb_wdata[31:1]};
    // verilator lint_on UNUSEDSIGNAL

    assign counters_clear = rb_valid && rb_write && !rb_ready && rb_addr[7:0] == 8'h1C && rb_wdata[0];

    always_comb begin
        case (rb_addr[7:0])
            8'h00:   read_value = {23'd0, published_slot};
            8'h04:   read_value = {16'd0, published_set};
            8'h08:   read_value = publish_count;
            8'h0C:   read_value = abort_count;
            8'h10:   read_value = bad_count;
            8'h14:   read_value = {4'd0, stripes_done, slot_open, 6'd0, ring_slot};
            8'h18:   read_value = blocks_cleared;
            8'h1C:   read_value = '0;
            default: read_value = 32'hDEAD_BEEF;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rb_ready <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ready <= rb_valid && !rb_ready;
            rb_rdata <= (rb_valid && !rb_ready && !rb_write) ? read_value : '0;
        end
    end

`ifndef SYNTHESIS
    logic [3:0] expected_stripe;

    always_ff @(posedge clk) begin
        if (rst) begin
            expected_stripe <= '0;
        end else if (release_take) begin
            if (command_stripe != expected_stripe && !(command_stripe == 4'd0 && !slot_open))
                $error("%m: release of stripe %0d, expected %0d", command_stripe, expected_stripe);
            if (command_stripe != 4'd0 && command_epoch != open_epoch)
                $error("%m: release for epoch %0d while epoch %0d is open", command_epoch, open_epoch);
            expected_stripe <= (command_stripe == 4'd11) ? 4'd0 : command_stripe + 4'd1;
        end else if (state == BAD && job_push) begin
            expected_stripe <= '0;
        end
        if (!rst && dr_data_valid && in_flight == 5'd0) $error("%m: drain data without a read");
        if (!rst && dc_valid && command_valid) $error("%m: drain release sent while one is owed");
        if (!rst && da_valid && abort_valid_in) $error("%m: drain abort sent while one is owed");
        if (!rst && dc_valid && abort_valid_in && dc_epoch == abort_command_epoch)
            $error("%m: release of epoch %0d sent while its abort waits", dc_epoch);
    end
`endif

endmodule
