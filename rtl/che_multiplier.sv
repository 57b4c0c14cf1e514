// ---------------------------------------------------------------------------
// che_multiplier.sv
// Signed 18 x 18 multiplier, three register stages
// ---------------------------------------------------------------------------
module che_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [27:0] low_q;
  logic signed [27:0] high_q;

  // Operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // Partial products
  // b splits into an unsigned low byte and a signed high part, so each
  // partial product is an 18 x 10 multiply and the sum gets its own stage.
  always_ff @(posedge clk) begin
    low_q  <= a_q * $signed({2'b00, b_q[7:0]});
    high_q <= a_q * $signed(b_q[17:8]);
  end

  // Final sum
  always_ff @(posedge clk) begin
    p <= 36'(low_q) + (36'(high_q) <<< 8);
  end

endmodule
