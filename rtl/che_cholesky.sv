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
  // d: (load * floor) >> 16 in floor units; in R units d * 2^16 = d_mant * 2^d_exp.
  // A TD-OCC pair scales R and d to one symbol: entry exponent + 1 (at most
  // 31) and d * 2^17.
  // a_fx: 18-bit signed, R + dI = (a_fx / 4) * 2^e_a, largest diagonal in [2^15, 2^17).
  // Pivot rsqrt: p = pivot << 2j in [2^15, 2^17), x = p / 2^16,
  //   y = 1.5 y0 - 0.5 x y0^3 (one Newton step from a 96-entry table), Y = y * 2^15,
  //   g = 1 / sqrt(pivot / 4) = Y * 2^(j - 22).
  // lw: L * 2^9 in the columns, W * 2^(22 - jmax) in the triangle, jmax the
  // largest j of the PRB; lu: L_ij / L_jj * 2^14; in the triangle a_fx holds
  // T, the inverse of the unit factor, * 2^14.
  // Stored W: mantissa * 2^-exponent, exponent = 22 - jmax + e_a / 2 - output shift,
  // the output shift (1 to 5) the smallest that fits every rounded mantissa.
  // j lies in 0..8, so each variable shift is a fixed shift plus 0..8:
  // L by 7 + (8 - j), Lu by 9 + (8 - j), W by 16 + (jmax - j).

  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_READ,
    S_COLUMN,
    S_TRIANGLE
  } state_e;

  // Row of each off-diagonal entry
  localparam int ROW [6] = '{1, 2, 2, 3, 3, 3};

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
  localparam int T_PAIR0  = MUL_LATENCY;
  localparam int T_ISSUE1 = T_PAIR0 + 2;
  localparam int T_PAIR1  = T_ISSUE1 + MUL_LATENCY;
  localparam int T_ISSUE2 = T_PAIR1 + 3;
  localparam int T_W      = T_ISSUE2 + MUL_LATENCY;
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
  logic [16:0]        d_add;
  logic signed [16:0] aligned [2];
  logic signed [16:0] aligned_q [2];
  logic [16:0]              largest_q;
  logic [4:0]               norm_shift;
  logic signed [6:0]        e_a;
  logic signed [17:0] a_fx [16];
  logic signed [19:0] lw [16];
  logic signed [19:0] halved [8];

  // Pivots
  logic [16:0]        pivot;
  logic               pivot_clamped;
  logic [16:0]        pivot_norm;
  logic [3:0]         pivot_j;
  logic [16:0]        table_a;
  logic [16:0]        table_b;
  logic [16:0]        table_a_q;
  logic [16:0]        table_b_q;
  logic [3:0][16:0]   y;
  logic [3:0][3:0]    jj;
  logic [3:0]         col_shift;
  logic [3:0]         j_max;
  logic               prb_clamped;
  logic [16:0]        pivot_floor;

  // Factors
  logic signed [17:0] lu [16];
  logic signed [17:0] column_l [6];
  logic [3:0][3:0]    row_shift;
  logic signed [21:0] pair [8];
  logic signed [22:0]       cross_re;
  logic signed [22:0]       cross_im;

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

  // Saturate to 20 bits
  function automatic logic signed [19:0] sat20(input logic signed [37:0] value);
    if (value > 38'sd524287) begin
      return 20'sd524287;
    end
    if (value < -38'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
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
  always_comb begin
    table_a = 17'd0;
    table_b = 17'd0;
    case (pivot_norm[16:10])
      7'd32: begin
        table_a = 17'd68975;
        table_b = 17'd45276;
      end
      7'd33: begin
        table_a = 17'd67937;
        table_b = 17'd43264;
      end
      7'd34: begin
        table_a = 17'd66946;
        table_b = 17'd41396;
      end
      7'd35: begin
        table_a = 17'd65996;
        table_b = 17'd39660;
      end
      7'd36: begin
        table_a = 17'd65086;
        table_b = 17'd38041;
      end
      7'd37: begin
        table_a = 17'd64212;
        table_b = 17'd36529;
      end
      7'd38: begin
        table_a = 17'd63372;
        table_b = 17'd35115;
      end
      7'd39: begin
        table_a = 17'd62565;
        table_b = 17'd33790;
      end
      7'd40: begin
        table_a = 17'd61788;
        table_b = 17'd32547;
      end
      7'd41: begin
        table_a = 17'd61039;
        table_b = 17'd31377;
      end
      7'd42: begin
        table_a = 17'd60317;
        table_b = 17'd30277;
      end
      7'd43: begin
        table_a = 17'd59619;
        table_b = 17'd29239;
      end
      7'd44: begin
        table_a = 17'd58946;
        table_b = 17'd28259;
      end
      7'd45: begin
        table_a = 17'd58294;
        table_b = 17'd27332;
      end
      7'd46: begin
        table_a = 17'd57664;
        table_b = 17'd26455;
      end
      7'd47: begin
        table_a = 17'd57054;
        table_b = 17'd25624;
      end
      7'd48: begin
        table_a = 17'd56463;
        table_b = 17'd24836;
      end
      7'd49: begin
        table_a = 17'd55889;
        table_b = 17'd24087;
      end
      7'd50: begin
        table_a = 17'd55333;
        table_b = 17'd23375;
      end
      7'd51: begin
        table_a = 17'd54793;
        table_b = 17'd22698;
      end
      7'd52: begin
        table_a = 17'd54269;
        table_b = 17'd22052;
      end
      7'd53: begin
        table_a = 17'd53759;
        table_b = 17'd21437;
      end
      7'd54: begin
        table_a = 17'd53264;
        table_b = 17'd20849;
      end
      7'd55: begin
        table_a = 17'd52782;
        table_b = 17'd20289;
      end
      7'd56: begin
        table_a = 17'd52313;
        table_b = 17'd19752;
      end
      7'd57: begin
        table_a = 17'd51856;
        table_b = 17'd19239;
      end
      7'd58: begin
        table_a = 17'd51411;
        table_b = 17'd18748;
      end
      7'd59: begin
        table_a = 17'd50977;
        table_b = 17'd18277;
      end
      7'd60: begin
        table_a = 17'd50554;
        table_b = 17'd17826;
      end
      7'd61: begin
        table_a = 17'd50141;
        table_b = 17'd17393;
      end
      7'd62: begin
        table_a = 17'd49738;
        table_b = 17'd16977;
      end
      7'd63: begin
        table_a = 17'd49345;
        table_b = 17'd16578;
      end
      7'd64: begin
        table_a = 17'd48961;
        table_b = 17'd16194;
      end
      7'd65: begin
        table_a = 17'd48586;
        table_b = 17'd15824;
      end
      7'd66: begin
        table_a = 17'd48219;
        table_b = 17'd15469;
      end
      7'd67: begin
        table_a = 17'd47861;
        table_b = 17'd15126;
      end
      7'd68: begin
        table_a = 17'd47510;
        table_b = 17'd14796;
      end
      7'd69: begin
        table_a = 17'd47167;
        table_b = 17'd14478;
      end
      7'd70: begin
        table_a = 17'd46831;
        table_b = 17'd14171;
      end
      7'd71: begin
        table_a = 17'd46503;
        table_b = 17'd13875;
      end
      7'd72: begin
        table_a = 17'd46181;
        table_b = 17'd13589;
      end
      7'd73: begin
        table_a = 17'd45866;
        table_b = 17'd13312;
      end
      7'd74: begin
        table_a = 17'd45557;
        table_b = 17'd13045;
      end
      7'd75: begin
        table_a = 17'd45254;
        table_b = 17'd12787;
      end
      7'd76: begin
        table_a = 17'd44957;
        table_b = 17'd12537;
      end
      7'd77: begin
        table_a = 17'd44666;
        table_b = 17'd12295;
      end
      7'd78: begin
        table_a = 17'd44381;
        table_b = 17'd12061;
      end
      7'd79: begin
        table_a = 17'd44101;
        table_b = 17'd11834;
      end
      7'd80: begin
        table_a = 17'd43826;
        table_b = 17'd11614;
      end
      7'd81: begin
        table_a = 17'd43556;
        table_b = 17'd11401;
      end
      7'd82: begin
        table_a = 17'd43292;
        table_b = 17'd11195;
      end
      7'd83: begin
        table_a = 17'd43032;
        table_b = 17'd10994;
      end
      7'd84: begin
        table_a = 17'd42776;
        table_b = 17'd10800;
      end
      7'd85: begin
        table_a = 17'd42525;
        table_b = 17'd10611;
      end
      7'd86: begin
        table_a = 17'd42279;
        table_b = 17'd10427;
      end
      7'd87: begin
        table_a = 17'd42037;
        table_b = 17'd10249;
      end
      7'd88: begin
        table_a = 17'd41798;
        table_b = 17'd10076;
      end
      7'd89: begin
        table_a = 17'd41564;
        table_b = 17'd9907;
      end
      7'd90: begin
        table_a = 17'd41334;
        table_b = 17'd9744;
      end
      7'd91: begin
        table_a = 17'd41107;
        table_b = 17'd9584;
      end
      7'd92: begin
        table_a = 17'd40885;
        table_b = 17'd9429;
      end
      7'd93: begin
        table_a = 17'd40665;
        table_b = 17'd9278;
      end
      7'd94: begin
        table_a = 17'd40450;
        table_b = 17'd9132;
      end
      7'd95: begin
        table_a = 17'd40237;
        table_b = 17'd8988;
      end
      7'd96: begin
        table_a = 17'd40028;
        table_b = 17'd8849;
      end
      7'd97: begin
        table_a = 17'd39823;
        table_b = 17'd8713;
      end
      7'd98: begin
        table_a = 17'd39620;
        table_b = 17'd8581;
      end
      7'd99: begin
        table_a = 17'd39420;
        table_b = 17'd8452;
      end
      7'd100: begin
        table_a = 17'd39224;
        table_b = 17'd8326;
      end
      7'd101: begin
        table_a = 17'd39030;
        table_b = 17'd8203;
      end
      7'd102: begin
        table_a = 17'd38839;
        table_b = 17'd8084;
      end
      7'd103: begin
        table_a = 17'd38651;
        table_b = 17'd7967;
      end
      7'd104: begin
        table_a = 17'd38466;
        table_b = 17'd7853;
      end
      7'd105: begin
        table_a = 17'd38283;
        table_b = 17'd7741;
      end
      7'd106: begin
        table_a = 17'd38103;
        table_b = 17'd7632;
      end
      7'd107: begin
        table_a = 17'd37925;
        table_b = 17'd7526;
      end
      7'd108: begin
        table_a = 17'd37750;
        table_b = 17'd7422;
      end
      7'd109: begin
        table_a = 17'd37577;
        table_b = 17'd7321;
      end
      7'd110: begin
        table_a = 17'd37407;
        table_b = 17'd7222;
      end
      7'd111: begin
        table_a = 17'd37239;
        table_b = 17'd7125;
      end
      7'd112: begin
        table_a = 17'd37073;
        table_b = 17'd7030;
      end
      7'd113: begin
        table_a = 17'd36909;
        table_b = 17'd6937;
      end
      7'd114: begin
        table_a = 17'd36748;
        table_b = 17'd6847;
      end
      7'd115: begin
        table_a = 17'd36588;
        table_b = 17'd6758;
      end
      7'd116: begin
        table_a = 17'd36431;
        table_b = 17'd6671;
      end
      7'd117: begin
        table_a = 17'd36275;
        table_b = 17'd6586;
      end
      7'd118: begin
        table_a = 17'd36122;
        table_b = 17'd6503;
      end
      7'd119: begin
        table_a = 17'd35971;
        table_b = 17'd6422;
      end
      7'd120: begin
        table_a = 17'd35821;
        table_b = 17'd6342;
      end
      7'd121: begin
        table_a = 17'd35673;
        table_b = 17'd6264;
      end
      7'd122: begin
        table_a = 17'd35527;
        table_b = 17'd6187;
      end
      7'd123: begin
        table_a = 17'd35383;
        table_b = 17'd6112;
      end
      7'd124: begin
        table_a = 17'd35241;
        table_b = 17'd6039;
      end
      7'd125: begin
        table_a = 17'd35100;
        table_b = 17'd5967;
      end
      7'd126: begin
        table_a = 17'd34961;
        table_b = 17'd5896;
      end
      7'd127: begin
        table_a = 17'd34824;
        table_b = 17'd5827;
      end
      default: begin
        table_a = 17'd0;
        table_b = 17'd0;
      end
    endcase
  end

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
      if (position <= 6'd14) begin
        d_mant <= d_value[14:0];
        d_exp  <= 6'd16 + 6'(symbol_pair);
      end else begin
        d_mant <= 15'(d_value >> (position - 6'd14));
        d_exp  <= 6'd2 + 6'(symbol_pair) + position;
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
    if (!d_zero && shift_d < 6'd15) begin
      d_add <= 17'(d_mant >> shift_d);
    end else begin
      d_add <= 17'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (shift_r >= 6'd15) begin
        aligned[lane] = {17{mantissa_q[lane][14]}};
      end else begin
        aligned[lane] = 17'(mantissa_q[lane] >>> shift_r);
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
  // W of the diagonal and of row 3 is scaled a step later on lanes idle then.
  always_ff @(posedge clk) begin
    if (state == S_READ && (sub == 5'd2 || sub == 5'd3)) begin
      for (int n = 0; n < 8; n++) begin
        lw[{sub[0], 3'(n)}] <= 20'(signed'(mem_rdata[15*n +: 15]));
      end
      if (sub == 5'd2) begin
        raw_exp <= mem_rdata[124:120];
      end
    end
    if (state == S_TRIANGLE && sub == 5'(T_W)) begin
      for (int k = 0; k < 8; k++) begin
        lw[4+k] <= sat20(38'(($signed(mul_p[k]) >>> 14) >>> row_shift[ROW[k/2]]));
      end
    end
    if (state == S_TRIANGLE && sub == 5'(T_W + 1)) begin
      for (int k = 0; k < 4; k++) begin
        lw[12+k] <= sat20(38'(($signed(mul_p[k]) >>> 14) >>> row_shift[3]));
        lw[k]    <= 20'(y[k] >> row_shift[k]);
      end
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

  // Halving shifters, shared by both words
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic signed [19:0] source;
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
            if (!aligned_q[i][16] && aligned_q[i] > $signed(largest)) begin
              largest = aligned_q[i];
            end
          end
          largest_q <= largest;
        end
        5'd9: begin
          logic [5:0] position;
          position = top_bit({16'd0, largest_q});
          if (largest_q == 17'd0 || position >= 6'd15) begin
            norm_shift <= 5'd0;
            e_a        <= 7'(e_common) + 7'sd2;
          end else begin
            norm_shift <= 5'((6'd16 - position) & 6'h3E);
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
          if (a_fx[{2'b00, col}] < $signed({1'b0, pivot_floor})) begin
            pivot         <= pivot_floor;
            pivot_clamped <= 1'b1;
          end else begin
            pivot         <= a_fx[{2'b00, col}][16:0];
            pivot_clamped <= 1'b0;
          end
        end
        5'd1: begin
          logic [5:0] position;
          logic [3:0] pairs;
          position = top_bit({16'd0, pivot});
          pairs    = 4'((6'd16 - position) >> 1);
          pivot_norm  <= pivot << (2 * pairs);
          pivot_j     <= pairs;
          prb_clamped <= prb_clamped | pivot_clamped;
        end
        5'd2: begin
          table_a_q <= table_a;
          table_b_q <= table_b;
        end
        5'(C_Y): begin
          y[col]  <= table_a_q - 17'($signed(mul_p[0]) >>> 16);
          jj[col] <= pivot_j;
          col_shift <= 4'd8 - pivot_j;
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
  always_ff @(posedge clk) begin
    if (state == S_COLUMN && sub == 5'(C_L)) begin
      for (int k = 0; k < 6; k++) begin
        column_l[k] <= sat18(38'(($signed(mul_p[k]) >>> 7) >>> col_shift));
      end
    end
  end

  // Pair sums; imaginary parts subtract their second product
  // Pairs are kept in units of 2^14 of the product, the finest any user takes.
  logic        [3:0]  pair_minus;
  logic signed [35:0] pair_sum [4];
  always_comb begin
    pair_minus = 4'b0000;
    if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
      pair_minus = 4'b0101;
    end
    if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2)) begin
      pair_minus = 4'b0010;
    end
    if (state == S_TRIANGLE) begin
      pair_minus = 4'b0101;
    end
    for (int q = 0; q < 4; q++) begin
      if (pair_minus[q]) begin
        pair_sum[q] = $signed(mul_p[2*q]) - $signed(mul_p[2*q+1]);
      end else begin
        pair_sum[q] = $signed(mul_p[2*q]) + $signed(mul_p[2*q+1]);
      end
    end
  end

  // Column products: three update groups from C_PRODUCT
  // Pairs 0..3: |a|^2, |b|^2, |c|^2, Re b a*; pairs 4..6: Im b a*, c a*;
  // pairs 0, 1 again: c b*. Lu of rows a, b, c with the second and third groups.
  always_ff @(posedge clk) begin
    if ((state == S_COLUMN && (sub == 5'(C_PRODUCT) || sub == 5'(C_PRODUCT + 2))) || (state == S_TRIANGLE && (sub == 5'(T_PAIR0) || sub == 5'(T_PAIR1)))) begin
      for (int q = 0; q < 4; q++) begin
        pair[q] <= 22'(pair_sum[q] >>> 14);
      end
    end
    if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
      for (int q = 0; q < 3; q++) begin
        pair[4+q] <= 22'(pair_sum[q] >>> 14);
      end
    end
    if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
      case (col)
        2'd0: begin
          lu[4] <= unit_scale(mul_p[6]);
          lu[5] <= unit_scale(mul_p[7]);
        end
        2'd1: begin
          lu[8] <= unit_scale(mul_p[6]);
          lu[9] <= unit_scale(mul_p[7]);
        end
        2'd2: begin
          lu[14] <= unit_scale(mul_p[6]);
          lu[15] <= unit_scale(mul_p[7]);
        end
        default: begin
        end
      endcase
    end
    if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd0) begin
      lu[6]  <= unit_scale(mul_p[4]);
      lu[7]  <= unit_scale(mul_p[5]);
      lu[10] <= unit_scale(mul_p[6]);
      lu[11] <= unit_scale(mul_p[7]);
    end
    if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd1) begin
      lu[12] <= unit_scale(mul_p[4]);
      lu[13] <= unit_scale(mul_p[5]);
    end
  end

  // L_ij * g_j in lu units
  function automatic logic signed [17:0] unit_scale(input logic [35:0] product);
    return sat18(38'(($signed(product) >>> 9) >>> col_shift));
  endfunction

  // Schur complement update, then the inverse unit factor T
  // T takes the places of A's off-diagonal entries, which are dead once the
  // last column has its pivot.
  // Column 0 applies its three product groups in the three steps after
  // C_PRODUCT, column 1 its two in the first two.
  always_ff @(posedge clk) begin
    if (state == S_READ && sub >= 5'd10 && sub <= 5'd17) begin
      for (int lane = 0; lane < 2; lane++) begin
        a_fx[{3'(sub - 5'd10), 1'(lane)}] <= sat18(38'(aligned_q[lane]) <<< norm_shift);
      end
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 1)) begin
      case (col)
        2'd0: begin
          a_fx[1]  <= sat18(38'(a_fx[1]) - 38'(pair[0] >>> 2));
          a_fx[2]  <= sat18(38'(a_fx[2]) - 38'(pair[1] >>> 2));
          a_fx[3]  <= sat18(38'(a_fx[3]) - 38'(pair[2] >>> 2));
          a_fx[8]  <= sat18(38'(a_fx[8]) - 38'(pair[3] >>> 2));
        end
        2'd1: begin
          a_fx[2]  <= sat18(38'(a_fx[2]) - 38'(pair[0] >>> 2));
          a_fx[3]  <= sat18(38'(a_fx[3]) - 38'(pair[1] >>> 2));
          a_fx[14] <= sat18(38'(a_fx[14]) - 38'(pair[3] >>> 2));
        end
        2'd2: begin
          a_fx[3] <= sat18(38'(a_fx[3]) - 38'(pair[0] >>> 2));
        end
        default: begin
        end
      endcase
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd1) begin
      a_fx[15] <= sat18(38'(a_fx[15]) - 38'(pair[4] >>> 2));
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 2) && col == 2'd0) begin
      a_fx[9]  <= sat18(38'(a_fx[9]) - 38'(pair[4] >>> 2));
      a_fx[12] <= sat18(38'(a_fx[12]) - 38'(pair[5] >>> 2));
      a_fx[13] <= sat18(38'(a_fx[13]) - 38'(pair[6] >>> 2));
    end else if (state == S_COLUMN && sub == 5'(C_PRODUCT + 3) && col == 2'd0) begin
      a_fx[14] <= sat18(38'(a_fx[14]) - 38'(pair[0] >>> 2));
      a_fx[15] <= sat18(38'(a_fx[15]) - 38'(pair[1] >>> 2));
    end else if (state == S_TRIANGLE && sub == 5'd0) begin
      a_fx[4]  <= sat18(-38'(lu[4]));
      a_fx[5]  <= sat18(-38'(lu[5]));
      a_fx[8]  <= sat18(-38'(lu[8]));
      a_fx[9]  <= sat18(-38'(lu[9]));
      a_fx[14] <= sat18(-38'(lu[14]));
      a_fx[15] <= sat18(-38'(lu[15]));
    end else if (state == S_TRIANGLE && sub == 5'(T_PAIR0 + 1)) begin
      a_fx[6]  <= sat18(38'(pair[0]) - 38'(lu[6]));
      a_fx[7]  <= sat18(38'(pair[1]) - 38'(lu[7]));
      a_fx[12] <= sat18(38'(pair[2]) - 38'(lu[12]));
      a_fx[13] <= sat18(38'(pair[3]) - 38'(lu[13]));
    end else if (state == S_TRIANGLE && sub == 5'(T_PAIR1 + 2)) begin
      a_fx[10] <= sat18(-38'(lu[10]) - 38'(cross_re));
      a_fx[11] <= sat18(-38'(lu[11]) - 38'(cross_im));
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
        5'(T_PAIR1 + 1): begin
          cross_re <= 23'(pair[0]) + 23'(pair[2]);
          cross_im <= 23'(pair[1]) + 23'(pair[3]);
        end
        5'(T_W + 2): begin
          logic [4:0] differ;
          logic [2:0] need;
          differ = 5'd0;
          for (int n = 0; n < 16; n++) begin
            for (int b = 0; b < 5; b++) begin
              differ[b] = differ[b] | (lw[n][b+15] != lw[n][b+14]);
            end
          end
          need = 3'd0;
          for (int b = 0; b < 5; b++) begin
            if (differ[b]) begin
              need = 3'(b + 1);
            end
          end
          out_shift   <= need;
          out_exp_raw <= 8'sd22 - 8'(j_max) + 8'(e_a >>> 1);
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

  // Multiplier schedule
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    // Loading: load * floor, low and high halves
    if (state == S_SETUP && sub == 5'd0) begin
      mul_a[0] = {2'b00, load};
      mul_b[0] = {2'b00, res_floor[15:0]};
      mul_a[1] = {2'b00, load};
      mul_b[1] = {2'b00, res_floor[31:16]};
    end
    if (state == S_COLUMN) begin
      // Newton step
      if (sub == 5'(C_NEWTON)) begin
        mul_a[0] = {1'b0, pivot_norm};
        mul_b[0] = {1'b0, table_b_q};
      end
      // Column of L
      if (sub == 5'(C_COLUMN)) begin
        for (int i = 1; i < 4; i++) begin
          if (i > int'(col)) begin
            mul_a[2*(i-int'(col)-1)]   = a_fx[off(i, int'(col))];
            mul_b[2*(i-int'(col)-1)]   = {1'b0, y[col]};
            mul_a[2*(i-int'(col)-1)+1] = a_fx[off(i, int'(col)) + 1];
            mul_b[2*(i-int'(col)-1)+1] = {1'b0, y[col]};
          end
        end
      end
      // Updates: |a|^2, |b|^2, |c|^2, Re b a*
      if (sub == 5'(C_UPDATE)) begin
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
      if (sub == 5'(C_UPDATE + 1)) begin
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
      // c b*, b y, c y
      if (sub == 5'(C_UPDATE + 2)) begin
        mul_a[0] = column_l[4];
        mul_b[0] = column_l[2];
        mul_a[1] = column_l[5];
        mul_b[1] = column_l[3];
        mul_a[2] = column_l[5];
        mul_b[2] = column_l[2];
        mul_a[3] = column_l[4];
        mul_b[3] = column_l[3];
        for (int k = 2; k < 6; k++) begin
          mul_a[2+k] = column_l[k];
          mul_b[2+k] = {1'b0, y[col]};
        end
      end
    end
    if (state == S_TRIANGLE) begin
      // T20 and T31 products: Lu21 Lu10, Lu32 Lu21
      if (sub == 5'd0) begin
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
      // T30 products: Lu31 T10, Lu32 T20
      if (sub == 5'(T_ISSUE1)) begin
        mul_a[0] = lu[12];
        mul_b[0] = a_fx[4];
        mul_a[1] = lu[13];
        mul_b[1] = a_fx[5];
        mul_a[2] = lu[12];
        mul_b[2] = a_fx[5];
        mul_a[3] = lu[13];
        mul_b[3] = a_fx[4];
        mul_a[4] = lu[14];
        mul_b[4] = a_fx[6];
        mul_a[5] = lu[15];
        mul_b[5] = a_fx[7];
        mul_a[6] = lu[14];
        mul_b[6] = a_fx[7];
        mul_a[7] = lu[15];
        mul_b[7] = a_fx[6];
      end
      // Off-diagonal W, rows 1 and 2 then row 3
      if (sub == 5'(T_ISSUE2)) begin
        for (int q = 0; q < 4; q++) begin
          mul_a[2*q]   = a_fx[4+2*q];
          mul_b[2*q]   = {1'b0, y[ROW[q]]};
          mul_a[2*q+1] = a_fx[5+2*q];
          mul_b[2*q+1] = {1'b0, y[ROW[q]]};
        end
      end
      if (sub == 5'(T_ISSUE2 + 1)) begin
        for (int q = 0; q < 2; q++) begin
          mul_a[2*q]   = a_fx[12+2*q];
          mul_b[2*q]   = {1'b0, y[3]};
          mul_a[2*q+1] = a_fx[13+2*q];
          mul_b[2*q+1] = {1'b0, y[3]};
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
        logic signed [19:0] half;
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
