// ---------------------------------------------------------------------------
// che_part.sv
// Partition: four antennas of the channel estimator
// ---------------------------------------------------------------------------
module che_part #(
  parameter int N_LANES = 2
) (
  input  logic          clk,
  input  logic          rst_sync,

  // Static configuration
  input  logic [8:0]    cfg_n_prb,
  input  logic [10:0]   cfg_win_own,
  input  logic [10:0]   cfg_win_nbr,
  input  logic [15:0]   cfg_nbr_amp,
  input  logic [15:0]   cfg_load,
  input  logic [15:0]   cfg_pivot_min,
  input  logic          cfg_pair,

  // Jobs from the sequencer
  input  logic          job_valid,
  input  logic [3:0]    job_phase,
  input  logic          job_iter,
  input  logic          job_unit,
  input  logic          job_cdm,
  input  logic          job_ref,
  input  logic [2:0]    job_first,
  output logic          job_done,

  // RE stream
  input  logic          re_valid,
  input  logic [127:0]  re_data,
  input  logic [3:0]    re_ref,
  input  logic          re_sym,

  // Combiner link
  output logic          pow_valid,
  output logic [23:0]   pow_own,
  output logic [23:0]   pow_nbr,
  input  logic          tap_valid,
  input  logic          tap_own,
  input  logic          tap_nbr,

  // Residual floor
  output logic          res_valid,
  output logic [31:0]   res_power,
  input  logic [31:0]   res_floor,

  // Estimates
  output logic          est_valid,
  output logic [63:0]   est_data,
  output logic          est_kind,
  output logic [1:0]    est_port,
  output logic [10:0]   est_index,
  output logic [1:0]    est_beat,

  // Memory BIST
  input  logic          bist_start,
  output logic          bist_done,
  output logic [10:0]   bist_fail,

  // Scan
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

endmodule
