// Line FIFO storage in four block RAMs

module link_line_ram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [65:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [65:0] read_data
);

  // Yosys maps this onto four DP16KD in 1024 x 18 mode, 1024 x 72 in all.
  logic [65:0] storage [1024];

  always_ff @(posedge write_clock) begin
    if (write_enable) storage[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    if (read_enable) read_data <= storage[read_address];
  end

endmodule
