// ---------------------------------------------------------------------------
// che_lane_datapath.sv
// Radix-4 butterfly, twiddle multiply and output scaling
// ---------------------------------------------------------------------------
module che_lane_datapath (
  input  logic               clk,
  input  logic               rst,
  input  logic               issue_valid,
  input  logic [127:0]       issue_data,
  input  logic [10:0]        issue_exponent_1,
  input  logic [10:0]        issue_exponent_2,
  input  logic [10:0]        issue_exponent_3,
  input  logic               mode_decimation_in_time,
  input  logic               mode_inverse,
  input  logic               mode_radix_2,
  input  logic signed [5:0]  mode_shift,
  output logic               out_valid,
  output logic [127:0]       out_data
);

  // Pipeline depth from issue to out_data
  localparam int DEPTH = 8;

  // Samples are {I, Q} at [32*slot +: 32]
  logic [DEPTH-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], issue_valid};
    end
  end

  assign out_valid = valid_pipe[DEPTH-1];

  // Octant index of each twiddle, from exponents one cycle ahead of the issue
  logic [8:0]  fold_index [1:3];
  logic        fold_swap [1:3];
  logic [1:0]  fold_rotation [1:3];
  logic [10:0] exponent [1:3];

  assign exponent[1] = issue_exponent_1;
  assign exponent[2] = issue_exponent_2;
  assign exponent[3] = issue_exponent_3;

  always_comb begin
    for (int q = 1; q <= 3; q++) begin
      if (exponent[q][8:0] > 9'd256) begin
        fold_index[q] = 9'd0 - exponent[q][8:0];
        fold_swap[q]  = 1'b1;
      end else begin
        fold_index[q] = exponent[q][8:0];
        fold_swap[q]  = 1'b0;
      end
      // Quadrant as a rotation by j^k: forward turns the other way
      if (mode_inverse) begin
        fold_rotation[q] = exponent[q][10:9];
      end else begin
        fold_rotation[q] = 2'd0 - exponent[q][10:9];
      end
    end
  end

  // Table index with the issue (pre-multiply) or two cycles later (post-multiply)
  logic [8:0] index_0 [1:3];
  logic       swap_0 [1:3];
  logic [1:0] rotation_0 [1:3];
  logic [8:0] index_1 [1:3];
  logic       swap_1 [1:3];
  logic [1:0] rotation_1 [1:3];
  logic [8:0] table_index_next [1:3];
  logic       table_swap [1:3];
  logic [1:0] table_rotation [1:3];

  always_ff @(posedge clk) begin
    for (int q = 1; q <= 3; q++) begin
      index_0[q]    <= fold_index[q];
      swap_0[q]     <= fold_swap[q];
      rotation_0[q] <= fold_rotation[q];
      index_1[q]    <= index_0[q];
      swap_1[q]     <= swap_0[q];
      rotation_1[q] <= rotation_0[q];
      if (mode_decimation_in_time) begin
        table_swap[q]     <= fold_swap[q];
        table_rotation[q] <= fold_rotation[q];
      end else begin
        table_swap[q]     <= swap_1[q];
        table_rotation[q] <= rotation_1[q];
      end
    end
  end

  // Table lookup
  logic [15:0] table_cosine [1:3];
  logic [15:0] table_sine [1:3];
  logic [15:0] cosine_q [1:3];
  logic [15:0] sine_q [1:3];
  logic        swap_q [1:3];
  logic [1:0]  rotation_q [1:3];

  for (genvar q = 1; q <= 3; q++) begin : g_table
    assign table_index_next[q] = mode_decimation_in_time ? fold_index[q] : index_1[q];

    che_lane_twiddle u_twiddle (
      .clk        (clk),
      .index_next (table_index_next[q]),
      .cosine     (table_cosine[q]),
      .sine       (table_sine[q])
    );
  end

  always_ff @(posedge clk) begin
    for (int q = 1; q <= 3; q++) begin
      cosine_q[q]   <= table_cosine[q];
      sine_q[q]     <= table_sine[q];
      swap_q[q]     <= table_swap[q];
      rotation_q[q] <= table_rotation[q];
    end
  end

  // Issued samples
  logic [127:0] data_1;

  always_ff @(posedge clk) begin
    data_1 <= issue_data;
  end

  // Butterfly and multiplier operands
  logic signed [17:0] multiply_re [0:3];
  logic signed [17:0] multiply_im [0:3];
  logic signed [21:0] product_re [0:3];
  logic signed [21:0] product_im [0:3];
  logic signed [21:0] butterfly_in_re [0:3];
  logic signed [21:0] butterfly_in_im [0:3];
  logic signed [23:0] butterfly_out_re [0:3];
  logic signed [23:0] butterfly_out_im [0:3];

  // Pre-multiply takes issued samples; post-multiply the butterfly sums
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (mode_decimation_in_time) begin
        multiply_re[q]     = 18'($signed(data_1[32*q+16 +: 16]));
        multiply_im[q]     = 18'($signed(data_1[32*q +: 16]));
        butterfly_in_re[q] = product_re[q];
        butterfly_in_im[q] = product_im[q];
      end else begin
        multiply_re[q]     = butterfly_out_re[q][19:2];
        multiply_im[q]     = butterfly_out_im[q][19:2];
        butterfly_in_re[q] = 22'($signed(data_1[32*q+16 +: 16])) <<< 2;
        butterfly_in_im[q] = 22'($signed(data_1[32*q +: 16])) <<< 2;
      end
    end
  end

  // Slot 0 is never turned, it only waits three stages
  logic signed [17:0] slot0_re_1;
  logic signed [17:0] slot0_im_1;
  logic signed [17:0] slot0_re_2;
  logic signed [17:0] slot0_im_2;

  always_ff @(posedge clk) begin
    slot0_re_1    <= multiply_re[0];
    slot0_im_1    <= multiply_im[0];
    slot0_re_2    <= slot0_re_1;
    slot0_im_2    <= slot0_im_1;
    product_re[0] <= 22'(slot0_re_2) <<< 2;
    product_im[0] <= 22'(slot0_im_2) <<< 2;
  end

  for (genvar q = 1; q <= 3; q++) begin : g_multiplier
    che_lane_multiplier u_multiplier (
      .clk        (clk),
      .data_re    (multiply_re[q]),
      .data_im    (multiply_im[q]),
      .cosine     (cosine_q[q]),
      .sine       (sine_q[q]),
      .swap       (swap_q[q]),
      .rotation   (rotation_q[q]),
      .inverse    (mode_inverse),
      .product_re (product_re[q]),
      .product_im (product_im[q])
    );
  end

  // Butterfly stage 1: radix-2 pairs (0,2) and (1,3)
  logic signed [22:0] pair_re [0:3];
  logic signed [22:0] pair_im [0:3];

  always_ff @(posedge clk) begin
    pair_re[0] <= 23'(butterfly_in_re[0]) + 23'(butterfly_in_re[2]);
    pair_im[0] <= 23'(butterfly_in_im[0]) + 23'(butterfly_in_im[2]);
    pair_re[2] <= 23'(butterfly_in_re[0]) - 23'(butterfly_in_re[2]);
    pair_im[2] <= 23'(butterfly_in_im[0]) - 23'(butterfly_in_im[2]);
    pair_re[1] <= 23'(butterfly_in_re[1]) + 23'(butterfly_in_re[3]);
    pair_im[1] <= 23'(butterfly_in_im[1]) + 23'(butterfly_in_im[3]);
    pair_re[3] <= 23'(butterfly_in_re[1]) - 23'(butterfly_in_re[3]);
    pair_im[3] <= 23'(butterfly_in_im[1]) - 23'(butterfly_in_im[3]);
  end

  // Butterfly stage 2: trivial turn of pair 3 by -j (forward) or +j (inverse)
  logic signed [22:0] turned_re;
  logic signed [22:0] turned_im;

  assign turned_re = mode_inverse ? -pair_im[3] : pair_im[3];
  assign turned_im = mode_inverse ? pair_re[3] : -pair_re[3];

  always_ff @(posedge clk) begin
    if (mode_radix_2) begin
      for (int q = 0; q < 4; q++) begin
        butterfly_out_re[q] <= 24'(pair_re[q]);
        butterfly_out_im[q] <= 24'(pair_im[q]);
      end
    end else begin
      butterfly_out_re[0] <= 24'(pair_re[0]) + 24'(pair_re[1]);
      butterfly_out_im[0] <= 24'(pair_im[0]) + 24'(pair_im[1]);
      butterfly_out_re[2] <= 24'(pair_re[0]) - 24'(pair_re[1]);
      butterfly_out_im[2] <= 24'(pair_im[0]) - 24'(pair_im[1]);
      butterfly_out_re[1] <= 24'(pair_re[2]) + 24'(turned_re);
      butterfly_out_im[1] <= 24'(pair_im[2]) + 24'(turned_im);
      butterfly_out_re[3] <= 24'(pair_re[2]) - 24'(turned_re);
      butterfly_out_im[3] <= 24'(pair_im[2]) - 24'(turned_im);
    end
  end

  // Result of the second block, two fraction bits
  logic signed [23:0] result [0:7];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (mode_decimation_in_time) begin
        result[2*q+1] = butterfly_out_re[q];
        result[2*q]   = butterfly_out_im[q];
      end else begin
        result[2*q+1] = 24'(product_re[q]);
        result[2*q]   = 24'(product_im[q]);
      end
    end
  end

  // Output stage 1: shift by the multiple of four, clamp to 21 bits
  // Shift amount mode_shift + 16 covers left shifts of up to 14 bits. The
  // 21-bit clamp saturates exactly where the 18-bit clamp after the remaining
  // shift of 0 to 3 bits would.
  logic [4:0]         shift_amount;
  logic signed [38:0] shifted [0:7];
  logic signed [20:0] clamped [0:7];

  // Registered: the shift changes only between passes
  always_ff @(posedge clk) begin
    shift_amount <= 5'(mode_shift + 6'sd16);
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      shifted[c] = $signed({result[c], 15'd0}) >>> {shift_amount[4:2], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (shifted[c] > 39'sd1048575) begin
        clamped[c] <= 21'sd1048575;
      end else if (shifted[c] < -39'sd1048576) begin
        clamped[c] <= -21'sd1048576;
      end else begin
        clamped[c] <= shifted[c][20:0];
      end
    end
  end

  // Output stage 2: remaining shift, round half up, saturate to 16 bits
  logic signed [20:0] fine [0:7];
  logic signed [20:0] rounded [0:7];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      fine[c]    = clamped[c] >>> shift_amount[1:0];
      rounded[c] = (fine[c] >>> 1) + $signed({20'd0, fine[c][0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rounded[c] > 21'sd32767) begin
        out_data[16*c +: 16] <= 16'h7fff;
      end else if (rounded[c] < -21'sd32768) begin
        out_data[16*c +: 16] <= 16'h8000;
      end else begin
        out_data[16*c +: 16] <= rounded[c][15:0];
      end
    end
  end

endmodule
