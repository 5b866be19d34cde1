// Link receiver definitions

package link_pkg;

  localparam int LANES = 8;
  localparam int TAP_BITS = 7;

  // line format
  localparam int LINE_WORDS = 82;
  localparam int COLUMN_CRC = 83;
  localparam int COLUMN_END = 84;

  // control characters
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // Bit 0 of a 10-bit code is bit a, the first bit on the wire.
  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;
  localparam logic [9:0] K27_7_NEGATIVE = 10'h05B;
  localparam logic [9:0] K27_7_POSITIVE = 10'h3A4;
  localparam logic [9:0] K29_7_NEGATIVE = 10'h05D;

  typedef struct packed {
    logic       control;
    logic [7:0] data;
    logic       error;
  } symbol_t;

  // CRC-32 of IEEE 802.3, reflected, four bytes with byte 0 first
  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 32; i++) begin
      next = (next >> 1) ^ (32'hEDB88320 & {32{next[0] ^ data[i]}});
    end
    return next;
  endfunction

  function automatic logic [10:0] gray_encode(logic [10:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [10:0] gray_decode(logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int i = 9; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

endpackage
