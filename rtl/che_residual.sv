// ---------------------------------------------------------------------------
// che_residual.sv
// Residual, floor and covariance accumulation (PH_Q)
// ---------------------------------------------------------------------------
module che_residual #(
  parameter int BEAT_CYCLES = 5,
  parameter int MUL_LATENCY = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               floor_clear,
  input  logic [2:0]         start_r,
  input  logic [10:0]        n_re,
  input  logic [15:0]        nbr_amp,
  output logic               done,
  output logic [31:0]        res_power,
  // RE beats
  input  logic               q_valid,
  input  logic [127:0]       q_x,
  input  logic [3:0]         q_u,
  // Lane read
  output logic               lane_rd_valid,
  output logic [7:0]         lane_rd_m,
  input  logic [255:0]       lane_rd_data,
  // Shared multipliers
  output logic [7:0][17:0]   mul_a,
  output logic [7:0][17:0]   mul_b,
  input  logic [7:0][35:0]   mul_p,
  // Covariance memory, word address
  output logic               mem_ce,
  output logic               mem_we,
  output logic [9:0]         mem_word,
  output logic [127:0]       mem_wdata,
  input  logic [127:0]       mem_rdata
);

  // Stage schedule
  // Five multiplier issues a beat, one on each phase of the five-cycle
  // frame: a * w, diagonal, then two off-diagonal entries a cycle. The
  // diagonal waits a cycle after v so that it leaves the a * w phase of
  // the next beat free.
  localparam int S_PRODUCT_W = 6;
  localparam int S_VECTOR    = S_PRODUCT_W + MUL_LATENCY;
  localparam int S_DIAGONAL  = S_VECTOR + 2;
  localparam int S_OUTER     = S_DIAGONAL + 1;
  localparam int S_ENTRY     = S_DIAGONAL + MUL_LATENCY;
  localparam int S_EXPONENT  = S_ENTRY + 1;
  localparam int S_LANE      = S_ENTRY + 2;
  localparam int S_READ      = S_LANE - 4;
  localparam int S_WRITE     = S_LANE + 2;
  localparam int LAST        = S_LANE + 6;

  // Frame of the PRB list holding a stage's beat
  localparam int F_READ0  = (S_READ - 1) / BEAT_CYCLES;
  localparam int F_READ1  = (S_READ + 3 - 1) / BEAT_CYCLES;
  localparam int F_WRITE0 = (S_WRITE - 1) / BEAT_CYCLES;
  localparam int F_WRITE1 = (S_WRITE + 3 - 1) / BEAT_CYCLES;
  localparam int FRAMES   = F_WRITE1 + 1;

  // Issue and memory phases must differ within a frame
  localparam int ISSUE_PHASES = (1 << (S_PRODUCT_W % BEAT_CYCLES)) | (1 << (S_DIAGONAL % BEAT_CYCLES))
                              | (1 << (S_OUTER % BEAT_CYCLES)) | (1 << ((S_OUTER + 1) % BEAT_CYCLES))
                              | (1 << ((S_OUTER + 2) % BEAT_CYCLES));
  localparam int PORT_PHASES  = (1 << (S_READ % BEAT_CYCLES)) | (1 << ((S_READ + 3) % BEAT_CYCLES))
                              | (1 << (S_WRITE % BEAT_CYCLES)) | (1 << ((S_WRITE + 3) % BEAT_CYCLES));
  if ($countones(ISSUE_PHASES) != 5 || $countones(PORT_PHASES) != 4) begin : g_schedule_check
    $fatal(1, "che_residual: multiplier or memory schedule collides within the frame");
  end

  // Job state
  logic        running;
  logic [2:0]  phase;
  logic [7:0]  beats_total;
  logic [7:0]  beats_started;
  logic [8:0]  next_prb;
  logic [2:0]  next_rem;
  logic [7:0]  next_m;

  // Held beat
  logic         pending;
  logic [127:0] hold_x;
  logic [3:0]   hold_u;
  logic [8:0]   hold_prb;
  logic [7:0]   hold_m;

  // Pipeline control
  logic [LAST:1]   stage_valid;
  logic            beat_start;
  logic [FRAMES-1:0][8:0] frame_prb;

  // Residual datapath
  logic [127:0]       x_start;
  logic [255:0]       lane_q;
  logic signed [16:0] own_q [8];
  logic signed [17:0] nbr_sum_q [8];
  logic signed [15:0] r_q [8];
  logic signed [16:0] nbr_rotated [8];
  logic signed [15:0] v_q [8];

  // Floor datapath
  logic signed [15:0] square_in [2];
  logic        [31:0] square_out [2];
  logic        [47:0] floor_acc;

  // Accumulation datapath
  logic signed [32:0] entry_q [4];
  logic signed [32:0] entry_d [4];
  logic        [127:0] old_q;
  logic        [4:0]  exp_old;
  logic        [4:0]  exp_a;
  logic        [4:0]  shift_old;
  logic signed [15:0] lane_sum [4];
  logic signed [15:0] lane_sum_up [4];
  logic               over_q;
  logic        [119:0] write_fields;
  logic        [4:0]  write_exp;
  logic               write_second;

  // Saturate to 16 bits
  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sd32767;
    end
    if (value < -21'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Exponent needed to fit 15 bits
  function automatic logic [4:0] fit_exponent(input logic [32:0] magnitude);
    logic [4:0] need;
    need = 5'd0;
    for (int b = 14; b < 33; b++) begin
      if (magnitude[b]) begin
        need = 5'(b - 13);
      end
    end
    return need;
  endfunction

  // Beat counts
  logic [11:0] span;
  assign span = {1'b0, n_re} - {9'd0, start_r};

  // Job control
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      phase         <= 3'd0;
      beats_total   <= 8'd0;
      beats_started <= 8'd0;
      next_prb      <= 9'd0;
      next_rem      <= 3'd0;
      next_m        <= 8'd0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      if (phase == 3'(BEAT_CYCLES - 1)) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
      end
      if (start) begin
        running       <= 1'b1;
        phase         <= 3'd0;
        beats_started <= 8'd0;
        next_m        <= 8'd0;
        next_prb      <= (start_r >= 3'd6) ? 9'd1 : 9'd0;
        next_rem      <= (start_r >= 3'd6) ? start_r - 3'd6 : start_r;
        if (span[11] || span == 12'd0) begin
          beats_total <= 8'd0;
        end else begin
          beats_total <= 8'((span + 12'd7) >> 3);
        end
      end else if (running) begin
        if (q_valid) begin
          next_m <= next_m + 8'd1;
          if (next_rem >= 3'd4) begin
            next_rem <= next_rem - 3'd4;
            next_prb <= next_prb + 9'd2;
          end else begin
            next_rem <= next_rem + 3'd2;
            next_prb <= next_prb + 9'd1;
          end
        end
        if (beat_start) begin
          beats_started <= beats_started + 8'd1;
        end
        if (beats_started == beats_total && !pending && stage_valid == '0 && !beat_start) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // Held beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      if (q_valid && running) begin
        pending <= 1'b1;
      end else if (beat_start) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid) begin
      hold_x   <= q_x;
      hold_u   <= q_u;
      hold_prb <= next_prb;
      hold_m   <= next_m;
    end
  end

  // Beats start on frame boundaries
  // Every shared resource is used at a fixed offset modulo the frame, so
  // beats a whole number of frames apart never collide. Successive beats of
  // a job lie in different PRBs (stride 8 REs, 6 REs a PRB), so a read never
  // overtakes the write-back of the same PRB.
  assign beat_start = running && pending && phase == 3'd0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], beat_start};
    end
  end

  // PRB of the beats in flight, one entry a frame
  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      frame_prb <= {frame_prb[FRAMES-2:0], hold_prb};
    end
  end

  // Lane read request
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rd_valid <= 1'b0;
      lane_rd_m     <= 8'd0;
    end else begin
      lane_rd_valid <= beat_start;
      if (beat_start) begin
        lane_rd_m <= hold_m;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      x_start <= hold_x;
    end
  end

  // Decoded codes of both symbols, one copy per antenna to keep the select load low
  // Code c gives u H = (H_re, H_im), (-H_im, H_re), (-H_re, -H_im) or (H_im, -H_re).
  logic [1:0][3:0] swap_q;
  logic [1:0][3:0] negate_i_q;
  logic [1:0][3:0] negate_q_q;
  always_ff @(posedge clk) begin
    if (beat_start) begin
      for (int s = 0; s < 2; s++) begin
        for (int a = 0; a < 4; a++) begin
          swap_q[s][a]     <= hold_u[2*s];
          negate_i_q[s][a] <= hold_u[2*s+1] ^ hold_u[2*s];
          negate_q_q[s][a] <= hold_u[2*s+1];
        end
      end
    end
  end

  // Lane data, 3 cycles after the request
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      lane_q <= lane_rd_data;
    end
  end

  // Own difference and rotated neighbour sum
  // Lists hold I at index 2a and Q at 2a+1. The rotated neighbour channel is
  // w = (u0 H + u1 H) >>> 1 with the two symbols' codes (equal for a single
  // symbol, so w = u H). The sum is registered whole; w is its upper bits.
  logic signed [16:0] own_flat [8];
  logic signed [17:0] nbr_sum_flat [8];
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [17:0] total;
        own_flat[2*a+c] = 17'(signed'(x_start[32*a+16-16*c +: 16])) - 17'(signed'(lane_q[32*a+16-16*c +: 16]));
        total = 18'd0;
        for (int s = 0; s < 2; s++) begin
          logic signed [15:0] part;
          logic               negate;
          if (swap_q[s][a] == c[0]) begin
            part = signed'(lane_q[128+32*a+16 +: 16]);
          end else begin
            part = signed'(lane_q[128+32*a +: 16]);
          end
          if (c == 0) begin
            negate = negate_i_q[s][a];
          end else begin
            negate = negate_q_q[s][a];
          end
          total = total + (negate ? ~18'(part) : 18'(part)) + 18'(negate);
        end
        nbr_sum_flat[2*a+c] = total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      own_q     <= own_flat;
      nbr_sum_q <= nbr_sum_flat;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nbr_rotated[i] = nbr_sum_q[i][17:1];
    end
  end

  // Residual
  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      for (int i = 0; i < 8; i++) begin
        r_q[i] <= sat16(21'(own_q[i]) - 21'(nbr_rotated[i]));
      end
    end
  end

  // Covariance vector
  always_ff @(posedge clk) begin
    if (stage_valid[S_VECTOR]) begin
      for (int i = 0; i < 8; i++) begin
        v_q[i] <= sat16(21'(r_q[i]) + 21'($signed(mul_p[i]) >>> 14));
      end
    end
  end

  // Multiplier schedule
  localparam int OUTER_I [6] = '{1, 2, 2, 3, 3, 3};
  localparam int OUTER_J [6] = '{0, 0, 1, 0, 1, 2};

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (stage_valid[S_PRODUCT_W]) begin
      for (int i = 0; i < 8; i++) begin
        mul_a[i] = {2'b00, nbr_amp};
        mul_b[i] = 18'(nbr_rotated[i]);
      end
    end
    if (stage_valid[S_DIAGONAL]) begin
      for (int i = 0; i < 8; i++) begin
        mul_a[i] = 18'(v_q[i]);
        mul_b[i] = 18'(v_q[i]);
      end
    end
    for (int g = 0; g < 3; g++) begin
      if (stage_valid[S_OUTER+g]) begin
        for (int h = 0; h < 2; h++) begin
          // Re = Ii Ij + Qi Qj, Im = Qi Ij - Ii Qj
          mul_a[4*h]   = 18'(v_q[2*OUTER_I[2*g+h]]);
          mul_b[4*h]   = 18'(v_q[2*OUTER_J[2*g+h]]);
          mul_a[4*h+1] = 18'(v_q[2*OUTER_I[2*g+h]+1]);
          mul_b[4*h+1] = 18'(v_q[2*OUTER_J[2*g+h]+1]);
          mul_a[4*h+2] = 18'(v_q[2*OUTER_I[2*g+h]+1]);
          mul_b[4*h+2] = 18'(v_q[2*OUTER_J[2*g+h]]);
          mul_a[4*h+3] = -18'(v_q[2*OUTER_I[2*g+h]]);
          mul_b[4*h+3] = 18'(v_q[2*OUTER_J[2*g+h]+1]);
        end
      end
    end
  end

  // Floor squares, one antenna a cycle at 7..10, ready at 11..14
  always_comb begin
    square_in[0] = r_q[0];
    square_in[1] = r_q[1];
    for (int a = 1; a < 4; a++) begin
      if (stage_valid[7+a]) begin
        square_in[0] = r_q[2*a];
        square_in[1] = r_q[2*a+1];
      end
    end
  end

  // Two squarers, four register stages: operand, magnitude, byte squares, sum
  logic signed [15:0] square_a_q [2];
  logic        [15:0] square_magnitude_q [2];
  logic        [15:0] square_high_high_q [2];
  logic        [15:0] square_high_low_q [2];
  logic        [15:0] square_low_low_q [2];
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      square_a_q[i]         <= square_in[i];
      square_magnitude_q[i] <= square_a_q[i][15] ? 16'(-square_a_q[i]) : 16'(square_a_q[i]);
      square_high_high_q[i] <= square_magnitude_q[i][15:8] * square_magnitude_q[i][15:8];
      square_high_low_q[i]  <= square_magnitude_q[i][15:8] * square_magnitude_q[i][7:0];
      square_low_low_q[i]   <= square_magnitude_q[i][7:0] * square_magnitude_q[i][7:0];
      square_out[i]         <= {square_high_high_q[i], 16'd0} + {7'd0, square_high_low_q[i], 9'd0} + {16'd0, square_low_low_q[i]};
    end
  end

  // Residual floor, squares ready at 11..14
  logic floor_add;
  assign floor_add = stage_valid[11] || stage_valid[12] || stage_valid[13] || stage_valid[14];

  // Each job reports the whole part of its sum and keeps the fraction for
  // the next, so the job reports of an iteration add up to its total >> 16.
  always_ff @(posedge clk) begin
    if (rst || floor_clear) begin
      floor_acc <= 48'd0;
    end else if (start) begin
      floor_acc[47:16] <= 32'd0;
    end else if (floor_add) begin
      floor_acc <= floor_acc + 48'(square_out[0]) + 48'(square_out[1]);
    end
  end

  // Floor report, sum >> 16
  // 205 beats of at most 2^33 each fit 48 bits, so the shifted sum needs no saturation.
  assign res_power = floor_acc[47:16];

  // Entry sums: diagonal, then the off-diagonal pairs
  // Products of lanes 2n and 2n+1 form entry n of the group.
  always_ff @(posedge clk) begin
    if (|stage_valid[S_ENTRY +: 4]) begin
      for (int n = 0; n < 4; n++) begin
        entry_q[n] <= 33'($signed(mul_p[2*n])) + 33'($signed(mul_p[2*n+1]));
      end
    end
  end

  // Entry delay
  // The off-diagonal products follow the diagonal without a gap, so the
  // entries wait a cycle for the trial exponent.
  always_ff @(posedge clk) begin
    if (|stage_valid[S_ENTRY+1 +: 4]) begin
      entry_d <= entry_q;
    end
  end

  // Old words
  always_ff @(posedge clk) begin
    if (stage_valid[S_LANE-2] || stage_valid[S_LANE+1]) begin
      old_q <= mem_rdata;
    end
    if (stage_valid[S_LANE-2]) begin
      exp_old <= mem_rdata[124:120];
    end
  end

  // Trial exponent from the diagonal
  // No entry of v v^H exceeds the largest diagonal entry, so the diagonal
  // sets the exponent; their OR has the same leading one as their maximum.
  always_ff @(posedge clk) begin
    if (stage_valid[S_EXPONENT]) begin
      logic [32:0] diagonal_or;
      logic [4:0]  need;
      diagonal_or = 33'(entry_q[0] | entry_q[1] | entry_q[2] | entry_q[3]);
      need = fit_exponent(diagonal_or);
      if (need > exp_old) begin
        exp_a     <= need;
        shift_old <= need - exp_old;
      end else begin
        exp_a     <= exp_old;
        shift_old <= 5'd0;
      end
    end
  end

  // Alignment lanes: diagonal, then two entries of each group
  logic lane_step;
  assign lane_step = |stage_valid[S_LANE +: 4];

  logic [1:0] old_group;
  assign old_group = (stage_valid[S_LANE+1] || stage_valid[S_LANE+3]) ? 2'd1 : 2'd0;

  // The new term is rounded half up at the exponent: with half = floor(term /
  // 2^(exp_a - 1)), round(term / 2^exp_a) = (half >>> 1) + half[0]. The sum
  // one exponent up, for a diagonal overflow, is formed beside it from the
  // same half, since halving the rounded sum would round twice.
  always_ff @(posedge clk) begin
    if (lane_step) begin
      for (int n = 0; n < 4; n++) begin
        logic signed [14:0] old_mantissa;
        logic signed [14:0] old_aligned;
        logic signed [33:0] doubled;
        logic signed [16:0] half;
        old_mantissa = old_q[15*(4*old_group+n) +: 15];
        if (shift_old >= 5'd15) begin
          old_aligned = {15{old_mantissa[14]}};
        end else begin
          old_aligned = old_mantissa >>> shift_old;
        end
        doubled = $signed({entry_d[n], 1'b0}) >>> exp_a;
        half    = 17'(doubled);
        lane_sum[n]    <= 16'(old_aligned) + 16'(half >>> 1) + 16'(half[0]);
        lane_sum_up[n] <= 16'(old_aligned >>> 1) + 16'(half >>> 2) + 16'(half[1]);
      end
    end
  end

  // Rescale on overflow of a diagonal entry, saturate the others
  logic over_now;
  always_comb begin
    over_now = over_q;
    if (stage_valid[S_LANE+1]) begin
      over_now = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (lane_sum[n][15] != lane_sum[n][14]) begin
          over_now = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[S_LANE+1]) begin
      over_q    <= over_now;
      write_exp <= exp_a + 5'(over_now);
    end
  end

  logic [1:0] field_group;
  assign field_group = (stage_valid[S_LANE+2] || stage_valid[S_LANE+4]) ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (|stage_valid[S_LANE+1 +: 4]) begin
      for (int n = 0; n < 4; n++) begin
        logic signed [15:0] scaled;
        logic signed [14:0] mantissa;
        scaled = over_now ? lane_sum_up[n] : lane_sum[n];
        if (scaled > 16'sd16383) begin
          mantissa = 15'sd16383;
        end else if (scaled < -16'sd16384) begin
          mantissa = -15'sd16384;
        end else begin
          mantissa = scaled[14:0];
        end
        // Constant part-selects: a variable base on the left is simulated
        // wrongly in Verilator once Yosys has read it (negative +: base)
        if (field_group == 2'd1) begin
          write_fields[15*(4+n) +: 15] <= mantissa;
        end else begin
          write_fields[15*n +: 15] <= mantissa;
        end
      end
    end
  end

  // Memory port: reads of words 0 and 1, then their writes
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce       <= 1'b0;
      mem_we       <= 1'b0;
      mem_word     <= 10'd0;
      write_second <= 1'b0;
    end else begin
      mem_ce       <= 1'b0;
      mem_we       <= 1'b0;
      write_second <= 1'b0;
      if (stage_valid[S_READ]) begin
        mem_ce   <= 1'b1;
        mem_word <= {frame_prb[F_READ0], 1'b0};
      end
      if (stage_valid[S_READ+3]) begin
        mem_ce   <= 1'b1;
        mem_word <= {frame_prb[F_READ1], 1'b1};
      end
      if (stage_valid[S_WRITE]) begin
        mem_ce   <= 1'b1;
        mem_we   <= 1'b1;
        mem_word <= {frame_prb[F_WRITE0], 1'b0};
      end
      if (stage_valid[S_WRITE+3]) begin
        mem_ce       <= 1'b1;
        mem_we       <= 1'b1;
        mem_word     <= {frame_prb[F_WRITE1], 1'b1};
        write_second <= 1'b1;
      end
    end
  end

  assign mem_wdata = write_second ? {8'd0, write_fields} : {3'd0, write_exp, write_fields};

endmodule
