// ---------------------------------------------------------------------------
// che_part_tb.sv
// Self-checking partition bench: jobs, descrambler, stream, BIST
// ---------------------------------------------------------------------------

module che_part_tb #(
  parameter int N_LANES = 2
);
  import che_pkg::*;

  localparam int N_PRB   = 8;
  localparam int N_RE    = 6 * N_PRB;
  localparam int TIMEOUT = 200000;

  // Cycles from the PH_S job to the first power beat
  localparam int POW_START = 14;

  // Profile read latency of the lane interface
  localparam int PROF_LATENCY = 3;

  // ------------------------------------------------------------------------
  // Partition and its ports
  // ------------------------------------------------------------------------
  logic          clk = 1'b0;
  logic          rst_sync = 1'b1;
  logic [8:0]    cfg_n_prb = 9'(N_PRB);
  logic [10:0]   cfg_win_own = 11'd0;
  logic [10:0]   cfg_win_nbr = 11'd205;
  logic [15:0]   cfg_nbr_amp = 16'd16384;
  logic [15:0]   cfg_load = 16'd64;
  logic [15:0]   cfg_pivot_min = 16'd1;
  logic          cfg_pair = 1'b0;
  logic          job_valid = 1'b0;
  logic [3:0]    job_phase = '0;
  logic          job_iter = 1'b0;
  logic          job_unit = 1'b0;
  logic          job_cdm = 1'b0;
  logic          job_ref = 1'b0;
  logic [2:0]    job_first = '0;
  logic          job_done;
  logic          re_valid = 1'b0;
  logic [127:0]  re_data = '0;
  logic [3:0]    re_ref = '0;
  logic          re_sym = 1'b0;
  logic          pow_valid;
  logic [23:0]   pow_own;
  logic [23:0]   pow_nbr;
  logic          tap_valid = 1'b0;
  logic          tap_own = 1'b0;
  logic          tap_nbr = 1'b0;
  logic          res_valid;
  logic [31:0]   res_power;
  logic [31:0]   res_floor = 32'd1000;
  logic          est_valid;
  logic [63:0]   est_data;
  logic          est_kind;
  logic [1:0]    est_port;
  logic [10:0]   est_index;
  logic [1:0]    est_beat;
  logic          bist_start = 1'b0;
  logic          bist_done;
  logic [12:0]   bist_fail;
  logic [7:0]    scan_out;

  che_part #(
    .N_LANES (N_LANES)
  ) dut (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .cfg_n_prb     (cfg_n_prb),
    .cfg_win_own   (cfg_win_own),
    .cfg_win_nbr   (cfg_win_nbr),
    .cfg_nbr_amp   (cfg_nbr_amp),
    .cfg_load      (cfg_load),
    .cfg_pivot_min (cfg_pivot_min),
    .cfg_pair      (cfg_pair),
    .job_valid     (job_valid),
    .job_phase     (job_phase),
    .job_iter      (job_iter),
    .job_unit      (job_unit),
    .job_cdm       (job_cdm),
    .job_ref       (job_ref),
    .job_first     (job_first),
    .job_done      (job_done),
    .re_valid      (re_valid),
    .re_data       (re_data),
    .re_ref        (re_ref),
    .re_sym        (re_sym),
    .pow_valid     (pow_valid),
    .pow_own       (pow_own),
    .pow_nbr       (pow_nbr),
    .tap_valid     (tap_valid),
    .tap_own       (tap_own),
    .tap_nbr       (tap_nbr),
    .res_valid     (res_valid),
    .res_power     (res_power),
    .res_floor     (res_floor),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_kind      (est_kind),
    .est_port      (est_port),
    .est_index     (est_index),
    .est_beat      (est_beat),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // 1.35 GHz clock
  always #0.37 clk = !clk;

  // ------------------------------------------------------------------------
  // Check bookkeeping
  // ------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Reference descrambler, written from the complex products
  // ------------------------------------------------------------------------
  function automatic logic [31:0] descramble(logic [31:0] y, logic b0, logic b1);
    int yi;
    int yq;
    int cr;
    int ci;
    int re;
    int im;
    yi = int'($signed(y[31:16]));
    yq = int'($signed(y[15:0]));
    cr = b0 ? -1 : 1;
    ci = b1 ? -1 : 1;
    // y * conj(c), c = cr + j ci
    re = yi * cr + yq * ci;
    im = yq * cr - yi * ci;
    // Two full-scale negative components give +32768, saturated
    re = (re >>> 1 > 32767) ? 65534 : re;
    im = (im >>> 1 > 32767) ? 65534 : im;
    return {16'(re >>> 1), 16'(im >>> 1)};
  endfunction

  function automatic logic [31:0] combine(logic [31:0] x0, logic [31:0] x1, logic unit);
    int i0;
    int q0;
    int i1;
    int q1;
    i0 = int'($signed(x0[31:16]));
    q0 = int'($signed(x0[15:0]));
    i1 = int'($signed(x1[31:16]));
    q1 = int'($signed(x1[15:0]));
    if (unit) begin
      return {16'((i0 - i1) >>> 1), 16'((q0 - q1) >>> 1)};
    end
    return {16'((i0 + i1) >>> 1), 16'((q0 + q1) >>> 1)};
  endfunction

  // u = c_a conj(c_b) / 2 as code 0..3 for +1, +j, -1, -j
  function automatic logic [1:0] rotation(logic [1:0] bits_a, logic [1:0] bits_b);
    int ar;
    int ai;
    int br;
    int bi;
    int ur;
    int ui;
    ar = bits_a[0] ? -1 : 1;
    ai = bits_a[1] ? -1 : 1;
    br = bits_b[0] ? -1 : 1;
    bi = bits_b[1] ? -1 : 1;
    ur = (ar * br + ai * bi) / 2;
    ui = (ai * br - ar * bi) / 2;
    if (ur == 1) return 2'd0;
    if (ui == 1) return 2'd1;
    if (ur == -1) return 2'd2;
    return 2'd3;
  endfunction

  // Codes of both symbols: {second, first}, the second turned by a half turn
  // in unit 1 of a pair (difference of the symbols), the code twice for a
  // single symbol
  function automatic logic [3:0] rotation_pair(logic [1:0] first, logic [1:0] second, logic unit);
    if (!cfg_pair) begin
      return {second, second};
    end
    return {unit ? second + 2'd2 : second, first};
  endfunction

  // ------------------------------------------------------------------------
  // Expected descrambled samples and their monitor
  // ------------------------------------------------------------------------
  // Per-lane FIFOs as one store with head and tail counts; Verilator 5.046
  // mis-indexes an array of queues inside a task.
  logic [35:0]  expect_store [int];
  int           expect_head [3];
  int           expect_tail [3];
  logic [131:0] expect_q [$];

  function automatic void expect_push(int lane, logic [35:0] value);
    expect_store[lane * 1000000 + expect_tail[lane]] = value;
    expect_tail[lane]++;
  endfunction

  function automatic logic [35:0] expect_pop(int lane);
    logic [35:0] value;
    value = expect_store[lane * 1000000 + expect_head[lane]];
    expect_store.delete(lane * 1000000 + expect_head[lane]);
    expect_head[lane]++;
    return value;
  endfunction

  function automatic int expect_size(int lane);
    return expect_tail[lane] - expect_head[lane];
  endfunction

  int           lane_seen [3];
  int           q_seen;

  logic [35:0]  lane_entry;
  logic [131:0] q_entry;

  always @(negedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (dut.lane_ld_valid[l]) begin
        lane_seen[l]++;
        if (expect_size(l) == 0) begin
          check(1'b0, $sformatf("lane %0d load without expected sample", l));
        end else begin
          lane_entry = expect_pop(l);
          check({dut.lane_ld_sample[l], dut.lane_ld_rot} == lane_entry,
                $sformatf("lane %0d sample %h rot %h, expected %h rot %h", l,
                          dut.lane_ld_sample[l], dut.lane_ld_rot, lane_entry[35:4], lane_entry[3:0]));
        end
      end
    end
    if (dut.q_valid) begin
      q_seen++;
      if (expect_q.size() == 0) begin
        check(1'b0, "residual beat without expected sample");
      end else begin
        q_entry = expect_q.pop_front();
        check({dut.q_x, dut.q_u} == q_entry,
              $sformatf("residual beat %h u %h, expected %h u %h", dut.q_x, dut.q_u, q_entry[131:4], q_entry[3:0]));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Job done monitor
  // ------------------------------------------------------------------------
  int done_count = 0;

  always @(negedge clk) begin
    if (job_done) begin
      done_count++;
    end
  end

  int job_cycle = 0;

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic send_job(logic [3:0] phase, logic iter, logic unit, logic cdm, logic reference, logic [2:0] first);
    @(negedge clk);
    job_valid = 1'b1;
    job_cycle = cycle;
    job_phase = phase;
    job_iter  = iter;
    job_unit  = unit;
    job_cdm   = cdm;
    job_ref   = reference;
    job_first = first;
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  // Waits for exactly one done pulse and no second one shortly after
  task automatic wait_done(string name);
    int start_count;
    int waited;
    start_count = done_count;
    waited = 0;
    while (done_count == start_count && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(done_count == start_count + 1, $sformatf("%s: one job_done (got %0d after %0d cycles)",
                                                 name, done_count - start_count, waited));
    wait_cycles(20);
    check(done_count == start_count + 1, $sformatf("%s: no extra job_done", name));
    $display("job %s done after %0d cycles", name, waited);
  endtask

  // ------------------------------------------------------------------------
  // RE stream driver
  // ------------------------------------------------------------------------
  function automatic logic [127:0] random_beat();
    logic [127:0] beat;
    for (int w = 0; w < 4; w++) begin
      beat[32*w +: 32] = $urandom;
    end
    // Corner values on antenna 3
    if ($urandom_range(0, 7) == 0) begin
      beat[127:96] = 32'h8000_8000;
    end
    return beat;
  endfunction

  // F job beats: stride 1, one a cycle or one a pair
  task automatic stream_f(logic reference, logic [2:0] first, logic unit);
    logic [127:0] beat0;
    logic [3:0]   ref0;
    logic [127:0] beat;
    logic [3:0]   bits;
    logic [31:0]  x;
    logic [3:0]   u;
    logic [1:0]   this0;
    logic [1:0]   other0;
    logic [1:0]   this1;
    logic [1:0]   other1;
    int           a;
    for (int k = 0; k < N_RE; k++) begin
      for (int s = 0; s <= int'(cfg_pair); s++) begin
        beat = random_beat();
        bits = 4'($urandom);
        @(negedge clk);
        re_valid = 1'b1;
        re_data  = beat;
        re_ref   = bits;
        re_sym   = 1'(s);
        if (s == 0) begin
          beat0 = beat;
          ref0  = bits;
        end
        this0  = reference ? ref0[3:2] : ref0[1:0];
        other0 = reference ? ref0[1:0] : ref0[3:2];
        this1  = reference ? bits[3:2] : bits[1:0];
        other1 = reference ? bits[1:0] : bits[3:2];
        u = rotation_pair(rotation(other0, this0), rotation(other1, this1), unit);
        if (!cfg_pair || s == 1) begin
          for (int l = 0; l < N_LANES; l++) begin
            a = int'(first) + l;
            if (a < 4) begin
              x = descramble(beat[32*a +: 32], reference ? bits[2] : bits[0], reference ? bits[3] : bits[1]);
              if (cfg_pair) begin
                x = combine(descramble(beat0[32*a +: 32], this0[0], this0[1]), x, unit);
              end
              expect_push(l, {x, u});
            end
          end
        end
      end
    end
    @(negedge clk);
    re_valid = 1'b0;
  endtask

  // Q job beats: stride 8 from r, one every Q_BEAT_CYCLES cycles
  task automatic stream_q(logic [2:0] r, logic unit);
    logic [127:0] beat0;
    logic [3:0]   ref0;
    for (int k = int'(r); k < N_RE; k += 8) begin
      for (int s = 0; s <= int'(cfg_pair); s++) begin
        logic [127:0] beat;
        logic [3:0]   bits;
        logic [127:0] x;
        beat = random_beat();
        bits = 4'($urandom);
        @(negedge clk);
        re_valid = 1'b1;
        re_data  = beat;
        re_ref   = bits;
        re_sym   = 1'(s);
        if (s == 0) begin
          beat0 = beat;
          ref0  = bits;
        end
        if (!cfg_pair || s == 1) begin
          for (int a = 0; a < 4; a++) begin
            x[32*a +: 32] = descramble(beat[32*a +: 32], bits[0], bits[1]);
            if (cfg_pair) begin
              x[32*a +: 32] = combine(descramble(beat0[32*a +: 32], ref0[0], ref0[1]), x[32*a +: 32], unit);
            end
          end
          expect_q.push_back({x, rotation_pair(rotation(ref0[3:2], ref0[1:0]), rotation(bits[3:2], bits[1:0]), unit)});
        end
        @(negedge clk);
        re_valid = 1'b0;
        wait_cycles(Q_BEAT_CYCLES - 2);
      end
    end
  endtask

  task automatic run_q(logic [2:0] r, logic unit);
    string name;
    name = $sformatf("PH_Q r %0d pair %0d unit %0d", r, cfg_pair, unit);
    fork
      send_job(PH_Q, 1'b0, unit, 1'b0, 1'b0, r);
      begin
        wait_cycles(10);
        stream_q(r, unit);
      end
    join
    wait_done(name);
    check_streams_empty(name);
  endtask

  task automatic check_streams_empty(string name);
    for (int l = 0; l < N_LANES; l++) begin
      check(expect_size(l) == 0, $sformatf("%s: lane %0d took every sample (%0d left)",
                                           name, l, expect_size(l)));
      expect_head[l] = expect_tail[l];
    end
    check(expect_q.size() == 0, $sformatf("%s: residual unit took every beat (%0d left)", name, expect_q.size()));
    expect_q.delete();
  endtask

  // ------------------------------------------------------------------------
  // Profile SRAM access through the SRAM models
  // ------------------------------------------------------------------------
  task automatic profile_write(int a, int address, logic [127:0] word);
    case (a)
      0: dut.u_prof.u_sram_d0.u_ram.mem[address] = word;
      1: dut.u_prof.u_sram_d1.u_ram.mem[address] = word;
      2: dut.u_prof.u_sram_d2.u_ram.mem[address] = word;
      default: dut.u_prof.u_sram_d3.u_ram.mem[address] = word;
    endcase
  endtask

  function automatic logic [127:0] profile_read(int a, int address);
    case (a)
      0: return dut.u_prof.u_sram_d0.u_ram.mem[address];
      1: return dut.u_prof.u_sram_d1.u_ram.mem[address];
      2: return dut.u_prof.u_sram_d2.u_ram.mem[address];
      default: return dut.u_prof.u_sram_d3.u_ram.mem[address];
    endcase
  endfunction

  // Random profile word in the stored format
  function automatic logic [127:0] random_profile_word();
    logic [127:0] word;
    for (int j = 0; j < 4; j++) begin
      word[32*j +: 32] = {1'b0, 1'($urandom), 30'($urandom)};
    end
    // Full-scale corner bins
    if ($urandom_range(0, 15) == 0) begin
      word[31:0] = {1'b0, 1'b1, 15'h4000, 15'h4000};
    end
    return word;
  endfunction

  logic [127:0] image [4][256];

  task automatic fill_profiles();
    for (int a = 0; a < 4; a++) begin
      for (int w = 0; w < 256; w++) begin
        image[a][w] = random_profile_word();
        profile_write(a, w, image[a][w]);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Power stream model and tap return
  // ------------------------------------------------------------------------
  function automatic logic [23:0] bin_power(int reference, int cdm, int bin);
    longint sum;
    sum = 0;
    for (int a = 0; a < 4; a++) begin
      logic [127:0] word;
      logic [31:0]  field;
      longint       i;
      longint       q;
      word  = image[a][reference * 128 + cdm * 64 + bin / 4];
      field = word[32 * (bin % 4) +: 32];
      i = longint'($signed(field[29:15]));
      q = longint'($signed(field[14:0]));
      sum += i * i + q * q;
    end
    sum = sum >>> 8;
    if (sum > 24'hFF_FFFF) begin
      sum = 24'hFF_FFFF;
    end
    return 24'(sum);
  endfunction

  int   tap_latency = TAP_LATENCY;
  bit   tap_return = 1'b0;
  int   pow_beats;
  int   pow_first_cycle;
  int   pow_last_cycle;
  bit   tap_own_flag [512];
  bit   tap_nbr_flag [512];
  logic [2:0] tap_schedule [int];

  // One beat a cycle: bins 0..255 of cdm 0, then cdm 1
  always @(negedge clk) begin
    if (pow_valid) begin
      int index;
      int cdm;
      int bin;
      index = pow_beats;
      cdm   = index / 256;
      bin   = index % 256;
      if (pow_beats == 0) begin
        pow_first_cycle = cycle;
      end
      pow_last_cycle = cycle;
      if (index < 512) begin
        check(pow_own == bin_power(0, cdm, bin),
              $sformatf("pow_own bin %0d: %0d, expected %0d", index, pow_own, bin_power(0, cdm, bin)));
        check(pow_nbr == bin_power(1, cdm, bin),
              $sformatf("pow_nbr bin %0d: %0d, expected %0d", index, pow_nbr, bin_power(1, cdm, bin)));
        if (tap_return) begin
          tap_schedule[cycle + tap_latency] = {1'b1, tap_own_flag[index], tap_nbr_flag[index]};
        end
      end
      pow_beats++;
    end
    if (tap_schedule.exists(cycle)) begin
      {tap_valid, tap_own, tap_nbr} = tap_schedule[cycle];
      tap_schedule.delete(cycle);
    end else begin
      {tap_valid, tap_own, tap_nbr} = 3'b000;
    end
  end

  // Profile address of (reference, cdm, bin group)
  function automatic int profile_address(int reference, int cdm, int group);
    return reference * 128 + cdm * 64 + group;
  endfunction

  // ------------------------------------------------------------------------
  // Tap flag model and served profile words
  // ------------------------------------------------------------------------
  // Flags per reference, cdm and bin, shared by the four antennas
  bit flag_model [2][2][256];
  bit flag_known [2][2];

  function automatic int flag_array_errors();
    int errors;
    errors = 0;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 256; b++) begin
          if (flag_known[r][c] && dut.u_prof.tap_flag[r][c][b/4][b%4] !== flag_model[r][c][b]) begin
            errors++;
          end
        end
      end
    end
    return errors;
  endfunction

  // Expected word of a request: stored data, model flags, bit 31 zero
  function automatic logic [127:0] served_word(int a, int reference, int cdm, int group);
    logic [127:0] word;
    word = profile_read(a, profile_address(reference, cdm, group));
    for (int j = 0; j < 4; j++) begin
      word[32*j+30] = flag_model[reference][cdm][4*group+j];
      word[32*j+31] = 1'b0;
    end
    return word;
  endfunction

  // Each request is checked PROF_LATENCY cycles later. In PH_R and PH_O the
  // word of lane 0's request goes to every lane.
  logic [127:0] serve_expect [3][int];
  int           serve_count;
  int           serve_errors;

  always @(negedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (serve_expect[l].exists(cycle)) begin
        serve_count++;
        if (dut.lane_prof_rd_word[l] !== serve_expect[l][cycle]) begin
          serve_errors++;
          if (serve_errors <= 4) begin
            $display("lane %0d word at cycle %0d: %h, expected %h", l, cycle,
                     dut.lane_prof_rd_word[l], serve_expect[l][cycle]);
          end
        end
        serve_expect[l].delete(cycle);
      end
    end
    for (int l = 0; l < N_LANES; l++) begin
      int source;
      int a;
      source = (job_phase == PH_P) ? l : 0;
      a = int'(dut.lane_prof_rd_slot[source][2:1]);
      if (dut.lane_prof_rd_valid[l] && (job_phase != PH_P || int'(job_first) + l < 4)) begin
        serve_expect[l][cycle + PROF_LATENCY] = served_word(a, int'(dut.lane_prof_rd_slot[source][0]), int'(job_cdm),
                                                           int'(dut.lane_prof_rd_addr[source]));
      end
    end
  end

  task automatic run_served(logic [3:0] phase, logic iter, logic cdm, logic reference, logic [2:0] first, string name);
    serve_count  = 0;
    serve_errors = 0;
    send_job(phase, iter, 1'b0, cdm, reference, first);
    wait_done(name);
    check(serve_count > 0, $sformatf("%s: profile words served (%0d)", name, serve_count));
    check(serve_errors == 0, $sformatf("%s: served words carry the stored data and flags (%0d wrong)",
                                       name, serve_errors));
  endtask

  task automatic run_stream(int pass);
    string name;
    name = $sformatf("PH_S pass %0d", pass);
    fill_profiles();
    for (int b = 0; b < 512; b++) begin
      tap_own_flag[b] = 1'($urandom);
      tap_nbr_flag[b] = 1'($urandom);
    end
    pow_beats  = 0;
    tap_return = (pass == 1);
    send_job(PH_S, 1'b0, 1'b0, 1'b0, 1'b0, 3'(pass));
    wait_done(name);
    check(pow_first_cycle - job_cycle == POW_START,
          $sformatf("%s: first power beat %0d cycles after the job (expected %0d)",
                    name, pow_first_cycle - job_cycle, POW_START));
    check(tap_schedule.size() == 0, $sformatf("%s: every tap flag returned before job_done", name));
    check(pow_beats == 512, $sformatf("%s: 512 power beats (got %0d)", name, pow_beats));
    check(pow_last_cycle - pow_first_cycle == 511, $sformatf("%s: one beat a cycle (span %0d)",
                                                             name, pow_last_cycle - pow_first_cycle));
    tap_return = 1'b0;

    // Stored words unchanged; flag registers from pass 1 only
    if (pass == 1) begin
      for (int b = 0; b < 512; b++) begin
        flag_model[0][b/256][b%256] = tap_own_flag[b];
        flag_model[1][b/256][b%256] = tap_nbr_flag[b];
      end
      flag_known = '{'{1'b1, 1'b1}, '{1'b1, 1'b1}};
    end
    begin
      int word_errors;
      word_errors = 0;
      for (int a = 0; a < 4; a++) begin
        for (int w = 0; w < 256; w++) begin
          if (profile_read(a, w) !== image[a][w]) begin
            word_errors++;
          end
        end
      end
      check(word_errors == 0, $sformatf("%s: profile words unchanged (%0d differ)", name, word_errors));
      check(flag_array_errors() == 0, $sformatf("%s: flag registers (%0d wrong)", name, flag_array_errors()));
    end
  endtask

  // ------------------------------------------------------------------------
  // F job with the kept or cleared flags
  // ------------------------------------------------------------------------
  task automatic run_f(logic iter, logic reference, logic cdm, logic [2:0] first, logic unit);
    string name;
    name = $sformatf("PH_F iter %0d ref %0d cdm %0d first %0d pair %0d unit %0d",
                     iter, reference, cdm, first, cfg_pair, unit);
    fill_profiles();
    for (int l = 0; l < N_LANES; l++) begin
      lane_seen[l] = 0;
    end
    fork
      send_job(PH_F, iter, unit, cdm, reference, first);
      begin
        wait_cycles(10);
        stream_f(reference, first, unit);
      end
    join
    wait_done(name);
    check_streams_empty(name);
    for (int l = 0; l < N_LANES; l++) begin
      int a;
      a = int'(first) + l;
      check(lane_seen[l] == ((a < 4) ? N_RE : 0), $sformatf("%s: lane %0d loads %0d", name, l, lane_seen[l]));
    end

    // Unloaded words: stored flag bits 0; flag registers kept in iteration 2,
    // cleared in iteration 1
    if (!iter) begin
      for (int b = 0; b < 256; b++) begin
        flag_model[reference][cdm][b] = 1'b0;
      end
      flag_known[reference][cdm] = 1'b1;
    end
    begin
      int flag_errors;
      int other_errors;
      flag_errors = 0;
      other_errors = 0;
      for (int a = 0; a < 4; a++) begin
        for (int g = 0; g < 64; g++) begin
          int w;
          logic [127:0] word;
          bit formed;
          w = profile_address(int'(reference), int'(cdm), g);
          word = profile_read(a, w);
          formed = (a >= int'(first)) && (a < int'(first) + N_LANES);
          for (int j = 0; j < 4; j++) begin
            if (formed) begin
              if (word[32*j+30] || word[32*j+31]) begin
                flag_errors++;
              end
            end else if (word != image[a][w]) begin
              other_errors++;
            end
          end
        end
      end
      check(flag_errors == 0, $sformatf("%s: flags of the formed profiles (%0d wrong)", name, flag_errors));
      check(other_errors == 0, $sformatf("%s: other antennas untouched (%0d differ)", name, other_errors));
      check(flag_array_errors() == 0, $sformatf("%s: flag registers (%0d wrong)", name, flag_array_errors()));
    end
  endtask

  // ------------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------------
  function automatic int expected_fail_bit();
    string instance_name;
    if (!$value$plusargs("stuck_inst=%s", instance_name)) begin
      return -1;
    end
    case (instance_name)
      "u_sram_d0": return 6;
      "u_sram_d1": return 7;
      "u_sram_d2": return 8;
      "u_sram_d3": return 9;
      "u_sram_c0": return 10;
      "u_sram_c1": return 11;
      "u_sram_c2": return 12;
      default: return -2;
    endcase
  endfunction

  task automatic run_bist(bit as_job);
    int          fail_bit;
    logic [12:0] expected;
    int          waited;
    string       name;
    name = as_job ? "PH_BIST job" : "bist_start";
    fail_bit = expected_fail_bit();
    check(fail_bit != -2, "known stuck instance");
    expected = (fail_bit >= 0) ? (13'd1 << fail_bit) : 13'd0;
    if (as_job) begin
      fork
        send_job(PH_BIST, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0);
        wait_done(name);
      join
    end else begin
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      wait_cycles(4);
      check(!bist_done, "bist_done cleared by start");
      waited = 0;
      while (!bist_done && waited < 10000) begin
        @(negedge clk);
        waited++;
      end
      check(bist_done, $sformatf("%s: bist_done within 10,000 cycles (%0d)", name, waited));
      $display("BIST done after %0d cycles", waited);
    end
    check(bist_fail == expected, $sformatf("%s: bist_fail %b, expected %b", name, bist_fail, expected));
    wait_cycles(10);
    check(bist_done, $sformatf("%s: bist_done stays high", name));
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    for (int l = 0; l < 3; l++) begin
      lane_seen[l]   = 0;
      expect_head[l] = 0;
      expect_tail[l] = 0;
    end
    q_seen = 0;
    wait_cycles(10);
    rst_sync = 1'b0;
    wait_cycles(10);

    // Reset state
    check(!job_done && !pow_valid && !est_valid && !res_valid && !bist_done, "outputs low after reset");
    check(scan_out == 8'd0, "scan_out tied low");

    // BIST by port and as a job
    run_bist(1'b0);
    run_bist(1'b1);

    // A stuck SRAM bit corrupts every later check, so such a run stops here
    if ($test$plusargs("bist_only")) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Idle job
    send_job(PH_IDLE, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0);
    wait_done("PH_IDLE");

    // Iteration 1 profiles: both references, lanes beyond antenna 3 idle
    run_f(1'b0, 1'b0, 1'b0, 3'd0, 1'b0);
    run_f(1'b0, 1'b1, 1'b1, 3'd2, 1'b0);
    run_f(1'b0, 1'b0, 1'b1, 3'd3, 1'b0);

    // Tap selection passes
    run_stream(0);
    run_stream(1);

    // Iteration 2: prepare, then subtract-on-load with kept flags
    run_served(PH_P, 1'b1, 1'b0, 1'b0, 3'd0, "PH_P");
    run_f(1'b1, 1'b0, 1'b0, 3'd0, 1'b0);
    run_served(PH_P, 1'b1, 1'b1, 1'b1, 3'd2, "PH_P ref 1");
    run_f(1'b1, 1'b1, 1'b1, 3'd2, 1'b0);

    // Reconstruction and residual
    run_served(PH_R, 1'b0, 1'b0, 1'b0, 3'd0, "PH_R r0 0");
    for (int r = 0; r < N_LANES; r++) begin
      run_q(3'(r), 1'b0);
    end
    run_served(PH_R, 1'b0, 1'b1, 1'b0, 3'd6, "PH_R r0 6");

    // Cholesky, output, estimates, factors
    send_job(PH_C, 1'b1, 1'b0, 1'b0, 1'b0, 3'd0);
    wait_done("PH_C");
    run_served(PH_O, 1'b1, 1'b0, 1'b0, 3'd0, "PH_O");
    send_job(PH_E, 1'b1, 1'b0, 1'b0, 1'b0, 3'd1);
    wait_done("PH_E");
    send_job(PH_W, 1'b1, 1'b0, 1'b0, 1'b0, 3'd0);
    wait_done("PH_W");

    // TD-OCC pair: both units
    cfg_pair = 1'b1;
    wait_cycles(4);
    run_f(1'b0, 1'b0, 1'b0, 3'd0, 1'b0);
    run_f(1'b0, 1'b1, 1'b0, 3'd2, 1'b1);
    run_q(3'd2, 1'b0);
    run_q(3'd3, 1'b1);
    send_job(PH_C, 1'b1, 1'b1, 1'b0, 1'b0, 3'd0);
    wait_done("PH_C pair unit 1");
    cfg_pair = 1'b0;

    // Unknown phase code
    send_job(4'd15, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0);
    wait_done("unknown phase");

    // Gates closed when idle
    wait_cycles(10);
    check(dut.enable_lane == '0 && !dut.enable_prof && !dut.enable_cov && !dut.enable_bist,
          "unit clock gates closed when idle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Overall limit
  initial begin
    #(TIMEOUT * 20);
    $display("FAIL: bench timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Behavioural integrated clock gate for simulation
// ---------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
