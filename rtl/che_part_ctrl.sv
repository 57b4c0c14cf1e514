// ---------------------------------------------------------------------------
// che_part_ctrl.sv
// Partition job decode, routing, done collection and gate enables
// ---------------------------------------------------------------------------
module che_part_ctrl
  import che_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  // Registered job command
  input  logic                          job_valid,
  input  logic [3:0]                    job_phase,
  input  logic                          job_iter,
  input  logic                          job_unit,
  input  logic                          job_cdm,
  input  logic                          job_ref,
  input  logic [2:0]                    job_first,
  input  logic                          cfg_pair,
  input  logic [8:0]                    cfg_n_prb,
  output logic                          job_done,
  input  logic                          bist_request,

  // Job settings held for the units
  output logic [3:0]                    hold_phase,
  output logic                          hold_iter,
  output logic                          hold_unit,
  output logic                          hold_cdm,
  output logic                          hold_ref,
  output logic [2:0]                    hold_first,
  output logic                          desc_sel_ref,

  // Descrambled samples
  input  logic                          x_valid,
  input  logic [127:0]                  x_data,
  input  logic [3:0]                    x_rot,

  // Lane commands and status
  output logic [N_LANES-1:0]            lane_cmd_valid,
  output logic [3:0]                    lane_cmd_phase,
  output logic                          lane_cmd_ref,
  output logic                          lane_cmd_iter,
  output logic [N_LANES-1:0][2:0]       lane_cmd_r,
  output logic [N_LANES-1:0][1:0]       lane_cmd_ant,
  output logic [10:0]                   lane_n_re,
  input  logic [N_LANES-1:0]            lane_busy,
  input  logic [N_LANES-1:0]            lane_done,
  input  logic [N_LANES-1:0]            lane_activity,

  // Lane sample load
  output logic [N_LANES-1:0]            lane_ld_valid,
  output logic [N_LANES-1:0][31:0]      lane_ld_sample,
  output logic [3:0]                    lane_ld_rot,

  // Lane result reads for the covariance unit
  output logic [N_LANES-1:0]            lane_rd_valid,
  input  logic [N_LANES-1:0][255:0]     lane_rd_data,
  input  logic                          cov_rd_valid,
  output logic [255:0]                  cov_rd_data,

  // Covariance unit
  output logic                          cov_cmd_valid,
  output logic [3:0]                    cov_cmd_phase,
  output logic                          cov_cmd_clear,
  output logic                          cov_cmd_cdm,
  output logic [2:0]                    cov_cmd_r,
  output logic                          cov_cmd_iter,
  input  logic                          cov_done,
  input  logic                          cov_activity,
  output logic                          q_valid,
  output logic [127:0]                  q_x,
  output logic [3:0]                    q_u,

  // Profile logic
  output logic                          prof_start,
  output logic                          prof_pass,
  input  logic                          prof_done,
  input  logic                          prof_write_busy,
  input  logic                          prof_activity,

  // Memory BIST
  output logic                          bist_go,
  input  logic                          bist_running,
  input  logic                          bist_done,

  // Clock gate enables
  output logic [N_LANES-1:0]            enable_lane,
  output logic                          enable_prof,
  output logic                          enable_cov,
  output logic                          enable_bist
);

  // ------------------------------------------------------------------------
  // Decode of the incoming job
  // ------------------------------------------------------------------------
  logic                 new_lane_job;
  logic                 new_prof_job;
  logic                 new_cov_job;
  logic                 new_cov_read;
  logic                 new_clear;
  logic                 new_bist;
  logic [N_LANES-1:0]   new_lanes;
  logic [N_LANES-1:0]   new_read_lane;
  logic [2:0]           read_lane_index;
  logic                 pair_second;

  assign pair_second = cfg_pair && job_unit;

  // C is cleared at the first R job of an iteration (cdm 0, r 0), except in
  // the second unit of a pair, whose C words hold the first unit's factors.
  assign new_clear = (job_phase == PH_R) && !job_cdm && (job_first == 3'd0) && !pair_second;

  always_comb begin
    new_lane_job = (job_phase == PH_P) || (job_phase == PH_F) || (job_phase == PH_R) || (job_phase == PH_O);
    new_prof_job = new_lane_job || (job_phase == PH_S);
    new_cov_job  = (job_phase == PH_Q) || (job_phase == PH_E) || (job_phase == PH_W)
                 || ((job_phase == PH_C) && !pair_second) || new_clear;
    new_cov_read = (job_phase == PH_Q) || (job_phase == PH_E);
    new_bist     = (job_phase == PH_BIST);
  end

  // Frequency phase r lives in lane r mod N_LANES
  always_comb begin
    read_lane_index = job_first;
    for (int i = 0; i < 8; i++) begin
      if (read_lane_index >= 3'(N_LANES)) begin
        read_lane_index = read_lane_index - 3'(N_LANES);
      end
    end
  end

  // Lanes of the job
  for (genvar l = 0; l < N_LANES; l++) begin : gen_decode
    logic [3:0] target;

    assign target = {1'b0, job_first} + 4'(l);

    always_comb begin
      new_lanes[l] = 1'b0;
      if ((job_phase == PH_P) || (job_phase == PH_F)) begin
        new_lanes[l] = (target < 4'd4);
      end else if ((job_phase == PH_R) || (job_phase == PH_O)) begin
        new_lanes[l] = (target < 4'd8);
      end
    end

    assign new_read_lane[l] = new_cov_read && (read_lane_index == 3'(l));
  end

  // ------------------------------------------------------------------------
  // Held job and commands
  // ------------------------------------------------------------------------
  logic                 running;
  logic [N_LANES-1:0]   wait_lane;
  logic                 wait_cov;
  logic                 wait_prof;
  logic                 wait_bist;
  logic                 bist_seen;
  logic [N_LANES-1:0]   read_lane;
  logic [N_LANES-1:0]   job_lanes;
  logic                 finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_phase <= PH_IDLE;
      hold_iter  <= 1'b0;
      hold_unit  <= 1'b0;
      hold_cdm   <= 1'b0;
      hold_ref   <= 1'b0;
      hold_first <= '0;
      read_lane  <= '0;
      job_lanes  <= '0;
    end else if (job_valid) begin
      hold_phase <= job_phase;
      hold_iter  <= job_iter;
      hold_unit  <= job_unit;
      hold_cdm   <= job_cdm;
      hold_ref   <= job_ref;
      hold_first <= job_first;
      read_lane  <= new_read_lane;
      job_lanes  <= new_lanes;
    end
  end

  // Lane commands
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_cmd_valid <= '0;
    end else begin
      lane_cmd_valid <= job_valid ? new_lanes : '0;
    end
  end

  for (genvar l = 0; l < N_LANES; l++) begin : gen_command
    always_ff @(posedge clk) begin
      if (job_valid) begin
        lane_cmd_r[l]   <= job_first + 3'(l);
        lane_cmd_ant[l] <= 2'(job_first + 3'(l));
      end
    end
  end

  // A P job names the reference being formed next; its lanes transform the other one.
  always_ff @(posedge clk) begin
    if (job_valid) begin
      lane_cmd_phase <= job_phase;
      lane_cmd_ref   <= (job_phase == PH_P) ? !job_ref : job_ref;
      lane_cmd_iter  <= job_iter;
    end
  end

  // Transform length in use
  always_ff @(posedge clk) begin
    lane_n_re <= (11'(cfg_n_prb) << 2) + (11'(cfg_n_prb) << 1);
  end

  // Covariance commands
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_cmd_valid <= 1'b0;
    end else begin
      cov_cmd_valid <= job_valid && new_cov_job;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      cov_cmd_phase <= job_phase;
      cov_cmd_clear <= new_clear;
      cov_cmd_cdm   <= job_cdm;
      cov_cmd_r     <= job_first;
      cov_cmd_iter  <= job_iter;
    end
  end

  // Profile stream and BIST commands
  always_ff @(posedge clk) begin
    if (rst) begin
      prof_start <= 1'b0;
      prof_pass  <= 1'b0;
      bist_go    <= 1'b0;
    end else begin
      prof_start <= job_valid && (job_phase == PH_S);
      bist_go    <= bist_request || (job_valid && new_bist);
      if (job_valid) begin
        prof_pass <= job_first[0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Done collection
  // ------------------------------------------------------------------------
  assign finished = running && (wait_lane == '0) && !wait_cov && !wait_prof && !wait_bist
                  && !((hold_phase == PH_F) && prof_write_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      wait_lane <= '0;
      wait_cov  <= 1'b0;
      wait_prof <= 1'b0;
      wait_bist <= 1'b0;
      bist_seen <= 1'b0;
      job_done  <= 1'b0;
    end else if (job_valid) begin
      running   <= 1'b1;
      wait_lane <= new_lanes;
      wait_cov  <= new_cov_job;
      wait_prof <= (job_phase == PH_S);
      wait_bist <= new_bist;
      bist_seen <= 1'b0;
      job_done  <= 1'b0;
    end else begin
      wait_lane <= wait_lane & ~lane_done;
      if (cov_done) begin
        wait_cov <= 1'b0;
      end
      if (prof_done) begin
        wait_prof <= 1'b0;
      end
      if (bist_running) begin
        bist_seen <= 1'b1;
      end
      if (bist_seen && bist_done) begin
        wait_bist <= 1'b0;
      end
      job_done <= finished;
      if (finished) begin
        running <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sample routing
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ld_valid <= '0;
      q_valid       <= 1'b0;
    end else begin
      lane_ld_valid <= (x_valid && (hold_phase == PH_F)) ? job_lanes : '0;
      q_valid       <= x_valid && (hold_phase == PH_Q);
    end
  end

  for (genvar l = 0; l < N_LANES; l++) begin : gen_load
    logic [1:0] antenna;

    assign antenna = 2'(hold_first + 3'(l));

    always_ff @(posedge clk) begin
      if (x_valid) begin
        lane_ld_sample[l] <= x_data[32*antenna +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      lane_ld_rot <= x_rot;
      q_x         <= x_data;
      q_u         <= x_rot;
    end
  end

  assign desc_sel_ref = (hold_phase == PH_F) && hold_ref;

  // Result reads go to the lane holding phase r, with the lane's fixed latency
  always_comb begin
    cov_rd_data = '0;
    for (int l = 0; l < N_LANES; l++) begin
      lane_rd_valid[l] = cov_rd_valid && read_lane[l];
      if (read_lane[l]) begin
        cov_rd_data = lane_rd_data[l];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Clock gate enables
  // ------------------------------------------------------------------------
  // Each gate opens the cycle after its unit is needed, one cycle before the
  // command reaches the unit, and closes only after one further drain cycle
  // in which the unit showed no activity.
  logic                 bist_need;
  logic [N_LANES-1:0]   need_lane;
  logic [N_LANES-1:0]   need_lane_q;
  logic                 need_prof;
  logic                 need_prof_q;
  logic                 need_cov;
  logic                 need_cov_q;
  logic                 need_bist;
  logic                 need_bist_q;
  logic                 prof_phase;

  assign bist_need  = bist_request || bist_go || bist_running || (job_valid && new_bist) || wait_bist;
  assign prof_phase = (hold_phase == PH_P) || (hold_phase == PH_F) || (hold_phase == PH_S)
                    || (hold_phase == PH_R) || (hold_phase == PH_O);

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      need_lane[l] = (job_valid && (new_lanes[l] || new_read_lane[l]))
                   || lane_cmd_valid[l] || wait_lane[l] || lane_busy[l] || lane_done[l]
                   || lane_ld_valid[l] || lane_activity[l]
                   || (running && read_lane[l])
                   || bist_need;
    end
    need_prof = (job_valid && new_prof_job) || (running && prof_phase) || prof_start
              || prof_write_busy || prof_activity || bist_need;
    need_cov  = (job_valid && new_cov_job) || cov_cmd_valid || wait_cov || q_valid
              || cov_activity || bist_need;
    need_bist = bist_need;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_lane_q <= '1;
      need_prof_q <= 1'b1;
      need_cov_q  <= 1'b1;
      need_bist_q <= 1'b1;
      enable_lane <= '1;
      enable_prof <= 1'b1;
      enable_cov  <= 1'b1;
      enable_bist <= 1'b1;
    end else begin
      need_lane_q <= need_lane;
      need_prof_q <= need_prof;
      need_cov_q  <= need_cov;
      need_bist_q <= need_bist;
      enable_lane <= need_lane | need_lane_q;
      enable_prof <= need_prof || need_prof_q;
      enable_cov  <= need_cov || need_cov_q;
      enable_bist <= need_bist || need_bist_q;
    end
  end

endmodule
