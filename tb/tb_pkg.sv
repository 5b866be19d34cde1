// Testbench common definitions

package tb_pkg;

  // SDRAM memory map
  localparam int unsigned CINE_SLOTS = 481;
  localparam int unsigned CINE_SLOT_BYTES = 122880;
  localparam int unsigned RAW_BASE = 59105280;
  localparam int unsigned RAW_SLOT_BYTES = 81920;
  localparam int unsigned HEADER_BASE = 66682880;
  localparam int unsigned HEADER_BYTES = 32768;
  localparam int unsigned FIRST_RAW_HEADER = 481;
  localparam int unsigned FIRST_OVERLAY_HEADER = 569;
  localparam int unsigned OVERLAY_BASE = 66314240;
  localparam int unsigned OVERLAY_BUFFERS = 3;

  // Grid and line sizes
  localparam int unsigned GRID_COLUMNS = 384;
  localparam int unsigned LINE_SAMPLES = 640;
  localparam int unsigned LINE_COLUMNS = 85;

  // End of the last line sent of every B-mode set, for the frame-in-memory limit.
  // Indexed by the 16-bit set number, and zero until the set's last line is sent,
  // because Icarus has no associative arrays.
  localparam real FRAME_IN_MEMORY_LIMIT_PS = 1.0e9;
  localparam int SET_NUMBERS = 65536;
  realtime set_last_line_end [SET_NUMBERS];

  // Port waits count from the first line on, after the header sweep that follows a board reset
  bit measure_waits;

  // Controller efficiency is also measured from the first line to the end of the stimulus
  bit measure_window;
  int ending_sets [$];

  // Error log shared by every model
  localparam int ERROR_LIMIT = 50;
  int error_count;
  string first_error;
  bit abort_requested;

  function automatic string stamp(realtime now);
    return $sformatf("%11.3f us", now / 1.0e6);
  endfunction

  function automatic void report_note(realtime now, string source, string message);
    $display("%s  %s: %s", stamp(now), source, message);
  endfunction

  function automatic void report_error(realtime now, string source, string message);
    error_count++;
    if (error_count == 1) first_error = {source, ": ", message};
    if (error_count <= ERROR_LIMIT) $display("%s  %s: ERROR %s", stamp(now), source, message);
    if (error_count == ERROR_LIMIT) abort_requested = 1;
  endfunction

  // Slow frequency wander, a triangle between -1 and +1
  function automatic real triangle(realtime now, real period, real phase);
    real position;
    position = now / period + phase;
    position = position - $floor(position);
    return (position < 0.5) ? (4.0 * position - 1.0) : (3.0 - 4.0 * position);
  endfunction

  // Link control symbols
  localparam bit [7:0] K28_0 = 8'h1C;
  localparam bit [7:0] K28_5 = 8'hBC;
  localparam bit [7:0] K27_7 = 8'hFB;
  localparam bit [7:0] K29_7 = 8'hFD;

  // Advance a xorshift32 generator
  function automatic int unsigned random_next(int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h9E3779B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Map a generator state to [0, 1)
  function automatic real random_unit(int unsigned state);
    return real'(state) / 4294967296.0;
  endfunction

  // Derive a stream seed from the run seed and a stream number
  function automatic int unsigned random_seed(int unsigned run_seed, int unsigned stream);
    int unsigned x;
    x = run_seed * 32'h85EBCA6B + stream * 32'hC2B2AE35 + 32'h27D4EB2F;
    repeat (4) x = random_next(x);
    return x;
  endfunction

  // 5b/6b sub-block for running disparity minus, abcdei with a in bit 5
  function automatic bit [5:0] code_5b6b(bit [4:0] value);
    case (value)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b sub-block for running disparity minus, fghj with f in bit 3
  function automatic bit [3:0] code_3b4b(bit [2:0] value, bit alternate_seven);
    case (value)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate_seven ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones_count(bit [9:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) count += bits[i];
    return count;
  endfunction

  // Encode one byte to a 10-bit symbol, abcdei fghj with a in bit 9.
  // Running disparity is 0 for minus and 1 for plus. Returns 0 for a
  // control byte that is not one of the twelve valid K codes.
  function automatic bit [10:0] encode_8b10b(bit [7:0] value, bit control, bit disparity);
    bit [5:0] six;
    bit [3:0] four;
    bit six_unbalanced;
    bit four_unbalanced;
    bit after_six;
    bit alternate_seven;
    bit [9:0] symbol;

    // Control symbols
    if (control) begin
      case (value)
        8'h1C: symbol = 10'b0011110100;
        8'h3C: symbol = 10'b0011111001;
        8'h5C: symbol = 10'b0011110101;
        8'h7C: symbol = 10'b0011110011;
        8'h9C: symbol = 10'b0011110010;
        8'hBC: symbol = 10'b0011111010;
        8'hDC: symbol = 10'b0011110110;
        8'hFC: symbol = 10'b0011111000;
        8'hF7: symbol = 10'b1110101000;
        8'hFB: symbol = 10'b1101101000;
        8'hFD: symbol = 10'b1011101000;
        8'hFE: symbol = 10'b0111101000;
        default: return 11'd0;
      endcase
      if (disparity) symbol = ~symbol;
      return {(ones_count(symbol) == 5) ? disparity : ~disparity, symbol};
    end

    // 5b/6b step
    six = code_5b6b(value[4:0]);
    six_unbalanced = (six == 6'b111000) ? 1'b1 : (ones_count({4'b0, six}) != 3);
    if (disparity && six_unbalanced) six = ~six;
    after_six = (ones_count({4'b0, six}) == 3) ? disparity : ~disparity;

    // 3b/4b step
    alternate_seven = after_six ? (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14)
                                : (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20);
    four = code_3b4b(value[7:5], alternate_seven);
    four_unbalanced = (four == 4'b1100) ? 1'b1 : (ones_count({6'b0, four}) != 2);
    if (after_six && four_unbalanced) four = ~four;

    symbol = {six, four};
    return {(ones_count({6'b0, four}) == 2) ? after_six : ~after_six, symbol};
  endfunction

  // Pick a code error for the current disparity. The symbol is balanced, so
  // the receiver's running disparity stays in step with the encoder, and no
  // comma forms inside it or across its edges with any valid neighbour.
  function automatic bit [9:0] invalid_symbol(bit disparity);
    return disparity ? 10'b1100001110 : 10'b0011110001;
  endfunction

  // CRC-32, IEEE 802.3, reflected
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // Any X or Z bit; this form also works on concatenations of nets in Icarus
  function automatic bit has_unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count the words of a line; $sscanf cannot tell a missing optional field in every simulator
  function automatic int word_count(string text);
    int count;
    bit in_word;
    count = 0;
    in_word = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        in_word = 0;
      end else if (!in_word) begin
        in_word = 1;
        count++;
      end
    end
    return count;
  endfunction

  // Parse one hexadecimal digit, -1 if not one
  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

endpackage
