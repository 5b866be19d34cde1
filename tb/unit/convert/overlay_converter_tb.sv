// Overlay converter unit testbench

module overlay_converter_tb;

    localparam int RAW_SLOT       = 5;
    localparam int RAW_BASE       = 14776320 + RAW_SLOT * 20480;
    localparam int OVERLAY_BASE   = 16578560;
    localparam int BUFFER_WORDS   = 30720;
    localparam int HEADER_BASE    = 16675272;
    localparam int PIXEL_DIVIDE   = 3;
    localparam int VSYNC_CYCLES   = 4000;

    // Case inputs
    string       case_dir;
    int          lines;
    int          first;
    int          pitch;
    int          refuse;
    int          lose_row;
    int          republish;
    int          core_reset;
    int          drop_valid;
    logic [35:0] table_memory [576];
    logic [31:0] raw_memory [20480];
    logic [31:0] expected [BUFFER_WORDS];

    // SDRAM contents seen through ports 3 and 4
    logic [31:0] overlay_memory [3][BUFFER_WORDS];
    logic [31:0] header_memory [3][8];
    int          header_writes [3];
    int          words_written;
    int          errors;

    logic clk = 1'b0;
    logic pixel_clk = 1'b0;
    logic rst;
    logic board_rst;
    logic pixel_rst;

    always #5 clk = ~clk;
    always #6.7 pixel_clk = ~pixel_clk;

    // Unit under test
    logic        raw_publish;
    logic [6:0]  raw_publish_slot;
    logic [15:0] raw_publish_frame;
    logic        raw_publish_config;
    logic [1:0][7:0]  pa_first;
    logic [1:0][15:0] pa_pitch;
    logic        table_read;
    logic        table_config;
    logic [7:0]  table_position;
    logic [1:0]  table_field;
    logic        table_granted;
    logic        table_returned;
    logic [35:0] table_data;
    logic        table_valid;
    logic [7:0]  table_lines;
    logic        convert_cmd_valid;
    logic        convert_cmd_ready;
    logic        convert_cmd_write;
    logic [23:0] convert_cmd_addr;
    logic [5:0]  convert_cmd_len;
    logic        convert_rd_valid;
    logic [31:0] convert_rd_data;
    logic        overlay_cmd_valid;
    logic        overlay_cmd_ready;
    logic        overlay_cmd_write;
    logic [23:0] overlay_cmd_addr;
    logic [5:0]  overlay_cmd_len;
    logic        overlay_wr_valid;
    logic        overlay_wr_ready;
    logic [31:0] overlay_wr_data;
    logic        port_lost;
    logic        sdram_lost;
    logic        handshake_lost;
    logic        overlay_port_idle;
    logic        overlay_notice_request;
    logic        overlay_notice_acknowledge;
    logic [1:0]  overlay_notice_buffer;
    logic [31:0] overlay_notice_sequence;
    logic        overlay_held_request;
    logic        overlay_held_acknowledge;
    logic [1:0]  video_held_overlay;
    logic [31:0] video_held_overlay_sequence;
    logic [1:0]  video_shown_overlay;
    logic [1:0]  overlay_buffer;
    logic [31:0] overlay_publish_count;
    logic [31:0] conversions_cancelled;
    logic [15:0] refill_count;
    logic        vsync_tick;

    overlay_converter dut (
        .clk(clk), .rst(rst), .board_rst(board_rst),
        .raw_publish(raw_publish), .raw_publish_slot(raw_publish_slot), .raw_publish_frame(raw_publish_frame),
        .raw_publish_config(raw_publish_config), .pa_first(pa_first), .pa_pitch(pa_pitch),
        .table_read(table_read), .table_config(table_config), .table_position(table_position),
        .table_field(table_field), .table_granted(table_granted), .table_returned(table_returned),
        .table_data(table_data), .table_valid(table_valid), .table_lines(table_lines),
        .convert_cmd_valid(convert_cmd_valid), .convert_cmd_ready(convert_cmd_ready),
        .convert_cmd_write(convert_cmd_write), .convert_cmd_addr(convert_cmd_addr),
        .convert_cmd_len(convert_cmd_len), .convert_rd_valid(convert_rd_valid),
        .convert_rd_data(convert_rd_data), .convert_port_lost(port_lost),
        .overlay_cmd_valid(overlay_cmd_valid), .overlay_cmd_ready(overlay_cmd_ready),
        .overlay_cmd_write(overlay_cmd_write), .overlay_cmd_addr(overlay_cmd_addr),
        .overlay_cmd_len(overlay_cmd_len), .overlay_wr_valid(overlay_wr_valid),
        .overlay_wr_ready(overlay_wr_ready), .overlay_wr_data(overlay_wr_data),
        .overlay_port_lost(port_lost), .overlay_port_idle(overlay_port_idle),
        .overlay_notice_request(overlay_notice_request), .overlay_notice_acknowledge(overlay_notice_acknowledge),
        .overlay_notice_buffer(overlay_notice_buffer), .overlay_notice_sequence(overlay_notice_sequence),
        .overlay_held_request(overlay_held_request), .overlay_held_acknowledge(overlay_held_acknowledge),
        .video_held_overlay(video_held_overlay), .video_held_overlay_sequence(video_held_overlay_sequence),
        .video_shown_overlay(video_shown_overlay), .overlay_buffer(overlay_buffer),
        .overlay_publish_count(overlay_publish_count), .conversions_cancelled(conversions_cancelled),
        .counters_clear(1'b0), .refill_count(refill_count)
    );

    overlay_notice_hold video (
        .pixel_clk(pixel_clk), .pixel_rst(pixel_rst), .vsync_tick(vsync_tick),
        .overlay_notice_request(overlay_notice_request), .overlay_notice_acknowledge(overlay_notice_acknowledge),
        .overlay_notice_buffer(overlay_notice_buffer), .overlay_notice_sequence(overlay_notice_sequence),
        .overlay_held_request(overlay_held_request), .overlay_held_acknowledge(overlay_held_acknowledge),
        .video_held_overlay(video_held_overlay), .video_held_overlay_sequence(video_held_overlay_sequence),
        .video_shown_overlay(video_shown_overlay)
    );

    // Vertical sync every few thousand pixel cycles
    int vsync_count = 0;

    always_ff @(posedge pixel_clk) begin
        vsync_count <= vsync_count == VSYNC_CYCLES ? 0 : vsync_count + 1;
        vsync_tick  <= vsync_count == VSYNC_CYCLES;
    end

    // Answer table reads two cycles after the grant, busy one cycle in four
    int   cycle = 0;
    logic granted_1;
    logic [9:0] entry_1;

    always_ff @(posedge clk) cycle <= cycle + 1;

    assign table_granted = table_read && (cycle % 4 != 1);

    always_ff @(posedge clk) begin
        granted_1      <= table_granted;
        entry_1        <= 10'(int'(table_position) * 3 + int'(table_field));
        table_returned <= granted_1;
        table_data     <= table_memory[entry_1];
    end

    logic unused_config;
    assign unused_config = ^{table_config, convert_cmd_write, overlay_cmd_write};

    // Return eight words a read after a random wait, and drop them all in a reset
    int   read_queue [$];
    int   read_due [$];
    int   read_word;

    always_ff @(posedge clk) begin
        convert_rd_valid <= 1'b0;
        if (port_lost || rst) begin
            read_queue.delete();
            read_due.delete();
            read_word <= 0;
        end else begin
            if (convert_cmd_valid && convert_cmd_ready) begin
                if (convert_cmd_len != 6'd7 || int'(convert_cmd_addr) < RAW_BASE
                    || int'(convert_cmd_addr) + 8 > RAW_BASE + 20480) begin
                    $display("convert tb: ERROR read of %0d words at %0d outside the raw slot",
                             convert_cmd_len + 1, convert_cmd_addr);
                    errors <= errors + 1;
                end
                read_queue.push_back(int'(convert_cmd_addr) - RAW_BASE);
                read_due.push_back(cycle + 12 + $urandom_range(0, 30));
            end
            if (read_queue.size() != 0 && cycle >= read_due[0]) begin
                convert_rd_valid <= 1'b1;
                convert_rd_data  <= raw_memory[read_queue[0] + read_word];
                if (read_word == 7) begin
                    read_word <= 0;
                    void'(read_queue.pop_front());
                    void'(read_due.pop_front());
                end else begin
                    read_word <= read_word + 1;
                end
            end
        end
    end

    always_ff @(posedge clk) convert_cmd_ready <= $urandom_range(0, 3) != 0;

    // Queue commands and words, and write a command once all its words are in
    int   write_address [$];
    int   write_length [$];
    logic [31:0] write_data [$];
    int   idle_count;

    always_ff @(posedge clk) begin
        overlay_cmd_ready <= write_address.size() < 16;
        overlay_wr_ready  <= write_data.size() < 500 && $urandom_range(0, 7) != 0;
    end

    always_ff @(posedge clk) begin
        if (port_lost || rst) begin
            write_address.delete();
            write_length.delete();
            write_data.delete();
            idle_count <= 0;
        end else begin
            if (overlay_cmd_valid && overlay_cmd_ready) begin
                write_address.push_back(int'(overlay_cmd_addr));
                write_length.push_back(int'(overlay_cmd_len) + 1);
            end
            if (overlay_wr_valid && overlay_wr_ready)
                write_data.push_back(overlay_wr_data);
            if (write_address.size() != 0 && write_data.size() >= write_length[0] && $urandom_range(0, 3) == 0) begin
                for (int k = 0; k < write_length[0]; k++)
                    store(write_address[0] + k, write_data[k]);
                for (int k = 0; k < write_length[0]; k++)
                    void'(write_data.pop_front());
                void'(write_address.pop_front());
                void'(write_length.pop_front());
            end
            if (write_address.size() != 0 || write_data.size() != 0 || overlay_cmd_valid || overlay_wr_valid)
                idle_count <= 0;
            else if (idle_count < 8)
                idle_count <= idle_count + 1;
        end
    end

    assign overlay_port_idle = idle_count >= 4 && !port_lost;

    // Report both ports lost from a core reset until 40 cycles after it, as their reset handshakes do
    int handshake_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            handshake_lost  <= 1'b1;
            handshake_count <= 40;
        end else if (handshake_count != 0) begin
            handshake_count <= handshake_count - 1;
        end else begin
            handshake_lost <= 1'b0;
        end
    end

    assign port_lost = sdram_lost || handshake_lost;

    // Place one written word
    function automatic void store(input int address, input logic [31:0] data);
        int offset;
        words_written++;
        if (address >= HEADER_BASE && address < HEADER_BASE + 24) begin
            offset = address - HEADER_BASE;
            header_memory[offset / 8][offset % 8] = data;
            if (offset % 8 == 7) begin
                header_writes[offset / 8]++;
                $display("convert tb: header of buffer %0d written: %08x %08x %08x %08x", offset / 8,
                         header_memory[offset / 8][0], header_memory[offset / 8][1],
                         header_memory[offset / 8][2], header_memory[offset / 8][3]);
            end
        end else if (address >= OVERLAY_BASE && address < OVERLAY_BASE + 3 * BUFFER_WORDS) begin
            offset = address - OVERLAY_BASE;
            overlay_memory[offset / BUFFER_WORDS][offset % BUFFER_WORDS] = data;
        end else begin
            $display("convert tb: ERROR write at word %0d outside the overlay region", address);
            errors++;
        end
    endfunction

    // Compare a published buffer with the model's overlay
    task automatic compare(input int buffer);
        int differ;
        differ = 0;
        for (int word = 0; word < BUFFER_WORDS; word++) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (overlay_memory[buffer][word][8*lane +: 8] != expected[word][8*lane +: 8]) begin
                    if (differ < 8)
                        $display("convert tb: ERROR pixel x %0d z %0d: %0d, model %0d", (4 * word + lane) % 384,
                                 (4 * word + lane) / 384, overlay_memory[buffer][word][8*lane +: 8],
                                 expected[word][8*lane +: 8]);
                    differ++;
                end
            end
        end
        $display("convert tb: buffer %0d against the model: %0d of 122880 pixels differ", buffer, differ);
        errors += differ;
    endtask

    task automatic expect_header(input int buffer, input logic [31:0] word0, input logic [31:0] word1,
                                 input logic [31:0] word2, input logic [31:0] word3);
        if (header_memory[buffer][0] != word0 || header_memory[buffer][1] != word1
            || header_memory[buffer][2] != word2 || header_memory[buffer][3] != word3) begin
            $display("convert tb: ERROR header of buffer %0d is %08x %08x %08x %08x, not %08x %08x %08x %08x",
                     buffer, header_memory[buffer][0], header_memory[buffer][1], header_memory[buffer][2],
                     header_memory[buffer][3], word0, word1, word2, word3);
            errors++;
        end
        for (int k = 4; k < 8; k++)
            if (header_memory[buffer][k] != 32'd0) begin
                $display("convert tb: ERROR header of buffer %0d word %0d is %08x", buffer, k,
                         header_memory[buffer][k]);
                errors++;
            end
    endtask

    task automatic publish(input int frame);
        @(posedge clk);
        raw_publish        <= 1'b1;
        raw_publish_slot   <= 7'(RAW_SLOT);
        raw_publish_frame  <= 16'(frame);
        raw_publish_config <= 1'b1;
        @(posedge clk);
        raw_publish <= 1'b0;
    endtask

    // Wait for a publish count, or give up after a limit
    task automatic wait_publish(input int count, input int limit, output int cycles);
        int start;
        start = cycle;
        while (int'(overlay_publish_count) < count && cycle - start < limit)
            @(posedge clk);
        cycles = cycle - start;
    endtask

    // Lose the SDRAM ports once while a chosen row is written
    initial begin
        sdram_lost = 1'b0;
        if ($value$plusargs("lose_row=%d", lose_row)) begin
            wait (dut.writer == dut.WRITER_ROW_DATA && int'(dut.row) == lose_row);
            repeat (20) @(posedge clk);
            $display("convert tb: SDRAM ports lost at row %0d", lose_row);
            sdram_lost = 1'b1;
            repeat (200) @(posedge clk);
            sdram_lost = 1'b0;
        end
    end

    // Reset the core and check that nothing is written until the next publish
    task automatic reset_core(input int wait_cycles);
        int written;
        rst = 1'b1;
        repeat (10) @(posedge clk);
        rst = 1'b0;
        written = words_written;
        repeat (wait_cycles) @(posedge clk);
        if (words_written != written) begin
            $display("convert tb: ERROR %0d words written after the core reset without a publish",
                     words_written - written);
            errors++;
        end else begin
            $display("convert tb: nothing written in %0d cycles after the core reset", wait_cycles);
        end
    endtask

    initial begin
        int cycles;
        int buffer;
        int sequence_number;
        errors = 0;
        words_written = 0;
        for (int b = 0; b < 3; b++) header_writes[b] = 0;
        if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = ".";
        if (!$value$plusargs("lines=%d", lines)) lines = 192;
        if (!$value$plusargs("first=%d", first)) first = 32;
        if (!$value$plusargs("pitch=%d", pitch)) pitch = 8192;
        if (!$value$plusargs("refuse=%d", refuse)) refuse = 0;
        if (!$value$plusargs("republish=%d", republish)) republish = 0;
        if (!$value$plusargs("core_reset=%d", core_reset)) core_reset = 0;
        if (!$value$plusargs("drop_valid=%d", drop_valid)) drop_valid = 0;
        $readmemh({case_dir, "/rays.hex"}, table_memory);
        $readmemh({case_dir, "/raw.hex"}, raw_memory);
        if (!refuse) $readmemh({case_dir, "/overlay.hex"}, expected);

        pa_first     = '{8'(first), 8'd0};
        pa_pitch     = '{16'(pitch), 16'd0};
        table_lines  = 8'(lines);
        table_valid  = 1'b1;
        raw_publish  = 1'b0;
        rst          = 1'b1;
        board_rst    = 1'b1;
        pixel_rst    = 1'b1;
        repeat (10) @(posedge clk);
        board_rst = 1'b0;
        rst       = 1'b0;
        pixel_rst = 1'b0;

        // Every overlay header is marked bad before the first frame
        repeat (2000) @(posedge clk);
        for (int b = 0; b < 3; b++) begin
            if (header_writes[b] != 1) begin
                $display("convert tb: ERROR buffer %0d header written %0d times after the board reset", b,
                         header_writes[b]);
                errors++;
            end
            expect_header(b, 32'h0000_0302, 0, 0, 0);
        end
        $display("convert tb: headers marked bad after the board reset");

        if (core_reset == 3) begin
            $display("convert tb: core reset before the first publish");
            reset_core(40000);
        end

        if (drop_valid) begin
            // A table write while the rays are copied cancels the frame, and the next one converts
            publish(16'h0122);
            repeat (1500) @(posedge clk);
            $display("convert tb: configuration invalid for 20 cycles while the rays are copied");
            table_valid = 1'b0;
            repeat (20) @(posedge clk);
            table_valid = 1'b1;
            repeat (100) @(posedge clk);
            if (conversions_cancelled != 1 || dut.state != dut.CONVERT_IDLE) begin
                $display("convert tb: ERROR cancelled %0d, converter not idle", conversions_cancelled);
                errors++;
            end
        end

        publish(16'h0123);
        if (republish) begin
            // Publish two newer frames during the conversion, so the middle one is skipped
            repeat (20000) @(posedge clk);
            publish(16'h0124);
            repeat (100) @(posedge clk);
            publish(16'h0125);
        end

        if (refuse) begin
            repeat (30000) @(posedge clk);
            if (overlay_publish_count != 0 || conversions_cancelled != 1) begin
                $display("convert tb: ERROR refused frame: publish count %0d, cancelled %0d",
                         overlay_publish_count, conversions_cancelled);
                errors++;
            end else begin
                $display("convert tb: frame refused and counted as cancelled");
            end
        end else begin
            wait_publish(1, 2000000, cycles);
            if (overlay_publish_count != 1) begin
                $display("convert tb: ERROR no overlay published within %0d cycles", cycles);
                errors++;
            end else begin
                buffer = int'(overlay_buffer);
                $display("convert tb: overlay published in buffer %0d after %0d cycles, %0d window refills",
                         buffer, cycles, refill_count);
                expect_header(buffer, 32'h0000_0301, 32'h0000_0123, 32'h0000_0100, 1);
                compare(buffer);
            end
            if (republish) begin
                wait_publish(2, 2000000, cycles);
                sequence_number = int'(overlay_publish_count);
                buffer = int'(overlay_buffer);
                $display("convert tb: second overlay in buffer %0d, sequence %0d, cancelled %0d", buffer,
                         sequence_number, conversions_cancelled);
                if (sequence_number != 2 || conversions_cancelled != 1) begin
                    $display("convert tb: ERROR expected sequence 2 and one skipped conversion");
                    errors++;
                end
                expect_header(buffer, 32'h0000_0301, 32'h0000_0125, 32'h0000_0100, 2);
                compare(buffer);
            end
        end

        if ((core_reset == 1 || core_reset == 2) && !refuse) begin
            // Reset the core in mid-conversion or while idle, which loses any conversion
            repeat (2 * VSYNC_CYCLES) @(posedge clk);
            if (core_reset == 2) begin
                $display("convert tb: core reset while idle, with buffer %0d held", video_held_overlay);
                reset_core(40000);
            end else begin
                publish(16'h0124);
                repeat (20000) @(posedge clk);
                $display("convert tb: core reset during the conversion of frame 0124");
                reset_core(40000);
            end
            publish(16'h0125);
            wait_publish(2, 2000000, cycles);
            buffer = int'(overlay_buffer);
            $display("convert tb: after the core reset, overlay in buffer %0d with sequence %0d", buffer,
                     overlay_publish_count);
            if (overlay_publish_count != 2 || buffer != 1) begin
                $display("convert tb: ERROR expected sequence 2 in buffer 1, the one after the held buffer 0");
                errors++;
            end
            expect_header(buffer, 32'h0000_0301, 32'h0000_0125, 32'h0000_0100, 2);
            compare(buffer);
        end

        if (errors == 0) $display("convert tb: PASS");
        else $display("convert tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
