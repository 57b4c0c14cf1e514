// ---------------------------------------------------------------------------
// che_top_units_tb.sv
// Unit bench: Gold, tap selection, AXI registers, spine stage
// ---------------------------------------------------------------------------
module che_top_units_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks: aclk is clk / 2 with rising edges on every other clk edge
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst = 1'b1;
  logic arst = 1'b1;

  initial begin
    forever begin
      #5;
      clk  = 1'b1;
      aclk = !aclk;
      #5;
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Gold generator
  // ------------------------------------------------------------------
  logic       gold_prep_start;
  logic [9:0] gold_n_id;
  logic       gold_n_scid;
  logic [4:0] gold_slot;
  logic [3:0] gold_symbol;
  logic [2:0] gold_first;
  logic       gold_prep_ready;
  logic       gold_load;
  logic       gold_step;
  logic       gold_stride8;
  logic       gold_b0;
  logic       gold_b1;

  che_gold u_gold (
    .clk        (clk),
    .rst        (rst),
    .prep_start (gold_prep_start),
    .n_id       (gold_n_id),
    .n_scid     (gold_n_scid),
    .slot       (gold_slot),
    .symbol     (gold_symbol),
    .first      (gold_first),
    .prep_ready (gold_prep_ready),
    .load       (gold_load),
    .step       (gold_step),
    .stride8    (gold_stride8),
    .b0         (gold_b0),
    .b1         (gold_b1)
  );

  // Bit-serial reference of TS 38.211 5.2.1
  localparam int GOLD_NC     = 1600;
  localparam int GOLD_LENGTH = 2 * 1638 + 16;

  bit reference_c [GOLD_LENGTH];

  function automatic longint reference_cinit(longint n_id, longint n_scid, longint slot, longint symbol);
    longint value;
    value = (longint'(1) << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid;
    return value % (longint'(1) << 31);
  endfunction

  task automatic reference_sequence(input longint cinit);
    bit x1 [GOLD_NC + GOLD_LENGTH + 31];
    bit x2 [GOLD_NC + GOLD_LENGTH + 31];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = cinit[n];
    end
    for (int n = 0; n < GOLD_NC + GOLD_LENGTH; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < GOLD_LENGTH; n++) begin
      reference_c[n] = x1[n + GOLD_NC] ^ x2[n + GOLD_NC];
    end
  endtask

  task automatic gold_prepare(input int n_id, input int n_scid, input int slot, input int symbol,
                              input int first);
    @(negedge clk);
    gold_n_id       = 10'(n_id);
    gold_n_scid     = 1'(n_scid);
    gold_slot       = 5'(slot);
    gold_symbol     = 4'(symbol);
    gold_first      = 3'(first);
    gold_prep_start = 1'b1;
    @(negedge clk);
    gold_prep_start = 1'b0;
  endtask

  task automatic gold_wait_ready(output bit ready);
    ready = 1'b0;
    for (int i = 0; i < 200 && !ready; i++) begin
      @(negedge clk);
      ready = gold_prep_ready;
    end
  endtask

  // Load the prepared start, then step through count REs with random gaps
  task automatic gold_run(input int first, input int stride, input int count, input string name,
                          input bit prepare_next, input int next_n_id, input int next_first);
    int errors;
    int k;
    errors = 0;
    @(negedge clk);
    gold_load    = 1'b1;
    gold_stride8 = (stride == 8);
    @(negedge clk);
    gold_load = 1'b0;
    if (prepare_next) begin
      gold_n_id       = 10'(next_n_id);
      gold_first      = 3'(next_first);
      gold_prep_start = 1'b1;
    end
    for (int i = 0; i < count; i++) begin
      k = first + stride * i;
      if (gold_b0 !== reference_c[2 * k] || gold_b1 !== reference_c[2 * k + 1]) begin
        errors++;
      end
      gold_step = 1'b1;
      @(negedge clk);
      gold_prep_start = 1'b0;
      gold_step = 1'b0;
      if ((i % 7) == 3) begin
        @(negedge clk);
      end
    end
    check(errors == 0, name);
  endtask

  task automatic test_gold();
    bit ready;
    // Stride 1, whole CDM group
    reference_sequence(reference_cinit(0, 0, 0, 2));
    gold_prepare(0, 0, 0, 2, 0);
    gold_wait_ready(ready);
    check(ready, "gold ready, c_init 1");
    gold_run(0, 1, 1638, "gold stride 1, N_ID 0", 1'b0, 0, 0);

    // Stride 8 from r = 5, next start prepared while this one runs
    reference_sequence(reference_cinit(1007, 1, 19, 11));
    gold_prepare(1007, 1, 19, 11, 5);
    gold_wait_ready(ready);
    check(ready, "gold ready, c_init 2");
    gold_run(5, 8, 205, "gold stride 8, r 5, N_ID 1007", 1'b1, 1007, 7);

    // The start prepared in the background, r = 7
    gold_wait_ready(ready);
    check(ready, "gold ready, background");
    gold_run(7, 8, 204, "gold stride 8, r 7, background", 1'b0, 0, 0);

    // Stride 1, another cell and slot
    reference_sequence(reference_cinit(42, 1, 3, 0));
    gold_prepare(42, 1, 3, 0, 0);
    gold_wait_ready(ready);
    gold_run(0, 1, 300, "gold stride 1, N_ID 42", 1'b0, 0, 0);

    // Stride 8 from r = 1
    reference_sequence(reference_cinit(511, 0, 7, 3));
    gold_prepare(511, 0, 7, 3, 1);
    gold_wait_ready(ready);
    gold_run(1, 8, 204, "gold stride 8, r 1, N_ID 511", 1'b0, 0, 0);
  endtask

  // ------------------------------------------------------------------
  // Combiner and tap selector
  // ------------------------------------------------------------------
  localparam int CHAIN_LATENCY = 4;

  logic [7:0]   tap_enable;
  logic [7:0]   link_valid;
  logic [191:0] link_own;
  logic [191:0] link_nbr;
  logic         sum_valid;
  logic [23:0]  sum_own;
  logic [23:0]  sum_nbr;
  logic         s_start;
  logic         s_pass;
  logic         s_iter;
  logic [15:0]  thr_rel;
  logic [15:0]  noise_mul;
  logic [23:0]  thr_abs;
  logic [31:0]  res_floor;
  logic         flag_valid;
  logic         flag_own;
  logic         flag_nbr;

  che_combiner u_combiner (
    .clk         (clk),
    .rst         (rst),
    .part_enable (tap_enable),
    .link_valid  (link_valid),
    .link_own    (link_own),
    .link_nbr    (link_nbr),
    .sum_valid   (sum_valid),
    .sum_own     (sum_own),
    .sum_nbr     (sum_nbr)
  );

  che_tap_select u_tap_select (
    .clk        (clk),
    .rst        (rst),
    .s_start    (s_start),
    .s_pass     (s_pass),
    .s_iter     (s_iter),
    .thr_rel    (thr_rel),
    .noise_mul  (noise_mul),
    .thr_abs    (thr_abs),
    .res_floor  (res_floor),
    .sum_valid  (sum_valid),
    .sum_own    (sum_own),
    .sum_nbr    (sum_nbr),
    .flag_valid (flag_valid),
    .flag_own   (flag_own),
    .flag_nbr   (flag_nbr)
  );

  logic [23:0] power_own [8][512];
  logic [23:0] power_nbr [8][512];
  bit          expect_own [512];
  bit          expect_nbr [512];
  int          cycle = 0;
  int          beat_cycle [512];
  int          flag_count;
  int          flag_errors;
  int          latency_errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Flag monitor
  always @(posedge clk) begin
    if (flag_valid) begin
      if (flag_count < 512) begin
        if (flag_own !== expect_own[flag_count] || flag_nbr !== expect_nbr[flag_count]) begin
          flag_errors++;
        end
        if (cycle - beat_cycle[flag_count] != CHAIN_LATENCY) begin
          latency_errors++;
        end
      end
      flag_count++;
    end
  end

  // Powers: low noise, a few paths, disabled partitions loud
  task automatic make_powers(input int seed_base);
    int unsigned seed;
    seed = seed_base;
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 512; b++) begin
        power_own[p][b] = 24'($urandom(seed + 1000 * p + b) % 2000);
        power_nbr[p][b] = 24'($urandom(seed + 7000 + 1000 * p + b) % 2000);
        if (!tap_enable[p]) begin
          power_own[p][b] = 24'hFFFFFF;
          power_nbr[p][b] = 24'hFFFFFF;
        end
      end
      // Paths late in a window, after many noise bins
      power_own[p][40]  = tap_enable[p] ? 24'd3000000 : 24'hFFFFFF;
      power_own[p][41]  = tap_enable[p] ? 24'd400000 : 24'hFFFFFF;
      power_own[p][300] = tap_enable[p] ? 24'd900000 : 24'hFFFFFF;
      power_nbr[p][200] = tap_enable[p] ? 24'd16000000 : 24'hFFFFFF;
      power_nbr[p][201] = tap_enable[p] ? 24'd1000000 : 24'hFFFFFF;
      // An empty window: neighbour, CDM 1, window 1
      for (int b = 384; b < 512; b++) begin
        power_nbr[p][b] = tap_enable[p] ? 24'd0 : 24'hFFFFFF;
      end
    end
  endtask

  // Reference decision of every bin
  task automatic reference_flags(input bit iteration2);
    longint combined_own [512];
    longint combined_nbr [512];
    longint peak_own [4];
    longint peak_nbr [4];
    longint abs_eff;
    longint threshold;
    for (int b = 0; b < 512; b++) begin
      combined_own[b] = 0;
      combined_nbr[b] = 0;
      for (int p = 0; p < 8; p++) begin
        if (tap_enable[p]) begin
          combined_own[b] += longint'(power_own[p][b]);
          combined_nbr[b] += longint'(power_nbr[p][b]);
        end
      end
      combined_own[b] = combined_own[b] >> 3;
      combined_nbr[b] = combined_nbr[b] >> 3;
    end
    for (int w = 0; w < 4; w++) begin
      peak_own[w] = 0;
      peak_nbr[w] = 0;
      for (int b = 128 * w; b < 128 * w + 128; b++) begin
        if (combined_own[b] > peak_own[w]) peak_own[w] = combined_own[b];
        if (combined_nbr[b] > peak_nbr[w]) peak_nbr[w] = combined_nbr[b];
      end
    end
    abs_eff = longint'(thr_abs);
    if (iteration2) begin
      abs_eff = longint'(thr_abs) + ((longint'(res_floor) * longint'(noise_mul)) >> 8);
    end
    if (abs_eff > 64'hFFFFFF) abs_eff = 64'hFFFFFF;
    for (int b = 0; b < 512; b++) begin
      threshold = (peak_own[b / 128] * thr_rel) >> 16;
      if (abs_eff > threshold) threshold = abs_eff;
      if (threshold < 1) threshold = 1;
      expect_own[b] = (combined_own[b] >= threshold);
      threshold = (peak_nbr[b / 128] * thr_rel) >> 16;
      if (abs_eff > threshold) threshold = abs_eff;
      if (threshold < 1) threshold = 1;
      expect_nbr[b] = (combined_nbr[b] >= threshold);
    end
  endtask

  task automatic stream_pass(input bit pass, input bit iteration2, input int gap);
    @(negedge clk);
    s_start = 1'b1;
    s_pass  = pass;
    s_iter  = iteration2;
    @(negedge clk);
    s_start = 1'b0;
    repeat (gap) @(negedge clk);
    for (int b = 0; b < 512; b++) begin
      link_valid = 8'hFF;
      for (int p = 0; p < 8; p++) begin
        link_own[24 * p +: 24] = power_own[p][b];
        link_nbr[24 * p +: 24] = power_nbr[p][b];
      end
      beat_cycle[b] = cycle;
      @(negedge clk);
    end
    link_valid = 8'h00;

    // Drain, as the sequencer does before the next selection job
    repeat (CHAIN_LATENCY) @(negedge clk);
  endtask

  task automatic tap_case(input bit iteration2, input string name);
    int own_count;
    int nbr_count;
    reference_flags(iteration2);
    own_count = 0;
    nbr_count = 0;
    for (int b = 0; b < 512; b++) begin
      own_count += expect_own[b];
      nbr_count += expect_nbr[b];
    end
    stream_pass(1'b0, iteration2, 3);
    flag_count = 0;
    flag_errors = 0;
    latency_errors = 0;
    stream_pass(1'b1, iteration2, 2);
    repeat (10) @(negedge clk);
    check(flag_count == 512, {name, ": one flag per bin"});
    check(flag_errors == 0, {name, ": flags"});
    check(latency_errors == 0, {name, ": latency"});
    check(own_count > 0 && own_count < 512 && nbr_count > 0, {name, ": case selects some taps"});
  endtask

  task automatic test_tap_select();
    link_valid = '0;
    link_own   = '0;
    link_nbr   = '0;
    s_start    = 1'b0;
    s_pass     = 1'b0;
    s_iter     = 1'b0;

    // Iteration 1, relative threshold 1/16 of the window peak
    tap_enable = 8'h33;
    thr_rel    = 16'h1000;
    noise_mul  = 16'h0300;
    thr_abs    = 24'd100;
    res_floor  = 32'd40000;
    make_powers(11);
    tap_case(1'b0, "taps iteration 1");

    // Iteration 2, floor term above the relative term in quiet windows
    tap_case(1'b1, "taps iteration 2");

    // All partitions, saturated absolute threshold
    tap_enable = 8'hFF;
    thr_abs    = 24'hFFFF00;
    res_floor  = 32'hFFFFFFFF;
    noise_mul  = 16'hFFFF;
    make_powers(23);
    reference_flags(1'b1);
    stream_pass(1'b0, 1'b1, 3);
    flag_count = 0;
    flag_errors = 0;
    latency_errors = 0;
    stream_pass(1'b1, 1'b1, 0);
    repeat (10) @(negedge clk);
    check(flag_errors == 0 && flag_count == 512, "taps saturated threshold");
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite registers
  // ------------------------------------------------------------------
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_irq;
  logic        parts_ready = 1'b0;
  logic        cmd_start;
  logic        cmd_abort;
  logic        cmd_bist;
  logic        cmd_irq_clear;
  logic        cmd_write;
  logic        cmd_ack = 1'b0;
  logic        ack_hold = 1'b0;
  logic        apply = 1'b0;
  logic        irq_set = 1'b0;
  logic [9:0]  cfg_slot_pattern;
  logic [7:0]  cfg_part_enable;
  logic [1:0]  cfg_units;
  logic        cfg_pair;
  logic        cfg_two_iter;
  logic [3:0]  cfg_symbol0;
  logic [3:0]  cfg_symbol1;
  logic [8:0]  cfg_n_prb;
  logic [10:0] cfg_win_own;
  logic [10:0] cfg_win_nbr;
  logic [15:0] cfg_thr_rel;
  logic [15:0] cfg_noise_mul;
  logic [23:0] cfg_thr_abs;
  logic [15:0] cfg_nbr_amp;
  logic [15:0] cfg_load;
  logic [15:0] cfg_pivot_min;
  logic [9:0]  cfg_own_id;
  logic        cfg_own_scid;
  logic [9:0]  cfg_nbr_id;
  logic        cfg_nbr_scid;
  logic [4:0]  cfg_slot_number;

  che_axi_regs u_regs (
    .aclk               (aclk),
    .arst               (arst),
    .clk                (clk),
    .rst                (rst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_irq            (axi_irq),
    .parts_ready        (parts_ready),
    .cmd_start          (cmd_start),
    .cmd_abort          (cmd_abort),
    .cmd_bist           (cmd_bist),
    .cmd_irq_clear      (cmd_irq_clear),
    .cmd_write          (cmd_write),
    .cmd_ack            (cmd_ack),
    .apply              (apply),
    .cfg_slot_pattern   (cfg_slot_pattern),
    .cfg_part_enable    (cfg_part_enable),
    .cfg_units          (cfg_units),
    .cfg_pair           (cfg_pair),
    .cfg_two_iter       (cfg_two_iter),
    .cfg_symbol0        (cfg_symbol0),
    .cfg_symbol1        (cfg_symbol1),
    .cfg_n_prb          (cfg_n_prb),
    .cfg_win_own        (cfg_win_own),
    .cfg_win_nbr        (cfg_win_nbr),
    .cfg_thr_rel        (cfg_thr_rel),
    .cfg_noise_mul      (cfg_noise_mul),
    .cfg_thr_abs        (cfg_thr_abs),
    .cfg_nbr_amp        (cfg_nbr_amp),
    .cfg_load           (cfg_load),
    .cfg_pivot_min      (cfg_pivot_min),
    .cfg_own_id         (cfg_own_id),
    .cfg_own_scid       (cfg_own_scid),
    .cfg_nbr_id         (cfg_nbr_id),
    .cfg_nbr_scid       (cfg_nbr_scid),
    .cfg_slot_number    (cfg_slot_number),
    .irq_set            (irq_set),
    .status_busy        (1'b0),
    .status_done        (1'b1),
    .status_bist_done   (1'b0),
    .status_overrun     (1'b0),
    .status_phase       (8'h35),
    .status_clamp_count (16'd7),
    .bist_result        (8'h00),
    .cycles             (32'd123456),
    .res_floor          (32'hCAFE0001)
  );

  // Command pulse counters
  int start_pulses = 0;
  int abort_pulses = 0;
  int bist_pulses = 0;
  int write_pulses = 0;

  always @(posedge clk) begin
    if (cmd_start) start_pulses <= start_pulses + 1;
    if (cmd_abort) abort_pulses <= abort_pulses + 1;
    if (cmd_bist)  bist_pulses  <= bist_pulses + 1;
    if (cmd_write) write_pulses <= write_pulses + 1;
  end

  // Sequencer model of the acknowledge: one toggle per CONTROL write, two
  // clk cycles after its pulse (relay and sequencer), unless ack_hold holds
  // it back
  int acks_owed = 0;
  logic [1:0] write_delay = '0;

  always @(posedge clk) begin
    write_delay <= {write_delay[0], cmd_write};
    if (write_delay[1]) begin
      acks_owed = acks_owed + 1;
    end
    if (!ack_hold && acks_owed > 0) begin
      cmd_ack  <= !cmd_ack;
      acks_owed = acks_owed - 1;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    @(negedge aclk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    address_done = 1'b0;
    data_done    = 1'b0;
    for (int i = 0; i < 50 && !(address_done && data_done); i++) begin
      @(posedge aclk);
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      @(negedge aclk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    response = 2'bxx;
    for (int i = 0; i < 50; i++) begin
      @(posedge aclk);
      if (axi_bvalid) begin
        response = axi_bresp;
        break;
      end
    end
    @(negedge aclk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    for (int i = 0; i < 50; i++) begin
      @(posedge aclk);
      if (axi_arready) break;
    end
    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    data = 'x;
    response = 2'bxx;
    for (int i = 0; i < 50; i++) begin
      @(posedge aclk);
      if (axi_rvalid) begin
        data     = axi_rdata;
        response = axi_rresp;
        break;
      end
    end
    @(negedge aclk);
    axi_rready = 1'b0;
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  response;
    bit          ready_seen;
    int          starts;

    // Ready low while the partitions are in reset
    ready_seen = 1'b0;
    axi_awvalid = 1'b1;
    axi_arvalid = 1'b1;
    repeat (20) begin
      @(posedge aclk);
      ready_seen |= axi_awready || axi_wready || axi_arready;
    end
    axi_awvalid = 1'b0;
    axi_arvalid = 1'b0;
    check(!ready_seen, "axi ready low in partition reset");
    parts_ready = 1'b1;
    repeat (4) @(posedge aclk);

    // Identification
    axi_read(16'h0000, data, response);
    check(data == 32'h4E434845 && response == 2'b00, "axi read ID");

    // Write and read back
    axi_write(16'h001C, 32'hFFFF_F123, 4'hF, response);
    check(response == 2'b00, "axi write WINDOW okay");
    axi_read(16'h001C, data, response);
    check(data == 32'h07FF_0123 && response == 2'b00, "axi read back WINDOW");

    // Byte strobes
    axi_write(16'h0020, 32'hFFFF_FFFF, 4'hF, response);
    axi_write(16'h0020, 32'hAAAA_5555, 4'h3, response);
    axi_read(16'h0020, data, response);
    check(data == 32'hFFFF_5555, "axi byte strobes");

    // Status fields
    axi_read(16'h0008, data, response);
    check(data == 32'h0007_3502, "axi read STATUS");
    axi_read(16'h0040, data, response);
    check(data == 32'd123456, "axi read CYCLES");

    // Errors
    axi_read(16'h0048, data, response);
    check(response == 2'b10, "axi SLVERR read past map");
    axi_read(16'h0002, data, response);
    check(response == 2'b10, "axi SLVERR read unaligned");
    axi_write(16'h0100, 32'h1, 4'hF, response);
    check(response == 2'b10, "axi SLVERR write past map");
    axi_read(16'h0018, data, response);
    check(data == 32'd273 && response == 2'b00, "axi N_PRB reset value after error");

    // Double buffering
    axi_write(16'h0018, 32'd400, 4'hF, response);
    repeat (4) @(negedge clk);
    check(cfg_win_own == 11'd0 && cfg_n_prb == 9'd273, "axi configuration held until apply");
    @(negedge clk);
    apply = 1'b1;
    @(negedge clk);
    apply = 1'b0;
    check(cfg_win_own == 11'h123 && cfg_win_nbr == 11'h7FF, "axi configuration applied");
    check(cfg_n_prb == 9'd273, "axi N_PRB held to 273");

    // One write, one command pulse
    starts = start_pulses;
    axi_write(16'h0004, 32'h1, 4'hF, response);
    repeat (20) @(negedge clk);
    check(start_pulses == starts + 1 && abort_pulses == 0 && bist_pulses == 0, "axi start acts once");
    axi_write(16'h0004, 32'h6, 4'hF, response);
    repeat (20) @(negedge clk);
    check(start_pulses == starts + 1 && abort_pulses == 1 && bist_pulses == 1, "axi abort and BIST act once");

    // Interrupt set and clear
    @(negedge clk);
    irq_set = 1'b1;
    @(negedge clk);
    irq_set = 1'b0;
    repeat (4) @(negedge clk);
    check(axi_irq, "axi irq set");
    axi_write(16'h0004, 32'h8, 4'hF, response);
    check(!axi_irq, "axi irq cleared at the response");

    // A CONTROL write is answered only after its acknowledge, however long
    // that takes; a write to another register is answered at once
    ack_hold = 1'b1;
    fork
      axi_write(16'h0004, 32'h0, 4'h0, response);
    join_none
    repeat (60) @(negedge clk);
    check(!axi_bvalid && !axi_awready && !axi_wready && write_pulses == 4,
          "axi CONTROL response and next write wait for the acknowledge");
    ack_hold = 1'b0;
    wait fork;
    check(response == 2'b00, "axi CONTROL response after the acknowledge");
    axi_write(16'h0038, 32'h3, 4'hF, response);
    check(response == 2'b00, "axi write after a CONTROL write");
  endtask


  // ------------------------------------------------------------------
  // Spine stage beside a partition
  // ------------------------------------------------------------------
  // Inputs are random every cycle. Each output must equal its input one
  // cycle earlier (RE data and estimate pins: three cycles), with the valid
  // loads of the link and estimate registers taken into account; the
  // reference bits are those of the beat's symbol.
  logic [107:0] sp_cmd_in;
  logic [107:0] sp_cmd_out;
  logic [127:0] sp_re_in;
  logic [127:0] sp_re_out;
  logic [9:0]   sp_beat_in;
  logic [5:0]   sp_beat_out;
  logic [2:0]   sp_tap_in;
  logic [2:0]   sp_tap_out;
  logic         sp_job_done;
  logic         sp_pow_valid;
  logic [23:0]  sp_pow_own;
  logic [23:0]  sp_pow_nbr;
  logic         sp_res_valid;
  logic [31:0]  sp_res_power;
  logic         sp_est_valid;
  logic [63:0]  sp_est_data;
  logic         sp_est_kind;
  logic [1:0]   sp_est_port;
  logic [10:0]  sp_est_index;
  logic [1:0]   sp_est_beat;
  logic         sp_bist_done;
  logic [12:0]  sp_bist_fail;
  logic         sp_out_done;
  logic         sp_out_link_valid;
  logic [23:0]  sp_out_link_own;
  logic [23:0]  sp_out_link_nbr;
  logic         sp_out_res_valid;
  logic [31:0]  sp_out_res_power;
  logic         sp_out_bist_done;
  logic         sp_out_bist_fail;
  logic         sp_out_est_valid;
  logic         sp_out_est_kind;
  logic [1:0]   sp_out_est_port;
  logic [10:0]  sp_out_est_index;
  logic [1:0]   sp_out_est_beat;
  logic         sp_out_clamp;
  logic [63:0]  sp_out_pin;

  che_spine_stage u_spine (
    .clk              (clk),
    .rst              (rst),
    .job_valid_in     (sp_cmd_in[0]),
    .job_phase_in     (sp_cmd_in[4:1]),
    .job_iter_in      (sp_cmd_in[5]),
    .job_unit_in      (sp_cmd_in[6]),
    .job_cdm_in       (sp_cmd_in[7]),
    .job_ref_in       (sp_cmd_in[8]),
    .job_first_in     (sp_cmd_in[11:9]),
    .bist_start_in    (sp_cmd_in[12]),
    .res_floor_in     (sp_cmd_in[44:13]),
    .cfg_n_prb_in     (sp_cmd_in[53:45]),
    .cfg_win_own_in   (sp_cmd_in[64:54]),
    .cfg_win_nbr_in   (sp_cmd_in[75:65]),
    .cfg_nbr_amp_in   (sp_cmd_in[91:76]),
    .cfg_load_in      (sp_cmd_in[107:92]),
    .cfg_pivot_min_in (16'd0),
    .cfg_pair_in      (1'b0),
    .beat_valid_in    (sp_beat_in[0]),
    .beat_gold_in     (sp_beat_in[8:1]),
    .beat_sym_in      (sp_beat_in[9]),
    .tap_valid_in     (sp_tap_in[0]),
    .tap_own_in       (sp_tap_in[1]),
    .tap_nbr_in       (sp_tap_in[2]),
    .re_pin_data      (sp_re_in),
    .job_valid        (sp_cmd_out[0]),
    .job_phase        (sp_cmd_out[4:1]),
    .job_iter         (sp_cmd_out[5]),
    .job_unit         (sp_cmd_out[6]),
    .job_cdm          (sp_cmd_out[7]),
    .job_ref          (sp_cmd_out[8]),
    .job_first        (sp_cmd_out[11:9]),
    .bist_start       (sp_cmd_out[12]),
    .res_floor        (sp_cmd_out[44:13]),
    .cfg_n_prb        (sp_cmd_out[53:45]),
    .cfg_win_own      (sp_cmd_out[64:54]),
    .cfg_win_nbr      (sp_cmd_out[75:65]),
    .cfg_nbr_amp      (sp_cmd_out[91:76]),
    .cfg_load         (sp_cmd_out[107:92]),
    .cfg_pivot_min    (),
    .cfg_pair         (),
    .re_valid         (sp_beat_out[0]),
    .re_data          (sp_re_out),
    .re_ref           (sp_beat_out[4:1]),
    .re_sym           (sp_beat_out[5]),
    .tap_valid        (sp_tap_out[0]),
    .tap_own          (sp_tap_out[1]),
    .tap_nbr          (sp_tap_out[2]),
    .part_job_done    (sp_job_done),
    .part_pow_valid   (sp_pow_valid),
    .part_pow_own     (sp_pow_own),
    .part_pow_nbr     (sp_pow_nbr),
    .part_res_valid   (sp_res_valid),
    .part_res_power   (sp_res_power),
    .part_est_valid   (sp_est_valid),
    .part_est_data    (sp_est_data),
    .part_est_kind    (sp_est_kind),
    .part_est_port    (sp_est_port),
    .part_est_index   (sp_est_index),
    .part_est_beat    (sp_est_beat),
    .part_bist_done   (sp_bist_done),
    .part_bist_fail   (sp_bist_fail),
    .job_done         (sp_out_done),
    .link_valid       (sp_out_link_valid),
    .link_own         (sp_out_link_own),
    .link_nbr         (sp_out_link_nbr),
    .res_valid        (sp_out_res_valid),
    .res_power        (sp_out_res_power),
    .bist_done        (sp_out_bist_done),
    .bist_fail_any    (sp_out_bist_fail),
    .est_valid        (sp_out_est_valid),
    .est_kind         (sp_out_est_kind),
    .est_port         (sp_out_est_port),
    .est_index        (sp_out_est_index),
    .est_beat         (sp_out_est_beat),
    .clamp            (sp_out_clamp),
    .pin_est_data     (sp_out_pin)
  );

  task automatic test_spine();
    logic [107:0] cmd_1;
    logic [127:0] re_1;
    logic [127:0] re_2;
    logic [127:0] re_3;
    logic [5:0]   beat_1;
    logic [2:0]   tap_1;
    logic         done_1;
    logic         link_valid_1;
    logic [47:0]  link_held;
    logic         res_valid_1;
    logic [31:0]  res_held;
    logic [1:0]   bist_1;
    logic         est_valid_1;
    logic [15:0]  tag_held;
    logic [63:0]  est_held;
    logic [63:0]  pin_held;
    logic [63:0]  pin_out;
    logic         clamp_1;
    int           errors_cmd;
    int           errors_re;
    int           errors_status;
    int           errors_est;
    int           clamps;
    errors_cmd    = 0;
    errors_re     = 0;
    errors_status = 0;
    errors_est    = 0;
    clamps        = 0;
    link_held     = '0;
    res_held      = '0;
    tag_held      = '0;
    est_held      = '0;
    pin_held      = '0;
    pin_out       = '0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      // Outputs against the inputs of earlier cycles
      if (cycle >= 3) begin
        if (sp_cmd_out !== cmd_1 || sp_beat_out !== beat_1 || sp_tap_out !== tap_1) begin
          errors_cmd++;
        end
        if (sp_re_out !== re_3) begin
          errors_re++;
        end
        if (sp_out_done !== done_1 || sp_out_link_valid !== link_valid_1
            || {sp_out_link_own, sp_out_link_nbr} !== link_held
            || sp_out_res_valid !== res_valid_1 || sp_out_res_power !== res_held
            || {sp_out_bist_done, sp_out_bist_fail} !== bist_1) begin
          errors_status++;
        end
        if (sp_out_est_valid !== est_valid_1
            || {sp_out_est_kind, sp_out_est_port, sp_out_est_index, sp_out_est_beat} !== tag_held
            || sp_out_pin !== pin_out || sp_out_clamp !== clamp_1) begin
          errors_est++;
        end
      end
      // New random inputs
      sp_cmd_in    = 108'({$urandom(), $urandom(), $urandom(), $urandom()});
      sp_re_in     = {$urandom(), $urandom(), $urandom(), $urandom()};
      sp_beat_in   = 10'($urandom());
      sp_tap_in    = 3'($urandom());
      sp_job_done  = 1'($urandom());
      sp_pow_valid = 1'($urandom());
      sp_pow_own   = 24'($urandom());
      sp_pow_nbr   = 24'($urandom());
      sp_res_valid = 1'($urandom());
      sp_res_power = $urandom();
      sp_est_valid = 1'($urandom());
      sp_est_data  = {$urandom(), $urandom()};
      sp_est_kind  = 1'($urandom());
      sp_est_port  = 2'($urandom());
      sp_est_index = 11'($urandom());
      sp_est_beat  = 2'($urandom());
      sp_bist_done = 1'($urandom());
      sp_bist_fail = (($urandom() % 4) == 0) ? 13'(1 << ($urandom() % 13)) : 13'd0;
      // Registers after the next clock edge
      pin_out = pin_held;
      if (est_valid_1) begin
        pin_held = est_held;
      end
      cmd_1        = sp_cmd_in;
      re_3         = re_2;
      re_2         = re_1;
      re_1         = sp_re_in;
      beat_1[0]    = sp_beat_in[0];
      beat_1[4:1]  = sp_beat_in[9] ? sp_beat_in[8:5] : sp_beat_in[4:1];
      beat_1[5]    = sp_beat_in[9];
      tap_1        = sp_tap_in;
      done_1       = sp_job_done;
      link_valid_1 = sp_pow_valid;
      if (sp_pow_valid) begin
        link_held = {sp_pow_own, sp_pow_nbr};
      end
      res_valid_1 = sp_res_valid;
      if (sp_res_valid) begin
        res_held = sp_res_power;
      end
      bist_1      = {sp_bist_done, |sp_bist_fail};
      est_valid_1 = sp_est_valid;
      if (sp_est_valid) begin
        tag_held = {sp_est_kind, sp_est_port, sp_est_index, sp_est_beat};
        est_held = sp_est_data;
      end
      clamp_1 = sp_est_valid && sp_est_kind && (sp_est_beat == 2'd1) && sp_est_data[61];
      if (clamp_1) begin
        clamps++;
      end
    end
    check(errors_cmd == 0, "spine job, configuration, beat and tap stages one cycle");
    check(errors_re == 0, "spine RE data three cycles");
    check(errors_status == 0, "spine status stages one cycle");
    check(errors_est == 0, "spine estimate tags one cycle, pins three");
    check(clamps > 10, "spine clamp flags seen");
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    gold_prep_start = 1'b0;
    gold_load       = 1'b0;
    gold_step       = 1'b0;
    gold_stride8    = 1'b0;
    gold_n_id       = '0;
    gold_n_scid     = 1'b0;
    gold_slot       = '0;
    gold_symbol     = '0;
    gold_first      = '0;
    sp_cmd_in       = '0;
    sp_re_in        = '0;
    sp_beat_in      = '0;
    sp_tap_in       = '0;
    sp_job_done     = 1'b0;
    sp_pow_valid    = 1'b0;
    sp_res_valid    = 1'b0;
    sp_est_valid    = 1'b0;
    sp_bist_done    = 1'b0;
    sp_bist_fail    = '0;
    repeat (4) @(negedge clk);
    rst  = 1'b0;
    arst = 1'b0;

    test_gold();
    test_tap_select();
    test_axi();
    test_spine();

    $finish(0);
  end

  // Summary, printed last
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
