// ---------------------------------------------------------------------------
// che_emit.sv
// Whitened estimate and whitening-factor output (PH_E, PH_W)
// ---------------------------------------------------------------------------
module che_emit (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                start_factors,
  input  logic [2:0]          start_r,
  input  logic                cdm,
  input  logic [10:0]         n_re,
  input  logic [8:0]          n_prb,
  output logic                done,
  // Lane read
  output logic                lane_rd_valid,
  output logic [7:0]          lane_rd_m,
  input  logic [255:0]        lane_rd_data,
  // Shared multipliers
  output logic [15:0][17:0]   mul_a,
  output logic [15:0][17:0]   mul_b,
  input  logic [15:0][35:0]   mul_p,
  // Covariance memory, word address, read only
  output logic                mem_ce,
  output logic [9:0]          mem_word,
  input  logic [127:0]        mem_rdata,
  // Output beats
  output logic                est_valid,
  output logic [63:0]         est_data,
  output logic                est_kind,
  output logic [1:0]          est_port,
  output logic [10:0]         est_index,
  output logic [1:0]          est_beat
);

  localparam int DEPTH = 20;

  // Job state
  logic        running;
  logic        factors;
  logic [1:0]  phase;
  logic        frames_left;
  logic [10:0] next_k;
  logic [8:0]  next_prb;
  logic [2:0]  next_rem;
  logic [7:0]  next_m;
  logic        frame_start;
  logic [DEPTH:1] stage_valid;
  logic [8:0]  prb_pipe [1:3];
  logic [10:0] k_pipe [1:7];

  // Words of the current frame
  logic [127:0] word0;
  logic [127:0] word1;
  logic [119:0] factor0;
  logic [119:0] factor1;
  logic [255:0] channel;
  logic [4:0]   factor_exp;

  // Frame sequence
  // PH_E: one frame of four cycles per RE k = 8m + r; PH_W: one per PRB.
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      factors     <= 1'b0;
      phase       <= 2'd0;
      frames_left <= 1'b0;
      next_k      <= 11'd0;
      next_prb    <= 9'd0;
      next_rem    <= 3'd0;
      next_m      <= 8'd0;
      done        <= 1'b0;
    end else begin
      done  <= 1'b0;
      phase <= phase + 2'd1;
      if (start || start_factors) begin
        running     <= 1'b1;
        factors     <= start_factors;
        phase       <= 2'd0;
        next_m      <= 8'd0;
        if (start_factors) begin
          next_k      <= 11'd0;
          next_prb    <= 9'd0;
          next_rem    <= 3'd0;
          frames_left <= n_prb != 9'd0;
        end else begin
          next_k      <= {8'd0, start_r};
          next_prb    <= (start_r >= 3'd6) ? 9'd1 : 9'd0;
          next_rem    <= (start_r >= 3'd6) ? start_r - 3'd6 : start_r;
          frames_left <= {8'd0, start_r} < n_re;
        end
      end else if (running) begin
        if (frame_start) begin
          next_m <= next_m + 8'd1;
          if (factors) begin
            next_prb    <= next_prb + 9'd1;
            frames_left <= next_prb + 9'd1 < n_prb;
          end else begin
            next_k      <= next_k + 11'd8;
            frames_left <= next_k + 11'd8 < n_re;
            if (next_rem >= 3'd4) begin
              next_rem <= next_rem - 3'd4;
              next_prb <= next_prb + 9'd2;
            end else begin
              next_rem <= next_rem + 3'd2;
              next_prb <= next_prb + 9'd1;
            end
          end
        end
        if (!frames_left && stage_valid == '0 && !frame_start) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  assign frame_start = running && frames_left && phase == 2'd0;

  always_ff @(posedge clk) begin
    if (rst || start || start_factors) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], frame_start};
    end
  end

  always_ff @(posedge clk) begin
    prb_pipe[1] <= next_prb;
    prb_pipe[2] <= prb_pipe[1];
    prb_pipe[3] <= prb_pipe[2];
    k_pipe[1]   <= factors ? {2'd0, next_prb} : next_k;
    for (int i = 2; i <= 7; i++) begin
      k_pipe[i] <= k_pipe[i-1];
    end
  end

  // Lane read
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rd_valid <= 1'b0;
      lane_rd_m     <= 8'd0;
    end else begin
      lane_rd_valid <= frame_start && !factors;
      if (frame_start) begin
        lane_rd_m <= next_m;
      end
    end
  end

  // Factor reads at 1 and 2
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce   <= 1'b0;
      mem_word <= 10'd0;
    end else begin
      mem_ce <= 1'b0;
      if (frame_start) begin
        mem_ce   <= 1'b1;
        mem_word <= {next_prb, 1'b0};
      end
      if (stage_valid[1]) begin
        mem_ce   <= 1'b1;
        mem_word <= {prb_pipe[1], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      word0 <= mem_rdata;
    end
    if (stage_valid[3]) begin
      word1 <= mem_rdata;
    end
  end

  // Channel and factor for the four multiplier cycles
  always_ff @(posedge clk) begin
    if (stage_valid[4] && !factors) begin
      channel    <= lane_rd_data;
      factor0    <= word0[119:0];
      factor1    <= word1[119:0];
      factor_exp <= word0[124:120];
    end
  end

  // Factor entries, sign-extended
  logic signed [17:0] w00;
  logic signed [17:0] w11;
  logic signed [17:0] w22;
  logic signed [17:0] w33;
  logic signed [17:0] w10_re;
  logic signed [17:0] w10_im;
  logic signed [17:0] w20_re;
  logic signed [17:0] w20_im;
  logic signed [17:0] w21_re;
  logic signed [17:0] w21_im;
  logic signed [17:0] w30_re;
  logic signed [17:0] w30_im;
  logic signed [17:0] w31_re;
  logic signed [17:0] w31_im;
  logic signed [17:0] w32_re;
  logic signed [17:0] w32_im;
  assign w00    = 18'(signed'(factor0[0 +: 15]));
  assign w11    = 18'(signed'(factor0[15 +: 15]));
  assign w22    = 18'(signed'(factor0[30 +: 15]));
  assign w33    = 18'(signed'(factor0[45 +: 15]));
  assign w10_re = 18'(signed'(factor0[60 +: 15]));
  assign w10_im = 18'(signed'(factor0[75 +: 15]));
  assign w20_re = 18'(signed'(factor0[90 +: 15]));
  assign w20_im = 18'(signed'(factor0[105 +: 15]));
  assign w21_re = 18'(signed'(factor1[0 +: 15]));
  assign w21_im = 18'(signed'(factor1[15 +: 15]));
  assign w30_re = 18'(signed'(factor1[30 +: 15]));
  assign w30_im = 18'(signed'(factor1[45 +: 15]));
  assign w31_re = 18'(signed'(factor1[60 +: 15]));
  assign w31_im = 18'(signed'(factor1[75 +: 15]));
  assign w32_re = 18'(signed'(factor1[90 +: 15]));
  assign w32_im = 18'(signed'(factor1[105 +: 15]));

  // Channel of the port in the current cycle: TA half is occ 0, TB half occ 1
  logic               port_now;
  logic signed [17:0] h_re [4];
  logic signed [17:0] h_im [4];
  assign port_now = stage_valid[7] || stage_valid[8];
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      h_re[a] = 18'(signed'(channel[128*port_now + 32*a + 16 +: 16]));
      h_im[a] = 18'(signed'(channel[128*port_now + 32*a +: 16]));
    end
  end

  // Multiplier schedule
  // Cycles 5, 7: group A (e3 on lanes 0-6 and 8-14, e0 on lanes 7 and 15);
  // cycles 6, 8: group B (e2 on lanes 0-4 and 8-12, e1 on lanes 5-7 and 13-15).
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (stage_valid[5] || stage_valid[7]) begin
      mul_a[0]  = w30_re;
      mul_b[0]  = h_re[0];
      mul_a[1]  = -w30_im;
      mul_b[1]  = h_im[0];
      mul_a[2]  = w31_re;
      mul_b[2]  = h_re[1];
      mul_a[3]  = -w31_im;
      mul_b[3]  = h_im[1];
      mul_a[4]  = w32_re;
      mul_b[4]  = h_re[2];
      mul_a[5]  = -w32_im;
      mul_b[5]  = h_im[2];
      mul_a[6]  = w33;
      mul_b[6]  = h_re[3];
      mul_a[7]  = w00;
      mul_b[7]  = h_re[0];
      mul_a[8]  = w30_re;
      mul_b[8]  = h_im[0];
      mul_a[9]  = w30_im;
      mul_b[9]  = h_re[0];
      mul_a[10] = w31_re;
      mul_b[10] = h_im[1];
      mul_a[11] = w31_im;
      mul_b[11] = h_re[1];
      mul_a[12] = w32_re;
      mul_b[12] = h_im[2];
      mul_a[13] = w32_im;
      mul_b[13] = h_re[2];
      mul_a[14] = w33;
      mul_b[14] = h_im[3];
      mul_a[15] = w00;
      mul_b[15] = h_im[0];
    end
    if (stage_valid[6] || stage_valid[8]) begin
      mul_a[0]  = w20_re;
      mul_b[0]  = h_re[0];
      mul_a[1]  = -w20_im;
      mul_b[1]  = h_im[0];
      mul_a[2]  = w21_re;
      mul_b[2]  = h_re[1];
      mul_a[3]  = -w21_im;
      mul_b[3]  = h_im[1];
      mul_a[4]  = w22;
      mul_b[4]  = h_re[2];
      mul_a[5]  = w10_re;
      mul_b[5]  = h_re[0];
      mul_a[6]  = -w10_im;
      mul_b[6]  = h_im[0];
      mul_a[7]  = w11;
      mul_b[7]  = h_re[1];
      mul_a[8]  = w20_re;
      mul_b[8]  = h_im[0];
      mul_a[9]  = w20_im;
      mul_b[9]  = h_re[0];
      mul_a[10] = w21_re;
      mul_b[10] = h_im[1];
      mul_a[11] = w21_im;
      mul_b[11] = h_re[1];
      mul_a[12] = w22;
      mul_b[12] = h_im[2];
      mul_a[13] = w10_re;
      mul_b[13] = h_im[0];
      mul_a[14] = w10_im;
      mul_b[14] = h_re[0];
      mul_a[15] = w11;
      mul_b[15] = h_im[1];
    end
  end

  // Tags of each product cycle: group B, port occ, odd k, exponent
  // Products of cycles 5..8 appear at 8..11.
  logic        tag_group [0:5];
  logic        tag_port [0:5];
  logic        tag_odd [0:5];
  logic [4:0]  tag_exp [0:5];
  logic [10:0] tag_k [0:5];
  logic [5:0]  tag_valid;
  logic        product_now;
  logic [10:0] product_k;
  logic [4:0]  product_exp;

  // Frame tags held over the product cycles 8..11
  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      product_k   <= k_pipe[7];
      product_exp <= factor_exp;
    end
  end
  assign product_now = stage_valid[8] || stage_valid[9] || stage_valid[10] || stage_valid[11];

  always_ff @(posedge clk) begin
    tag_group[0] <= stage_valid[9] || stage_valid[11];
    tag_port[0]  <= stage_valid[10] || stage_valid[11];
    tag_odd[0]   <= product_k[0];
    tag_exp[0]   <= product_exp;
    tag_k[0]     <= product_k;
    for (int i = 1; i <= 5; i++) begin
      tag_group[i] <= tag_group[i-1];
      tag_port[i]  <= tag_port[i-1];
      tag_odd[i]   <= tag_odd[i-1];
      tag_exp[i]   <= tag_exp[i-1];
      tag_k[i]     <= tag_k[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:0], product_now && !factors};
    end
  end

  // Sum stage 1: pairs, halves 0 (real) and 1 (imaginary)
  logic signed [33:0] sum_a [2];
  logic signed [33:0] sum_b [2];
  logic signed [33:0] sum_c [2];
  logic signed [33:0] sum_d [2];
  logic signed [33:0] sum_f [2];
  always_ff @(posedge clk) begin
    if (product_now) begin
      for (int h = 0; h < 2; h++) begin
        sum_a[h] <= 34'($signed(mul_p[8*h])) + 34'($signed(mul_p[8*h+1]));
        sum_b[h] <= 34'($signed(mul_p[8*h+2])) + 34'($signed(mul_p[8*h+3]));
        sum_c[h] <= 34'($signed(mul_p[8*h+4]));
        sum_d[h] <= 34'($signed(mul_p[8*h+5])) + 34'($signed(mul_p[8*h+6]));
        sum_f[h] <= 34'($signed(mul_p[8*h+7]));
      end
    end
  end

  // Sum stage 2: group A gives (7, 1) terms, group B (5, 3)
  logic signed [33:0] sum_ab [2];
  logic signed [33:0] sum_cd [2];
  logic signed [33:0] sum_df [2];
  always_ff @(posedge clk) begin
    if (tag_valid[0]) begin
      for (int h = 0; h < 2; h++) begin
        sum_ab[h] <= sum_a[h] + sum_b[h];
        if (tag_group[0]) begin
          sum_cd[h] <= sum_c[h];
          sum_df[h] <= sum_d[h] + sum_f[h];
        end else begin
          sum_cd[h] <= sum_c[h] + sum_d[h];
          sum_df[h] <= sum_f[h];
        end
      end
    end
  end

  // Sum stage 3
  // Index: 0 X real, 1 X imaginary, 2 Y real, 3 Y imaginary
  logic signed [33:0] total [4];
  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      total[0] <= sum_ab[0] + sum_cd[0];
      total[1] <= sum_ab[1] + sum_cd[1];
      total[2] <= sum_df[0];
      total[3] <= sum_df[1];
    end
  end

  // Sign of occ 1 and rounding
  // Output is Q7.8 of W h: round(total * 2^(8 - exponent)); occ 1 carries (-1)^k,
  // applied as ~x + 1 with the +1 merged into the rounding constant.
  logic signed [34:0] rounded [4];
  logic signed [5:0]       out_shift;
  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      for (int i = 0; i < 4; i++) begin
        logic               negate;
        logic signed [34:0] operand;
        logic signed [34:0] constant;
        negate  = tag_port[2] && tag_odd[2];
        operand = negate ? ~35'(total[i]) : 35'(total[i]);
        constant = 35'(negate);
        if (tag_exp[2] > 5'd8) begin
          constant = constant + (35'sd1 <<< (tag_exp[2] - 5'd9));
        end
        rounded[i] <= operand + constant;
      end
      out_shift <= 6'(tag_exp[2]) - 6'sd8;
    end
  end

  // Shift to Q7.8
  logic signed [42:0] shifted [4];
  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      for (int i = 0; i < 4; i++) begin
        if (out_shift[5]) begin
          shifted[i] <= 43'(rounded[i]) <<< (-out_shift);
        end else begin
          shifted[i] <= 43'(rounded[i]) >>> out_shift;
        end
      end
    end
  end

  // Saturate
  logic [3:0][15:0] result;
  always_ff @(posedge clk) begin
    if (tag_valid[4]) begin
      for (int i = 0; i < 4; i++) begin
        if (shifted[i] > 43'sd32767) begin
          result[i] <= 16'h7FFF;
        end else if (shifted[i] < -43'sd32768) begin
          result[i] <= 16'h8000;
        end else begin
          result[i] <= shifted[i][15:0];
        end
      end
    end
  end

  // Beat order per k: occ 0 {e1, e0}, occ 0 {e3, e2}, occ 1 {e1, e0}, occ 1 {e3, e2}
  logic [31:0] saved_e0;
  logic [31:0] saved_e2;
  logic [31:0] saved_e3;
  logic        second_due;
  logic        second_port;
  logic [10:0] second_k;
  logic [31:0] x_word;
  logic [31:0] y_word;
  assign x_word = {result[0], result[1]};
  assign y_word = {result[2], result[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid  <= 1'b0;
      second_due <= 1'b0;
    end else begin
      est_valid  <= 1'b0;
      second_due <= 1'b0;
      if (tag_valid[5] && !tag_group[5]) begin
        saved_e3 <= x_word;
        saved_e0 <= y_word;
      end
      if (tag_valid[5] && tag_group[5]) begin
        saved_e2    <= x_word;
        second_due  <= 1'b1;
        second_port <= tag_port[5];
        second_k    <= tag_k[5];
        est_valid   <= 1'b1;
        est_data    <= {y_word, saved_e0};
        est_kind    <= 1'b0;
        est_port    <= {cdm, tag_port[5]};
        est_index   <= tag_k[5];
        est_beat    <= 2'd0;
      end
      if (second_due) begin
        est_valid <= 1'b1;
        est_data  <= {saved_e3, saved_e2};
        est_kind  <= 1'b0;
        est_port  <= {cdm, second_port};
        est_index <= second_k;
        est_beat  <= 2'd1;
      end
      if (factors && stage_valid[3]) begin
        est_valid <= 1'b1;
        est_kind  <= 1'b1;
        est_port  <= 2'd0;
        est_index <= k_pipe[3];
        est_beat  <= 2'd0;
        est_data  <= word0[63:0];
      end
      if (factors && stage_valid[4]) begin
        est_valid <= 1'b1;
        est_kind  <= 1'b1;
        est_port  <= 2'd0;
        est_index <= k_pipe[4];
        est_beat  <= 2'd1;
        est_data  <= word0[127:64];
      end
      if (factors && stage_valid[5]) begin
        est_valid <= 1'b1;
        est_kind  <= 1'b1;
        est_port  <= 2'd0;
        est_index <= k_pipe[5];
        est_beat  <= 2'd2;
        est_data  <= word1[63:0];
      end
      if (factors && stage_valid[6]) begin
        est_valid <= 1'b1;
        est_kind  <= 1'b1;
        est_port  <= 2'd0;
        est_index <= k_pipe[6];
        est_beat  <= 2'd3;
        est_data  <= word1[127:64];
      end
    end
  end

endmodule
