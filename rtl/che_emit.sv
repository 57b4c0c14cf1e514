// ---------------------------------------------------------------------------
// che_emit.sv
// Whitened estimate and whitening-factor output (PH_E, PH_W)
// ---------------------------------------------------------------------------
module che_emit #(
  parameter int MUL_LATENCY = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               start_factors,
  input  logic [2:0]         start_r,
  input  logic               cdm,
  input  logic [10:0]        n_re,
  input  logic [8:0]         n_prb,
  output logic               done,
  // Lane read
  output logic               lane_rd_valid,
  output logic [7:0]         lane_rd_m,
  input  logic [255:0]       lane_rd_data,
  // Shared multipliers
  output logic [7:0][17:0]   mul_a,
  output logic [7:0][17:0]   mul_b,
  input  logic [7:0][35:0]   mul_p,
  // Covariance memory, word address, read only
  output logic               mem_ce,
  output logic [9:0]         mem_word,
  input  logic [127:0]       mem_rdata,
  // Output beats
  output logic               est_valid,
  output logic [63:0]        est_data,
  output logic               est_kind,
  output logic [1:0]         est_port,
  output logic [10:0]        est_index,
  output logic [1:0]         est_beat
);

  // Product cycles 5..12, seven post stages after the product
  localparam int DEPTH = 12 + MUL_LATENCY + 6;

  // Job state
  logic        running;
  logic        factors;
  logic        odd;
  logic [2:0]  phase;
  logic        frames_left;
  logic [10:0] next_k;
  logic [8:0]  next_prb;
  logic [2:0]  next_rem;
  logic [7:0]  next_m;
  logic [8:0]  frame_prb;
  logic        frame_start;
  logic [DEPTH:1] stage_valid;

  // Operands of the current RE
  logic [127:0] staging;
  logic [124:0] word0;
  logic [119:0] word1;
  logic [127:0] channel;

  // Frame sequence
  // PH_E: one frame of eight cycles per RE k = 8m + r; PH_W: four per PRB.
  logic [2:0] frame_last;
  assign frame_last = factors ? 3'd3 : 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      factors     <= 1'b0;
      odd         <= 1'b0;
      phase       <= 3'd0;
      frames_left <= 1'b0;
      next_k      <= 11'd0;
      next_prb    <= 9'd0;
      next_rem    <= 3'd0;
      next_m      <= 8'd0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      if (phase == frame_last) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
      end
      if (start || start_factors) begin
        running <= 1'b1;
        factors <= start_factors;
        odd     <= start_r[0];
        phase   <= 3'd0;
        next_m  <= 8'd0;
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

  assign frame_start = running && frames_left && phase == 3'd0;

  always_ff @(posedge clk) begin
    if (rst || start || start_factors) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], frame_start};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_prb <= next_prb;
    end
  end

  // Lane reads at 0 and 4: port occ 0 (TA half) and occ 1 (TB half)
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rd_valid <= 1'b0;
      lane_rd_m     <= 8'd0;
    end else begin
      lane_rd_valid <= (frame_start || stage_valid[4]) && !factors;
      if (frame_start) begin
        lane_rd_m <= next_m;
      end
    end
  end

  // Memory reads
  // PH_E: word 1 at 2, word 0 at 3, both taken over at 4 together with the
  // first lane data, so the previous RE keeps its operands to its last product.
  // PH_W: word 0 at 1, word 1 at 3.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce   <= 1'b0;
      mem_word <= 10'd0;
    end else begin
      mem_ce <= 1'b0;
      if (factors && frame_start) begin
        mem_ce   <= 1'b1;
        mem_word <= {next_prb, 1'b0};
      end
      if (factors && stage_valid[2]) begin
        mem_ce   <= 1'b1;
        mem_word <= {frame_prb, 1'b1};
      end
      if (!factors && stage_valid[1]) begin
        mem_ce   <= 1'b1;
        mem_word <= {frame_prb, 1'b1};
      end
      if (!factors && stage_valid[2]) begin
        mem_ce   <= 1'b1;
        mem_word <= {frame_prb, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((factors && (stage_valid[2] || stage_valid[4])) || (!factors && stage_valid[3])) begin
      staging <= mem_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!factors && stage_valid[4]) begin
      word0   <= mem_rdata[124:0];
      word1   <= staging[119:0];
      channel <= lane_rd_data[127:0];
    end
    if (!factors && stage_valid[8]) begin
      channel <= lane_rd_data[255:128];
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
  assign w00    = 18'(signed'(word0[0 +: 15]));
  assign w11    = 18'(signed'(word0[15 +: 15]));
  assign w22    = 18'(signed'(word0[30 +: 15]));
  assign w33    = 18'(signed'(word0[45 +: 15]));
  assign w10_re = 18'(signed'(word0[60 +: 15]));
  assign w10_im = 18'(signed'(word0[75 +: 15]));
  assign w20_re = 18'(signed'(word0[90 +: 15]));
  assign w20_im = 18'(signed'(word0[105 +: 15]));
  assign w21_re = 18'(signed'(word1[0 +: 15]));
  assign w21_im = 18'(signed'(word1[15 +: 15]));
  assign w30_re = 18'(signed'(word1[30 +: 15]));
  assign w30_im = 18'(signed'(word1[45 +: 15]));
  assign w31_re = 18'(signed'(word1[60 +: 15]));
  assign w31_im = 18'(signed'(word1[75 +: 15]));
  assign w32_re = 18'(signed'(word1[90 +: 15]));
  assign w32_im = 18'(signed'(word1[105 +: 15]));

  // Product cycles 5..12: group B, imaginary part; occ 0 at 5..8, occ 1 at 9..12
  logic issue_group;
  logic issue_imag;
  assign issue_group = stage_valid[7] || stage_valid[8] || stage_valid[11] || stage_valid[12];
  assign issue_imag  = stage_valid[6] || stage_valid[8] || stage_valid[10] || stage_valid[12];

  // Channel of the port in the current cycle
  logic signed [17:0] h_re [4];
  logic signed [17:0] h_im [4];
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      h_re[a] = 18'(signed'(channel[32*a + 16 +: 16]));
      h_im[a] = 18'(signed'(channel[32*a +: 16]));
    end
  end

  // Multiplier schedule
  // Group A: e3 on lanes 0-6, e0 on lane 7; group B: e2 on lanes 0-4, e1 on lanes 5-7.
  // Real part: Wr hr - Wi hi; imaginary part: Wr hi + Wi hr.
  logic signed [17:0] factor [8];
  logic        [3:0]  channel_of [8];
  always_comb begin
    if (issue_group) begin
      factor = '{w20_re, w20_im, w21_re, w21_im, w22, w10_re, w10_im, w11};
      channel_of = '{4'd0, 4'd8, 4'd1, 4'd9, 4'd2, 4'd0, 4'd8, 4'd1};
    end else begin
      factor = '{w30_re, w30_im, w31_re, w31_im, w32_re, w32_im, w33, w00};
      channel_of = '{4'd0, 4'd8, 4'd1, 4'd9, 4'd2, 4'd10, 4'd3, 4'd0};
    end
  end

  // Lanes with an imaginary factor (code 8 + a) negate it for the real part
  // and take the other component of the channel.
  logic issue;
  assign issue = |stage_valid[5 +: 8] && !factors;

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] a;
      logic       imaginary_factor;
      a                = channel_of[i][1:0];
      imaginary_factor = channel_of[i][3];
      if (issue) begin
        if (imaginary_factor && !issue_imag) begin
          mul_a[i] = -factor[i];
        end else begin
          mul_a[i] = factor[i];
        end
        if (imaginary_factor == issue_imag) begin
          mul_b[i] = h_re[a];
        end else begin
          mul_b[i] = h_im[a];
        end
      end
    end
  end

  // Exponent of each product cycle
  localparam int EXP_LAST = MUL_LATENCY + 2;
  logic [EXP_LAST:0][4:0] exp_pipe;
  always_ff @(posedge clk) begin
    exp_pipe <= {exp_pipe[EXP_LAST-1:0], word0[124:120]};
  end

  // Post stage j loads in cycle 4 + MUL_LATENCY + j + c for product cycle c
  localparam int POST = 4 + MUL_LATENCY;

  function automatic logic post_valid(input logic [DEPTH:1] valid, input int j);
    return |valid[POST+j +: 8];
  endfunction

  function automatic logic post_group(input logic [DEPTH:1] valid, input int j);
    return valid[POST+2+j] || valid[POST+3+j] || valid[POST+6+j] || valid[POST+7+j];
  endfunction

  function automatic logic post_imag(input logic [DEPTH:1] valid, input int j);
    return valid[POST+1+j] || valid[POST+3+j] || valid[POST+5+j] || valid[POST+7+j];
  endfunction

  function automatic logic post_port(input logic [DEPTH:1] valid, input int j);
    return |valid[POST+4+j +: 4];
  endfunction

  // Sum stage 1: pairs
  logic signed [33:0] sum_a;
  logic signed [33:0] sum_b;
  logic signed [33:0] sum_c;
  logic signed [33:0] sum_d;
  logic signed [33:0] sum_f;
  always_ff @(posedge clk) begin
    if (post_valid(stage_valid, 1) && !factors) begin
      sum_a <= 34'($signed(mul_p[0])) + 34'($signed(mul_p[1]));
      sum_b <= 34'($signed(mul_p[2])) + 34'($signed(mul_p[3]));
      sum_c <= 34'($signed(mul_p[4]));
      sum_d <= 34'($signed(mul_p[5])) + 34'($signed(mul_p[6]));
      sum_f <= 34'($signed(mul_p[7]));
    end
  end

  // Sum stage 2: group A gives (7, 1) terms, group B (5, 3)
  logic signed [33:0] sum_ab;
  logic signed [33:0] sum_cd;
  logic signed [33:0] sum_df;
  always_ff @(posedge clk) begin
    if (post_valid(stage_valid, 2) && !factors) begin
      sum_ab <= sum_a + sum_b;
      if (post_group(stage_valid, 2)) begin
        sum_cd <= sum_c;
        sum_df <= sum_d + sum_f;
      end else begin
        sum_cd <= sum_c + sum_d;
        sum_df <= sum_f;
      end
    end
  end

  // Sum stage 3: index 0 is X (e3 or e2), 1 is Y (e0 or e1)
  // The rounding constant of the next stage is formed here as well.
  logic signed [33:0] total [2];
  logic signed [34:0] round_q;
  logic               negate_q;
  always_ff @(posedge clk) begin
    if (post_valid(stage_valid, 3) && !factors) begin
      total[0] <= sum_ab + sum_cd;
      total[1] <= sum_df;
      negate_q <= post_port(stage_valid, 3) && odd;
      if (exp_pipe[EXP_LAST-1] > 5'd8) begin
        round_q <= 35'sd1 <<< (exp_pipe[EXP_LAST-1] - 5'd9);
      end else begin
        round_q <= 35'sd0;
      end
    end
  end

  // Sign of occ 1 and rounding
  // Output is Q7.8 of W h: round(total * 2^(8 - exponent)); occ 1 carries (-1)^k,
  // applied as ~x + 1 with the +1 merged into the rounding constant.
  logic signed [34:0] rounded [2];
  // One copy of the shift amounts per value, to halve their load
  logic               shift_up [2];
  logic [3:0]         shift_left [2];
  logic [4:0]         shift_right [2];
  always_ff @(posedge clk) begin
    if (post_valid(stage_valid, 4) && !factors) begin
      for (int i = 0; i < 2; i++) begin
        logic signed [34:0] operand;
        operand = negate_q ? ~35'(total[i]) : 35'(total[i]);
        rounded[i]     <= operand + round_q + 35'(negate_q);
        shift_up[i]    <= exp_pipe[EXP_LAST] < 5'd8;
        shift_left[i]  <= 4'(5'd8 - exp_pipe[EXP_LAST]);
        shift_right[i] <= exp_pipe[EXP_LAST] - 5'd8;
      end
    end
  end

  // Shift to Q7.8
  logic signed [42:0] shifted [2];
  always_ff @(posedge clk) begin
    if (post_valid(stage_valid, 5) && !factors) begin
      for (int i = 0; i < 2; i++) begin
        if (shift_up[i]) begin
          shifted[i] <= 43'(rounded[i]) <<< shift_left[i];
        end else begin
          shifted[i] <= 43'(rounded[i]) >>> shift_right[i];
        end
      end
    end
  end

  // Saturate
  logic [1:0][15:0] result;
  always_ff @(posedge clk) begin
    if (post_valid(stage_valid, 6) && !factors) begin
      for (int i = 0; i < 2; i++) begin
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

  // Whitening-factor beats: PRB and beat of the frame in flight
  logic [8:0] factor_prb;
  logic [1:0] factor_beat;
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      factor_prb <= frame_prb;
    end
  end

  always_comb begin
    factor_beat = 2'd0;
    if (stage_valid[4]) begin
      factor_beat = 2'd1;
    end
    if (stage_valid[5]) begin
      factor_beat = 2'd2;
    end
    if (stage_valid[6]) begin
      factor_beat = 2'd3;
    end
  end

  // Beat order per k: occ 0 {e1, e0}, occ 0 {e3, e2}, occ 1 {e1, e0}, occ 1 {e3, e2}
  // Results arrive as e3/e0 real, e3/e0 imaginary, e2/e1 real, e2/e1 imaginary.
  logic        out_valid;
  logic        out_group;
  logic        out_imag;
  logic        out_port;
  logic [31:0] saved_e0;
  logic [31:0] saved_e3;
  logic [15:0] saved_e1_re;
  logic [31:0] saved_e2;
  logic        second_due;
  logic [10:0] out_k;
  assign out_valid = post_valid(stage_valid, 7) && !factors;
  assign out_group = post_group(stage_valid, 7);
  assign out_imag  = post_imag(stage_valid, 7);
  assign out_port  = post_port(stage_valid, 7);

  always_ff @(posedge clk) begin
    if (out_valid && !out_group && !out_imag) begin
      saved_e3[31:16] <= result[0];
      saved_e0[31:16] <= result[1];
    end
    if (out_valid && !out_group && out_imag) begin
      saved_e3[15:0] <= result[0];
      saved_e0[15:0] <= result[1];
    end
    if (out_valid && out_group && !out_imag) begin
      saved_e2[31:16] <= result[0];
      saved_e1_re     <= result[1];
    end
    if (out_valid && out_group && out_imag) begin
      saved_e2[15:0] <= result[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid  <= 1'b0;
      second_due <= 1'b0;
      out_k      <= 11'd0;
    end else begin
      est_valid  <= 1'b0;
      second_due <= 1'b0;
      if (start) begin
        out_k <= {8'd0, start_r};
      end
      if (out_valid && out_group && out_imag) begin
        second_due <= 1'b1;
        est_valid  <= 1'b1;
        est_data   <= {saved_e1_re, result[1], saved_e0};
        est_kind   <= 1'b0;
        est_port   <= {cdm, out_port};
        est_index  <= out_k;
        est_beat   <= 2'd0;
      end
      if (second_due) begin
        est_valid <= 1'b1;
        est_data  <= {saved_e3, saved_e2};
        est_beat  <= 2'd1;
        if (est_port[0]) begin
          out_k <= out_k + 11'd8;
        end
      end
      if (factors && (stage_valid[3] || stage_valid[4] || stage_valid[5] || stage_valid[6])) begin
        est_valid <= 1'b1;
        est_kind  <= 1'b1;
        est_port  <= 2'd0;
        est_index <= {2'd0, factor_prb};
        est_beat  <= factor_beat;
        est_data  <= factor_beat[0] ? staging[127:64] : staging[63:0];
      end
    end
  end

endmodule
