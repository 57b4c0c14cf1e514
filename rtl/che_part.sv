// ---------------------------------------------------------------------------
// che_part.sv
// Partition: four antennas of the channel estimator
// ---------------------------------------------------------------------------
module che_part
  import che_pkg::*;
#(
  parameter int N_LANES = che_pkg::N_LANES_DEFAULT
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
  output logic [12:0]   bist_fail,

  // Scan
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);


  localparam int N_SRAM = 2 * N_LANES + 7;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------
  logic          rst;
  logic [8:0]    cfg_n_prb_q;
  logic [10:0]   cfg_win_own_q;
  logic [10:0]   cfg_win_nbr_q;
  logic [15:0]   cfg_nbr_amp_q;
  logic [15:0]   cfg_load_q;
  logic [15:0]   cfg_pivot_min_q;
  logic          cfg_pair_q;
  logic          job_valid_q;
  logic [3:0]    job_phase_q;
  logic          job_iter_q;
  logic          job_unit_q;
  logic          job_cdm_q;
  logic          job_ref_q;
  logic [2:0]    job_first_q;
  logic          re_valid_q;
  logic [127:0]  re_data_q;
  logic [3:0]    re_ref_q;
  logic          re_sym_q;
  logic          tap_valid_q;
  logic          tap_own_q;
  logic          tap_nbr_q;
  logic [31:0]   res_floor_q;
  logic          bist_start_q;

  always_ff @(posedge clk) begin
    rst <= rst_sync;
  end

  always_ff @(posedge clk) begin
    cfg_n_prb_q     <= cfg_n_prb;
    cfg_win_own_q   <= cfg_win_own;
    cfg_win_nbr_q   <= cfg_win_nbr;
    cfg_nbr_amp_q   <= cfg_nbr_amp;
    cfg_load_q      <= cfg_load;
    cfg_pivot_min_q <= cfg_pivot_min;
    cfg_pair_q      <= cfg_pair;
    res_floor_q     <= res_floor;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q  <= 1'b0;
      re_valid_q   <= 1'b0;
      tap_valid_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      job_valid_q  <= job_valid;
      re_valid_q   <= re_valid;
      tap_valid_q  <= tap_valid;
      bist_start_q <= bist_start;
    end
  end

  // RE data load without an enable: re_valid would otherwise fan out to 133 multiplexers at the port
  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_phase_q <= job_phase;
      job_iter_q  <= job_iter;
      job_unit_q  <= job_unit;
      job_cdm_q   <= job_cdm;
      job_ref_q   <= job_ref;
      job_first_q <= job_first;
    end
    re_data_q <= re_data;
    re_ref_q  <= re_ref;
    re_sym_q  <= re_sym;
    tap_own_q <= tap_own;
    tap_nbr_q <= tap_nbr;
  end

  // ------------------------------------------------------------------------
  // Unit signals
  // ------------------------------------------------------------------------
  logic [3:0]                  hold_phase;
  logic                        hold_iter;
  logic                        hold_unit;
  logic                        hold_cdm;
  logic                        hold_ref;
  logic [2:0]                  hold_first;
  logic                        desc_sel_ref;
  logic                        x_valid;
  logic [127:0]                x_data;
  logic [3:0]                  x_rot;

  logic [N_LANES-1:0]          lane_clk;
  logic [N_LANES-1:0]          lane_cmd_valid;
  logic [3:0]                  lane_cmd_phase;
  logic                        lane_cmd_ref;
  logic                        lane_cmd_iter;
  logic [N_LANES-1:0][2:0]     lane_cmd_r;
  logic [N_LANES-1:0][1:0]     lane_cmd_ant;
  logic [10:0]                 lane_n_re;
  logic [N_LANES-1:0]          lane_busy;
  logic [N_LANES-1:0]          lane_done;
  logic [N_LANES-1:0]          lane_activity;
  logic [N_LANES-1:0]          lane_ld_valid;
  logic [N_LANES-1:0][31:0]    lane_ld_sample;
  logic [3:0]                  lane_ld_rot;
  logic [N_LANES-1:0]          lane_prof_rd_valid;
  logic [N_LANES-1:0][2:0]     lane_prof_rd_slot;
  logic [N_LANES-1:0][5:0]     lane_prof_rd_addr;
  logic [N_LANES-1:0][127:0]   lane_prof_rd_word;
  logic [N_LANES-1:0]          lane_unl_valid;
  logic [N_LANES-1:0][5:0]     lane_unl_addr;
  logic [N_LANES-1:0][127:0]   lane_unl_word;
  logic [N_LANES-1:0]          lane_rd_valid;
  logic [N_LANES-1:0][255:0]   lane_rd_data;
  logic [N_LANES-1:0][255:0]   lane_bist_rdata;

  logic                        cov_clk;
  logic                        cov_cmd_valid;
  logic [3:0]                  cov_cmd_phase;
  logic                        cov_cmd_clear;
  logic                        cov_cmd_cdm;
  logic [2:0]                  cov_cmd_r;
  logic                        cov_cmd_iter;
  logic                        cov_done;
  logic                        cov_activity;
  logic                        q_valid;
  logic [127:0]                q_x;
  logic [3:0]                  q_u;
  logic                        cov_rd_valid;
  logic [7:0]                  cov_rd_m;
  logic [255:0]                cov_rd_data;
  logic                        cov_res_valid;
  logic [31:0]                 cov_res_power;
  logic [15:0]                 cov_clamp_count;
  logic                        cov_est_valid;
  logic [63:0]                 cov_est_data;
  logic                        cov_est_kind;
  logic [1:0]                  cov_est_port;
  logic [10:0]                 cov_est_index;
  logic [1:0]                  cov_est_beat;
  logic [383:0]                cov_bist_rdata;

  logic                        prof_clk;
  logic                        prof_start;
  logic                        prof_pass;
  logic                        prof_done;
  logic                        prof_write_busy;
  logic                        prof_pow_valid;
  logic [23:0]                 prof_pow_own;
  logic [23:0]                 prof_pow_nbr;
  logic [3:0][127:0]           prof_bist_rdata;

  logic                        bist_clk;
  logic                        bist_go;
  logic                        bist_sel;
  logic                        bist_ce;
  logic                        bist_we;
  logic [7:0]                  bist_addr;
  logic [127:0]                bist_wdata;
  logic                        bist_running;
  logic                        bist_finished;
  logic [N_SRAM-1:0]           bist_result;
  logic [N_SRAM-1:0]           bist_raw;
  logic [N_SRAM-1:0][127:0]    bist_rdata;

  logic [N_LANES-1:0]          enable_lane;
  logic                        enable_prof;
  logic                        enable_cov;
  logic                        enable_bist;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  che_part_ctrl #(
    .N_LANES (N_LANES)
  ) u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .job_valid       (job_valid_q),
    .job_phase       (job_phase_q),
    .job_iter        (job_iter_q),
    .job_unit        (job_unit_q),
    .job_cdm         (job_cdm_q),
    .job_ref         (job_ref_q),
    .job_first       (job_first_q),
    .cfg_pair        (cfg_pair_q),
    .cfg_n_prb       (cfg_n_prb_q),
    .job_done        (job_done),
    .bist_request    (bist_start_q),
    .hold_phase      (hold_phase),
    .hold_iter       (hold_iter),
    .hold_unit       (hold_unit),
    .hold_cdm        (hold_cdm),
    .hold_ref        (hold_ref),
    .hold_first      (hold_first),
    .desc_sel_ref    (desc_sel_ref),
    .x_valid         (x_valid),
    .x_data          (x_data),
    .x_rot           (x_rot),
    .lane_cmd_valid  (lane_cmd_valid),
    .lane_cmd_phase  (lane_cmd_phase),
    .lane_cmd_ref    (lane_cmd_ref),
    .lane_cmd_iter   (lane_cmd_iter),
    .lane_cmd_r      (lane_cmd_r),
    .lane_cmd_ant    (lane_cmd_ant),
    .lane_n_re       (lane_n_re),
    .lane_busy       (lane_busy),
    .lane_done       (lane_done),
    .lane_activity   (lane_activity),
    .lane_ld_valid   (lane_ld_valid),
    .lane_ld_sample  (lane_ld_sample),
    .lane_ld_rot     (lane_ld_rot),
    .lane_rd_valid   (lane_rd_valid),
    .lane_rd_data    (lane_rd_data),
    .cov_rd_valid    (cov_rd_valid),
    .cov_rd_data     (cov_rd_data),
    .cov_cmd_valid   (cov_cmd_valid),
    .cov_cmd_phase   (cov_cmd_phase),
    .cov_cmd_clear   (cov_cmd_clear),
    .cov_cmd_cdm     (cov_cmd_cdm),
    .cov_cmd_r       (cov_cmd_r),
    .cov_cmd_iter    (cov_cmd_iter),
    .cov_done        (cov_done),
    .cov_activity    (cov_activity),
    .q_valid         (q_valid),
    .q_x             (q_x),
    .q_u             (q_u),
    .prof_start      (prof_start),
    .prof_pass       (prof_pass),
    .prof_done       (prof_done),
    .prof_write_busy (prof_write_busy),
    .prof_activity   (prof_pow_valid),
    .bist_go         (bist_go),
    .bist_running    (bist_running),
    .bist_done       (bist_finished),
    .enable_lane     (enable_lane),
    .enable_prof     (enable_prof),
    .enable_cov      (enable_cov),
    .enable_bist     (enable_bist)
  );

  // ------------------------------------------------------------------------
  // Descrambler
  // ------------------------------------------------------------------------
  che_descrambler u_desc (
    .clk       (clk),
    .rst       (rst),
    .sel_ref   (desc_sel_ref),
    .pair      (cfg_pair_q),
    .unit      (hold_unit),
    .in_valid  (re_valid_q),
    .in_data   (re_data_q),
    .in_ref    (re_ref_q),
    .in_sym    (re_sym_q),
    .out_valid (x_valid),
    .out_data  (x_data),
    .out_rot   (x_rot)
  );

  // ------------------------------------------------------------------------
  // Unit clock gates
  // ------------------------------------------------------------------------
  // Scan enable reaches the gates unregistered: a register on it would sit
  // on a scan chain and change during shift. Test mode holds every gate open,
  // so that scan capture clocks each unit.
  logic gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  che_clock_gate u_gate_prof (
    .clk         (clk),
    .enable      (enable_prof),
    .test_enable (gate_test_enable),
    .gated_clk   (prof_clk)
  );

  che_clock_gate u_gate_cov (
    .clk         (clk),
    .enable      (enable_cov),
    .test_enable (gate_test_enable),
    .gated_clk   (cov_clk)
  );

  che_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (enable_bist),
    .test_enable (gate_test_enable),
    .gated_clk   (bist_clk)
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------
  for (genvar l = 0; l < N_LANES; l++) begin : gen_lane
    che_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_lane[l]),
      .test_enable (gate_test_enable),
      .gated_clk   (lane_clk[l])
    );

    che_lane #(
      .LANE (l)
    ) u_lane (
      .clk           (lane_clk[l]),
      .rst           (rst),
      .cmd_valid     (lane_cmd_valid[l]),
      .cmd_phase     (lane_cmd_phase),
      .cmd_ref       (lane_cmd_ref),
      .cmd_iter      (lane_cmd_iter),
      .cmd_r         (lane_cmd_r[l]),
      .cmd_ant       (lane_cmd_ant[l]),
      .cmd_win_own   (cfg_win_own_q),
      .cmd_win_nbr   (cfg_win_nbr_q),
      .cmd_n_re      (lane_n_re),
      .busy          (lane_busy[l]),
      .done          (lane_done[l]),
      .ld_valid      (lane_ld_valid[l]),
      .ld_sample     (lane_ld_sample[l]),
      .ld_rot        (lane_ld_rot),
      .prof_rd_valid (lane_prof_rd_valid[l]),
      .prof_rd_slot  (lane_prof_rd_slot[l]),
      .prof_rd_addr  (lane_prof_rd_addr[l]),
      .prof_rd_word  (lane_prof_rd_word[l]),
      .unl_valid     (lane_unl_valid[l]),
      .unl_addr      (lane_unl_addr[l]),
      .unl_word      (lane_unl_word[l]),
      .rd_valid      (lane_rd_valid[l]),
      .rd_m          (cov_rd_m),
      .rd_data       (lane_rd_data[l]),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_rdata    (lane_bist_rdata[l])
    );

    assign lane_activity[l] = lane_prof_rd_valid[l] || lane_unl_valid[l];

    // BIST order: TA then TB of each lane
    assign bist_rdata[2*l]     = lane_bist_rdata[l][127:0];
    assign bist_rdata[2*l+1]   = lane_bist_rdata[l][255:128];
    assign bist_raw[2*l]       = 1'b1;
    assign bist_raw[2*l+1]     = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Profile logic
  // ------------------------------------------------------------------------
  che_profile #(
    .N_LANES (N_LANES)
  ) u_prof (
    .clk          (prof_clk),
    .rst          (rst),
    .job_phase    (hold_phase),
    .job_iter     (hold_iter),
    .job_cdm      (hold_cdm),
    .job_ref      (hold_ref),
    .job_first    (hold_first),
    .stream_start (prof_start),
    .stream_pass  (prof_pass),
    .stream_done  (prof_done),
    .write_busy   (prof_write_busy),
    .unl_valid    (lane_unl_valid),
    .unl_addr     (lane_unl_addr),
    .unl_word     (lane_unl_word),
    .rd_valid     (lane_prof_rd_valid),
    .rd_slot      (lane_prof_rd_slot),
    .rd_addr      (lane_prof_rd_addr),
    .rd_word      (lane_prof_rd_word),
    .pow_valid    (prof_pow_valid),
    .pow_own      (prof_pow_own),
    .pow_nbr      (prof_pow_nbr),
    .tap_valid    (tap_valid_q),
    .tap_own      (tap_own_q),
    .tap_nbr      (tap_nbr_q),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (prof_bist_rdata)
  );

  for (genvar a = 0; a < 4; a++) begin : gen_profile_bist
    assign bist_rdata[2*N_LANES+a] = prof_bist_rdata[a];
    assign bist_raw[2*N_LANES+a]   = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Covariance unit
  // ------------------------------------------------------------------------
  che_covariance #(
    .N_LANES (N_LANES)
  ) u_cov (
    .clk           (cov_clk),
    .rst           (rst),
    .cmd_valid     (cov_cmd_valid),
    .cmd_phase     (cov_cmd_phase),
    .cmd_clear     (cov_cmd_clear),
    .cmd_cdm       (cov_cmd_cdm),
    .cmd_r         (cov_cmd_r),
    .cmd_iter      (cov_cmd_iter),
    .cfg_n_prb     (cfg_n_prb_q),
    .cfg_nbr_amp   (cfg_nbr_amp_q),
    .cfg_pair      (cfg_pair_q),
    .cfg_load      (cfg_load_q),
    .cfg_pivot_min (cfg_pivot_min_q),
    .res_floor     (res_floor_q),
    .done          (cov_done),
    .q_valid       (q_valid),
    .q_x           (q_x),
    .q_u           (q_u),
    .lane_rd_valid (cov_rd_valid),
    .lane_rd_m     (cov_rd_m),
    .lane_rd_data  (cov_rd_data),
    .res_valid     (cov_res_valid),
    .res_power     (cov_res_power),
    .clamp_count   (cov_clamp_count),
    .est_valid     (cov_est_valid),
    .est_data      (cov_est_data),
    .est_kind      (cov_est_kind),
    .est_port      (cov_est_port),
    .est_index     (cov_est_index),
    .est_beat      (cov_est_beat),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (cov_bist_rdata)
  );

  assign cov_activity = cov_res_valid || cov_est_valid || cov_rd_valid || cov_done;

  for (genvar c = 0; c < 3; c++) begin : gen_covariance_bist
    assign bist_rdata[2*N_LANES+4+c] = cov_bist_rdata[128*c +: 128];
    assign bist_raw[2*N_LANES+4+c]   = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------------
  che_bist #(
    .N_SRAM (N_SRAM)
  ) u_bist (
    .clk        (bist_clk),
    .rst        (rst),
    .start      (bist_go),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .raw_select (bist_raw),
    .rdata      (bist_rdata),
    .running    (bist_running),
    .done       (bist_finished),
    .fail       (bist_result)
  );

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------
  // Each SRAM keeps its fail bit for every N_LANES: bits 0..5 TA0, TB0,
  // TA1, TB1, TA2, TB2 (absent lanes 0), bits 6..9 D0..D3, bits 10..12 C0..C2.
  logic [12:0] bist_fail_next;

  always_comb begin
    bist_fail_next = '0;
    for (int s = 0; s < 2 * N_LANES; s++) begin
      bist_fail_next[s] = bist_result[s];
    end
    for (int s = 0; s < 7; s++) begin
      bist_fail_next[6+s] = bist_result[2*N_LANES+s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pow_valid <= 1'b0;
      res_valid <= 1'b0;
      est_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      pow_valid <= prof_pow_valid;
      res_valid <= cov_res_valid;
      est_valid <= cov_est_valid;
      bist_done <= bist_finished;
      bist_fail <= bist_fail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (prof_pow_valid) begin
      pow_own <= prof_pow_own;
      pow_nbr <= prof_pow_nbr;
    end
    if (cov_res_valid) begin
      res_power <= cov_res_power;
    end
    if (cov_est_valid) begin
      est_data  <= cov_est_data;
      est_kind  <= cov_est_kind;
      est_port  <= cov_est_port;
      est_index <= cov_est_index;
      est_beat  <= cov_est_beat;
    end
  end

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
