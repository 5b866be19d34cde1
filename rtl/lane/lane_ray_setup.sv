// Ray setup arithmetic

module lane_ray_setup
  import lane_pkg::*;
(
    input  logic                             clk,

    input  logic [71:0]                      ray,
    input  logic signed [15:0]               cosine,
    input  logic signed [15:0]               sine,
    input  logic [15:0]                      pitch,
    input  logic [8:0]                       edge_x,
    input  setup_step_t                      step,

    output logic                             tilt_ok,
    output logic signed [DISTANCE_WIDTH-1:0] d_origin,
    output logic signed [DISTANCE_WIDTH-1:0] d_edge,
    output logic signed [DEPTH_WIDTH-1:0]    r_edge,
    output logic [17:0]                      dx,
    output logic [21:0]                      rx,
    output logic [2:0][19:0]                 row_step_d,
    output logic [2:0][22:0]                 row_step_r
);

  // Split the ray: ox 20, oz 20, ex 16, ez 16
  logic signed [19:0] origin_x;
  logic signed [19:0] origin_z;
  logic signed [15:0] direction_x;
  logic signed [15:0] direction_z;

  assign origin_x    = ray[71:52];
  assign origin_z    = ray[51:32];
  assign direction_x = ray[31:16];
  assign direction_z = ray[15:0];

  logic [15:0] ex_rotated;
  logic [15:0] ez_rotated;
  logic [21:0] rz;

  // Select operands
  // Wide factors are split into a 17-bit unsigned low part and a signed
  // high part so that every partial product fits one 18 x 18 multiplier.
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  accumulate_t        product_accumulate;
  shift_t             product_shift;
  finish_t            product_finish;

  always_ff @(posedge clk) begin
    unique case (step.operand_a)
      A_EX:      operand_a <= 18'(direction_x);
      A_EZ:      operand_a <= 18'(direction_z);
      A_PITCH:   operand_a <= {2'b00, pitch};
      A_OX_LOW:  operand_a <= {1'b0, origin_x[16:0]};
      A_OX_HIGH: operand_a <= 18'($signed(origin_x[19:17]));
      A_OZ_LOW:  operand_a <= {1'b0, origin_z[16:0]};
      A_OZ_HIGH: operand_a <= 18'($signed(origin_z[19:17]));
      A_ONE:     operand_a <= 18'sd1;
      A_TWO:     operand_a <= 18'sd2;
      A_FOUR:    operand_a <= 18'sd4;
      A_EDGE:    operand_a <= {1'b0, edge_x, 8'h00};
      default:   operand_a <= '0;
    endcase

    unique case (step.operand_b)
      B_COS:        operand_b <= 18'(cosine);
      B_SIN:        operand_b <= 18'(sine);
      B_EX_ROTATED: operand_b <= 18'($signed(ex_rotated));
      B_EZ_ROTATED: operand_b <= 18'($signed(ez_rotated));
      B_RX_LOW:     operand_b <= {1'b0, rx[16:0]};
      B_RX_HIGH:    operand_b <= 18'($signed(rx[21:17]));
      B_RZ_LOW:     operand_b <= {1'b0, rz[16:0]};
      B_RZ_HIGH:    operand_b <= 18'($signed(rz[21:17]));
      default:      operand_b <= '0;
    endcase

    product_accumulate <= step.accumulate;
    product_shift      <= step.shift;
    product_finish     <= step.finish;
  end

  // Multiply
  logic signed [35:0] product;
  accumulate_t        sum_accumulate;
  shift_t             sum_shift;
  finish_t            sum_finish;

  always_ff @(posedge clk) begin
    product        <= operand_a * operand_b;
    sum_accumulate <= product_accumulate;
    sum_shift      <= product_shift;
    sum_finish     <= product_finish;
  end

  // Accumulate on one carry chain
  // The sum is kept modulo 2^44; only the final value of a group must fit.
  logic signed [43:0] shifted;
  logic signed [43:0] accumulator;
  logic signed [43:0] addend;
  logic signed [43:0] base;
  logic               negate;
  finish_t            result_finish;

  always_comb begin
    unique case (sum_shift)
      SHIFT_17: shifted = 44'(product) <<< 17;
      SHIFT_34: shifted = 44'(product) <<< 34;
      default:  shifted = 44'(product);
    endcase
    negate = (sum_accumulate == ACC_SUB) || (sum_accumulate == ACC_LOAD_NEGATIVE);
    base   = (sum_accumulate == ACC_ADD || sum_accumulate == ACC_SUB) ? accumulator : 44'sd0;
    addend = negate ? ~shifted : shifted;
  end

  always_ff @(posedge clk) begin
    if (sum_accumulate != ACC_HOLD) accumulator <= base + addend + 44'(negate);
    result_finish <= sum_finish;
  end

  // Round and store
  // D0 and R0 are accumulated negated and rounded with 31 and 127, which
  // equals the negated round-half-up of their definitions.
  logic signed [43:0] rounding;
  logic signed [43:0] rounded;
  logic [18:0]        rotation;
  logic               rotation_fits;
  logic               ex_fits;
  logic               ez_fits;
  logic               tilt_minus_ok;
  logic               tilt_plus_ok;

  always_comb begin
    unique case (result_finish)
      FINISH_EX, FINISH_EZ:           rounding = 44'sd8192;
      FINISH_RX, FINISH_RZ:           rounding = 44'sd512;
      FINISH_D_ORIGIN, FINISH_D_EDGE: rounding = 44'sd31;
      FINISH_R_EDGE:                  rounding = 44'sd127;
      default:                        rounding = '0;
    endcase
    rounded       = accumulator + rounding;
    rotation      = 19'(rounded >>> 14);
    rotation_fits = (rotation[18:15] == {4{rotation[15]}});
  end

  always_ff @(posedge clk) begin
    unique case (result_finish)
      FINISH_EX: begin
        ex_rotated <= rotation[15:0];
        ex_fits    <= rotation_fits;
      end
      FINISH_EZ: begin
        ez_rotated <= rotation[15:0];
        ez_fits    <= rotation_fits;
      end
      FINISH_RX:         rx            <= 22'(rounded >>> 10);
      FINISH_RZ:         rz            <= 22'(rounded >>> 10);
      FINISH_D_ORIGIN:   d_origin      <= DISTANCE_WIDTH'(rounded >>> 6);
      FINISH_D_EDGE:     d_edge        <= DISTANCE_WIDTH'(rounded >>> 6);
      FINISH_R_EDGE:     r_edge        <= DEPTH_WIDTH'(rounded >>> 8);
      FINISH_KD_BACK:    row_step_d[0] <= 20'(rounded);
      FINISH_KD_STAY:    row_step_d[1] <= 20'(rounded);
      FINISH_KD_AHEAD:   row_step_d[2] <= 20'(rounded);
      FINISH_KR_BACK:    row_step_r[0] <= 23'(rounded);
      FINISH_KR_AHEAD:   row_step_r[2] <= 23'(rounded);
      FINISH_TILT_MINUS: tilt_minus_ok <= !rounded[43];
      FINISH_TILT_PLUS:  tilt_plus_ok  <= !rounded[43];
      default: ;
    endcase
  end

  assign row_step_r[1] = 23'($signed(rz));
  assign dx            = {ez_rotated, 2'b00};

  // A rotation that does not fit s1.14 fails the tilt check as well.
  assign tilt_ok = ex_fits && ez_fits && tilt_minus_ok && tilt_plus_ok;

endmodule
