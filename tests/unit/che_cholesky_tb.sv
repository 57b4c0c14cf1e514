// ---------------------------------------------------------------------------
// che_cholesky_tb.sv
// Unit bench of the inverse Cholesky on model entries
// ---------------------------------------------------------------------------
module che_cholesky_tb;

  // Settings
  localparam int MUL_LATENCY = 4;
  localparam int N_PART = 8;
  localparam int MAX_WORDS = 1024;
  // Generous bound: 273 PRBs at 112 cycles
  localparam int TIMEOUT_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DUT ports
  logic              start = 1'b0;
  logic [8:0]        n_prb = 9'd0;
  logic [15:0]       load = 16'd0;
  logic              symbol_pair = 1'b0;
  logic [15:0]       pivot_min = 16'd0;
  logic [31:0]       res_floor = 32'd0;
  logic              done;
  logic [15:0]       clamp_count;
  logic [7:0][17:0]  mul_a;
  logic [7:0][17:0]  mul_b;
  logic [7:0][35:0]  mul_p;
  logic              mem_ce;
  logic              mem_we;
  logic [9:0]        mem_word;
  logic [127:0]      mem_wdata;
  logic [127:0]      mem_rdata;

  che_cholesky #(
    .MUL_LATENCY (MUL_LATENCY)
  ) u_dut (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .n_prb       (n_prb),
    .load        (load),
    .symbol_pair (symbol_pair),
    .pivot_min   (pivot_min),
    .res_floor   (res_floor),
    .done        (done),
    .clamp_count (clamp_count),
    .mul_a       (mul_a),
    .mul_b       (mul_b),
    .mul_p       (mul_p),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_word    (mem_word),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata)
  );

  // Multiplier bank
  for (genvar i = 0; i < 8; i++) begin : g_multiplier
    che_multiplier u_multiplier (
      .clk (clk),
      .a   (mul_a[i]),
      .b   (mul_b[i]),
      .p   (mul_p[i])
    );
  end

  // Memory: registered read of the old word
  logic [127:0] memory [MAX_WORDS];
  always_ff @(posedge clk) begin
    if (mem_ce) begin
      if (mem_we) begin
        memory[mem_word] <= mem_wdata;
      end else begin
        mem_rdata <= memory[mem_word];
      end
    end
  end

  // Case files
  logic [127:0] entries [2 * N_PART * 512];
  logic [127:0] expected [2 * N_PART * 512];
  logic [15:0]  prb_tolerance [N_PART * 512];
  int           tolerance;
  logic         per_prb;
  int           failures = 0;
  int           checks = 0;

  // Signed 15-bit field n of a word pair
  function automatic int field(input logic [127:0] low, input logic [127:0] high, input int n);
    logic [14:0] bits;
    bits = (n < 8) ? low[15*n +: 15] : high[15*(n-8) +: 15];
    return int'(signed'(bits));
  endfunction

  // Largest mantissa difference at the expected exponent
  function automatic real word_error(input logic [127:0] got_low, input logic [127:0] got_high,
                                     input logic [127:0] want_low, input logic [127:0] want_high);
    real worst;
    real scale;
    int  step;
    worst = 0.0;
    step = int'(want_low[124:120]) - int'(got_low[124:120]);
    scale = 1.0;
    for (int s = 0; s < step; s++) scale = scale * 2.0;
    for (int s = 0; s > step; s--) scale = scale / 2.0;
    for (int n = 0; n < 16; n++) begin
      real difference;
      difference = field(got_low, got_high, n) * scale - field(want_low, want_high, n);
      if (difference < 0.0) difference = -difference;
      if (difference > worst) worst = difference;
    end
    return worst;
  endfunction

  initial begin
    string folder;
    string dump_path;
    int    handle;
    int    dump;
    int    settings [6];
    real   case_worst;
    int    cycles;
    int    partition_clamps;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "FAIL no +case=folder");
    end
    handle = $fopen({folder, "/settings.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL cannot open %s/settings.hex", folder);
    end
    void'($fscanf(handle, "%h %h %h %h %h %h", settings[0], settings[1], settings[2], settings[3],
                  settings[4], settings[5]));
    $fclose(handle);
    $readmemh({folder, "/entries.hex"}, entries);
    $readmemh({folder, "/expected.hex"}, expected);
    // Optional tolerance per PRB, one hex line each, in the entries' order
    handle = $fopen({folder, "/tolerance.hex"}, "r");
    per_prb = handle != 0;
    if (per_prb) begin
      $fclose(handle);
      $readmemh({folder, "/tolerance.hex"}, prb_tolerance);
    end
    n_prb       = 9'(settings[0]);
    load        = 16'(settings[1]);
    symbol_pair = settings[2][0];
    pivot_min   = 16'(settings[3]);
    res_floor   = 32'(settings[4]);
    tolerance   = settings[5];
    dump_path   = {folder, "/got.hex"};
    dump        = $fopen(dump_path, "w");

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    case_worst = 0.0;

    // One C run per partition with its entries
    for (int p = 0; p < N_PART; p++) begin
      if (expected[2 * p * int'(n_prb)] == '0 && expected[2 * p * int'(n_prb) + 1] == '0) begin
        continue;
      end
      for (int w = 0; w < 2 * int'(n_prb); w++) begin
        memory[w] = entries[2 * p * int'(n_prb) + w];
      end
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 0;
      while (!done && cycles < TIMEOUT_CYCLES) begin
        @(posedge clk);
        cycles++;
      end
      if (!done) begin
        $fatal(1, "FAIL partition %0d: no done after %0d cycles", p, cycles);
      end
      partition_clamps = 0;
      for (int prb = 0; prb < int'(n_prb); prb++) begin
        logic [127:0] got_low;
        logic [127:0] got_high;
        logic [127:0] want_low;
        logic [127:0] want_high;
        real          error;
        int           limit;
        got_low   = memory[2 * prb];
        got_high  = memory[2 * prb + 1];
        want_low  = expected[2 * (p * int'(n_prb) + prb)];
        want_high = expected[2 * (p * int'(n_prb) + prb) + 1];
        $fdisplay(dump, "%032x\n%032x", got_low, got_high);
        error = word_error(got_low, got_high, want_low, want_high);
        limit = per_prb ? int'(prb_tolerance[p * int'(n_prb) + prb]) : tolerance;
        checks++;
        if (got_low[125] != want_low[125]) begin
          failures++;
          $display("FAIL partition %0d PRB %0d: clamp flag %0d, expected %0d", p, prb, got_low[125], want_low[125]);
        end
        if (error > real'(limit)) begin
          failures++;
          $display("FAIL partition %0d PRB %0d: W off by %0.0f LSB (tolerance %0d)", p, prb, error, limit);
        end
        if (error > case_worst) case_worst = error;
      end
      $display("INFO partition %0d: %0d PRBs in %0d cycles, clamp_count %0d", p, n_prb, cycles, clamp_count);
    end
    $fclose(dump);
    $display("INFO %s: largest W error %0.0f LSB (tolerance %0d), %0d PRBs", folder, case_worst, tolerance, checks);
    if (checks == 0) begin
      $fatal(1, "FAIL no PRB checked");
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
