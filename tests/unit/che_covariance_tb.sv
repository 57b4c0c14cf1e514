// ---------------------------------------------------------------------------
// che_covariance_tb.sv
// Unit bench of the covariance unit
// ---------------------------------------------------------------------------
module che_covariance_tb;

  import che_pkg::*;

  // Settings
  // Full size: 546 words across all three memories
  localparam int N_PRB = 273;
  localparam int N_RE = 6 * N_PRB;
  // PH_Q beats come at most one every Q_BEAT_CYCLES cycles
  localparam int Q_BEAT_CYCLES = 5;
  // Accumulation: each of the 12 beats of a PRB truncates once on alignment and
  // once on a rescale, so an entry may be off by 2 LSB of its final exponent a beat.
  localparam real Q_TOLERANCE_LSB = 24.0;
  // PH_C: largest |W (R + dI) W^H - I| entry for a well-conditioned R.
  localparam real C_TOLERANCE = 4.0e-3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DUT ports
  logic          cmd_valid = 1'b0;
  logic [3:0]    cmd_phase = 4'd0;
  logic          cmd_clear = 1'b0;
  logic          cmd_cdm = 1'b0;
  logic [2:0]    cmd_r = 3'd0;
  logic          cmd_iter = 1'b0;
  logic [8:0]    cfg_n_prb = 9'(N_PRB);
  logic [15:0]   cfg_nbr_amp = 16'd16384;
  logic [15:0]   cfg_load = 16'd0;
  logic          cfg_pair = 1'b0;
  logic [15:0]   cfg_pivot_min = 16'd64;
  logic [31:0]   res_floor = 32'd0;
  logic          done;
  logic          q_valid = 1'b0;
  logic [127:0]  q_x = '0;
  logic [3:0]    q_u = 4'd0;
  logic          lane_rd_valid;
  logic [7:0]    lane_rd_m;
  logic [255:0]  lane_rd_data;
  logic          res_valid;
  logic [31:0]   res_power;
  logic [15:0]   clamp_count;
  logic          est_valid;
  logic [63:0]   est_data;
  logic          est_kind;
  logic [1:0]    est_port;
  logic [10:0]   est_index;
  logic [1:0]    est_beat;
  logic          bist_sel = 1'b0;
  logic          bist_ce = 1'b0;
  logic          bist_we = 1'b0;
  logic [7:0]    bist_addr = 8'd0;
  logic [127:0]  bist_wdata = '0;
  logic [383:0]  bist_rdata;

  che_covariance dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Lane model: 3-cycle read of {TB[m], TA[m]} for phase r
  int lane_r = 0;
  int lane_valid_pipe [3];
  int lane_m_pipe [3];
  int chan_a [2048][4][2];
  int chan_b [2048][4][2];

  always @(posedge clk) begin
    lane_valid_pipe[2] <= lane_valid_pipe[1];
    lane_m_pipe[2]     <= lane_m_pipe[1];
    lane_valid_pipe[1] <= lane_valid_pipe[0];
    lane_m_pipe[1]     <= lane_m_pipe[0];
    lane_valid_pipe[0] <= int'(lane_rd_valid);
    lane_m_pipe[0]     <= int'(lane_rd_m);
  end

  always_comb begin
    int k;
    lane_rd_data = '0;
    k = 8 * lane_m_pipe[2] + lane_r;
    if (lane_valid_pipe[2] != 0) begin
      for (int a = 0; a < 4; a++) begin
        lane_rd_data[32*a +: 32]       = {16'(chan_a[k][a][0]), 16'(chan_a[k][a][1])};
        lane_rd_data[128 + 32*a +: 32] = {16'(chan_b[k][a][0]), 16'(chan_b[k][a][1])};
      end
    end else begin
      lane_rd_data = {256{1'bx}};
    end
  end

  // Memory back door, word w of the 768
  function automatic logic [127:0] peek(input int w);
    case (w / 256)
      0:       return dut.u_sram_c0.u_ram.mem[w % 256];
      1:       return dut.u_sram_c1.u_ram.mem[w % 256];
      default: return dut.u_sram_c2.u_ram.mem[w % 256];
    endcase
  endfunction

  task automatic poke(input int w, input logic [127:0] value);
    case (w / 256)
      0:       dut.u_sram_c0.u_ram.mem[w % 256] = value;
      1:       dut.u_sram_c1.u_ram.mem[w % 256] = value;
      default: dut.u_sram_c2.u_ram.mem[w % 256] = value;
    endcase
  endtask

  // Signed field
  function automatic int field15(input logic [127:0] word, input int n);
    logic signed [14:0] value;
    value = word[15*n +: 15];
    return int'(value);
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Storage index n of entry (i, j) and part (0 real, 1 imaginary)
  int entry_i [16] = '{0, 1, 2, 3, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3};
  int entry_j [16] = '{0, 1, 2, 3, 0, 0, 0, 0, 1, 1, 0, 0, 1, 1, 2, 2};
  int entry_p [16] = '{0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};

  // Command and wait for done
  task automatic run_job(input phase_e phase, input bit clear, input bit cdm, input int r, output int cycles);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_phase = phase;
    cmd_clear = clear;
    cmd_cdm   = cdm;
    cmd_r     = 3'(r);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_clear = 1'b0;
    cycles = 0;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 200000) begin
        check(1'b0, "job timeout");
        return;
      end
    end
  endtask

  // PH_Q reference
  real r_ref [N_PRB][4][4][2];
  longint floor_job;

  // Bit-exact accumulation of the reference model: per PRB, 16 mantissas and
  // an exponent; each term is rounded half up at the lowest exponent at which
  // every sum fits 15 bits
  longint acc_mantissa [N_PRB][16];
  int     acc_exponent [N_PRB];

  function automatic longint round_shift(input longint value, input int bits);
    if (bits <= 0) begin
      return value <<< (-bits);
    end
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic void accumulate_exact(input int p, input longint terms [16]);
    longint summed [16];
    bit     fits;
    for (int e = acc_exponent[p]; e <= 31; e++) begin
      fits = 1'b1;
      for (int n = 0; n < 16; n++) begin
        summed[n] = (acc_mantissa[p][n] >>> (e - acc_exponent[p])) + round_shift(terms[n], e);
        if (summed[n] > 16383 || summed[n] < -16384) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        acc_mantissa[p] = summed;
        acc_exponent[p] = e;
        return;
      end
    end
    check(1'b0, $sformatf("exact accumulation of PRB %0d overflows", p));
  endfunction

  // Terms of v v^H in storage order: diagonal, then (1,0) (2,0) (2,1) (3,0) (3,1) (3,2)
  function automatic void accumulate_vector(input int p, input int v [4][2]);
    longint terms [16];
    for (int i = 0; i < 4; i++) begin
      terms[i] = longint'(v[i][0]) * v[i][0] + longint'(v[i][1]) * v[i][1];
    end
    for (int q = 0; q < 6; q++) begin
      int i;
      int j;
      i = (q == 0) ? 1 : (q < 3) ? 2 : 3;
      j = (q == 0 || q == 1 || q == 3) ? 0 : (q == 2 || q == 4) ? 1 : 2;
      terms[4 + 2 * q] = longint'(v[i][0]) * v[j][0] + longint'(v[i][1]) * v[j][1];
      terms[5 + 2 * q] = longint'(v[i][1]) * v[j][0] - longint'(v[i][0]) * v[j][1];
    end
    accumulate_exact(p, terms);
  endfunction

  task automatic q_job(input bit cdm, input int r);
    int cycles;
    int k;
    int gap;
    lane_r = r;
    // The fraction below the report's LSB carries into the next job
    floor_job = floor_job & 64'hFFFF;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_phase = PH_Q;
    cmd_cdm   = cdm;
    cmd_r     = 3'(r);
    @(negedge clk);
    cmd_valid = 1'b0;
    repeat (8) @(negedge clk);
    for (k = r; k < N_RE; k += 8) begin
      int x [4][2];
      int u [2];
      int v [4][2];
      // Codes of the two symbols of a pair; half the beats carry one code
      // twice, as a single symbol does
      u[0] = random_range(0, 3);
      u[1] = (random_range(0, 1) == 0) ? u[0] : random_range(0, 3);
      for (int a = 0; a < 4; a++) begin
        int w [2];
        int rr [2];
        int turned [2][2];
        for (int c = 0; c < 2; c++) begin
          chan_a[k][a][c] = random_range(-12000, 12000);
          chan_b[k][a][c] = random_range(-12000, 12000);
        end
        // A few beats near full scale exercise saturation and rescaling
        if ($urandom % 8 == 0) begin
          chan_b[k][a][0] = 32767;
          chan_b[k][a][1] = -32768;
        end
        for (int s = 0; s < 2; s++) begin
          case (u[s])
            0: begin
              turned[s][0] = chan_b[k][a][0];
              turned[s][1] = chan_b[k][a][1];
            end
            1: begin
              turned[s][0] = -chan_b[k][a][1];
              turned[s][1] = chan_b[k][a][0];
            end
            2: begin
              turned[s][0] = -chan_b[k][a][0];
              turned[s][1] = -chan_b[k][a][1];
            end
            default: begin
              turned[s][0] = chan_b[k][a][1];
              turned[s][1] = -chan_b[k][a][0];
            end
          endcase
        end
        // w = (u0 H + u1 H) >>> 1
        for (int c = 0; c < 2; c++) begin
          w[c] = (turned[0][c] + turned[1][c]) >>> 1;
        end
        for (int c = 0; c < 2; c++) begin
          longint scaled;
          x[a][c] = sat16(longint'(chan_a[k][a][c]) + longint'(w[c]) + random_range(-3000, 3000));
          rr[c] = sat16(longint'(x[a][c]) - chan_a[k][a][c] - w[c]);
          scaled = (longint'(cfg_nbr_amp) * longint'(w[c])) >>> 14;
          v[a][c] = sat16(longint'(rr[c]) + scaled);
          floor_job += longint'(rr[c]) * longint'(rr[c]);
        end
      end
      accumulate_vector(k / 6, v);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j <= i; j++) begin
          r_ref[k / 6][i][j][0] += real'(v[i][0]) * v[j][0] + real'(v[i][1]) * v[j][1];
          r_ref[k / 6][i][j][1] += real'(v[i][1]) * v[j][0] - real'(v[i][0]) * v[j][1];
        end
      end
      q_valid = 1'b1;
      q_u = {2'(u[1]), 2'(u[0])};
      for (int a = 0; a < 4; a++) begin
        q_x[32*a +: 32] = {16'(x[a][0]), 16'(x[a][1])};
      end
      @(negedge clk);
      q_valid = 1'b0;
      gap = random_range(Q_BEAT_CYCLES - 1, Q_BEAT_CYCLES + 2);
      repeat (gap) @(negedge clk);
    end
    cycles = 0;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 1000) begin
        check(1'b0, "PH_Q timeout");
        return;
      end
    end
    if (!cdm && r == 0) begin
      $display("INFO PH_Q %0d cycles from the last beat to done", cycles);
    end
    check(res_valid, "res_valid with PH_Q done");
    // The full sum shows a residual that is off by one LSB, which the shift hides
    check(dut.u_residual.floor_acc == 48'(floor_job),
          $sformatf("floor sum cdm %0d r %0d: %0d, expected %0d", cdm, r, dut.u_residual.floor_acc, floor_job));
    check(res_power == 32'(floor_job >> 16),
          $sformatf("res_power cdm %0d r %0d: %0d, expected %0d", cdm, r, res_power, floor_job >> 16));
  endtask

  // PH_Q: clear, two CDM groups of eight phases, compare C with the reference
  task automatic test_accumulation();
    int cycles;
    real worst;
    logic [127:0] sentinel;
    sentinel = {8'hA5, {15{8'h5A}}};
    for (int w = 0; w < 2 * N_PRB + 1; w++) begin
      poke(w, {$urandom, $urandom, $urandom, $urandom});
    end
    poke(2 * N_PRB, sentinel);
    for (int p = 0; p < N_PRB; p++) begin
      acc_exponent[p] = 0;
      for (int n = 0; n < 16; n++) begin
        acc_mantissa[p][n] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          r_ref[p][i][j][0] = 0.0;
          r_ref[p][i][j][1] = 0.0;
        end
      end
    end
    run_job(PH_R, 1'b1, 1'b0, 0, cycles);
    floor_job = 0;
    check(dut.u_residual.floor_acc == 48'd0, "clear empties the floor");
    for (int w = 0; w < 2 * N_PRB; w++) begin
      check(peek(w) == '0, $sformatf("clear word %0d", w));
    end
    check(peek(2 * N_PRB) == sentinel, "clear leaves unused words");
    for (int cdm = 0; cdm < 2; cdm++) begin
      for (int r = 0; r < 8; r++) begin
        q_job(cdm[0], r);
      end
    end
    worst = 0.0;
    for (int p = 0; p < N_PRB; p++) begin
      logic [127:0] word0;
      logic [127:0] word1;
      int exponent;
      word0 = peek(2 * p);
      word1 = peek(2 * p + 1);
      exponent = int'(word0[124:120]);
      check(exponent == acc_exponent[p], $sformatf("R PRB %0d exponent %0d, model %0d", p, exponent, acc_exponent[p]));
      for (int n = 0; n < 16; n++) begin
        int stored;
        stored = (n < 8) ? field15(word0, n) : field15(word1, n - 8);
        check(longint'(stored) == acc_mantissa[p][n],
              $sformatf("R PRB %0d mantissa %0d: %0d, model %0d", p, n, stored, acc_mantissa[p][n]));
      end
      for (int n = 0; n < 16; n++) begin
        real got;
        real want;
        real error;
        got = real'((n < 8) ? field15(word0, n) : field15(word1, n - 8)) * (2.0 ** exponent);
        want = r_ref[p][entry_i[n]][entry_j[n]][entry_p[n]];
        error = (got - want) / (2.0 ** exponent);
        if (error < 0.0) error = -error;
        if (error > worst) worst = error;
        check(error <= Q_TOLERANCE_LSB, $sformatf("R PRB %0d entry %0d: %g, expected %g (exp %0d)", p, n, got, want, exponent));
      end
    end
    $display("INFO PH_Q largest error %.2f LSB of the PRB exponent (limit %.0f)", worst, Q_TOLERANCE_LSB);
  endtask

  // PH_C helpers: complex 4x4 as [i][j][re/im]
  typedef real matrix_t [4][4][2];

  task automatic write_matrix(input int p, input matrix_t m);
    real largest;
    int exponent;
    logic [127:0] word0;
    logic [127:0] word1;
    largest = 0.0;
    for (int n = 0; n < 16; n++) begin
      real value;
      value = m[entry_i[n]][entry_j[n]][entry_p[n]];
      if (value < 0.0) value = -value;
      if (value > largest) largest = value;
    end
    exponent = 0;
    while (largest / (2.0 ** exponent) > 16383.0) exponent++;
    word0 = '0;
    word1 = '0;
    for (int n = 0; n < 16; n++) begin
      int mantissa;
      mantissa = int'($floor(m[entry_i[n]][entry_j[n]][entry_p[n]] / (2.0 ** exponent) + 0.5));
      if (n < 8) word0[15*n +: 15] = 15'(mantissa);
      else word1[15*(n-8) +: 15] = 15'(mantissa);
    end
    word0[124:120] = 5'(exponent);
    poke(2 * p, word0);
    poke(2 * p + 1, word1);
  endtask

  // All-zero matrix
  function automatic matrix_t zero_matrix();
    matrix_t m;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        m[i][j][0] = 0.0;
        m[i][j][1] = 0.0;
      end
    end
    return m;
  endfunction

  // Decode a stored matrix to full Hermitian form
  function automatic matrix_t read_matrix(input int p, input bit factor);
    matrix_t m;
    logic [127:0] word0;
    logic [127:0] word1;
    real scale;
    word0 = peek(2 * p);
    word1 = peek(2 * p + 1);
    scale = 1.0;
    for (int b = 0; b < int'(word0[124:120]); b++) begin
      scale = factor ? scale / 2.0 : scale * 2.0;
    end
    m = zero_matrix();
    for (int n = 0; n < 16; n++) begin
      real value;
      value = real'((n < 8) ? field15(word0, n) : field15(word1, n - 8)) * scale;
      m[entry_i[n]][entry_j[n]][entry_p[n]] = value;
      if (!factor && entry_i[n] != entry_j[n]) begin
        m[entry_j[n]][entry_i[n]][entry_p[n]] = (entry_p[n] == 1) ? -value : value;
      end
    end
    return m;
  endfunction

  // Largest |W A W^H - I|
  function automatic real whiteness_error(input matrix_t w, input matrix_t a);
    matrix_t product;
    real worst;
    product = zero_matrix();
    worst = 0.0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          product[i][j][0] += w[i][k][0] * a[k][j][0] - w[i][k][1] * a[k][j][1];
          product[i][j][1] += w[i][k][0] * a[k][j][1] + w[i][k][1] * a[k][j][0];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        real re;
        real im;
        re = 0.0;
        im = 0.0;
        for (int k = 0; k < 4; k++) begin
          re += product[i][k][0] * w[j][k][0] + product[i][k][1] * w[j][k][1];
          im += product[i][k][1] * w[j][k][0] - product[i][k][0] * w[j][k][1];
        end
        if (i == j) re -= 1.0;
        if (re < 0.0) re = -re;
        if (im < 0.0) im = -im;
        if (re > worst) worst = re;
        if (im > worst) worst = im;
      end
    end
    return worst;
  endfunction

  // Random well-conditioned R = B B^H + I, scaled by 2^scale
  function automatic matrix_t random_covariance(input int scale);
    real b [4][4][2];
    matrix_t m;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        b[i][j][0] = (real'(random_range(-1000, 1000)) / 1000.0);
        b[i][j][1] = (real'(random_range(-1000, 1000)) / 1000.0);
      end
    end
    m = zero_matrix();
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          m[i][j][0] += b[i][k][0] * b[j][k][0] + b[i][k][1] * b[j][k][1];
          m[i][j][1] += b[i][k][1] * b[j][k][0] - b[i][k][0] * b[j][k][1];
        end
        m[i][j][0] *= 2.0 ** scale;
        m[i][j][1] *= 2.0 ** scale;
      end
      m[i][i][0] += 2.0 ** scale;
    end
    return m;
  endfunction

  // PH_C: well-conditioned PRBs, one zero PRB, with and without loading
  // A TD-OCC pair whitens 2 (R + d I): R and d scaled to one symbol.
  task automatic test_cholesky(input int load, input int floor_value, input bit zero_last, input bit pair);
    matrix_t stored [N_PRB];
    int cycles;
    int zero_count;
    real d_r;
    real worst;
    cfg_load = 16'(load);
    cfg_pair = pair;
    res_floor = 32'(floor_value);
    d_r = real'((longint'(load) * longint'(floor_value)) >>> 16) * (pair ? 131072.0 : 65536.0);
    zero_count = 0;
    for (int p = 0; p < N_PRB; p++) begin
      if (zero_last && p == N_PRB - 1) begin
        poke(2 * p, '0);
        poke(2 * p + 1, '0);
        zero_count++;
      end else begin
        write_matrix(p, random_covariance(6 + 5 * (p % 5)));
      end
      stored[p] = read_matrix(p, 1'b0);
      if (pair) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            stored[p][i][j][0] *= 2.0;
            stored[p][i][j][1] *= 2.0;
          end
        end
      end
    end
    run_job(PH_C, 1'b0, 1'b0, 0, cycles);
    $display("INFO PH_C %0d PRBs in %0d cycles", N_PRB, cycles);
    worst = 0.0;
    for (int p = 0; p < N_PRB; p++) begin
      matrix_t w;
      logic [127:0] word0;
      word0 = peek(2 * p);
      w = read_matrix(p, 1'b1);
      if (zero_last && p == N_PRB - 1) begin
        // Zero R, d = 0: every pivot clamps to the floor, W = I / (2 sqrt(pivot_min))
        check(word0[125] == 1'b1, "clamp flag of zero R");
        for (int i = 0; i < 4; i++) begin
          real want;
          real error;
          want = 1.0 / (2.0 * $sqrt(real'(cfg_pivot_min)));
          error = (w[i][i][0] - want) / want;
          if (error < 0.0) error = -error;
          check(error < 1.0e-3, $sformatf("W%0d%0d of zero R: %g, expected %g", i, i, w[i][i][0], want));
        end
      end else begin
        real error;
        for (int i = 0; i < 4; i++) begin
          stored[p][i][i][0] += d_r;
        end
        error = whiteness_error(w, stored[p]);
        if (error > worst) worst = error;
        check(word0[125] == 1'b0, $sformatf("no clamp flag PRB %0d", p));
        check(error < C_TOLERANCE, $sformatf("W A W^H - I PRB %0d: %g", p, error));
      end
    end
    check(clamp_count == 16'(4 * zero_count), $sformatf("clamp_count %0d, expected %0d", clamp_count, 4 * zero_count));
    $display("INFO PH_C load %0d pair %0d: largest |W A W^H - I| %g (limit %g)", load, pair, worst, C_TOLERANCE);
    cfg_pair = 1'b0;
  endtask

  // Estimate capture
  logic [63:0] beat_data [$];
  logic [15:0] beat_tag [$];
  always @(posedge clk) begin
    if (est_valid) begin
      beat_data.push_back(est_data);
      beat_tag.push_back({est_kind, est_port, est_index, est_beat});
    end
  end

  // Expected estimate component: round(sum * 2^(8 - exponent)), saturated
  function automatic int estimate_part(input longint sum, input int exponent);
    longint value;
    if (exponent > 8) begin
      value = (sum + (longint'(1) <<< (exponent - 9))) >>> (exponent - 8);
    end else begin
      value = sum <<< (8 - exponent);
    end
    return sat16(value);
  endfunction

  // PH_E: random W words and channels, both ports, two phases
  task automatic test_estimates(input bit cdm, input int r);
    int cycles;
    int count;
    int position;
    beat_data.delete();
    beat_tag.delete();
    for (int p = 0; p < N_PRB; p++) begin
      logic [127:0] word0;
      logic [127:0] word1;
      word0 = {$urandom, $urandom, $urandom, $urandom};
      word1 = {$urandom, $urandom, $urandom, $urandom};
      word0[127:120] = 8'(random_range(20, 31));
      poke(2 * p, word0);
      poke(2 * p + 1, word1);
    end
    for (int k = 0; k < N_RE; k++) begin
      for (int a = 0; a < 4; a++) begin
        for (int c = 0; c < 2; c++) begin
          chan_a[k][a][c] = random_range(-32768, 32767);
          chan_b[k][a][c] = random_range(-32768, 32767);
        end
      end
    end
    lane_r = r;
    run_job(PH_E, 1'b0, cdm, r, cycles);
    repeat (4) @(negedge clk);
    count = 0;
    for (int k = r; k < N_RE; k += 8) count++;
    $display("INFO PH_E %0d REs in %0d cycles", count, cycles);
    check(beat_data.size() == 4 * count, $sformatf("PH_E beats %0d, expected %0d", beat_data.size(), 4 * count));
    position = 0;
    for (int k = r; k < N_RE; k += 8) begin
      matrix_t w;
      int exponent;
      w = read_matrix(k / 6, 1'b1);
      exponent = int'(peek(2 * (k / 6))[124:120]);
      for (int occ = 0; occ < 2; occ++) begin
        int e [4][2];
        for (int i = 0; i < 4; i++) begin
          longint sum [2];
          sum[0] = 0;
          sum[1] = 0;
          for (int j = 0; j <= i; j++) begin
            longint wr;
            longint wi;
            longint hr;
            longint hi;
            wr = longint'($rtoi(w[i][j][0] * (2.0 ** exponent)));
            wi = longint'($rtoi(w[i][j][1] * (2.0 ** exponent)));
            hr = (occ == 0) ? chan_a[k][j][0] : chan_b[k][j][0];
            hi = (occ == 0) ? chan_a[k][j][1] : chan_b[k][j][1];
            if (occ == 1 && k % 2 == 1) begin
              hr = -hr;
              hi = -hi;
            end
            sum[0] += wr * hr - wi * hi;
            sum[1] += wr * hi + wi * hr;
          end
          e[i][0] = estimate_part(sum[0], exponent);
          e[i][1] = estimate_part(sum[1], exponent);
        end
        for (int beat = 0; beat < 2; beat++) begin
          logic [63:0] want;
          logic [15:0] tag;
          want = {16'(e[2*beat+1][0]), 16'(e[2*beat+1][1]), 16'(e[2*beat][0]), 16'(e[2*beat][1])};
          tag = {1'b0, cdm, 1'(occ), 11'(k), 2'(beat)};
          if (position < beat_data.size()) begin
            check(beat_tag[position] == tag, $sformatf("PH_E tag %0d: %h, expected %h", position, beat_tag[position], tag));
            check(beat_data[position] == want, $sformatf("PH_E k %0d occ %0d beat %0d: %h, expected %h", k, occ, beat, beat_data[position], want));
          end
          position++;
        end
      end
    end
  endtask

  // PH_W: four beats per PRB, words in order
  task automatic test_factors();
    int cycles;
    beat_data.delete();
    beat_tag.delete();
    run_job(PH_W, 1'b0, 1'b0, 0, cycles);
    $display("INFO PH_W %0d PRBs in %0d cycles", N_PRB, cycles);
    repeat (4) @(negedge clk);
    check(beat_data.size() == 4 * N_PRB, $sformatf("PH_W beats %0d", beat_data.size()));
    for (int p = 0; p < N_PRB && 4 * p + 3 < beat_data.size(); p++) begin
      for (int beat = 0; beat < 4; beat++) begin
        logic [127:0] word;
        word = peek(2 * p + beat / 2);
        check(beat_tag[4*p+beat] == {1'b1, 2'b00, 11'(p), 2'(beat)}, $sformatf("PH_W tag PRB %0d beat %0d", p, beat));
        check(beat_data[4*p+beat] == word[64*(beat%2) +: 64], $sformatf("PH_W data PRB %0d beat %0d", p, beat));
      end
    end
  endtask

  // BIST pass-through: write through the BIST port, read back all three
  task automatic test_bist();
    logic [127:0] pattern;
    pattern = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    bist_sel = 1'b1;
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = 8'd200;
    bist_wdata = pattern;
    @(negedge clk);
    bist_we = 1'b0;
    @(negedge clk);
    check(bist_rdata == {3{pattern}}, "BIST write and read of C0..C2");
    bist_ce = 1'b0;
    bist_sel = 1'b0;
    check(peek(200) == pattern && peek(456) == pattern && peek(712) == pattern, "BIST write reaches every memory");
  endtask

  initial begin
    for (int i = 0; i < 3; i++) begin
      lane_valid_pipe[i] = 0;
      lane_m_pipe[i] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check(dut.Q_BEAT_CYCLES == Q_BEAT_CYCLES, "PH_Q beat spacing of the unit");
    test_accumulation();
    cfg_pivot_min = 16'd64;
    test_cholesky(0, 0, 1'b1, 1'b0);
    test_cholesky(16384, 1 << 14, 1'b0, 1'b0);
    test_cholesky(16384, 1 << 14, 1'b0, 1'b1);
    test_estimates(1'b0, 3);
    test_estimates(1'b1, 6);
    test_factors();
    test_bist();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "covariance unit bench failed");
    end
    $finish;
  end

endmodule
