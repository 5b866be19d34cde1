// Fraction divider

module lane_divider #(
    parameter int WIDTH = 16,
    parameter int BITS  = 8
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] numerator,
    input  logic [WIDTH-1:0] denominator,
    output logic [BITS-1:0]  quotient
);

  // Non-restoring division, one quotient bit per stage, most significant first
  // The numerator must be below the denominator. A negative partial remainder
  // adds the divisor back on the next stage, and each quotient bit is the sign
  // of its new remainder, which gives the restoring quotient without a final
  // correction.
  localparam int R = WIDTH + 2;

  for (genvar k = 0; k < BITS; k++) begin : g_stage
    logic [R-1:0]     remainder_in;
    logic [WIDTH-1:0] divisor_in;
    logic [BITS-1:0]  bits_in;
    logic [BITS-1:0]  bits_out;
    logic             unused_top;
    logic             subtract;
    logic [R-1:0]     doubled;
    logic [R-1:0]     next;

    if (k == 0) begin : g_input
      assign remainder_in = R'(numerator);
      assign divisor_in   = denominator;
      assign bits_in      = '0;
    end else begin : g_chain
      assign remainder_in = g_stage[k-1].g_carry.remainder_out;
      assign divisor_in   = g_stage[k-1].g_carry.divisor_out;
      assign bits_in      = g_stage[k-1].bits_out;
    end

    // Add or subtract on one carry chain
    assign subtract = !remainder_in[R-1];
    assign doubled  = {remainder_in[R-2:0], 1'b0};
    assign next     = doubled + (R'(divisor_in) ^ {R{subtract}}) + R'(subtract);

    assign unused_top = bits_in[BITS-1];

    always_ff @(posedge clk) begin
      bits_out <= {bits_in[BITS-2:0], !next[R-1]};
    end

    if (k < BITS - 1) begin : g_carry
      logic [R-1:0]     remainder_out;
      logic [WIDTH-1:0] divisor_out;

      always_ff @(posedge clk) begin
        remainder_out <= next;
        divisor_out   <= divisor_in;
      end
    end
  end

  assign quotient = g_stage[BITS-1].bits_out;

endmodule
