// ---------------------------------------------------------------------------
// che_descrambler.sv
// QPSK descrambler with TD-OCC pair combination
// ---------------------------------------------------------------------------
module che_descrambler (
  input  logic         clk,
  input  logic         rst,

  // Job settings, held for the whole job
  input  logic         sel_ref,
  input  logic         pair,
  input  logic         unit,

  // Registered RE beat
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_ref,
  input  logic         in_sym,

  // Descrambled samples
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_rot
);

  logic         this_b0;
  logic         this_b1;
  logic         this_not_b1;
  logic [1:0]   quarter_own;
  logic [1:0]   quarter_nbr;
  logic [1:0]   rot_code;
  logic [127:0] product;

  logic         stage_valid;
  logic         stage_sym;
  logic [127:0] stage_data;
  logic [1:0]   stage_rot;

  logic [127:0] first_data;
  logic [1:0]   first_rot;
  logic [1:0]   second_rot;
  logic [127:0] combined;

  // Reference bits of the selected cell
  assign this_b0 = sel_ref ? in_ref[2] : in_ref[0];
  assign this_b1 = sel_ref ? in_ref[3] : in_ref[1];

  // Kept as a 1-bit net: a sized cast would widen before the inversion
  assign this_not_b1 = ~this_b1;

  // Rotation code
  // A QPSK symbol (1-2b0) + j(1-2b1) sits at quarter turn {b1, b0^b1}, so the
  // ratio of two symbols is the difference of their quarter turns.
  assign quarter_own = {in_ref[1], in_ref[0] ^ in_ref[1]};
  assign quarter_nbr = {in_ref[3], in_ref[2] ^ in_ref[3]};
  assign rot_code    = sel_ref ? (quarter_own - quarter_nbr) : (quarter_nbr - quarter_own);

  // Multiply by the conjugate symbol
  // Bits [16:1] of the 18-bit sum equal the 17-bit intermediate shifted right by one.
  for (genvar a = 0; a < 4; a++) begin : gen_antenna
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;
    logic signed [17:0] term_ii;
    logic signed [17:0] term_iq;
    logic signed [17:0] term_qq;
    logic signed [17:0] term_qi;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;

    assign y_i = {{2{in_data[32*a+31]}}, in_data[32*a+16 +: 16]};
    assign y_q = {{2{in_data[32*a+15]}}, in_data[32*a +: 16]};

    assign term_ii = y_i ^ {18{this_b0}};
    assign term_iq = y_q ^ {18{this_b1}};
    assign term_qq = y_q ^ {18{this_b0}};
    assign term_qi = y_i ^ {18{this_not_b1}};

    assign sum_i = term_ii + term_iq + 18'(this_b0) + 18'(this_b1);
    assign sum_q = term_qq + term_qi + 18'(this_b0) + 18'(this_not_b1);

    // Two full-scale negative components give +65536, one beyond the 17-bit
    // intermediate, so that single value saturates to +32767 instead of wrapping.
    assign product[32*a+16 +: 16] = (!sum_i[17] && sum_i[16]) ? 16'h7FFF : sum_i[16:1];
    assign product[32*a +: 16]    = (!sum_q[17] && sum_q[16]) ? 16'h7FFF : sum_q[16:1];
  end

  // Descrambled stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_data <= product;
      stage_rot  <= rot_code;
      stage_sym  <= in_sym;
    end
  end

  // First symbol of a pair
  always_ff @(posedge clk) begin
    if (stage_valid && !stage_sym) begin
      first_data <= stage_data;
      first_rot  <= stage_rot;
    end
  end

  // Sum or difference of the pair
  for (genvar h = 0; h < 8; h++) begin : gen_half
    logic signed [16:0] x0;
    logic signed [16:0] x1;
    logic signed [16:0] pair_sum;

    assign x0 = {first_data[16*h+15], first_data[16*h +: 16]};
    assign x1 = {stage_data[16*h+15], stage_data[16*h +: 16]};
    assign pair_sum = unit ? (x0 - x1) : (x0 + x1);
    assign combined[16*h +: 16] = pair_sum[16:1];
  end

  // Rotation codes of both symbols
  // The combined rotation is (u0 H + u1 H) >>> 1 in unit 0 and
  // (u0 H - u1 H) >>> 1 in unit 1, so unit 1 sends the second code turned by
  // a half turn. A single symbol sends its code twice, which gives u H exactly.
  assign second_rot = unit ? (stage_rot + 2'd2) : stage_rot;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid && (!pair || stage_sym);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_data <= pair ? combined : stage_data;
      out_rot  <= pair ? {second_rot, first_rot} : {stage_rot, stage_rot};
    end
  end

endmodule
