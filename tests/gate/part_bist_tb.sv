// ---------------------------------------------------------------------------
// part_bist_tb.sv
// Memory BIST of the partition netlist, clean or stuck bit
// ---------------------------------------------------------------------------
// +stuck_inst names one SRAM of the partition for the SRAM model; the bench
// expects that SRAM's bist_fail bit and no other.

module part_bist_tb;

  // Core clock, 1.35 GHz
  localparam real HALF_PERIOD_NS = 0.37;

  // The March test of 256 words takes about 2,600 cycles
  localparam int TIMEOUT_CYCLES = 10000;

  logic          clk = 1'b0;
  logic [7:0]    scan_out;

  // Inputs, idle apart from reset and BIST start
  logic          rst_sync;
  logic [8:0]    cfg_n_prb;
  logic [10:0]   cfg_win_own;
  logic [10:0]   cfg_win_nbr;
  logic [15:0]   cfg_nbr_amp;
  logic [15:0]   cfg_load;
  logic [15:0]   cfg_pivot_min;
  logic          cfg_pair;
  logic          job_valid;
  logic [3:0]    job_phase;
  logic          job_iter;
  logic          job_unit;
  logic          job_cdm;
  logic          job_ref;
  logic [2:0]    job_first;
  logic          re_valid;
  logic [127:0]  re_data;
  logic [3:0]    re_ref;
  logic          re_sym;
  logic          tap_valid;
  logic          tap_own;
  logic          tap_nbr;
  logic [31:0]   res_floor;
  logic          bist_start;

  // Outputs; only the BIST ones are checked
  logic          job_done;
  logic          pow_valid;
  logic [23:0]   pow_own;
  logic [23:0]   pow_nbr;
  logic          res_valid;
  logic [31:0]   res_power;
  logic          est_valid;
  logic [63:0]   est_data;
  logic          est_kind;
  logic [1:0]    est_port;
  logic [10:0]   est_index;
  logic [1:0]    est_beat;
  logic          bist_done;
  logic [12:0]   bist_fail;

  che_part dut (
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

  // Clock
  always #(HALF_PERIOD_NS) clk = !clk;

  // bist_fail position of each SRAM, as the interface specifies it
  function automatic int fail_position(string name);
    string names [13];
    names = '{"gen_lane[0].u_lane.u_sram_ta", "gen_lane[0].u_lane.u_sram_tb",
              "gen_lane[1].u_lane.u_sram_ta", "gen_lane[1].u_lane.u_sram_tb",
              "gen_lane[2].u_lane.u_sram_ta", "gen_lane[2].u_lane.u_sram_tb",
              "u_prof.u_sram_d0", "u_prof.u_sram_d1", "u_prof.u_sram_d2", "u_prof.u_sram_d3",
              "u_cov.u_sram_c0", "u_cov.u_sram_c1", "u_cov.u_sram_c2"};
    for (int position = 0; position < 13; position++) begin
      if (names[position] == name) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Idle inputs
  initial begin
    rst_sync      = 1'b1;
    cfg_n_prb     = 9'd273;
    cfg_win_own   = '0;
    cfg_win_nbr   = '0;
    cfg_nbr_amp   = '0;
    cfg_load      = '0;
    cfg_pivot_min = '0;
    cfg_pair      = 1'b0;
    job_valid     = 1'b0;
    job_phase     = '0;
    job_iter      = 1'b0;
    job_unit      = 1'b0;
    job_cdm       = 1'b0;
    job_ref       = 1'b0;
    job_first     = '0;
    re_valid      = 1'b0;
    re_data       = '0;
    re_ref        = '0;
    re_sym        = 1'b0;
    tap_valid     = 1'b0;
    tap_own       = 1'b0;
    tap_nbr       = 1'b0;
    res_floor     = '0;
    bist_start    = 1'b0;
  end

  // Reset, start, wait, compare
  initial begin
    string       stuck_inst;
    logic [12:0] expected;
    int          position;
    int          waited;
    int          errors;
    errors = 0;
    expected = '0;
    if ($value$plusargs("stuck_inst=%s", stuck_inst)) begin
      position = fail_position(stuck_inst);
      if (position < 0) begin
        $display("FAIL: +stuck_inst=%s is no SRAM of the partition", stuck_inst);
        errors++;
      end else begin
        expected[position] = 1'b1;
      end
    end

    repeat (20) @(negedge clk);
    rst_sync = 1'b0;
    repeat (10) @(negedge clk);
    if (bist_done !== 1'b0) begin
      $display("FAIL: bist_done %b after reset, expected 0", bist_done);
      errors++;
    end

    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      $display("FAIL: bist_done not set within %0d cycles", TIMEOUT_CYCLES);
      errors++;
    end
    if (bist_fail !== expected) begin
      $display("FAIL: bist_fail %b, expected %b", bist_fail, expected);
      errors++;
    end
    $display("BIST done after %0d cycles, bist_fail %b, expected %b", waited, bist_fail, expected);

    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $error("BIST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
