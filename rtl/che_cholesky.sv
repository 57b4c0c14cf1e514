// ---------------------------------------------------------------------------
// che_cholesky.sv
// Loaded inverse Cholesky per PRB (PH_C)
// ---------------------------------------------------------------------------
module che_cholesky #(
  parameter int MUL_LATENCY = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic [8:0]          n_prb,
  input  logic [15:0]         load,
  input  logic                symbol_pair,
  input  logic [15:0]         pivot_min,
  input  logic [31:0]         res_floor,
  output logic                done,
  output logic [15:0]         clamp_count,
  // Shared multipliers
  output logic [7:0][17:0]    mul_a,
  output logic [7:0][17:0]    mul_b,
  input  logic [7:0][35:0]    mul_p,
  // Covariance memory, word address
  output logic                mem_ce,
  output logic                mem_we,
  output logic [9:0]          mem_word,
  output logic [127:0]        mem_wdata,
  input  logic [127:0]        mem_rdata
);

  // Fixed-point formats
  // Storage index n: 0..3 diagonal, 4 + 2q and 5 + 2q real and imaginary of
  // off-diagonal q in the order (1,0) (2,0) (2,1) (3,0) (3,1) (3,2).
  // d: (load * floor) >> 16 in floor units; in R units d * 2^16 = d_mant * 2^d_exp,
  // d_mant normalised to 15 bits, so that a small d does not coarsen the
  // alignment of R.
  // A TD-OCC pair scales R and d to one symbol: entry exponent + 1 (at most
  // 31) and d * 2^17.
  // Alignment keeps GUARD fraction bits ahead of the normalising shift.
  // a_fx: 21-bit signed with FRACTION = 3 fraction bits,
  //   R + dI = (a_fx / 4) * 2^e_a, largest diagonal in [2^15, 2^17).
  // Pivot rsqrt: p = pivot << 2j in [2^15, 2^17), x = p / 2^16,
  //   y = A - B d + C d^2 from a 64-segment table (d the bits below the
  //   segment), y_fine = y * 2^18 (19 bits), Y = y * 2^16 rounded (17 bits),
  //   g = 1 / sqrt(pivot / 4) = Y * 2^(j - 23).
  // Column operand: a_fx << j, 18 bits above 3 low bits. The column of L
  // multiplies the upper bits by the upper 17 bits of y_fine; a correction
  // added to the product covers the low operand bits and the lowest 2 bits
  // of y_fine.
  // lw: L * 2^9 in the columns, W * 2^(23 - jmax - S) in the triangle, jmax
  // the largest j of the PRB and S the PRB's W scale (below).
  // Range of the unit factor U and its inverse T: L_ij^2 <= A_ii < 2^17 and
  // p_j >= 2^(15 - 2j), so |U_ij| = |L_ij / L_jj| < 2^(j_j + 1). T_ik is
  // minus the weight of x_k when x_i is regressed on x_0..x_(i-1), so
  // T_ik^2 <= A_ii / (variance of x_k given the others), and with the
  // leading minors as products of pivots |T_ik| < product of 2^(j_m + 1),
  // m = k..i-1. At the floor F * 2^(E_a - 2) each factor is at most
  // sqrt(2^17 / F): |U| < 181 and |T30| < 181^3 (2^22.5) at a pivot minimum
  // of 1 (F = 4), 362 and 2^25.5 at 0 (F = 1), 2^27 at most by j <= 8.
  // lu: U_ij * 2^(14 - e_j), e_j the column's exponent from its L and Y
  // (below), so |lu| < 2^17; e_j is 0 while every component of the column
  // stays below 4, and at most 7.
  // T in the triangle: 18-bit mantissas t in the upper bits of a_fx with an
  // exponent s per entry, T = t * 2^(s - 14). T10, T21 and T32 are -lu with
  // their column's exponent; T20, T31 and T30 are rounded to 18 bits (below).
  // Products that form L, the unit factor and T are rounded to nearest, ties
  // up; the Schur updates and W truncate, as rounding them gains nothing.
  // S = max(0, s - (jmax - j_i)) over the T entries keeps every W entry
  // within 21 bits; it is held at S_max = 17 - jmax + e_a / 2 or below, which
  // keeps the output exponent at 0 or above. With S at S_max the entries
  // beyond 21 bits saturate, as the model's W saturates where exponent 0
  // does not fit.
  // Stored W: mantissa * 2^-exponent, exponent = 23 - jmax - S + e_a / 2 - output shift,
  // the output shift (1 to 6) the smallest that fits every rounded mantissa.
  // Variable shifts: the unit factor by 10 + (8 - j) + e_j, at most 18, W by
  // 14 + (jmax - j) + S - s, 14 or more unless S is held at S_max.

  localparam int FRACTION = 3;
  localparam int GUARD = FRACTION + 2;
  localparam int AW = 18 + FRACTION;

  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_READ,
    S_COLUMN,
    S_TRIANGLE
  } state_e;

  // Setup steps: load * floor, d, last
  localparam int D_PRODUCT = MUL_LATENCY;
  localparam int D_LAST    = D_PRODUCT + 2;

  // Column steps
  // Pivot, normalisation and table take steps 0..2; each multiply waits
  // for the one before it, so every step after the Newton issue moves
  // with the multiplier latency.
  localparam int C_NEWTON  = 3;
  localparam int C_Y       = C_NEWTON + MUL_LATENCY;
  localparam int C_COLUMN  = C_Y + 1;
  localparam int C_L       = C_COLUMN + MUL_LATENCY;
  localparam int C_UPDATE  = C_L + 1;
  localparam int C_PRODUCT = C_UPDATE + MUL_LATENCY;

  // Triangle steps
  // T_PREPARE: the need of S from T10, T21 and T32, and S_max. T_PAIR0:
  // products of T20 and T31; T_X20: T20's sum; T_NORM20: T20 rounded to 18
  // bits and T31's sum; T_SPAN31: its span; T_NORM31: T31 rounded. T_ISSUE1:
  // products of T30, from T_PAIR1; T_X30: the sum; T_NORM30: rounded. W
  // products issue at T_ISSUE2 to T_ISSUE2 + 2, once S is known, and come
  // at T_W - 1 to T_W + 1.
  localparam int T_PREPARE = 2;
  localparam int T_PAIR0  = MUL_LATENCY;
  localparam int T_X20    = T_PAIR0 + 1;
  localparam int T_NORM20 = T_PAIR0 + 2;
  localparam int T_SPAN31 = T_PAIR0 + 3;
  localparam int T_NORM31 = T_PAIR0 + 4;
  localparam int T_ISSUE1 = T_PAIR0 + 3;
  localparam int T_PAIR1  = T_ISSUE1 + MUL_LATENCY;
  localparam int T_X30    = T_PAIR1 + 1;
  localparam int T_NORM30 = T_PAIR1 + 2;
  localparam int T_ISSUE2 = T_PAIR1 + 1;
  localparam int T_W      = T_ISSUE2 + MUL_LATENCY + 1;
  localparam int T_LAST   = T_W + 7;

  state_e      state;
  logic [4:0]  sub;
  logic [1:0]  col;
  logic [8:0]  prb;

  // Loading
  logic [31:0] d_value;
  logic [14:0] d_mant;
  logic [5:0]  d_exp;
  logic        d_zero;

  // PRB words and scaling
  logic [4:0]               raw_exp;
  logic [4:0]               entry_exp;
  logic [5:0]               e_common;
  logic [5:0]               shift_r;
  logic [5:0]               shift_d;
  logic [2:0]               align_pair;
  logic signed [14:0] mantissa_q [2];
  logic               diagonal_q;
  logic [15+GUARD:0]        d_add;
  logic signed [16+GUARD:0] aligned [2];
  logic signed [16+GUARD:0] aligned_q [2];
  logic [16:0]              largest_q;
  logic [3:0]               norm_pairs;
  logic signed [6:0]        e_a;
  logic signed [AW-1:0] a_fx [16];
  logic signed [20:0] lw [16];
  logic signed [20:0] halved [8];

  // Pivots
  logic [16+FRACTION:0] pivot;
  logic               pivot_clamped;
  logic [16:0]        pivot_norm;
  logic [3:0]         pivot_j;
  logic [5:0]         table_index;
  logic [10:0]        table_low;
  logic [9:0]         table_square;
  logic [22:0]        table_a;
  logic [16:0]        table_b;
  logic [11:0]        table_c;
  logic [22:0]        table_a_q;
  logic [16:0]        table_b_q;
  logic [11:0]        table_c_q;
  logic [10:0]        table_low_q;
  logic [9:0]         table_square_q;
  logic [18:0]        y_fine;
  logic [3:0][16:0]   y;
  logic [3:0][3:0]    jj;
  logic [3:0]         col_shift;
  logic [2:0][2:0]    ue;
  logic [3:0]         j_max;
  logic               prb_clamped;
  logic [16:0]        pivot_floor;

  // Factors
  logic signed [17:0] lu [16];
  logic signed [17:0] column_l [6];
  logic [3:0][3:0]    row_shift;
  // T exponents of T20, T31 and T30; T30's operand and U30 alignments
  logic [4:0]         s20;
  logic [4:0]         s31;
  logic [4:0]         s30;
  logic [3:0]         align10;
  logic [4:0]         align30;
  // W scale: need so far, S_max, S; shifts of the two lane pairs
  logic signed [6:0]  w_need;
  logic signed [6:0]  w_limit;
  logic [5:0]         w_scale;
  logic signed [6:0]  w_amount [2];
  // T entries: sums, spans and rounding
  logic signed [17:0] unit_term [2];
  logic signed [18:0] unit_round [2];
  logic signed [18:0] unit_q [2];
  logic signed [23:0] x_next [2];
  logic signed [23:0] x [2];
  logic [2:0]         unit_step;
  logic [2:0]         x_step;
  logic               span31_step;
  logic [4:0]         span_now;
  logic [2:0]         round_k;
  logic signed [17:0] norm_t [2];
  logic signed [17:0] column_high_q [6];
  logic signed [20+FRACTION:0] pair [8];

  // Output scaling
  logic [2:0]         out_shift;
  logic signed [7:0]  out_exp_raw;
  logic [4:0]         out_total;
  logic [4:0]         out_exp;
  logic [119:0]       write_fields;
  logic               write_second;

  // Saturate to 18 bits
  function automatic logic signed [17:0] sat18(input logic signed [37:0] value);
    if (value > 38'sd131071) begin
      return 18'sd131071;
    end
    if (value < -38'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // Saturate to 21 bits
  function automatic logic signed [20:0] sat21(input logic signed [37:0] value);
    if (value > 38'sd1048575) begin
      return 21'sd1048575;
    end
    if (value < -38'sd1048576) begin
      return -21'sd1048576;
    end
    return value[20:0];
  endfunction

  // Saturate to the working width
  function automatic logic signed [AW-1:0] sat_work(input logic signed [47:0] value);
    if (value > 48'((1 <<< (AW - 1)) - 1)) begin
      return AW'((1 <<< (AW - 1)) - 1);
    end
    if (value < -48'(1 <<< (AW - 1))) begin
      return AW'(-(1 <<< (AW - 1)));
    end
    return value[AW-1:0];
  endfunction

  // Round to nearest, ties up, then shift right
  function automatic logic signed [47:0] round_shift(input logic signed [47:0] value, input int bits);
    return (value + (48'sd1 <<< (bits - 1))) >>> bits;
  endfunction

  // Round to nearest, ties up, of value / 2^bits: shifted with one bit
  // more, then that bit added
  function automatic logic signed [23:0] round_right(input logic signed [23:0] value, input logic [2:0] bits);
    logic signed [24:0] guarded;
    guarded = ($signed({value, 1'b0})) >>> bits;
    return 24'((guarded + 25'sd1) >>> 1);
  endfunction

  // The same for an 18-bit value and a shift of up to 31
  function automatic logic signed [18:0] round_right18(input logic signed [17:0] value, input logic [4:0] bits);
    logic signed [18:0] guarded;
    guarded = ($signed({value, 1'b0})) >>> bits;
    return (guarded + 19'sd1) >>> 1;
  endfunction

  // Index of the highest set bit, 0 for zero
  function automatic logic [5:0] top_bit(input logic [32:0] value);
    logic [5:0] position;
    position = 6'd0;
    for (int b = 0; b < 33; b++) begin
      if (value[b]) begin
        position = 6'(b);
      end
    end
    return position;
  endfunction

  // Off-diagonal storage index of (i, k), i > k
  function automatic int off(input int i, input int k);
    if (i == 1) return 4;
    if (i == 2) return 6 + 2 * k;
    return 10 + 2 * k;
  endfunction

  // Reciprocal square root table
  // Segment index, the bits below it and their square
  always_comb begin
    logic [21:0] square;
    if (pivot_norm[16]) begin
      table_index  = {1'b1, pivot_norm[15:11]};
      table_low    = pivot_norm[10:0];
      square       = 22'(table_low) * 22'(table_low);
      table_square = square[21:12];
    end else begin
      table_index  = {1'b0, pivot_norm[14:10]};
      table_low    = {1'b0, pivot_norm[9:0]};
      square       = 22'(table_low) * 22'(table_low);
      table_square = square[19:10];
    end
  end

  // Generated by python3 model/gen_rsqrt_table.py; do not edit.
  localparam int SLOPE_SHIFT = 10;
  localparam int CURVE_SHIFT = 10;
  localparam int TABLE_FRACTION = 4;
  always_comb begin
    table_a = 23'd0;
    table_b = 17'd0;
    table_c = 12'd0;
    case (table_index)
      6'd0: begin
        table_a = 23'd5931640;
        table_b = 17'd92651;
        table_c = 12'd2090;
      end
      6'd1: begin
        table_a = 23'd5841075;
        table_b = 17'd88474;
        table_c = 12'd1937;
      end
      6'd2: begin
        table_a = 23'd5754536;
        table_b = 17'd84601;
        table_c = 12'd1800;
      end
      6'd3: begin
        table_a = 23'd5671733;
        table_b = 17'd81002;
        table_c = 12'd1676;
      end
      6'd4: begin
        table_a = 23'd5592404;
        table_b = 17'd77652;
        table_c = 12'd1564;
      end
      6'd5: begin
        table_a = 23'd5516314;
        table_b = 17'd74526;
        table_c = 12'd1461;
      end
      6'd6: begin
        table_a = 23'd5443247;
        table_b = 17'd71605;
        table_c = 12'd1368;
      end
      6'd7: begin
        table_a = 23'd5373008;
        table_b = 17'd68869;
        table_c = 12'd1283;
      end
      6'd8: begin
        table_a = 23'd5305421;
        table_b = 17'd66304;
        table_c = 12'd1206;
      end
      6'd9: begin
        table_a = 23'd5240321;
        table_b = 17'd63893;
        table_c = 12'd1134;
      end
      6'd10: begin
        table_a = 23'd5177561;
        table_b = 17'd61626;
        table_c = 12'd1069;
      end
      6'd11: begin
        table_a = 23'd5117002;
        table_b = 17'd59489;
        table_c = 12'd1008;
      end
      6'd12: begin
        table_a = 23'd5058520;
        table_b = 17'd57473;
        table_c = 12'd953;
      end
      6'd13: begin
        table_a = 23'd5001999;
        table_b = 17'd55568;
        table_c = 12'd901;
      end
      6'd14: begin
        table_a = 23'd4947331;
        table_b = 17'd53767;
        table_c = 12'd853;
      end
      6'd15: begin
        table_a = 23'd4894416;
        table_b = 17'd52060;
        table_c = 12'd809;
      end
      6'd16: begin
        table_a = 23'd4843165;
        table_b = 17'd50442;
        table_c = 12'd768;
      end
      6'd17: begin
        table_a = 23'd4793490;
        table_b = 17'd48906;
        table_c = 12'd730;
      end
      6'd18: begin
        table_a = 23'd4745313;
        table_b = 17'd47447;
        table_c = 12'd694;
      end
      6'd19: begin
        table_a = 23'd4698560;
        table_b = 17'd46058;
        table_c = 12'd661;
      end
      6'd20: begin
        table_a = 23'd4653162;
        table_b = 17'd44736;
        table_c = 12'd630;
      end
      6'd21: begin
        table_a = 23'd4609055;
        table_b = 17'd43476;
        table_c = 12'd601;
      end
      6'd22: begin
        table_a = 23'd4566180;
        table_b = 17'd42274;
        table_c = 12'd574;
      end
      6'd23: begin
        table_a = 23'd4524478;
        table_b = 17'd41127;
        table_c = 12'd548;
      end
      6'd24: begin
        table_a = 23'd4483899;
        table_b = 17'd40030;
        table_c = 12'd524;
      end
      6'd25: begin
        table_a = 23'd4444393;
        table_b = 17'd38982;
        table_c = 12'd502;
      end
      6'd26: begin
        table_a = 23'd4405913;
        table_b = 17'd37978;
        table_c = 12'd481;
      end
      6'd27: begin
        table_a = 23'd4368415;
        table_b = 17'd37017;
        table_c = 12'd461;
      end
      6'd28: begin
        table_a = 23'd4331858;
        table_b = 17'd36095;
        table_c = 12'd442;
      end
      6'd29: begin
        table_a = 23'd4296205;
        table_b = 17'd35212;
        table_c = 12'd424;
      end
      6'd30: begin
        table_a = 23'd4261417;
        table_b = 17'd34363;
        table_c = 12'd407;
      end
      6'd31: begin
        table_a = 23'd4227461;
        table_b = 17'd33548;
        table_c = 12'd392;
      end
      6'd32: begin
        table_a = 23'd4194303;
        table_b = 17'd32757;
        table_c = 12'd1478;
      end
      6'd33: begin
        table_a = 23'd4130264;
        table_b = 17'd31280;
        table_c = 12'd1370;
      end
      6'd34: begin
        table_a = 23'd4069072;
        table_b = 17'd29911;
        table_c = 12'd1273;
      end
      6'd35: begin
        table_a = 23'd4010521;
        table_b = 17'd28639;
        table_c = 12'd1185;
      end
      6'd36: begin
        table_a = 23'd3954427;
        table_b = 17'd27454;
        table_c = 12'd1106;
      end
      6'd37: begin
        table_a = 23'd3900623;
        table_b = 17'd26349;
        table_c = 12'd1033;
      end
      6'd38: begin
        table_a = 23'd3848957;
        table_b = 17'd25316;
        table_c = 12'd968;
      end
      6'd39: begin
        table_a = 23'd3799291;
        table_b = 17'd24349;
        table_c = 12'd907;
      end
      6'd40: begin
        table_a = 23'd3751499;
        table_b = 17'd23442;
        table_c = 12'd852;
      end
      6'd41: begin
        table_a = 23'd3705467;
        table_b = 17'd22590;
        table_c = 12'd802;
      end
      6'd42: begin
        table_a = 23'd3661088;
        table_b = 17'd21788;
        table_c = 12'd756;
      end
      6'd43: begin
        table_a = 23'd3618267;
        table_b = 17'd21033;
        table_c = 12'd713;
      end
      6'd44: begin
        table_a = 23'd3576914;
        table_b = 17'd20320;
        table_c = 12'd674;
      end
      6'd45: begin
        table_a = 23'd3536947;
        table_b = 17'd19646;
        table_c = 12'd637;
      end
      6'd46: begin
        table_a = 23'd3498291;
        table_b = 17'd19009;
        table_c = 12'd603;
      end
      6'd47: begin
        table_a = 23'd3460875;
        table_b = 17'd18406;
        table_c = 12'd572;
      end
      6'd48: begin
        table_a = 23'd3424635;
        table_b = 17'd17834;
        table_c = 12'd543;
      end
      6'd49: begin
        table_a = 23'd3389509;
        table_b = 17'd17291;
        table_c = 12'd516;
      end
      6'd50: begin
        table_a = 23'd3355443;
        table_b = 17'd16775;
        table_c = 12'd491;
      end
      6'd51: begin
        table_a = 23'd3322384;
        table_b = 17'd16284;
        table_c = 12'd467;
      end
      6'd52: begin
        table_a = 23'd3290283;
        table_b = 17'd15817;
        table_c = 12'd446;
      end
      6'd53: begin
        table_a = 23'd3259094;
        table_b = 17'd15371;
        table_c = 12'd425;
      end
      6'd54: begin
        table_a = 23'd3228777;
        table_b = 17'd14946;
        table_c = 12'd406;
      end
      6'd55: begin
        table_a = 23'd3199289;
        table_b = 17'd14541;
        table_c = 12'd388;
      end
      6'd56: begin
        table_a = 23'd3170596;
        table_b = 17'd14153;
        table_c = 12'd371;
      end
      6'd57: begin
        table_a = 23'd3142660;
        table_b = 17'd13782;
        table_c = 12'd355;
      end
      6'd58: begin
        table_a = 23'd3115451;
        table_b = 17'd13427;
        table_c = 12'd340;
      end
      6'd59: begin
        table_a = 23'd3088936;
        table_b = 17'd13087;
        table_c = 12'd326;
      end
      6'd60: begin
        table_a = 23'd3063086;
        table_b = 17'd12762;
        table_c = 12'd313;
      end
      6'd61: begin
        table_a = 23'd3037875;
        table_b = 17'd12449;
        table_c = 12'd300;
      end
      6'd62: begin
        table_a = 23'd3013277;
        table_b = 17'd12149;
        table_c = 12'd288;
      end
      6'd63: begin
        table_a = 23'd2989266;
        table_b = 17'd11861;
        table_c = 12'd277;
      end
      default: begin
        table_a = 23'd0;
        table_b = 17'd0;
        table_c = 12'd0;
      end
    endcase
  end
  // End of generated table

  // Sequencer
  // Per PRB: read and scaling 18 cycles, columns 0, 1 and 2 21, 20 and 19
  // cycles, column 3 9 cycles, triangular inverse and write 25 cycles: 112 cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      sub   <= 5'd0;
      col   <= 2'd0;
      prb   <= 9'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      sub  <= sub + 5'd1;
      case (state)
        S_IDLE: begin
          sub <= 5'd0;
          if (start) begin
            state <= S_SETUP;
            prb   <= 9'd0;
          end
        end
        S_SETUP: begin
          if (sub == 5'(D_LAST)) begin
            sub <= 5'd0;
            if (n_prb == 9'd0) begin
              state <= S_IDLE;
              done  <= 1'b1;
            end else begin
              state <= S_READ;
            end
          end
        end
        S_READ: begin
          if (sub == 5'd17) begin
            sub   <= 5'd0;
            col   <= 2'd0;
            state <= S_COLUMN;
          end
        end
        S_COLUMN: begin
          if ((col == 2'd0 && sub == 5'(C_PRODUCT + 3)) || (col == 2'd1 && sub == 5'(C_PRODUCT + 2)) || (col == 2'd2 && sub == 5'(C_PRODUCT + 1))) begin
            sub <= 5'd0;
            col <= col + 2'd1;
          end
          if (col == 2'd3 && sub == 5'(C_Y + 1)) begin
            sub   <= 5'd0;
            state <= S_TRIANGLE;
          end
        end
        S_TRIANGLE: begin
          if (sub == 5'(T_LAST)) begin
            sub <= 5'd0;
            prb <= prb + 9'd1;
            if (prb + 9'd1 == n_prb) begin
              state <= S_IDLE;
              done  <= 1'b1;
            end else begin
              state <= S_READ;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Loading factor d
  always_ff @(posedge clk) begin
    if (state == S_SETUP && sub == 5'(D_PRODUCT)) begin
      d_value <= 32'($signed(mul_p[1])) + 32'($signed(mul_p[0]) >>> 16);
    end
    if (state == S_SETUP && sub == 5'(D_PRODUCT + 1)) begin
      logic [5:0] position;
      position = top_bit({1'b0, d_value});
      d_zero   <= d_value == 32'd0;
      d_exp    <= 6'd2 + 6'(symbol_pair) + position;
      if (position <= 6'd14) begin
        d_mant <= 15'(d_value << (6'd14 - position));
      end else begin
        d_mant <= 15'(d_value >> (position - 6'd14));
      end
    end
  end

  // Pivot floor: 4 * pivot_min in a_fx units, at least 1
  always_ff @(posedge clk) begin
    if (pivot_min == 16'd0) begin
      pivot_floor <= 17'd1;
    end else if (pivot_min >= 16'd32768) begin
      pivot_floor <= 17'h1FFFF;
    end else begin
      pivot_floor <= {pivot_min[14:0], 2'b00};
    end
  end

  // Entry alignment, two entries a cycle
  // Diagonal pairs are taken at 5 and 6 for the largest diagonal; all eight
  // pairs follow at 8..15, are aligned a cycle later and reach a_fx, normalised,
  // a cycle after that.
  always_comb begin
    if (sub == 5'd5) begin
      align_pair = 3'd0;
    end else if (sub == 5'd6) begin
      align_pair = 3'd1;
    end else begin
      align_pair = 3'(sub - 5'd8);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      mantissa_q[lane] <= lw[{align_pair, 1'(lane)}][14:0];
    end
    diagonal_q <= align_pair < 3'd2;
    if (!d_zero && shift_d < 6'(15 + GUARD)) begin
      d_add <= (16+GUARD)'({d_mant, GUARD'(0)} >> shift_d);
    end else begin
      d_add <= '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (shift_r >= 6'(15 + GUARD)) begin
        aligned[lane] = {(17+GUARD){mantissa_q[lane][14]}};
      end else begin
        aligned[lane] = (17+GUARD)'($signed({mantissa_q[lane], GUARD'(0)}) >>> shift_r);
      end
      if (diagonal_q) begin
        aligned[lane] = aligned[lane] + d_add;
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned_q <= aligned;
  end

  // Working entries: raw mantissas in READ, W in TRIANGLE
  // Off-diagonal W arrives on lanes 0 to 3 in four steps, so four shifters
  // scale it; the diagonal is scaled with the last step.
  always_ff @(posedge clk) begin
    logic signed [20:0] w_lane [4];
    if (state == S_READ && (sub == 5'd2 || sub == 5'd3)) begin
      for (int n = 0; n < 8; n++) begin
        lw[{sub[0], 3'(n)}] <= 21'(signed'(mem_rdata[15*n +: 15]));
      end
      if (sub == 5'd2) begin
        raw_exp <= mem_rdata[124:120];
      end
    end
    // W of lanes 0 to 3, only in the triangle; lanes 0-1 and 2-3 each carry
    // one entry, shifted by its w_amount
    if (state == S_TRIANGLE) begin
      for (int k = 0; k < 4; k++) begin
        w_lane[k] = w_scaled(mul_p[k], w_amount[k/2]);
      end
    end
    if (state == S_TRIANGLE && sub == 5'(T_W - 1)) begin
      lw[4] <= w_lane[0];
      lw[5] <= w_lane[1];
      lw[6] <= w_lane[2];
      lw[7] <= w_lane[3];
    end
    if (state == S_TRIANGLE && sub == 5'(T_W)) begin
      lw[8]  <= w_lane[0];
      lw[9]  <= w_lane[1];
      lw[12] <= w_lane[2];
      lw[13] <= w_lane[3];
    end
    if (state == S_TRIANGLE && sub == 5'(T_W + 1)) begin
      lw[10] <= w_lane[0];
      lw[11] <= w_lane[1];
      lw[14] <= w_lane[2];
      lw[15] <= w_lane[3];
    end
    // Diagonal W = Y_i >> (row shift + S), one row a step from T_W - 2
    if (state == S_TRIANGLE && sub >= 5'(T_W - 2) && sub <= 5'(T_W + 1)) begin
      logic [1:0] row;
      logic [6:0] shift;
      row   = 2'(sub - 5'(T_W - 2));
      shift = 7'(row_shift[row]) + 7'(w_scale);
      lw[row] <= (shift > 7'd16) ? 21'd0 : 21'(y[row] >> shift[4:0]);
    end
    // Output fields halved to one bit above the mantissa, word 0 then word 1
    if (state == S_TRIANGLE && sub == 5'(T_W + 4)) begin
      for (int n = 0; n < 8; n++) begin
        lw[n] <= halved[n];
      end
    end
    if (state == S_TRIANGLE && sub == 5'(T_W + 5)) begin
      for (int n = 0; n < 8; n++) begin
        lw[n+8] <= halved[n];
      end
    end
  end

  // W lane: the product t * Y, shifted right by 14 + row shift + S - s to
  // lw units and saturated to 21 bits. A shift below 14 comes only with S
  // held at S_max; below 8 the lane saturates, which is exact for every t
  // of 13 bits or more (t * Y / 2^7 >= 2^20).
  function automatic logic signed [20:0] w_scaled(input logic [35:0] product, input logic signed [6:0] shift);
    logic signed [27:0] coarse;
    if (shift < 7'sd8) begin
      if ($signed(product) > 36'sd0) begin
        return 21'sd1048575;
      end
      if ($signed(product) < 36'sd0) begin
        return -21'sd1048576;
      end
      return 21'sd0;
    end
    coarse = 28'($signed(product) >>> 8);
    // Past 27 bits only the sign is left
    if (shift > 7'sd35) begin
      return coarse[27] ? -21'sd1 : 21'sd0;
    end
    return sat21(38'(coarse >>> 5'(shift - 7'sd8)));
  endfunction

  // Halving shifters, shared by both words
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic signed [20:0] source;
      source = (sub == 5'(T_W + 4)) ? lw[n] : lw[n+8];
      if (out_total == 5'd0) begin
        halved[n] = source <<< 1;
      end else begin
        halved[n] = source >>> (out_total - 5'd1);
      end
    end
  end

  // PRB read and scaling
  always_ff @(posedge clk) begin
    if (state == S_READ) begin
      case (sub)
        5'd3: begin
          if (symbol_pair && raw_exp != 5'd31) begin
            entry_exp <= raw_exp + 5'd1;
          end else begin
            entry_exp <= raw_exp;
          end
        end
        5'd4: begin
          logic [5:0] exponent;
          exponent = {1'b0, entry_exp};
          if (!d_zero && d_exp > exponent) begin
            exponent = d_exp;
          end
          exponent = exponent + {5'd0, exponent[0]};
          e_common <= exponent;
          shift_r  <= exponent - {1'b0, entry_exp};
          shift_d  <= exponent - d_exp;
        end
        5'd7, 5'd8: begin
          logic [16:0] largest;
          largest = (sub == 5'd7) ? 17'd0 : largest_q;
          for (int i = 0; i < 2; i++) begin
            if (!aligned_q[i][16+GUARD] && (aligned_q[i] >>> GUARD) > $signed({1'b0, largest})) begin
              largest = 17'(aligned_q[i] >>> GUARD);
            end
          end
          largest_q <= largest;
        end
        5'd9: begin
          logic [5:0] position;
          position = top_bit({16'd0, largest_q});
          if (largest_q == 17'd0 || position >= 6'd15) begin
            norm_pairs <= 4'd0;
            e_a        <= 7'(e_common) + 7'sd2;
          end else begin
            norm_pairs <= 4'((6'd16 - position) >> 1);
            e_a        <= 7'(e_common) + 7'sd2 - 7'((6'd16 - position) & 6'h3E);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Pivot, clamp and reciprocal square root
  always_ff @(posedge clk) begin
    if (rst || start) begin
      clamp_count <= 16'd0;
    end else if (state == S_COLUMN && sub == 5'd1 && pivot_clamped && clamp_count != 16'hFFFF) begin
      clamp_count <= clamp_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_READ && sub == 5'd17) begin
      prb_clamped <= 1'b0;
    end
    if (state == S_COLUMN) begin
      case (sub)
        5'd0: begin
          if (a_fx[{2'b00, col}] < $signed({1'b0, pivot_floor, FRACTION'(0)})) begin
            pivot         <= {pivot_floor, FRACTION'(0)};
            pivot_clamped <= 1'b1;
          end else begin
            pivot         <= a_fx[{2'b00, col}][16+FRACTION:0];
            pivot_clamped <= 1'b0;
          end
        end
        5'd1: begin
          logic [5:0] position;
          logic [3:0] pairs;
          position = top_bit({16'd0, pivot[16+FRACTION:FRACTION]});
          pairs    = 4'((6'd16 - position) >> 1);
          pivot_norm  <= 17'(({16'd0, pivot} << (2 * pairs)) >> FRACTION);
          pivot_j     <= pairs;
          prb_clamped <= prb_clamped | pivot_clamped;
        end
        5'd2: begin
          table_a_q      <= table_a;
          table_b_q      <= table_b;
          table_c_q      <= table_c;
          table_low_q    <= table_low;
          table_square_q <= table_square;
        end
        5'(C_Y): begin
          y_fine <= 19'(($signed({1'b0, table_a_q}) - ($signed(mul_p[0]) >>> SLOPE_SHIFT) + ($signed(mul_p[1]) >>> CURVE_SHIFT) + (36'sd1 <<< (TABLE_FRACTION - 1))) >>> TABLE_FRACTION);
          jj[col] <= pivot_j;
        end
        5'(C_COLUMN): begin
          y[col] <= 17'((20'(y_fine) + 20'd2) >> 2);
        end
        default: begin
        end
      endcase
    end
  end

  // Column of L below the pivot
  // Rows a, b, c (the rows below the pivot, in order) sit in lane pairs 0-1,
  // 2-3, 4-5 whatever the column, so the update products need no column
  // select; lanes of rows that do not exist hold zero.
  // The operand's low bits and the 2 low bits of y_fine add a correction,
  // formed here from the registered operands: low bits times the upper 9 bits
  // of y_fine, and the upper operand bits times the 2 low bits of y_fine,
  // both truncated to 2^-12 of an L LSB. Their error stays below 0.005 LSB of L.
  always_ff @(posedge clk) begin
    if (state == S_COLUMN && sub == 5'(C_L)) begin
      for (int k = 0; k < 6; k++) begin
        logic signed [15:0] correction;
        logic signed [47:0] fine;
        correction = 16'(column_high_q[k] >>> 6) & {16{y_fine[0]}};
        correction = correction + (16'(column_high_q[k] >>> 5) & {16{y_fine[1]}});
        correction = correction + 16'(column_low_q[k] * y_fine[18:FRACTION+6]);
        fine = 48'($signed(mul_p[k])) + (48'(correction) <<< 4);
        column_l[k] <= sat18(38'(round_shift(fine, 16)));
      end
    end
  end

  // Column exponent of the unit factor, from the column of L: with
  // |L * 2^8| < 2^b in every component and Y < 2^(16 + Y[16]), a component
  // of L * Y * 2^(j - 18) lies below 2^(b + Y[16] + j - 2), so
  // e_j = max(0, b + Y[16] + j - 19) keeps lu within 18 bits. As some
  // component reaches 2^(b - 1), e_j > 0 only where a component of the
  // column's unit factor reaches 4 or more. The unit factor shift is then
  // 8 - j + e_j, at most 8.
  always_ff @(posedge clk) begin
    if (state == S_COLUMN && sub == 5'(C_L + 1) && col != 2'd3) begin
      logic [16:10] differ;
      logic [4:0]   bits;
      logic [4:0]   total;
      logic [2:0]   exponent;
      // Only b of 11 or more (bits 10 and up) can give e_j > 0, as j <= 8
      differ = '0;
      for (int k = 0; k < 6; k++) begin
        differ = differ | (column_l[k][16:10] ^ {7{column_l[k][17]}});
      end
      bits = 5'd10;
      for (int b = 10; b < 17; b++) begin
        if (differ[b]) begin
          bits = 5'(b + 1);
        end
      end
      total    = bits + 5'(y[col][16]) + 5'(pivot_j);
      exponent = (total > 5'd19) ? 3'(total - 5'd19) : 3'd0;
      ue[col]   <= exponent;
      col_shift <= 4'd8 - pivot_j + 4'(exponent);
    end
  end

  // Column operands: a_fx << j, the upper 18 bits and the low bits
  // One row a step in steps 3 to 5, while the Newton step multiplies, so
  // that two shifters serve the three rows.
  logic        [1:0]          column_row;
  logic signed [17:0]         column_high [2];
  logic        [FRACTION-1:0] column_low [2];
  logic        [FRACTION-1:0] column_low_q [6];
  always_comb begin
    column_row = 2'(sub - 5'd3);
    for (int part = 0; part < 2; part++) begin
      logic signed [AW-1:0] entry;
      logic signed [AW+8:0] shifted;
      case ({col, column_row})
        4'b00_00: entry = a_fx[4 + part];
        4'b00_01: entry = a_fx[6 + part];
        4'b00_10: entry = a_fx[10 + part];
        4'b01_00: entry = a_fx[8 + part];
        4'b01_01: entry = a_fx[12 + part];
        4'b10_00: entry = a_fx[14 + part];
        default:  entry = '0;
      endcase
      shifted = (AW+9)'(entry) <<< pivot_j;
      column_high[part] = sat18(38'(shifted >>> FRACTION));
      column_low[part]  = shifted[FRACTION-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_COLUMN && sub >= 5'd3 && sub <= 5'd5) begin
      for (int part = 0; part < 2; part++) begin
        column_high_q[2*column_row+part] <= column_high[part];
        column_low_q[2*column_row+part]  <= column_low[part];
      end
    end
  end

  // Pair sums; imaginary parts subtract their second product
  // Column pairs are kept in a_fx units (2^(16 - FRACTION) of the product),
  // triangle pairs in T units (2^14 of the product).
  // The signs are registered a cycle ahead, for timing.
  logic        [3:0]  pair_minus;
  always_ff @(posedge clk) begin
    pair_minus <= 4'b0000;
    if (state == S_COLUMN && sub == 5'(C_PRODUCT)) begin
      pair_minus <= 4'b0101;
    end
    if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
      pair_minus <= 4'b0010;
    end
    if (state == S_TRIANGLE) begin
      pair_minus <= 4'b0101;
    end
  end

  // Column products: three update groups from C_PRODUCT
  // Pairs 0..3: |a|^2, |b|^2, |c|^2, Re b a*; pairs 4..6: Im b a*, c a*;
  // pairs 0, 1 again: c b*. Lu of rows a, b, c on lanes 6 and 7 with the
  // second, third and fourth groups, so that two lanes carry the unit scaling.
  always_ff @(posedge clk) begin
    // Pair sums and unit factor, only in the columns and the triangle, as
    // the multipliers serve other phases the rest of the time
    if (state == S_COLUMN || state == S_TRIANGLE) begin
      logic signed [35:0] pair_sum [4];
      logic signed [17:0] unit_lane [2];
      for (int q = 0; q < 4; q++) begin
        if (pair_minus[q]) begin
          pair_sum[q] = $signed(mul_p[2*q]) - $signed(mul_p[2*q+1]);
        end else begin
          pair_sum[q] = $signed(mul_p[2*q]) + $signed(mul_p[2*q+1]);
        end
      end
      unit_lane[0] = unit_scale(mul_p[6]);
      unit_lane[1] = unit_scale(mul_p[7]);

      if (state == S_COLUMN && (sub == 5'(C_PRODUCT) || sub == 5'(C_PRODUCT + 2))) begin
        for (int q = 0; q < 4; q++) begin
          pair[q] <= (21+FRACTION)'(pair_sum[q] >>> (16 - FRACTION));
        end
      end
      if (state == S_TRIANGLE && (sub == 5'(T_PAIR0) || sub == 5'(T_PAIR1))) begin
        for (int q = 0; q < 4; q++) begin
          pair[q] <= (21+FRACTION)'(round_shift(48'(pair_sum[q]), 14));
        end
      end
      if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
        for (int q = 0; q < 3; q++) begin
          pair[4+q] <= (21+FRACTION)'(pair_sum[q] >>> (16 - FRACTION));
        end
      end
      if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
        case (col)
          2'd0: begin
            lu[4] <= unit_lane[0];
            lu[5] <= unit_lane[1];
          end
          2'd1: begin
            lu[8] <= unit_lane[0];
            lu[9] <= unit_lane[1];
          end
          2'd2: begin
            lu[14] <= unit_lane[0];
            lu[15] <= unit_lane[1];
          end
          default: begin
          end
        endcase
      end
      if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd0) begin
        lu[6]  <= unit_lane[0];
        lu[7]  <= unit_lane[1];
      end
      if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd1) begin
        lu[12] <= unit_lane[0];
        lu[13] <= unit_lane[1];
      end
      if (state == S_COLUMN && sub == 5'(C_PRODUCT + 3) && col == 2'd0) begin
        lu[10] <= unit_lane[0];
        lu[11] <= unit_lane[1];
      end
    end
  end

  // L_ij * g_j in lu units, rounded at 2^(18 - j + e_j)
  function automatic logic signed [17:0] unit_scale(input logic [35:0] product);
    logic signed [35:0] coarse;
    coarse = ($signed(product) >>> 9) >>> col_shift;
    return sat18(38'((37'(coarse) + 37'sd1) >>> 1));
  endfunction

  // T in the upper 18 bits of a working entry
  function automatic logic signed [AW-1:0] t_word(input logic signed [17:0] value);
    return {value, FRACTION'(0)};
  endfunction

  // Schur complement update, then the inverse unit factor T
  // T takes the places of A's off-diagonal entries, which are dead once the
  // last column has its pivot.
  // Column 0 applies its three product groups in the three steps after
  // C_PRODUCT, column 1 its two in the first two.
  always_ff @(posedge clk) begin
    if (state == S_READ && sub >= 5'd10 && sub <= 5'd17) begin
      for (int lane = 0; lane < 2; lane++) begin
        a_fx[{3'(sub - 5'd10), 1'(lane)}] <= sat_work((48'(aligned_q[lane]) <<< {norm_pairs, 1'b0}) >>> (GUARD - FRACTION));
      end
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
      case (col)
        2'd0: begin
          a_fx[1]  <= sat_work(48'(a_fx[1]) - 48'(pair[0]));
          a_fx[2]  <= sat_work(48'(a_fx[2]) - 48'(pair[1]));
          a_fx[3]  <= sat_work(48'(a_fx[3]) - 48'(pair[2]));
          a_fx[8]  <= sat_work(48'(a_fx[8]) - 48'(pair[3]));
        end
        2'd1: begin
          a_fx[2]  <= sat_work(48'(a_fx[2]) - 48'(pair[0]));
          a_fx[3]  <= sat_work(48'(a_fx[3]) - 48'(pair[1]));
          a_fx[14] <= sat_work(48'(a_fx[14]) - 48'(pair[3]));
        end
        2'd2: begin
          a_fx[3] <= sat_work(48'(a_fx[3]) - 48'(pair[0]));
        end
        default: begin
        end
      endcase
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd1) begin
      a_fx[15] <= sat_work(48'(a_fx[15]) - 48'(pair[4]));
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd0) begin
      a_fx[9]  <= sat_work(48'(a_fx[9]) - 48'(pair[4]));
      a_fx[12] <= sat_work(48'(a_fx[12]) - 48'(pair[5]));
      a_fx[13] <= sat_work(48'(a_fx[13]) - 48'(pair[6]));
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 3) && col == 2'd0) begin
      a_fx[14] <= sat_work(48'(a_fx[14]) - 48'(pair[0]));
      a_fx[15] <= sat_work(48'(a_fx[15]) - 48'(pair[1]));
    end else if (state == S_TRIANGLE && sub == 5'd0) begin
      a_fx[4]  <= t_word(sat18(-38'(lu[4])));
      a_fx[5]  <= t_word(sat18(-38'(lu[5])));
      a_fx[8]  <= t_word(sat18(-38'(lu[8])));
      a_fx[9]  <= t_word(sat18(-38'(lu[9])));
      a_fx[14] <= t_word(sat18(-38'(lu[14])));
      a_fx[15] <= t_word(sat18(-38'(lu[15])));
    end else if (state == S_TRIANGLE && sub == 5'(T_NORM20)) begin
      a_fx[6]  <= t_word(norm_t[0]);
      a_fx[7]  <= t_word(norm_t[1]);
    end else if (state == S_TRIANGLE && sub == 5'(T_NORM31)) begin
      a_fx[12] <= t_word(norm_t[0]);
      a_fx[13] <= t_word(norm_t[1]);
    end else if (state == S_TRIANGLE && sub == 5'(T_NORM30)) begin
      a_fx[10] <= t_word(norm_t[0]);
      a_fx[11] <= t_word(norm_t[1]);
    end
  end

  // T entries: sums and normalisation
  // The sums of T20 = U21 U10 - U20, T31 = U32 U21 - U31 and
  // T30 = -U30 - U31 T10 - U32 T20 form in x, one at a time, in the units of
  // their products, 2^(s_a + s_b - 14); the unit-factor term is rounded to
  // them (U20 by e_1, U31 by e_2, U30 by align30), and T10 was shifted to
  // them as an operand of T30. x is rounded to 18 bits, shifted by
  // k = max(0, b - 17), so the entry's exponent is s = s_a + s_b + k. b
  // bounds the bits of x (value in [-2^b, 2^b)): for T20 and T30 it comes
  // from the terms, one bit more for a sum of two and two for three, as
  // the sum forms; T31's sum gets its own span step. The terms lie below
  // 2^21, so k <= 6. Where the terms cancel, the bound leaves T below 18
  // bits, at the precision of the terms themselves.
  always_comb begin
    logic [4:0]  bits;
    logic [22:0] differ;
    // Unit-factor term, rounded to the sum's units a step ahead of the sum
    for (int c = 0; c < 2; c++) begin
      if (unit_step[0]) begin
        unit_term[c] = lu[6+c];
      end else if (unit_step[1]) begin
        unit_term[c] = lu[12+c];
      end else begin
        unit_term[c] = lu[10+c];
      end
    end
    if (unit_step[0]) begin
      bits = 5'(ue[1]);
    end else if (unit_step[1]) begin
      bits = 5'(ue[2]);
    end else begin
      bits = align30;
    end
    for (int c = 0; c < 2; c++) begin
      unit_round[c] = round_right18(unit_term[c], bits);
    end
    // Sums
    for (int c = 0; c < 2; c++) begin
      if (x_step[2]) begin
        x_next[c] = -(pair[c] + pair[2+c] + 24'(unit_q[c]));
      end else if (x_step[0]) begin
        x_next[c] = pair[c] - 24'(unit_q[c]);
      end else begin
        x_next[c] = pair[2+c] - 24'(unit_q[c]);
      end
    end
    // Span of the terms (T20, T30) or of T31's sum
    differ = '0;
    for (int c = 0; c < 2; c++) begin
      if (span31_step) begin
        differ = differ | (x[c][22:0] ^ {23{x[c][23]}});
      end else begin
        differ = differ | (pair[c][22:0] ^ {23{pair[c][23]}});
        differ = differ | 23'(unit_q[c][17:0] ^ {18{unit_q[c][18]}});
        if (x_step[2]) begin
          differ = differ | (pair[2+c][22:0] ^ {23{pair[2+c][23]}});
        end
      end
    end
    span_now = 5'd0;
    for (int b = 0; b < 23; b++) begin
      if (differ[b]) begin
        span_now = 5'(b + 1);
      end
    end
    if (x_step[0]) begin
      span_now = span_now + 5'd1;
    end
    if (x_step[2]) begin
      span_now = span_now + 5'd2;
    end
    // Rounding of x
    for (int c = 0; c < 2; c++) begin
      norm_t[c] = sat18(38'(round_right(x[c], round_k)));
    end
  end

  // Sum x and unit-factor term
  always_ff @(posedge clk) begin
    if (unit_step != 3'b000) begin
      unit_q <= unit_round;
    end
    if (x_step != 3'b000) begin
      x <= x_next;
    end
  end

  // Steps of the sums: T20 at T_X20, T31 at T_NORM20, T30 at T_X30, each
  // with its unit-factor term a step ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_step   <= 3'b000;
      x_step      <= 3'b000;
      span31_step <= 1'b0;
    end else begin
      unit_step[0] <= state == S_TRIANGLE && sub == 5'(T_X20 - 2);
      unit_step[1] <= state == S_TRIANGLE && sub == 5'(T_NORM20 - 2);
      unit_step[2] <= state == S_TRIANGLE && sub == 5'(T_X30 - 2);
      x_step[0]   <= state == S_TRIANGLE && sub == 5'(T_X20 - 1);
      x_step[1]   <= state == S_TRIANGLE && sub == 5'(T_NORM20 - 1);
      x_step[2]   <= state == S_TRIANGLE && sub == 5'(T_X30 - 1);
      span31_step <= state == S_TRIANGLE && sub == 5'(T_SPAN31 - 1);
    end
  end

  // Exponents, and S from them
  // Entry (i, k) with exponent s lies below 2^(s + 20 - row shift i) in lw
  // at S = 0, so S = max(0, s - row shift) over the entries keeps every W
  // entry within 21 bits and every lane shift at 14 or more. The need
  // gathers as the exponents come; S_max = 17 - jmax + e_a / 2 keeps the
  // output exponent at 0 or above.
  always_ff @(posedge clk) begin
    if (state == S_TRIANGLE) begin
      // Needs of the entries, s - row shift
      logic signed [6:0] need_unit [3];
      logic signed [6:0] need20;
      logic signed [6:0] need31;
      logic signed [6:0] need30;
      for (int c = 0; c < 3; c++) begin
        need_unit[c] = $signed(7'(ue[c])) - $signed(7'(row_shift[c+1]));
      end
      need20 = $signed(7'(s20)) - $signed(7'(row_shift[2]));
      need31 = $signed(7'(s31)) - $signed(7'(row_shift[3]));
      need30 = $signed(7'(s30)) - $signed(7'(row_shift[3]));
      if (sub == 5'(T_X20) || sub == 5'(T_SPAN31) || sub == 5'(T_X30)) begin
        round_k <= (span_now > 5'd17) ? 3'(span_now - 5'd17) : 3'd0;
      end
      if (sub == 5'(T_NORM20)) begin
        s20     <= 5'(ue[0]) + 5'(ue[1]) + 5'(round_k);
        align10 <= 4'(5'(ue[2]) + 5'(round_k));
        align30 <= 5'(ue[1]) + 5'(ue[2]) + 5'(round_k);
      end
      if (sub == 5'(T_NORM31)) begin
        s31 <= 5'(ue[1]) + 5'(ue[2]) + 5'(round_k);
      end
      if (sub == 5'(T_NORM30)) begin
        s30 <= 5'(ue[2]) + s20 + 5'(round_k);
      end
      if (sub == 5'(T_PREPARE)) begin
        logic signed [6:0] need;
        need = 7'sd0;
        for (int c = 0; c < 3; c++) begin
          if (need_unit[c] > need) begin
            need = need_unit[c];
          end
        end
        w_need  <= need;
        w_limit <= 7'sd17 - $signed(7'(j_max)) + 7'(e_a >>> 1);
      end
      if (sub == 5'(T_NORM20 + 1) && need20 > w_need) begin
        w_need <= need20;
      end
      if (sub == 5'(T_NORM31 + 1) && need31 > w_need) begin
        w_need <= need31;
      end
      if (sub == 5'(T_NORM30 + 1)) begin
        logic signed [6:0] need;
        need = (need30 > w_need) ? need30 : w_need;
        w_scale <= (need > w_limit) ? 6'(w_limit) : 6'(need);
      end
      // Lane shifts, 14 + row shift + S - s, a step ahead of the products
      if (sub == 5'(T_W - 2)) begin
        w_amount[0] <= 7'sd14 + 7'(row_shift[1]) + 7'(w_scale) - 7'(5'(ue[0]));
        w_amount[1] <= 7'sd14 + 7'(row_shift[2]) + 7'(w_scale) - 7'(s20);
      end
      if (sub == 5'(T_W - 1)) begin
        w_amount[0] <= 7'sd14 + 7'(row_shift[2]) + 7'(w_scale) - 7'(5'(ue[1]));
        w_amount[1] <= 7'sd14 + 7'(row_shift[3]) + 7'(w_scale) - 7'(s31);
      end
      if (sub == 5'(T_W)) begin
        w_amount[0] <= 7'sd14 + 7'(row_shift[3]) + 7'(w_scale) - 7'(s30);
        w_amount[1] <= 7'sd14 + 7'(row_shift[3]) + 7'(w_scale) - 7'(5'(ue[2]));
      end
    end
  end

  // Triangular inverse of the unit factor, then W = g_i T
  always_ff @(posedge clk) begin
    if (state == S_TRIANGLE) begin
      case (sub)
        5'd0: begin
          j_max <= max4(jj[0], jj[1], jj[2], jj[3]);
        end
        5'd1: begin
          for (int i = 0; i < 4; i++) begin
            row_shift[i] <= j_max - jj[i];
          end
        end
        5'(T_W + 2): begin
          logic [5:0] differ;
          logic [2:0] need;
          differ = 6'd0;
          for (int n = 0; n < 16; n++) begin
            for (int b = 0; b < 6; b++) begin
              differ[b] = differ[b] | (lw[n][b+15] != lw[n][b+14]);
            end
          end
          need = 3'd0;
          for (int b = 0; b < 6; b++) begin
            if (differ[b]) begin
              need = 3'(b + 1);
            end
          end
          out_shift   <= need;
          out_exp_raw <= 8'sd23 - 8'(j_max) - 8'(w_scale) + 8'(e_a >>> 1);
        end
        5'(T_W + 3): begin
          logic signed [7:0] final_exp;
          final_exp = out_exp_raw - 8'(out_shift);
          if (final_exp > 8'sd31) begin
            out_total <= 5'(out_shift) + 5'(final_exp - 8'sd31);
            out_exp   <= 5'd31;
          end else if (final_exp < 8'sd0) begin
            out_total <= 5'(out_shift);
            out_exp   <= 5'd0;
          end else begin
            out_total <= 5'(out_shift);
            out_exp   <= final_exp[4:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Largest of four
  function automatic logic [3:0] max4(input logic [3:0] a, input logic [3:0] b, input logic [3:0] c, input logic [3:0] d);
    logic [3:0] ab;
    logic [3:0] cd;
    ab = (a > b) ? a : b;
    cd = (c > d) ? c : d;
    return (ab > cd) ? ab : cd;
  endfunction

  // Multiplier steps, decoded a cycle ahead for timing
  logic issue_load;
  logic issue_newton;
  logic issue_column;
  logic [3:0] issue_update;
  logic issue_triangle;
  logic issue_t30;
  logic [2:0] issue_w;
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_load     <= 1'b0;
      issue_newton   <= 1'b0;
      issue_column   <= 1'b0;
      issue_update   <= 4'd0;
      issue_triangle <= 1'b0;
      issue_t30      <= 1'b0;
      issue_w        <= 3'd0;
    end else begin
      issue_load     <= state == S_IDLE && start;
      issue_newton   <= state == S_COLUMN && sub == 5'(C_NEWTON - 1);
      issue_column   <= state == S_COLUMN && sub == 5'(C_COLUMN - 1);
      for (int step = 0; step < 4; step++) begin
        issue_update[step] <= state == S_COLUMN && sub == 5'(C_UPDATE - 1 + step);
      end
      issue_triangle <= state == S_COLUMN && col == 2'd3 && sub == 5'(C_Y + 1);
      issue_t30      <= state == S_TRIANGLE && sub == 5'(T_ISSUE1 - 1);
      for (int step = 0; step < 3; step++) begin
        issue_w[step] <= state == S_TRIANGLE && sub == 5'(T_ISSUE2 - 1 + step);
      end
    end
  end

  // W steps: a_fx index and row of the two entries
  localparam int W_FIRST [3]      = '{4, 8, 10};
  localparam int W_FIRST_ROW [3]  = '{1, 2, 3};
  localparam int W_SECOND [3]     = '{6, 12, 14};
  localparam int W_SECOND_ROW [3] = '{2, 3, 3};

  // T10 in the units of U32 T20 for the T30 products, an arithmetic shift:
  // its error, below one unit of the operand, adds less than 8 units to the
  // sum of T30 (|lu31| < 2^17, products rounded by 2^14)
  logic signed [17:0] t10_aligned [2];
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      t10_aligned[c] = $signed(a_fx[4+c][AW-1:FRACTION]) >>> align10;
    end
  end

  // Multiplier schedule
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    // Loading: load * floor, low and high halves
    if (issue_load) begin
      mul_a[0] = {2'b00, load};
      mul_b[0] = {2'b00, res_floor[15:0]};
      mul_a[1] = {2'b00, load};
      mul_b[1] = {2'b00, res_floor[31:16]};
    end
    begin
      // Newton step
      if (issue_newton) begin
        mul_a[0] = {7'd0, table_low_q};
        mul_b[0] = {1'b0, table_b_q};
        mul_a[1] = {8'd0, table_square_q};
        mul_b[1] = {6'd0, table_c_q};
      end
      // Column of L: upper operand bits
      if (issue_column) begin
        for (int k = 0; k < 6; k++) begin
          if (k < 2 * (3 - int'(col))) begin
            mul_a[k] = column_high_q[k];
            mul_b[k] = {1'b0, y_fine[18:2]};
          end
        end
      end
      // Updates: |a|^2, |b|^2, |c|^2, Re b a*
      if (issue_update[0]) begin
        for (int k = 0; k < 6; k++) begin
          mul_a[k] = column_l[k];
          mul_b[k] = column_l[k];
        end
        mul_a[6] = column_l[2];
        mul_b[6] = column_l[0];
        mul_a[7] = column_l[3];
        mul_b[7] = column_l[1];
      end
      // Im b a*, c a*, a y
      if (issue_update[1]) begin
        mul_a[0] = column_l[3];
        mul_b[0] = column_l[0];
        mul_a[1] = column_l[2];
        mul_b[1] = column_l[1];
        mul_a[2] = column_l[4];
        mul_b[2] = column_l[0];
        mul_a[3] = column_l[5];
        mul_b[3] = column_l[1];
        mul_a[4] = column_l[5];
        mul_b[4] = column_l[0];
        mul_a[5] = column_l[4];
        mul_b[5] = column_l[1];
        mul_a[6] = column_l[0];
        mul_b[6] = {1'b0, y[col]};
        mul_a[7] = column_l[1];
        mul_b[7] = {1'b0, y[col]};
      end
      // c b*, b y
      if (issue_update[2]) begin
        mul_a[0] = column_l[4];
        mul_b[0] = column_l[2];
        mul_a[1] = column_l[5];
        mul_b[1] = column_l[3];
        mul_a[2] = column_l[5];
        mul_b[2] = column_l[2];
        mul_a[3] = column_l[4];
        mul_b[3] = column_l[3];
        mul_a[6] = column_l[2];
        mul_b[6] = {1'b0, y[col]};
        mul_a[7] = column_l[3];
        mul_b[7] = {1'b0, y[col]};
      end
      // c y
      if (issue_update[3]) begin
        mul_a[6] = column_l[4];
        mul_b[6] = {1'b0, y[col]};
        mul_a[7] = column_l[5];
        mul_b[7] = {1'b0, y[col]};
      end
    end
    begin
      // T20 and T31 products: Lu21 Lu10, Lu32 Lu21
      if (issue_triangle) begin
        mul_a[0] = lu[8];
        mul_b[0] = lu[4];
        mul_a[1] = lu[9];
        mul_b[1] = lu[5];
        mul_a[2] = lu[8];
        mul_b[2] = lu[5];
        mul_a[3] = lu[9];
        mul_b[3] = lu[4];
        mul_a[4] = lu[14];
        mul_b[4] = lu[8];
        mul_a[5] = lu[15];
        mul_b[5] = lu[9];
        mul_a[6] = lu[14];
        mul_b[6] = lu[9];
        mul_a[7] = lu[15];
        mul_b[7] = lu[8];
      end
      // T30 products: Lu31 T10, Lu32 T20, T10 in the units of the second
      // product
      if (issue_t30) begin
        mul_a[0] = lu[12];
        mul_b[0] = t10_aligned[0];
        mul_a[1] = lu[13];
        mul_b[1] = t10_aligned[1];
        mul_a[2] = lu[12];
        mul_b[2] = t10_aligned[1];
        mul_a[3] = lu[13];
        mul_b[3] = t10_aligned[0];
        mul_a[4] = lu[14];
        mul_b[4] = a_fx[6][AW-1:FRACTION];
        mul_a[5] = lu[15];
        mul_b[5] = a_fx[7][AW-1:FRACTION];
        mul_a[6] = lu[14];
        mul_b[6] = a_fx[7][AW-1:FRACTION];
        mul_a[7] = lu[15];
        mul_b[7] = a_fx[6][AW-1:FRACTION];
      end
      // Off-diagonal W on lanes 0 to 3 once S is known, two entries a step:
      // T10 and T20, T21 and T31, T30 and T32
      for (int step = 0; step < 3; step++) begin
        if (issue_w[step]) begin
          for (int c = 0; c < 2; c++) begin
            mul_a[c]   = a_fx[W_FIRST[step] + c][AW-1:FRACTION];
            mul_b[c]   = {1'b0, y[W_FIRST_ROW[step]]};
            mul_a[2+c] = a_fx[W_SECOND[step] + c][AW-1:FRACTION];
            mul_b[2+c] = {1'b0, y[W_SECOND_ROW[step]]};
          end
        end
      end
    end
  end

  // Memory port: reads at READ 1 and 2, writes at the last two TRIANGLE steps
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
      if (state == S_READ && sub == 5'd0) begin
        mem_ce   <= 1'b1;
        mem_word <= {prb, 1'b0};
      end
      if (state == S_READ && sub == 5'd1) begin
        mem_ce   <= 1'b1;
        mem_word <= {prb, 1'b1};
      end
      if (state == S_TRIANGLE && sub == 5'(T_W + 5)) begin
        mem_ce   <= 1'b1;
        mem_we   <= 1'b1;
        mem_word <= {prb, 1'b0};
      end
      if (state == S_TRIANGLE && sub == 5'(T_W + 6)) begin
        mem_ce       <= 1'b1;
        mem_we       <= 1'b1;
        mem_word     <= {prb, 1'b1};
        write_second <= 1'b1;
      end
    end
  end

  // Write data: word 0 fields, then word 1 fields, one word register
  always_ff @(posedge clk) begin
    // Round half up from the halved field: (half >>> 1) + half[0]
    if (state == S_TRIANGLE && (sub == 5'(T_W + 5) || sub == 5'(T_W + 6))) begin
      for (int n = 0; n < 8; n++) begin
        logic signed [20:0] half;
        logic signed [16:0] rounded;
        half = (sub == 5'(T_W + 5)) ? lw[n] : lw[n+8];
        rounded = 17'(half >>> 1) + 17'(half[0]);
        if (rounded > 17'sd16383) begin
          write_fields[15*n +: 15] <= 15'sd16383;
        end else begin
          write_fields[15*n +: 15] <= rounded[14:0];
        end
      end
    end
  end

  assign mem_wdata = write_second ? {8'd0, write_fields} : {2'd0, prb_clamped, out_exp, write_fields};

endmodule
