// 8b/10b symbol decoder

module link_decoder
  import link_pkg::*;
(
  input  logic [9:0] code,
  input  logic       restart,
  input  logic       running,
  output symbol_t    symbol,
  output logic       leaving
);

  // Sub-block classes. A plus block carries two more ones than zeros and is only legal at
  // negative running disparity, and a minus block the other way round. The blocks 111000,
  // 000111, 1100 and 0011 are balanced but still tied to one disparity.
  typedef struct packed {
    logic       valid;
    logic [4:0] value;
    logic       plus;
    logic       minus;
    logic       negative_only;
    logic       positive_only;
    logic       alternate_low;
    logic       alternate_high;
    logic       alternate_control;
  } six_t;

  typedef struct packed {
    logic plus;
    logic minus;
    logic negative_only;
    logic positive_only;
  } four_t;

  // 5b/6b table, abcdei with a first
  function automatic six_t decode_six(logic [5:0] six);
    case (six)
      6'b100111: return '{1'b1, 5'd0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b011000: return '{1'b1, 5'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b011101: return '{1'b1, 5'd1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b100010: return '{1'b1, 5'd1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b101101: return '{1'b1, 5'd2, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b010010: return '{1'b1, 5'd2, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b110001: return '{1'b1, 5'd3, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b110101: return '{1'b1, 5'd4, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b001010: return '{1'b1, 5'd4, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b101001: return '{1'b1, 5'd5, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b011001: return '{1'b1, 5'd6, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b111000: return '{1'b1, 5'd7, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b000111: return '{1'b1, 5'd7, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
      6'b111001: return '{1'b1, 5'd8, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b000110: return '{1'b1, 5'd8, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b100101: return '{1'b1, 5'd9, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b010101: return '{1'b1, 5'd10, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b110100: return '{1'b1, 5'd11, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b001101: return '{1'b1, 5'd12, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b101100: return '{1'b1, 5'd13, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b011100: return '{1'b1, 5'd14, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      6'b010111: return '{1'b1, 5'd15, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b101000: return '{1'b1, 5'd15, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b011011: return '{1'b1, 5'd16, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b100100: return '{1'b1, 5'd16, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b100011: return '{1'b1, 5'd17, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      6'b010011: return '{1'b1, 5'd18, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      6'b110010: return '{1'b1, 5'd19, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b001011: return '{1'b1, 5'd20, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      6'b101010: return '{1'b1, 5'd21, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b011010: return '{1'b1, 5'd22, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b111010: return '{1'b1, 5'd23, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b000101: return '{1'b1, 5'd23, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b110011: return '{1'b1, 5'd24, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b001100: return '{1'b1, 5'd24, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b100110: return '{1'b1, 5'd25, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b010110: return '{1'b1, 5'd26, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b110110: return '{1'b1, 5'd27, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b001001: return '{1'b1, 5'd27, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b001110: return '{1'b1, 5'd28, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b101110: return '{1'b1, 5'd29, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b010001: return '{1'b1, 5'd29, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b011110: return '{1'b1, 5'd30, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b100001: return '{1'b1, 5'd30, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      6'b101011: return '{1'b1, 5'd31, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b010100: return '{1'b1, 5'd31, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b001111: return '{1'b1, 5'd28, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      6'b110000: return '{1'b1, 5'd28, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      default:   return '{1'b0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  // 3b/4b table, fghj with f first, returns HGF
  function automatic logic [2:0] value_four(logic [3:0] four);
    case (four)
      4'b1011, 4'b0100:                   return 3'd0;
      4'b1001:                            return 3'd1;
      4'b0101:                            return 3'd2;
      4'b1100, 4'b0011:                   return 3'd3;
      4'b1101, 4'b0010:                   return 3'd4;
      4'b1010:                            return 3'd5;
      4'b0110:                            return 3'd6;
      default:                            return 3'd7;
    endcase
  endfunction

  function automatic four_t class_four(logic [3:0] four);
    case (four)
      4'b1011, 4'b1101, 4'b1110, 4'b0111: return '{1'b1, 1'b0, 1'b0, 1'b0};
      4'b0100, 4'b0010, 4'b0001, 4'b1000: return '{1'b0, 1'b1, 1'b0, 1'b0};
      4'b1100:                            return '{1'b0, 1'b0, 1'b1, 1'b0};
      4'b0011:                            return '{1'b0, 1'b0, 1'b0, 1'b1};
      default:                            return '{1'b0, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  logic [5:0] six;
  logic [3:0] four;
  six_t       six_code;
  four_t      four_code;
  logic       special;
  logic [2:0] four_value;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};
  assign six_code = decode_six(six);
  assign four_code = class_four(four);

  // K28.y after 110000 carries its 4b block inverted, so decode the inverse for the value.
  assign special = six == 6'b001111 || six == 6'b110000;
  assign four_value = value_four((special && !six[0]) ? ~four : four);

  // forms of y = 7
  logic alternate;
  logic primary;
  logic alternate_low;
  logic alternate_high;
  logic alternate_control;
  logic invalid;

  assign alternate = four == 4'b0111 || four == 4'b1000;
  assign primary = four == 4'b1110 || four == 4'b0001;
  assign alternate_low = six_code.alternate_low;
  assign alternate_high = six_code.alternate_high;
  assign alternate_control = alternate && six_code.alternate_control;

  // Only the forms of y = 7 need more than the two tables. K28.7 takes the alternate form,
  // and the alternate form of data is legal for six values of x alone.
  assign invalid = !six_code.valid || four == 4'b0000 || four == 4'b1111
                || (special && primary)
                || (!special && alternate && !alternate_control
                    && !(alternate_low && four == 4'b0111) && !(alternate_high && four == 4'b1000))
                || (primary && ((alternate_low && four == 4'b1110) || (alternate_high && four == 4'b0001)));

  // Running disparity, 1 for positive. On restart the entry disparity is taken from the code
  // itself, because the idle symbols before a start character are dropped without decoding.
  logic entry;
  logic middle;
  logic wrong;

  always_comb begin
    entry = running;
    if (restart && six_code.plus) entry = 1'b0;
    if (restart && six_code.minus) entry = 1'b1;

    middle = six_code.plus ? 1'b1 : six_code.minus ? 1'b0 : entry;
    leaving = four_code.plus ? 1'b1 : four_code.minus ? 1'b0 : middle;

    wrong = ((six_code.plus || six_code.negative_only) && entry)
         || ((six_code.minus || six_code.positive_only) && !entry)
         || ((four_code.plus || four_code.negative_only) && middle)
         || ((four_code.minus || four_code.positive_only) && !middle);
  end

  assign symbol.control = special || alternate_control;
  assign symbol.data = {four_value, six_code.value};
  assign symbol.error = invalid || wrong;

endmodule
