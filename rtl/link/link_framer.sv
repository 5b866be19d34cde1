// Line framing and CRC check

module link_framer
  import link_pkg::*;
(
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic             column_valid,
  input  logic [63:0]      column_data,
  input  logic [LANES-1:0] column_start,
  input  logic [LANES-1:0] column_end,
  input  logic [LANES-1:0] column_stop,
  input  logic [LANES-1:0] column_clean,
  input  logic [LANES-1:0] column_error,
  input  logic             line_abort,
  input  logic             skew_error,
  input  logic             fifo_room,
  input  logic             fifo_open,
  output logic             line_open,
  output logic             word_write,
  output logic [65:0]      word_data,
  output logic             line_commit,
  output logic             line_discard,
  output logic             committed,
  output logic             dropped,
  output logic             crc_failed,
  output logic             code_failed,
  output logic             overflowed
);

  // column classes
  logic is_start;
  logic is_end;
  logic is_clean;
  logic is_stop;

  assign is_start = column_start == '1;
  assign is_end = column_end == '1;
  assign is_clean = column_clean == '1;
  assign is_stop = column_stop != '0;

  // line state
  logic        in_line;
  logic [6:0]  index;
  logic        accepted;
  logic        bad;
  logic        code_seen;
  logic        crc_match;
  logic        crc_high;
  logic [31:0] crc;
  logic [7:0]  drop_count;
  logic        drop_now;
  logic        commit_now;
  logic        word_column;
  logic        header_column;
  logic        crc_column;
  logic        end_column;
  logic        crc_low;
  logic        crc_step;
  logic [31:0] crc_data;
  logic        crc_check;
  logic        crc_clean;
  logic [31:0] crc_received;

  // Columns arrive at most every other cycle. Each half of a column is registered before it
  // enters the CRC, the lower half with the column and the upper half from the word register
  // a cycle later, so the CRC network starts from flops.
  assign crc_low = column_valid && !is_start && in_line && word_column;

  // commit or drop

  always_comb begin
    drop_now = 1'b0;
    commit_now = 1'b0;
    if (column_valid) begin
      if (is_start) begin
        drop_now = in_line;
      end else if (in_line) begin
        if (end_column) begin
          commit_now = is_end && !bad && crc_match && accepted && fifo_open;
          drop_now = !commit_now;
        end else begin
          drop_now = is_stop;
        end
      end
    end
    if (line_abort && in_line) drop_now = 1'b1;
    if (skew_error) drop_now = 1'b1;
  end

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      in_line <= 1'b0;
      index <= '0;
      word_column <= 1'b0;
      header_column <= 1'b0;
      crc_column <= 1'b0;
      end_column <= 1'b0;
      accepted <= 1'b0;
      bad <= 1'b0;
      code_seen <= 1'b0;
      crc_match <= 1'b0;
      crc_high <= 1'b0;
      crc_step <= 1'b0;
      crc_data <= '0;
      crc_check <= 1'b0;
      crc_clean <= 1'b0;
      crc_received <= '0;
      crc <= '1;
      drop_count <= '0;
      line_open <= 1'b0;
      word_write <= 1'b0;
      word_data <= '0;
      line_commit <= 1'b0;
      line_discard <= 1'b0;
      committed <= 1'b0;
      dropped <= 1'b0;
      crc_failed <= 1'b0;
      code_failed <= 1'b0;
      overflowed <= 1'b0;
    end else begin
      // events
      line_open <= 1'b0;
      word_write <= 1'b0;
      line_commit <= commit_now;
      line_discard <= drop_now;
      committed <= commit_now;
      dropped <= drop_now;
      crc_failed <= 1'b0;
      overflowed <= 1'b0;
      code_failed <= drop_now && in_line && (code_seen || (column_valid && column_error != '0));

      // CRC, one half column a cycle
      crc_high <= crc_low;
      crc_step <= crc_low || crc_high;
      crc_data <= crc_high ? word_data[63:32] : column_data[31:0];
      if (crc_step) crc <= crc32_update(crc, crc_data);

      // compare a cycle after the CRC column, once the last half is in
      crc_check <= 1'b0;
      if (crc_check) crc_match <= crc_clean && crc_received == ~crc;

      // Count drops since the last committed line, saturating. The count follows the
      // registered events, which is early enough for the header of the next line.
      if (committed) drop_count <= '0;
      else if (dropped && drop_count != 8'hFF) drop_count <= drop_count + 1'b1;

      // line state
      if (column_valid && is_start) begin
        in_line <= 1'b1;
        index <= 7'd1;
        word_column <= 1'b1;
        header_column <= 1'b0;
        crc_column <= 1'b0;
        end_column <= 1'b0;
        accepted <= fifo_room;
        bad <= 1'b0;
        code_seen <= 1'b0;
        crc_match <= 1'b0;
        crc <= '1;
        line_open <= 1'b1;
        overflowed <= !fifo_room;
      end else if (column_valid && in_line) begin
        index <= index + 1'b1;
        word_column <= index < 7'(LINE_WORDS);
        header_column <= index == 7'd1;
        crc_column <= index == 7'(COLUMN_CRC - 1);
        end_column <= index == 7'(COLUMN_END - 1);
        if (!is_clean) bad <= 1'b1;
        if (column_error != '0) code_seen <= 1'b1;

        if (word_column) begin
          // header word 1 byte 1 carries the drop count
          word_write <= accepted;
          word_data[63:0] <= column_data;
          if (header_column) word_data[15:8] <= drop_count;
          word_data[64] <= index == 7'd1;
          word_data[65] <= index == 7'(LINE_WORDS);
        end

        if (crc_column) begin
          crc_check <= 1'b1;
          crc_clean <= is_clean;
          crc_received <= column_data[31:0];
        end

        if (end_column) begin
          in_line <= 1'b0;
          crc_failed <= is_end && !bad && !crc_match;
        end else if (is_stop) begin
          in_line <= 1'b0;
        end
      end

      if (line_abort) in_line <= 1'b0;
    end
  end

endmodule
