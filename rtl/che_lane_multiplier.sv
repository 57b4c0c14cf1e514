// ---------------------------------------------------------------------------
// che_lane_multiplier.sv
// Three-stage Gauss complex multiply by a table twiddle
// ---------------------------------------------------------------------------
module che_lane_multiplier (
  input  logic               clk,
  input  logic signed [17:0] data_re,
  input  logic signed [17:0] data_im,
  input  logic [15:0]        cosine,
  input  logic [15:0]        sine,
  input  logic               swap,
  input  logic [1:0]         rotation,
  input  logic               inverse,
  output logic signed [21:0] product_re,
  output logic signed [21:0] product_im
);

  // Rounding constant of the final shift by 13
  localparam logic signed [36:0] ROUND = 37'sd4096;

  // Twiddle T = (c' -/+ j s') * j^rotation, c' and s' after the octant swap.
  // With a + jb the data: k1 = C (a + b), k2 = a (S - C), k3 = b (C + S),
  // real = k1 - k3, imaginary = k1 + k2. The signs of C and S only pick
  // between cos + sin and cos - sin and set the sign of each product;
  // the signs go into the twiddle operands, so the final sums have none.
  logic negate_c;
  logic same_sign;
  logic negate_1;
  logic negate_2;
  logic negate_3;

  assign negate_c  = rotation[1] ^ (rotation[0] & inverse);
  assign same_sign = inverse ^ rotation[0];
  assign negate_1  = negate_c;
  // The swap turns c' - s' into -(cos - sin)
  assign negate_3  = negate_c ^ (~same_sign & (rotation[0] ^ swap));
  assign negate_2  = same_sign ? (negate_c ^ ~rotation[0] ^ swap) : ~negate_c;

  // Operand signs: k1 by negate_1, -k3 by ~negate_3, k2 by negate_2
  logic               cosine_negate_2;
  logic               sine_negate_2;
  logic               cosine_negate_3;
  logic               sine_negate_3;
  logic [15:0]        factor_1;
  logic signed [16:0] operand_1;
  logic signed [16:0] operand_2;
  logic signed [16:0] operand_3;

  assign cosine_negate_3 = ~negate_3;
  assign sine_negate_3   = ~negate_3 ^ ~same_sign;
  assign cosine_negate_2 = negate_2;
  assign sine_negate_2   = negate_2 ^ same_sign;
  // |C| is c' for even rotations, s' for odd ones
  assign factor_1        = (rotation[0] ^ swap) ? sine : cosine;

  // Magnitudes stay below 2^16: |cos| + |sin| is at most 46,341
  assign operand_1 = 17'($signed({1'b0, factor_1} ^ {17{negate_1}})) + 17'(negate_1);
  assign operand_2 = 17'($signed({1'b0, cosine} ^ {17{cosine_negate_2}}))
                   + 17'($signed({1'b0, sine} ^ {17{sine_negate_2}}))
                   + 17'({cosine_negate_2 & sine_negate_2, cosine_negate_2 ^ sine_negate_2});
  assign operand_3 = 17'($signed({1'b0, cosine} ^ {17{cosine_negate_3}}))
                   + 17'($signed({1'b0, sine} ^ {17{sine_negate_3}}))
                   + 17'({cosine_negate_3 & sine_negate_3, cosine_negate_3 ^ sine_negate_3});

  // Stage 1: pre-addition and signed twiddle operands
  logic signed [17:0] a_1;
  logic signed [17:0] b_1;
  logic signed [18:0] sum_1;
  logic signed [16:0] operand_1_1;
  logic signed [16:0] operand_2_1;
  logic signed [16:0] operand_3_1;

  always_ff @(posedge clk) begin
    a_1         <= data_re;
    b_1         <= data_im;
    sum_1       <= 19'(data_re) + 19'(data_im);
    operand_1_1 <= operand_1;
    operand_2_1 <= operand_2;
    operand_3_1 <= operand_3;
  end

  // Stage 2: partial products by the low 9 and high 8 twiddle bits
  logic signed [28:0] k1_low;
  logic signed [26:0] k1_high;
  logic signed [27:0] k2_low;
  logic signed [25:0] k2_high;
  logic signed [27:0] k3_low;
  logic signed [25:0] k3_high;

  always_ff @(posedge clk) begin
    k1_low  <= sum_1 * $signed({1'b0, operand_1_1[8:0]});
    k1_high <= sum_1 * $signed(operand_1_1[16:9]);
    k2_low  <= a_1 * $signed({1'b0, operand_2_1[8:0]});
    k2_high <= a_1 * $signed(operand_2_1[16:9]);
    k3_low  <= b_1 * $signed({1'b0, operand_3_1[8:0]});
    k3_high <= b_1 * $signed(operand_3_1[16:9]);
  end

  // Final sums, rounded
  logic signed [36:0] real_sum;
  logic signed [36:0] imaginary_sum;

  assign real_sum = (37'(k1_high) <<< 9)
                  + 37'(k1_low)
                  + (37'(k3_high) <<< 9)
                  + 37'(k3_low)
                  + ROUND;
  assign imaginary_sum = (37'(k1_high) <<< 9)
                       + 37'(k1_low)
                       + (37'(k2_high) <<< 9)
                       + 37'(k2_low)
                       + ROUND;

  // Stage 3: sums with two fraction bits
  always_ff @(posedge clk) begin
    product_re <= real_sum[34:13];
    product_im <= imaginary_sum[34:13];
  end

endmodule
