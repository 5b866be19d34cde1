// Line FIFO with commit and rollback

module link_line_fifo
  import link_pkg::*;
(
  // write side
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic        line_open,
  input  logic        word_write,
  input  logic [65:0] word_data,
  input  logic        line_commit,
  input  logic        line_discard,
  output logic        room_for_line,
  output logic        room_for_two_lines,
  output logic        open,
  input  logic        clear_peak,
  output logic [10:0] peak_fill,

  // read side
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        line_valid,
  input  logic        line_ready,
  output logic [63:0] line_data,
  output logic        line_first,
  output logic        line_last
);

  localparam int DEPTH = 1024;

  // Hold both sides in reset while either domain is in reset.
  logic [1:0] write_reset_sync;
  logic [1:0] read_reset_sync;
  logic       either_reset;
  logic       write_reset;
  logic       read_reset;

  assign either_reset = link_rst | core_rst;

  always_ff @(posedge link_clk or posedge either_reset) begin
    if (either_reset) write_reset_sync <= 2'b11;
    else write_reset_sync <= {write_reset_sync[0], 1'b0};
  end

  always_ff @(posedge core_clk or posedge either_reset) begin
    if (either_reset) read_reset_sync <= 2'b11;
    else read_reset_sync <= {read_reset_sync[0], 1'b0};
  end

  assign write_reset = write_reset_sync[1];
  assign read_reset = read_reset_sync[1];

  // storage
  logic        ram_write;
  logic [9:0]  ram_write_address;
  logic        ram_read;
  logic [9:0]  ram_read_address;
  logic [65:0] ram_read_data;

  link_line_ram ram (
    .write_clock  (link_clk),
    .write_enable (ram_write),
    .write_address(ram_write_address),
    .write_data   (word_data),
    .read_clock   (core_clk),
    .read_enable  (ram_read),
    .read_address (ram_read_address),
    .read_data    (ram_read_data)
  );

  // write pointers
  logic [10:0] read_gray;
  logic [10:0] write_pointer;
  logic [10:0] commit_pointer;
  logic [10:0] publish_pointer;
  logic [10:0] publish_gray;
  logic [10:0] read_gray_meta;
  logic [10:0] read_gray_sync;
  logic [10:0] read_pointer_seen;
  logic [10:0] used;
  logic [10:0] publish_next;

  assign ram_write = word_write && open;
  assign ram_write_address = write_pointer[9:0];
  assign used = write_pointer - read_pointer_seen;

  // The committed pointer jumps by a whole line, so the published copy steps by one word a
  // cycle to keep its Gray code changing one bit at a time.
  assign publish_next = publish_pointer + 11'(publish_pointer != commit_pointer);

  always_ff @(posedge link_clk or posedge write_reset) begin
    if (write_reset) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
      read_pointer_seen <= '0;
      write_pointer <= '0;
      commit_pointer <= '0;
      publish_pointer <= '0;
      publish_gray <= '0;
      open <= 1'b0;
      room_for_line <= 1'b0;
      room_for_two_lines <= 1'b0;
      peak_fill <= '0;
    end else begin
      // synchronize the read pointer
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      read_pointer_seen <= gray_decode(read_gray_sync);

      // Open a line only with room for all of it, and roll back a line that is not committed.
      // A reset while a line is open closes it, so its commit is refused.
      if (line_open) begin
        open <= room_for_line;
        write_pointer <= commit_pointer;
      end else if (line_commit) begin
        if (open) commit_pointer <= write_pointer;
        open <= 1'b0;
      end else if (line_discard) begin
        write_pointer <= commit_pointer;
        open <= 1'b0;
      end else if (ram_write) begin
        write_pointer <= write_pointer + 1'b1;
      end

      // publish and measure the fill
      publish_pointer <= publish_next;
      publish_gray <= gray_encode(publish_next);
      room_for_line <= used <= 11'(DEPTH - LINE_WORDS);
      room_for_two_lines <= used <= 11'(DEPTH - 2 * LINE_WORDS);

      if (clear_peak) peak_fill <= '0;
      else if (used > peak_fill) peak_fill <= used;
    end
  end

  // read pointers
  logic [10:0] read_pointer;
  logic [10:0] write_gray_meta;
  logic [10:0] write_gray_sync;
  logic [10:0] write_pointer_seen;
  logic        available;
  logic        pending;
  logic [1:0]  held;
  logic [1:0]  held_next;
  logic        take;
  logic        fill_slot;
  logic        drain_slot;
  logic [65:0] slot [2];

  assign available = read_pointer != write_pointer_seen;
  assign take = line_valid && line_ready;
  assign held_next = held - 2'(take) + 2'(pending);

  // Fetch only while the word can still land in the two-entry queue. line_ready reaches the
  // RAM enable through this term.
  assign ram_read = available && held_next <= 2'd1;
  assign ram_read_address = read_pointer[9:0];

  always_ff @(posedge core_clk or posedge read_reset) begin
    if (read_reset) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      write_pointer_seen <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      pending <= 1'b0;
      held <= '0;
      fill_slot <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      // synchronize the published write pointer
      write_gray_meta <= publish_gray;
      write_gray_sync <= write_gray_meta;
      write_pointer_seen <= gray_decode(write_gray_sync);

      // fetch into the queue
      if (ram_read) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= gray_encode(read_pointer + 1'b1);
      end

      pending <= ram_read;
      held <= held_next;
      if (pending) fill_slot <= !fill_slot;
      if (take) drain_slot <= !drain_slot;
    end
  end

  // two-entry queue behind the RAM read
  always_ff @(posedge core_clk) begin
    if (pending) slot[fill_slot] <= ram_read_data;
  end

  assign line_valid = held != 2'd0;
  assign line_data = slot[drain_slot][63:0];
  assign line_first = line_valid && slot[drain_slot][64];
  assign line_last = line_valid && slot[drain_slot][65];

endmodule
