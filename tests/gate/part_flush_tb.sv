// ---------------------------------------------------------------------------
// part_flush_tb.sv
// Chain flush of the partition netlist in shift mode
// ---------------------------------------------------------------------------

module part_flush_tb;

  // Shift clock, 100 MHz
  localparam real HALF_PERIOD_NS = 5.0;

  // Cycles before the run is stopped; the longest chain needs about 2,200
  localparam int TIMEOUT_CYCLES = 100000;

  logic          clk = 1'b0;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          flush_done;
  int            flush_errors;

  // Functional inputs, random every cycle: scan_en must hold each flop on SI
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

  // Outputs, unchecked here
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
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  scan_flush_checker #(
    .NAME ("che_part")
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (flush_done),
    .errors   (flush_errors)
  );

  // Clock
  always #(HALF_PERIOD_NS) clk = !clk;

  // Random functional inputs
  always @(negedge clk) begin
    rst_sync      <= 1'($urandom);
    cfg_n_prb     <= 9'($urandom);
    cfg_win_own   <= 11'($urandom);
    cfg_win_nbr   <= 11'($urandom);
    cfg_nbr_amp   <= 16'($urandom);
    cfg_load      <= 16'($urandom);
    cfg_pivot_min <= 16'($urandom);
    cfg_pair      <= 1'($urandom);
    job_valid     <= 1'($urandom);
    job_phase     <= 4'($urandom);
    job_iter      <= 1'($urandom);
    job_unit      <= 1'($urandom);
    job_cdm       <= 1'($urandom);
    job_ref       <= 1'($urandom);
    job_first     <= 3'($urandom);
    re_valid      <= 1'($urandom);
    re_data       <= {$urandom, $urandom, $urandom, $urandom};
    re_ref        <= 4'($urandom);
    re_sym        <= 1'($urandom);
    tap_valid     <= 1'($urandom);
    tap_own       <= 1'($urandom);
    tap_nbr       <= 1'($urandom);
    res_floor     <= $urandom;
    bist_start    <= 1'($urandom);
  end

  // End of run
  initial begin
    int cycles;
    int errors;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (flush_done !== 1'b1 && cycles < TIMEOUT_CYCLES);
    errors = flush_errors;
    if (flush_done !== 1'b1) begin
      $display("FAIL che_part: flush did not finish in %0d cycles", TIMEOUT_CYCLES);
      errors++;
    end
    if (errors == 0) begin
      $display("FLUSH PASS after %0d shift cycles", cycles);
    end else begin
      $error("FLUSH FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
