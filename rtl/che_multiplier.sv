// ---------------------------------------------------------------------------
// che_multiplier.sv
// Signed 18 x 18 multiplier, four register stages
// ---------------------------------------------------------------------------
module che_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [22:0] part0_q;
  logic signed [22:0] part1_q;
  logic signed [23:0] part2_q;
  logic signed [22:0] part3_q;
  logic signed [27:0] low_q;
  logic signed [27:0] high_q;

  // Operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // Partial products
  // b splits into unsigned fields b[3:0], b[7:4], b[12:8] and a signed
  // b[17:13], so each partial product is at most an 18 x 6 multiply.
  always_ff @(posedge clk) begin
    part0_q <= a_q * $signed({1'b0, b_q[3:0]});
    part1_q <= a_q * $signed({1'b0, b_q[7:4]});
    part2_q <= a_q * $signed({1'b0, b_q[12:8]});
    part3_q <= a_q * $signed(b_q[17:13]);
  end

  // Half sums
  always_ff @(posedge clk) begin
    low_q  <= 28'(part0_q) + (28'(part1_q) <<< 4);
    high_q <= 28'(part2_q) + (28'(part3_q) <<< 5);
  end

  // Final sum
  always_ff @(posedge clk) begin
    p <= 36'(low_q) + (36'(high_q) <<< 8);
  end

endmodule
