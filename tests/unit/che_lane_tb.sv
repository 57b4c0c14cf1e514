// ---------------------------------------------------------------------------
// che_lane_tb.sv
// Self-checking unit bench of the processing lane
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module che_lane_tb;

  import che_pkg::*;

  // Tolerances in output LSB, per component
  localparam int TOLERANCE_PROFILE = 2;
  // Channels pass 16-bit block floating point through 4 to 6 passes
  localparam int TOLERANCE_CHANNEL = 16;

  // Profile read latency of the partition
  localparam int PROF_LATENCY = 3;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Lane ports
  logic         cmd_valid;
  logic [3:0]   cmd_phase;
  logic         cmd_ref;
  logic         cmd_iter;
  logic [2:0]   cmd_r;
  logic [1:0]   cmd_ant;
  logic [10:0]  cmd_win_own;
  logic [10:0]  cmd_win_nbr;
  logic [10:0]  cmd_n_re;
  logic         busy;
  logic         done;
  logic         ld_valid;
  logic [31:0]  ld_sample;
  logic [3:0]   ld_rot;
  logic         prof_rd_valid;
  logic [2:0]   prof_rd_slot;
  logic [5:0]   prof_rd_addr;
  logic [127:0] prof_rd_word;
  logic         unl_valid;
  logic [5:0]   unl_addr;
  logic [127:0] unl_word;
  logic         rd_valid;
  logic [7:0]   rd_m;
  logic [255:0] rd_data;
  logic [255:0] bist_rdata;

  che_lane #(.LANE(0)) dut (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (cmd_valid),
    .cmd_phase     (cmd_phase),
    .cmd_ref       (cmd_ref),
    .cmd_iter      (cmd_iter),
    .cmd_r         (cmd_r),
    .cmd_ant       (cmd_ant),
    .cmd_win_own   (cmd_win_own),
    .cmd_win_nbr   (cmd_win_nbr),
    .cmd_n_re      (cmd_n_re),
    .busy          (busy),
    .done          (done),
    .ld_valid      (ld_valid),
    .ld_sample     (ld_sample),
    .ld_rot        (ld_rot),
    .prof_rd_valid (prof_rd_valid),
    .prof_rd_slot  (prof_rd_slot),
    .prof_rd_addr  (prof_rd_addr),
    .prof_rd_word  (prof_rd_word),
    .unl_valid     (unl_valid),
    .unl_addr      (unl_addr),
    .unl_word      (unl_word),
    .rd_valid      (rd_valid),
    .rd_m          (rd_m),
    .rd_data       (rd_data),
    .bist_sel      (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (8'd0),
    .bist_wdata    (128'd0),
    .bist_rdata    (bist_rdata)
  );

  // Profile SRAM model: slot {antenna, ref}, word b[7:2]
  logic [127:0] profile_mem [8][64];
  // Request in cycle X, word in cycle X + PROF_LATENCY
  logic [9:0] request_pipe [PROF_LATENCY-1];

  always @(posedge clk) begin
    request_pipe[0] <= {prof_rd_valid, prof_rd_slot, prof_rd_addr};
    for (int d = 1; d < PROF_LATENCY - 1; d++) begin
      request_pipe[d] <= request_pipe[d-1];
    end
    if (request_pipe[PROF_LATENCY-2][9]) begin
      prof_rd_word <= profile_mem[request_pipe[PROF_LATENCY-2][8:6]][request_pipe[PROF_LATENCY-2][5:0]];
    end else begin
      prof_rd_word <= 128'd0;
    end
  end

  // Check counters
  int passes;
  int fails;
  int seed;

  // Unload capture
  logic [127:0] unload_mem [64];
  int           unload_count;
  int           unload_last_cycle;
  int           cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (unl_valid) begin
      unload_mem[unl_addr] <= unl_word;
      unload_count <= unload_count + 1;
      if (cycle - unload_last_cycle < 2) begin
        $display("ERROR unload words closer than two cycles");
        fails = fails + 1;
      end
      unload_last_cycle <= cycle;
    end
  end

  // Loaded words of a PH_F job, captured at their write
  logic [127:0] load_mem [512];

  always @(posedge clk) begin
    if (dut.word_go[3]) begin
      load_mem[dut.word_index] <= dut.store_word;
    end
  end

  // Result capture, rd_data three cycles after each request
  logic [255:0] result_mem [256];
  logic [8:0]   result_pipe [3];

  always @(posedge clk) begin
    result_pipe[0] <= {rd_valid, rd_m};
    result_pipe[1] <= result_pipe[0];
    result_pipe[2] <= result_pipe[1];
    if (result_pipe[2][8]) begin
      result_mem[result_pipe[2][7:0]] <= rd_data;
    end
  end

  // Angle tables, W^e = cos_table[e] + j sin_table[e], angle 2 pi e / 2048
  real cos_table [2048];
  real sin_table [2048];

  // Test data
  int  x_re [2048];
  int  x_im [2048];
  int  rot [2048];
  int  rot_second [2048];
  int  buffer_re [2048];
  int  buffer_im [2048];
  int  hhat_re [2048];
  int  hhat_im [2048];

  // Linear congruential generator, reproducible
  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return int'((unsigned'(seed) >> 8) % unsigned'(limit));
  endfunction

  function automatic int round_real(real value);
    return $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int field(logic [127:0] word, int lane, int part, int bits);
    logic [31:0] sample;
    sample = word[32*lane +: 32];
    if (bits == 16) begin
      return part == 0 ? int'($signed(sample[31:16])) : int'($signed(sample[15:0]));
    end
    return part == 0 ? int'($signed(sample[29:15])) : int'($signed(sample[14:0]));
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  // Bin n of window position b
  function automatic int window_bin(int start, int b);
    if (b < 128) return (start + b) % 2048;
    return (start + 1024 + b - 128) % 2048;
  endfunction

  // Record one check
  task automatic check(string name, int worst, int tolerance, int count, int cycles);
    if (worst <= tolerance) begin
      passes = passes + 1;
      $display("PASS %s: %0d values, worst error %0d LSB (tolerance %0d), %0d cycles", name, count, worst,
               tolerance, cycles);
    end else begin
      fails = fails + 1;
      $display("FAIL %s: %0d values, worst error %0d LSB (tolerance %0d), %0d cycles", name, count, worst,
               tolerance, cycles);
    end
  endtask

  // Command and wait for done
  task automatic run_job(input logic [3:0] phase, input logic reference, input logic iteration,
                         input logic [2:0] r, input logic [1:0] antenna, output int cycles);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_phase <= phase;
    cmd_ref   <= reference;
    cmd_iter  <= iteration;
    cmd_r     <= r;
    cmd_ant   <= antenna;
    @(posedge clk);
    cmd_valid <= 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (cycles > 20000) begin
        $display("ERROR job %0d did not finish", phase);
        $finish;
      end
    end
  endtask

  // PH_F with the samples x, streamed with random gaps
  task automatic run_profile(input logic reference, input logic iteration, input int n_re, output int cycles);
    int sent;
    int count;
    cmd_n_re = 11'(n_re);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_phase <= PH_F;
    cmd_ref   <= reference;
    cmd_iter  <= iteration;
    cmd_r     <= 3'd0;
    cmd_ant   <= 2'd0;
    @(posedge clk);
    cmd_valid <= 1'b0;
    count = 1;
    repeat (8) begin
      @(posedge clk);
      count = count + 1;
    end
    sent = 0;
    while (sent < n_re) begin
      if (random_below(8) != 0) begin
        ld_valid  <= 1'b1;
        ld_sample <= {16'(x_re[sent]), 16'(x_im[sent])};
        ld_rot    <= {2'(rot_second[sent]), 2'(rot[sent])};
        sent = sent + 1;
      end else begin
        ld_valid <= 1'b0;
      end
      @(posedge clk);
      count = count + 1;
    end
    ld_valid <= 1'b0;
    while (!done) begin
      @(posedge clk);
      count = count + 1;
    end
    cycles = count;
  endtask

  // Reference profile bin n of x (zero beyond n_re), scaled 1/4096
  task automatic reference_bin(input int n, input int n_re, output int p_re, output int p_im);
    real sum_re;
    real sum_im;
    int  e;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int k = 0; k < n_re; k++) begin
      e = (n * k) % 2048;
      sum_re = sum_re + x_re[k] * cos_table[e] - x_im[k] * sin_table[e];
      sum_im = sum_im + x_re[k] * sin_table[e] + x_im[k] * cos_table[e];
    end
    p_re = saturate(round_real(sum_re / 4096.0), 15);
    p_im = saturate(round_real(sum_im / 4096.0), 15);
  endtask

  // Reference channel 2 * sum over flagged bins of a slot, windows selected
  task automatic reference_channel(input int slot, input int start, input int k, input bit use_0,
                                   input bit use_1, output int h_re, output int h_im);
    real         sum_re;
    real         sum_im;
    int          n;
    int          e;
    logic [31:0] bin;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int b = 0; b < 256; b++) begin
      bin = profile_mem[slot][b/4][32*(b%4) +: 32];
      if (bin[30] && ((b < 128 && use_0) || (b >= 128 && use_1))) begin
        n = window_bin(start, b);
        e = (2048 - (n * k) % 2048) % 2048;
        sum_re = sum_re + $signed(bin[29:15]) * cos_table[e] - $signed(bin[14:0]) * sin_table[e];
        sum_im = sum_im + $signed(bin[29:15]) * sin_table[e] + $signed(bin[14:0]) * cos_table[e];
      end
    end
    h_re = saturate(round_real(2.0 * sum_re), 16);
    h_im = saturate(round_real(2.0 * sum_im), 16);
  endtask

  // Fill a profile slot: a few flagged bins, unflagged bins hold noise
  task automatic make_profile(input int slot, input int taps, input int amplitude);
    int b;
    for (int w = 0; w < 64; w++) begin
      for (int j = 0; j < 4; j++) begin
        profile_mem[slot][w][32*j +: 32] = {2'b00, 15'(random_below(2000) - 1000), 15'(random_below(2000) - 1000)};
      end
    end
    for (int t = 0; t < taps; t++) begin
      b = random_below(256);
      profile_mem[slot][b/4][32*(b%4) +: 32] = {2'b01, 15'(random_below(2 * amplitude) - amplitude),
                                                15'(random_below(2 * amplitude) - amplitude)};
    end
  endtask

  // Samples: taps at given delays plus noise
  task automatic make_samples(input int n_re, input int amplitude, input int noise, input int delay_0,
                              input int delay_1, input int delay_2);
    real value_re;
    real value_im;
    int  e;
    for (int k = 0; k < 2048; k++) begin
      x_re[k] = 0;
      x_im[k] = 0;
      rot[k]  = random_below(4);
      rot_second[k] = rot[k];
    end
    for (int k = 0; k < n_re; k++) begin
      value_re = 0.0;
      value_im = 0.0;
      e = (2048 - (delay_0 * k) % 2048) % 2048;
      value_re = value_re + amplitude * cos_table[e];
      value_im = value_im + amplitude * sin_table[e];
      e = (2048 - (delay_1 * k) % 2048) % 2048;
      value_re = value_re + 0.5 * amplitude * sin_table[e];
      value_im = value_im - 0.5 * amplitude * cos_table[e];
      e = (2048 - (delay_2 * k) % 2048) % 2048;
      value_re = value_re - 0.25 * amplitude * cos_table[e];
      value_im = value_im + 0.25 * amplitude * sin_table[e];
      x_re[k] = saturate(round_real(value_re) + random_below(2 * noise + 1) - noise, 16);
      x_im[k] = saturate(round_real(value_im) + random_below(2 * noise + 1) - noise, 16);
    end
  endtask

  // Compare the unloaded profile with the reference of x
  task automatic check_profile(string name, input int start, input int n_re, input int cycles);
    int worst;
    int n;
    int p_re;
    int p_im;
    worst = 0;
    for (int b = 0; b < 256; b++) begin
      n = window_bin(start, b);
      reference_bin(n, n_re, p_re, p_im);
      worst = (abs_int(field(unload_mem[b/4], b%4, 0, 15) - p_re) > worst) ?
              abs_int(field(unload_mem[b/4], b%4, 0, 15) - p_re) : worst;
      worst = (abs_int(field(unload_mem[b/4], b%4, 1, 15) - p_im) > worst) ?
              abs_int(field(unload_mem[b/4], b%4, 1, 15) - p_im) : worst;
      if (unload_mem[b/4][32*(b%4) + 30 +: 2] != 2'b00) begin
        worst = 1000;
      end
    end
    check(name, worst, TOLERANCE_PROFILE, 256, cycles);
  endtask

  // Lane buffer sample at 2,048-point position k (natural order after PH_P)
  function automatic logic [31:0] buffer_sample(int k);
    int word;
    word = k / 4;
    if ((^word[8:0]) == 1'b0) begin
      return dut.u_sram_ta.u_ram.mem[word % 256][32*(k%4) +: 32];
    end
    return dut.u_sram_tb.u_ram.mem[word % 256][32*(k%4) +: 32];
  endfunction

  // Channel in the buffer before a subtract-on-load job
  task automatic capture_buffer();
    logic [31:0] sample;
    for (int k = 0; k < 2048; k++) begin
      sample = buffer_sample(k);
      buffer_re[k] = int'($signed(sample[31:16]));
      buffer_im[k] = int'($signed(sample[15:0]));
    end
  endtask

  // u H for code 0..3 (+1, +j, -1, -j)
  task automatic turn(input int code, input int h_re, input int h_im, output int t_re, output int t_im);
    case (code)
      0: begin
        t_re = h_re;
        t_im = h_im;
      end
      1: begin
        t_re = -h_im;
        t_im = h_re;
      end
      2: begin
        t_re = -h_re;
        t_im = -h_im;
      end
      default: begin
        t_re = h_im;
        t_im = -h_re;
      end
    endcase
  endtask

  // Subtract on load: sat16(x - ((u0 H + u1 H) >>> 1)) with the buffer's channel, exact
  // Afterwards x holds the loaded samples, for the profile check.
  task automatic check_load(string name, input int n_re, input int cycles);
    int errors;
    int worst;
    int got_re;
    int got_im;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int want_re;
    int want_im;
    errors = 0;
    worst = 0;
    for (int k = 0; k < 4 * ((n_re + 3) / 4); k++) begin
      if (k < n_re) begin
        turn(rot[k], buffer_re[k], buffer_im[k], a_re, a_im);
        turn(rot_second[k], buffer_re[k], buffer_im[k], b_re, b_im);
        want_re = saturate(x_re[k] - ((a_re + b_re) >>> 1), 16);
        want_im = saturate(x_im[k] - ((a_im + b_im) >>> 1), 16);
        x_re[k] = want_re;
        x_im[k] = want_im;
      end else begin
        want_re = 0;
        want_im = 0;
      end
      got_re = field(load_mem[k / 4], k % 4, 0, 16);
      got_im = field(load_mem[k / 4], k % 4, 1, 16);
      worst = (abs_int(got_re - want_re) > worst) ? abs_int(got_re - want_re) : worst;
      worst = (abs_int(got_im - want_im) > worst) ? abs_int(got_im - want_im) : worst;
      if (got_re != want_re || got_im != want_im) begin
        if (errors < 4) begin
          $display("ERROR %s: sample %0d loaded %0d %0d, expected %0d %0d", name, k, got_re, got_im, want_re, want_im);
        end
        errors = errors + 1;
      end
    end
    check(name, worst, 0, n_re, cycles);
  endtask

  // Result reads through the rd port, compared for all m
  task automatic check_results(string name, input int r, input bit occ_split, input int cycles);
    logic [255:0] result [256];
    int           worst;
    int           h_re;
    int           h_im;
    int           k;
    int           slot;
    int           start;
    for (int m = 0; m < 256; m++) begin
      rd_valid <= 1'b1;
      rd_m     <= 8'(m);
      @(posedge clk);
    end
    rd_valid <= 1'b0;
    repeat (4) @(posedge clk);
    for (int m = 0; m < 256; m++) begin
      result[m] = result_mem[m];
    end
    worst = 0;
    for (int m = 0; m < 256; m++) begin
      k = 8 * m + r;
      for (int half = 0; half < 2; half++) begin
        for (int a = 0; a < 4; a++) begin
          if (occ_split) begin
            slot = 2 * a;
            reference_channel(slot, cmd_win_own, k, half == 0, half == 1, h_re, h_im);
          end else begin
            slot = 2 * a + half;
            start = half == 0 ? cmd_win_own : cmd_win_nbr;
            reference_channel(slot, start, k, 1'b1, 1'b1, h_re, h_im);
          end
          worst = (abs_int(int'($signed(result[m][128*half + 32*a + 16 +: 16])) - h_re) > worst) ?
                  abs_int(int'($signed(result[m][128*half + 32*a + 16 +: 16])) - h_re) : worst;
          worst = (abs_int(int'($signed(result[m][128*half + 32*a +: 16])) - h_im) > worst) ?
                  abs_int(int'($signed(result[m][128*half + 32*a +: 16])) - h_im) : worst;
        end
      end
    end
    check(name, worst, TOLERANCE_CHANNEL, 256 * 8, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Accuracy of F1 against the exact profile (1/4096) sum x(k) e^{+j 2 pi n k / 2048}
  // Six passes: radix 2 (p = 0) and radix 4 (p = 1 to 4) with a twiddle
  // multiply, then radix 4 without (p = 5); butterflies are exact. Twiddles
  // are 16-bit cosines and sines scaled by 2^15, rounded to nearest:
  // |Wq - W| <= 0.683 * 2^-15. A product is rounded half up to 2 fraction bits
  // (1/8 LSB), shifted by the block exponent s_p and rounded half up (1/2 LSB):
  // a value leaves pass p within rho_p = 1/2 + 2^-(s_p+3) a component (1/2
  // where s_p = -2). A bin sums 1024 / 4^p values of pass p, each worth
  // 2^(E_p-12) LSB with E_p = s_0 + ... + s_p: pass p adds sqrt(2) rho_p
  // 2^(E_p-2p-2) at most. The twiddle errors add 0.683 * 2^-15 * sqrt(2048)
  // * |x|_2 / 4096 a pass at most (Cauchy-Schwarz, Parseval; 0.43 LSB at full
  // scale), and the values' own errors 0.02 LSB to all five. Pass 5 rounds
  // once (1/2 LSB). An exponent follows the largest value read, a sum of
  // 2 * 4^(p-1) inputs, so E_0 <= 2 and E_p <= 2p + 3: in all at most
  // 1/2 + 0.75 + 4 * 1.50 + 5 * 0.43 + 0.02 = 9.44 LSB. The final shift
  // 12 - E_4 stops at 15: for E_4 < -3 the result is 2^k times the value
  // (k = -3 - E_4), adding (2^k - 1) |p|; there |p| <= 1.42 and the output is
  // at most 3, so 4.5 LSB at most. sat15 clips the result and the value alike.
  // ---------------------------------------------------------------------------
  localparam real ACCURACY_BOUND = 9.5;
  // Largest |Wq - W| of the table (0.6822 * 2^-15)
  localparam real TWIDDLE_ERROR = 0.683 / 32768.0;
  // Share of the intermediate values' errors in the twiddle term, all passes
  localparam real ENERGY_ALLOWANCE = 0.02;

  // Input classes of the sweep
  localparam int N_CLASSES = 8;
  localparam int CLASS_CONSTANT = 0;
  localparam int CLASS_TONE = 1;
  localparam int CLASS_QPSK = 2;
  localparam int CLASS_GAUSSIAN = 3;
  localparam int CLASS_PRB = 4;
  localparam int CLASS_SMALL = 5;
  localparam int CLASS_SATURATION = 6;
  localparam int CLASS_ROUNDING = 7;

  string class_name [N_CLASSES];
  int    class_inputs [N_CLASSES];
  int    class_jobs [N_CLASSES];
  int    class_misses [N_CLASSES];
  real   class_worst [N_CLASSES];
  real   class_worst_limit [N_CLASSES];
  int    class_worst_bin [N_CLASSES];
  real   class_limit_max [N_CLASSES];

  // Block exponents s_0 to s_4 and the final shift of the last job
  int job_shift [6];

  always @(posedge clk) begin
    if (dut.pass_cycle == 10'd1) begin
      job_shift[dut.pass_index] <= int'(dut.mode_shift);
    end
  end

  // Exact profile of x, every bin
  real exact_re [2048];
  real exact_im [2048];

  task automatic exact_profile(input int n_re);
    real sum_re;
    real sum_im;
    int  e;
    for (int n = 0; n < 2048; n++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      e = 0;
      for (int k = 0; k < n_re; k++) begin
        sum_re = sum_re + x_re[k] * cos_table[e] - x_im[k] * sin_table[e];
        sum_im = sum_im + x_re[k] * sin_table[e] + x_im[k] * cos_table[e];
        e = (e + n) % 2048;
      end
      exact_re[n] = sum_re / 4096.0;
      exact_im[n] = sum_im / 4096.0;
    end
  endtask

  // Error carried into the final rounding, from the job's block exponents
  function automatic real carried_error(input int n_re);
    real norm;
    real total;
    real rho;
    int  exponent;
    norm = 0.0;
    for (int k = 0; k < n_re; k++) begin
      norm = norm + real'(x_re[k]) * real'(x_re[k]) + real'(x_im[k]) * real'(x_im[k]);
    end
    total = 5.0 * TWIDDLE_ERROR * $sqrt(2048.0) * $sqrt(norm) / 4096.0 + ENERGY_ALLOWANCE;
    exponent = 0;
    for (int p = 0; p < 5; p++) begin
      exponent = exponent + job_shift[p];
      rho = (job_shift[p] == -2) ? 0.5 : 0.5 + $pow(2.0, -job_shift[p] - 3);
      total = total + $sqrt(2.0) * rho * $pow(2.0, exponent - 2 * p - 2);
    end
    return total;
  endfunction

  function automatic real clip15(real value);
    if (value > 16383.0) return 16383.0;
    if (value < -16384.0) return -16384.0;
    return value;
  endfunction

  function automatic real abs_real(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // One PH_F job at window start ws: every component within its limit
  task automatic accuracy_job(input int class_index, input int ws, input int n_re);
    int  cycles;
    int  n;
    int  exponent;
    real scale;
    real carried;
    real exact;
    real limit;
    real distance;
    int  lane;
    cmd_win_own = 11'(ws);
    run_profile(1'b0, 1'b0, n_re, cycles);
    carried = carried_error(n_re);
    exponent = 0;
    for (int p = 0; p < 5; p++) begin
      exponent = exponent + job_shift[p];
    end
    // 2^k, k = (12 - E_4) - final shift: 1 unless the final shift stopped at 15
    scale = $pow(2.0, 12 - exponent - job_shift[5]);
    class_jobs[class_index] = class_jobs[class_index] + 1;
    for (int b = 0; b < 256; b++) begin
      n = window_bin(ws, b);
      for (int part = 0; part < 2; part++) begin
        exact = (part == 0) ? exact_re[n] : exact_im[n];
        lane = field(unload_mem[b/4], b%4, part, 15);
        limit = 0.5 + scale * carried + (scale - 1.0) * abs_real(exact);
        limit = (limit < ACCURACY_BOUND) ? limit : ACCURACY_BOUND;
        distance = abs_real(real'(lane) - clip15(exact));
        if (limit > class_limit_max[class_index]) begin
          class_limit_max[class_index] = limit;
        end
        if (distance > class_worst[class_index]) begin
          class_worst[class_index] = distance;
          class_worst_limit[class_index] = limit;
          class_worst_bin[class_index] = n;
        end
        if (distance > limit) begin
          if (class_misses[class_index] < 4) begin
            $display("ERROR accuracy %s: bin %0d part %0d lane %0d exact %.3f, distance %.3f over %.3f LSB",
                     class_name[class_index], n, part, lane, exact, distance, limit);
          end
          class_misses[class_index] = class_misses[class_index] + 1;
        end
      end
    end
  endtask

  // The input in x through eight window starts, all 2,048 bins
  task automatic accuracy_input(input int class_index, input int n_re);
    exact_profile(n_re);
    class_inputs[class_index] = class_inputs[class_index] + 1;
    for (int w = 0; w < 8; w++) begin
      accuracy_job(class_index, 128 * w, n_re);
    end
  endtask

  // Inputs: x holds n_re samples, zeros beyond, no subtraction codes
  task automatic clear_samples();
    for (int k = 0; k < 2048; k++) begin
      x_re[k] = 0;
      x_im[k] = 0;
      rot[k] = 0;
      rot_second[k] = 0;
    end
  endtask

  task automatic make_constant(input int n_re, input int value_re, input int value_im);
    clear_samples();
    for (int k = 0; k < n_re; k++) begin
      x_re[k] = value_re;
      x_im[k] = value_im;
    end
  endtask

  // e^{-j 2 pi f k / 2048}: round(a cos, -a sin), or a times their signs
  task automatic make_tone(input int n_re, input real frequency, input int amplitude, input bit signs);
    real angle;
    real c;
    real s;
    clear_samples();
    for (int k = 0; k < n_re; k++) begin
      angle = 2.0 * 3.14159265358979323846 * frequency * k / 2048.0;
      c = $cos(angle);
      s = -$sin(angle);
      if (signs) begin
        x_re[k] = saturate(c >= 0.0 ? amplitude : -amplitude, 16);
        x_im[k] = saturate(s >= 0.0 ? amplitude : -amplitude, 16);
      end else begin
        x_re[k] = round_real(amplitude * c);
        x_im[k] = round_real(amplitude * s);
      end
    end
  endtask

  // Each component +/- amplitude (signs) or uniform in [-amplitude, amplitude]
  task automatic make_random(input int n_re, input int amplitude, input bit signs);
    clear_samples();
    for (int k = 0; k < n_re; k++) begin
      if (signs) begin
        x_re[k] = saturate(random_below(2) == 0 ? amplitude : -amplitude, 16);
        x_im[k] = saturate(random_below(2) == 0 ? amplitude : -amplitude, 16);
      end else begin
        x_re[k] = saturate(random_below(2 * amplitude + 1) - amplitude, 16);
        x_im[k] = saturate(random_below(2 * amplitude + 1) - amplitude, 16);
      end
    end
  endtask

  // Sum of four uniforms in [-spread, spread], saturated to 16 bits
  task automatic make_gaussian(input int n_re, input int spread);
    int sum_re;
    int sum_im;
    clear_samples();
    for (int k = 0; k < n_re; k++) begin
      sum_re = 0;
      sum_im = 0;
      for (int i = 0; i < 4; i++) begin
        sum_re = sum_re + random_below(2 * spread + 1) - spread;
        sum_im = sum_im + random_below(2 * spread + 1) - spread;
      end
      x_re[k] = saturate(sum_re, 16);
      x_im[k] = saturate(sum_im, 16);
    end
  endtask

  // v * 2^-s rounded half up, as a pass rounds its sums
  function automatic int shift_round(input int value, input int shift);
    if (shift <= 0) return value <<< -shift;
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  // Rounding-aligned input. A sign tone drives the block exponents up; then
  // each sum on the path of bin 0 (pass p keeps 1024 / 4^p of them, with no
  // twiddle) is set so that its rounding goes up by one half, and bin 0
  // gathers one half of every pass's weight 2^(E_p-2p-2).
  task automatic make_rounding_case(input real frequency, input int amplitude);
    int values [2048];
    int level [5][1024];
    int target [5][1024];
    int nodes [5];
    int shifts [6];
    int cycles;
    int sum;
    int delta;
    int remainder;
    make_tone(1638, frequency, amplitude, 1'b1);
    cmd_win_own = 11'd0;
    run_profile(1'b0, 1'b0, 1638, cycles);
    shifts = job_shift;
    // Every pass and the final shift must round: s_p >= 1 and f >= 1
    for (int p = 0; p < 6; p++) begin
      if (shifts[p] < 1) begin
        $display("ERROR rounding-aligned input: shift %0d of pass %0d", shifts[p], p);
        fails = fails + 1;
        return;
      end
    end
    for (int p = 0; p < 5; p++) begin
      nodes[p] = 1024 >> (2 * p);
    end
    for (int part = 0; part < 2; part++) begin
      for (int k = 0; k < 2048; k++) begin
        values[k] = (part == 0) ? x_re[k] : x_im[k];
      end
      // The sums as the lane forms them
      for (int i = 0; i < 1024; i++) begin
        level[0][i] = shift_round(values[i] + values[i+1024], shifts[0]);
      end
      for (int p = 1; p < 5; p++) begin
        for (int j = 0; j < nodes[p]; j++) begin
          sum = 0;
          for (int d = 0; d < 4; d++) begin
            sum = sum + level[p-1][j + nodes[p] * d];
          end
          level[p][j] = shift_round(sum, shifts[p]);
        end
      end
      // Targets from the top: the final sum at 2^(f-1) modulo 2^f
      for (int j = 0; j < 4; j++) begin
        target[4][j] = level[4][j];
      end
      sum = level[4][0] + level[4][1] + level[4][2] + level[4][3];
      target[4][0] = target[4][0] + ((((1 << (shifts[5] - 1)) - sum) % (1 << shifts[5])) + (1 << shifts[5]))
                                    % (1 << shifts[5]);
      // Each node's children sum to 2^s target - 2^(s-1), spread evenly
      for (int p = 4; p > 0; p--) begin
        for (int j = 0; j < nodes[p]; j++) begin
          sum = 0;
          for (int d = 0; d < 4; d++) begin
            sum = sum + level[p-1][j + nodes[p] * d];
          end
          delta = (target[p][j] << shifts[p]) - (1 << (shifts[p] - 1)) - sum;
          remainder = ((delta % 4) + 4) % 4;
          for (int d = 0; d < 4; d++) begin
            target[p-1][j + nodes[p] * d] = level[p-1][j + nodes[p] * d] + (delta - remainder) / 4
                                          + ((d < remainder) ? 1 : 0);
          end
        end
      end
      // Samples: x(i) + x(i + 1024) = 2^s0 target - 2^(s0-1)
      for (int i = 0; i < 1024; i++) begin
        delta = (target[0][i] << shifts[0]) - (1 << (shifts[0] - 1)) - (values[i] + values[i+1024]);
        if (i + 1024 < 1638) begin
          values[i] = values[i] + delta - delta / 2;
          values[i+1024] = values[i+1024] + delta / 2;
        end else begin
          values[i] = values[i] + delta;
        end
      end
      for (int k = 0; k < 2048; k++) begin
        if (values[k] != saturate(values[k], 16)) begin
          $display("ERROR rounding-aligned input: sample %0d is %0d, past 16 bits", k, values[k]);
          fails = fails + 1;
        end
        if (part == 0) x_re[k] = values[k];
        else x_im[k] = values[k];
      end
    end
    accuracy_input(CLASS_ROUNDING, 1638);
    if (job_shift != shifts) begin
      $display("ERROR rounding-aligned input: block exponents changed");
      fails = fails + 1;
    end
  endtask

  // Sweep of inputs, then one check a class
  task automatic accuracy_sweep();
    int n_re_of_prbs [3];
    n_re_of_prbs = '{6, 144, 636};
    class_name[CLASS_CONSTANT]   = "full-scale constants, 273 PRBs";
    class_name[CLASS_TONE]       = "full-scale tones, 273 PRBs";
    class_name[CLASS_QPSK]       = "random full-scale signs (QPSK), 273 PRBs";
    class_name[CLASS_GAUSSIAN]   = "Gaussian-like, 273 PRBs";
    class_name[CLASS_PRB]        = "1, 24 and 106 PRBs";
    class_name[CLASS_SMALL]      = "small inputs";
    class_name[CLASS_SATURATION] = "sign tones near and past saturation";
    class_name[CLASS_ROUNDING]   = "rounding-aligned bin 0";
    for (int c = 0; c < N_CLASSES; c++) begin
      class_inputs[c] = 0;
      class_jobs[c] = 0;
      class_misses[c] = 0;
      class_worst[c] = 0.0;
      class_worst_limit[c] = 0.0;
      class_worst_bin[c] = 0;
      class_limit_max[c] = 0.0;
    end

    make_constant(1638, 32767, 0);
    accuracy_input(CLASS_CONSTANT, 1638);
    make_constant(1638, 32767, 32767);
    accuracy_input(CLASS_CONSTANT, 1638);
    make_constant(1638, -32768, -32768);
    accuracy_input(CLASS_CONSTANT, 1638);
    make_constant(1638, -32768, 32767);
    accuracy_input(CLASS_CONSTANT, 1638);

    // On a bin, half and a quarter of a bin off
    make_tone(1638, 66.0, 32767, 1'b0);
    accuracy_input(CLASS_TONE, 1638);
    make_tone(1638, 301.5, 32767, 1'b0);
    accuracy_input(CLASS_TONE, 1638);
    make_tone(1638, 1024.25, 32767, 1'b0);
    accuracy_input(CLASS_TONE, 1638);
    make_tone(1638, 1777.75, 32767, 1'b0);
    accuracy_input(CLASS_TONE, 1638);

    for (int i = 0; i < 4; i++) begin
      make_random(1638, 32767, 1'b1);
      accuracy_input(CLASS_QPSK, 1638);
    end

    // Spread 8,192 gives a sigma of 9,459; 16,384 clips the tails at 16 bits
    for (int i = 0; i < 3; i++) begin
      make_gaussian(1638, 8192);
      accuracy_input(CLASS_GAUSSIAN, 1638);
    end
    make_gaussian(1638, 16384);
    accuracy_input(CLASS_GAUSSIAN, 1638);

    foreach (n_re_of_prbs[i]) begin
      make_random(n_re_of_prbs[i], 32767, 1'b1);
      accuracy_input(CLASS_PRB, n_re_of_prbs[i]);
      make_constant(n_re_of_prbs[i], 32767, -32768);
      accuracy_input(CLASS_PRB, n_re_of_prbs[i]);
      make_gaussian(n_re_of_prbs[i], 8192);
      accuracy_input(CLASS_PRB, n_re_of_prbs[i]);
    end

    // Amplitudes from 1 to 1,000; the smallest stop the final shift at 15
    make_constant(1638, 1, 1);
    accuracy_input(CLASS_SMALL, 1638);
    make_constant(144, 5, 5);
    accuracy_input(CLASS_SMALL, 144);
    make_constant(144, 20, -20);
    accuracy_input(CLASS_SMALL, 144);
    make_random(1638, 3, 1'b0);
    accuracy_input(CLASS_SMALL, 1638);
    make_random(636, 40, 1'b1);
    accuracy_input(CLASS_SMALL, 636);
    make_tone(1638, 100.5, 200, 1'b0);
    accuracy_input(CLASS_SMALL, 1638);
    make_gaussian(144, 250);
    accuracy_input(CLASS_SMALL, 144);
    make_random(6, 1000, 1'b0);
    accuracy_input(CLASS_SMALL, 6);

    // Signs of a tone at bin f: the real part of p(f) reaches 16,684 at 32,767
    make_tone(1638, 300.0, 32767, 1'b1);
    accuracy_input(CLASS_SATURATION, 1638);
    make_tone(1638, 1234.0, -32768, 1'b1);
    accuracy_input(CLASS_SATURATION, 1638);
    make_tone(1638, 777.0, 31000, 1'b1);
    accuracy_input(CLASS_SATURATION, 1638);
    make_tone(1638, 1900.5, 32767, 1'b1);
    accuracy_input(CLASS_SATURATION, 1638);

    make_rounding_case(63.0, 32700);
    make_rounding_case(33.0, 32700);

    for (int c = 0; c < N_CLASSES; c++) begin
      if (class_misses[c] == 0) begin
        passes = passes + 1;
        $write("PASS");
      end else begin
        fails = fails + 1;
        $write("FAIL");
      end
      $display(" accuracy %s: %0d inputs, %0d jobs, %0d components over limit; largest distance %.3f LSB at bin %0d (limit %.3f), limits up to %.3f LSB",
               class_name[c], class_inputs[c], class_jobs[c], class_misses[c], class_worst[c], class_worst_bin[c],
               class_worst_limit[c], class_limit_max[c]);
    end
  endtask

  // Bench
  initial begin
    int cycles;
    int worst;
    int h_re;
    int h_im;
    int other_slot;
    logic [31:0] sample;

    passes = 0;
    fails = 0;
    seed = 1;
    cycle = 0;
    unload_count = 0;
    unload_last_cycle = -10;
    for (int e = 0; e < 2048; e++) begin
      cos_table[e] = $cos(2.0 * 3.14159265358979323846 * e / 2048.0);
      sin_table[e] = $sin(2.0 * 3.14159265358979323846 * e / 2048.0);
    end
    rst = 1'b1;
    cmd_valid = 1'b0;
    cmd_phase = PH_IDLE;
    cmd_ref = 1'b0;
    cmd_iter = 1'b0;
    cmd_r = 3'd0;
    cmd_ant = 2'd0;
    cmd_win_own = 11'd0;
    cmd_win_nbr = 11'd0;
    cmd_n_re = 11'd1638;
    ld_valid = 1'b0;
    ld_sample = 32'd0;
    ld_rot = 4'd0;
    rd_valid = 1'b0;
    rd_m = 8'd0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // F1, full size, taps, window 0 wraps past bin 2047
    cmd_win_own = 11'd1990;
    cmd_win_nbr = 11'd205;
    make_samples(1638, 9000, 300, 2000, 30, 1030);
    run_profile(1'b0, 1'b0, 1638, cycles);
    check_profile("F1 taps, 1638 RE, window start 1990", 1990, 1638, cycles);

    // F1, 50 PRBs, full-scale noise, neighbour window
    make_samples(300, 0, 32767, 0, 0, 0);
    run_profile(1'b1, 1'b0, 300, cycles);
    check_profile("F1 noise, 300 RE, window start 205", 205, 300, cycles);

    // PH_P: neighbour profile of antenna 2 to the frequency domain
    make_profile(5, 5, 3000);
    run_job(PH_P, 1'b1, 1'b0, 3'd0, 2'd2, cycles);
    worst = 0;
    for (int k = 0; k < 2048; k++) begin
      reference_channel(5, cmd_win_nbr, k, 1'b1, 1'b1, h_re, h_im);
      hhat_re[k] = h_re;
      hhat_im[k] = h_im;
      sample = buffer_sample(k);
      worst = (abs_int(int'($signed(sample[31:16])) - h_re) > worst) ? abs_int(int'($signed(sample[31:16])) - h_re) : worst;
      worst = (abs_int(int'($signed(sample[15:0])) - h_im) > worst) ? abs_int(int'($signed(sample[15:0])) - h_im) : worst;
    end
    check("P neighbour channel, 2048 points", worst, TOLERANCE_CHANNEL, 2048, cycles);

    // F2: own profile with u * Hhat_nbr subtracted on load
    make_samples(1638, 7000, 200, 10, 300, 1500);
    capture_buffer();
    run_profile(1'b0, 1'b1, 1638, cycles);
    check_load("F2 loaded samples, one code a sample", 1638, cycles);
    check_profile("F2 subtract-on-load, own window 1990", 1990, 1638, cycles);

    // F2 of a TD-OCC pair: (u0 H + u1 H) >>> 1 subtracted, codes of two symbols
    run_job(PH_P, 1'b1, 1'b0, 3'd0, 2'd2, cycles);
    make_samples(1638, 7000, 200, 10, 300, 1500);
    for (int k = 0; k < 1638; k++) begin
      rot_second[k] = random_below(4);
    end
    capture_buffer();
    run_profile(1'b0, 1'b1, 1638, cycles);
    check_load("F2 pair loaded samples, two codes a sample", 1638, cycles);
    check_profile("F2 pair subtract-on-load, own window 1990", 1990, 1638, cycles);

    // PH_R, odd phase: all eight profiles
    cmd_win_own = 11'd2040;
    cmd_win_nbr = 11'd205;
    for (int slot = 0; slot < 8; slot++) begin
      make_profile(slot, 5, 3000);
    end
    run_job(PH_R, 1'b0, 1'b0, 3'd5, 2'd0, cycles);
    check_results("R phase 5, own and neighbour", 5, 1'b0, cycles);

    // PH_R, even phase
    run_job(PH_R, 1'b0, 1'b0, 3'd2, 2'd0, cycles);
    check_results("R phase 2, own and neighbour", 2, 1'b0, cycles);

    // PH_O, per FD-OCC port
    run_job(PH_O, 1'b0, 1'b0, 3'd3, 2'd0, cycles);
    check_results("O phase 3, ports occ 0 and 1", 3, 1'b1, cycles);

    // F1 accuracy: every component of every bin against the exact profile
    accuracy_sweep();

    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  end

endmodule
