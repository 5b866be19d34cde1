// Lane constants

package lane_pkg;

  // Widths of d and r within the geometry limits
  localparam int DISTANCE_WIDTH = 28;
  localparam int DEPTH_WIDTH    = 32;

  // Grid and line limits
  localparam logic [8:0] LAST_COLUMN = 9'd383;
  localparam logic [8:0] LAST_ROW    = 9'd319;
  localparam int         LAST_PAIR   = 638;

  // Line store slots start every 160 words
  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1:    return 9'd160;
      2'd2:    return 9'd320;
      default: return 9'd0;
    endcase
  endfunction

  // Setup multiplier steps
  typedef enum logic [3:0] {
    A_ZERO, A_EX, A_EZ, A_PITCH, A_OX_LOW, A_OX_HIGH, A_OZ_LOW, A_OZ_HIGH, A_ONE, A_TWO, A_FOUR, A_EDGE
  } operand_a_t;

  typedef enum logic [2:0] {
    B_COS, B_SIN, B_EX_ROTATED, B_EZ_ROTATED, B_RX_LOW, B_RX_HIGH, B_RZ_LOW, B_RZ_HIGH
  } operand_b_t;

  typedef enum logic [2:0] {
    ACC_HOLD, ACC_LOAD, ACC_ADD, ACC_SUB, ACC_LOAD_NEGATIVE
  } accumulate_t;

  typedef enum logic [1:0] {
    SHIFT_0, SHIFT_17, SHIFT_34
  } shift_t;

  typedef enum logic [3:0] {
    FINISH_NONE, FINISH_EX, FINISH_EZ, FINISH_RX, FINISH_RZ, FINISH_D_ORIGIN, FINISH_D_EDGE,
    FINISH_R_EDGE, FINISH_KD_BACK, FINISH_KD_STAY, FINISH_KD_AHEAD, FINISH_KR_BACK, FINISH_KR_AHEAD,
    FINISH_TILT_MINUS, FINISH_TILT_PLUS
  } finish_t;

  typedef struct packed {
    operand_a_t  operand_a;
    operand_b_t  operand_b;
    accumulate_t accumulate;
    shift_t      shift;
    finish_t     finish;
  } setup_step_t;

endpackage
