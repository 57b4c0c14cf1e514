// ---------------------------------------------------------------------------
// che_covariance.sv
// Covariance unit: residual, inverse Cholesky, memories, output
// ---------------------------------------------------------------------------
module che_covariance #(
  parameter int N_LANES = 2
) (
  input  logic          clk,
  input  logic          rst,
  // Commands
  input  logic          cmd_valid,
  input  logic [3:0]    cmd_phase,
  input  logic          cmd_clear,
  input  logic          cmd_cdm,
  input  logic [2:0]    cmd_r,
  input  logic          cmd_iter,
  input  logic [8:0]    cfg_n_prb,
  input  logic [15:0]   cfg_nbr_amp,
  input  logic [15:0]   cfg_load,
  input  logic          cfg_pair,
  input  logic [15:0]   cfg_pivot_min,
  input  logic [31:0]   res_floor,
  output logic          done,
  // RE beats of PH_Q
  input  logic          q_valid,
  input  logic [127:0]  q_x,
  input  logic [3:0]    q_u,
  // Lane read
  output logic          lane_rd_valid,
  output logic [7:0]    lane_rd_m,
  input  logic [255:0]  lane_rd_data,
  // Residual floor and clamp count
  output logic          res_valid,
  output logic [31:0]   res_power,
  output logic [15:0]   clamp_count,
  // Output beats
  output logic          est_valid,
  output logic [63:0]   est_data,
  output logic          est_kind,
  output logic [1:0]    est_port,
  output logic [10:0]   est_index,
  output logic [1:0]    est_beat,
  // Memory BIST
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata,
  output logic [383:0]  bist_rdata
);

  import che_pkg::*;

  // PH_Q beats come at most one every Q_BEAT_CYCLES cycles
  localparam int Q_BEAT_CYCLES = che_pkg::Q_BEAT_CYCLES;

  // Shared multipliers
  localparam int N_MULTIPLIERS = 8;

  // Operand to product, the register stages of che_multiplier
  localparam int MUL_LATENCY = 4;

  // Command state
  typedef enum logic [1:0] {
    C_IDLE,
    C_CLEAR,
    C_RUN
  } control_e;

  control_e    control;
  logic [3:0]  phase;
  logic [2:0]  job_r;
  logic        job_cdm;
  logic [7:0]  clear_addr;
  logic [9:0]  used_words;
  logic [10:0] n_re;
  logic        unit_start;
  logic        start_residual;
  logic        floor_clear;
  logic        start_cholesky;
  logic        start_estimates;
  logic        start_factors;
  logic        residual_done;
  logic        cholesky_done;
  logic        emit_done;
  logic [31:0] residual_power;

  // Sizes
  assign used_words = {cfg_n_prb, 1'b0};

  // REs per CDM group, registered: the configuration is static during a job
  always_ff @(posedge clk) begin
    n_re <= {cfg_n_prb, 2'b00} + {1'b0, cfg_n_prb, 1'b0};
  end

  // Command sequence: clear first when asked, then the phase
  always_ff @(posedge clk) begin
    if (rst) begin
      control    <= C_IDLE;
      phase      <= PH_IDLE;
      job_r      <= 3'd0;
      job_cdm    <= 1'b0;
      clear_addr <= 8'd0;
      unit_start <= 1'b0;
    end else begin
      unit_start <= 1'b0;
      case (control)
        C_IDLE: begin
          if (cmd_valid) begin
            phase      <= cmd_phase;
            job_r      <= cmd_r;
            job_cdm    <= cmd_cdm;
            clear_addr <= 8'd0;
            if (cmd_clear) begin
              control <= C_CLEAR;
            end else begin
              control    <= C_RUN;
              unit_start <= 1'b1;
            end
          end
        end
        C_CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'd255) begin
            control    <= C_RUN;
            unit_start <= 1'b1;
          end
        end
        C_RUN: begin
          if (done) begin
            control <= C_IDLE;
          end
        end
        default: begin
          control <= C_IDLE;
        end
      endcase
    end
  end

  assign start_residual  = unit_start && phase == PH_Q;

  // Floor fraction cleared with C, at the first R job of an iteration
  always_ff @(posedge clk) begin
    if (rst) begin
      floor_clear <= 1'b0;
    end else begin
      floor_clear <= control == C_IDLE && cmd_valid && cmd_clear;
    end
  end
  assign start_cholesky  = unit_start && phase == PH_C;
  assign start_estimates = unit_start && phase == PH_E;
  assign start_factors   = unit_start && phase == PH_W;

  // Done: the unit's pulse, or at once for a phase with no unit here
  logic other_phase;
  assign other_phase = phase != PH_Q && phase != PH_C && phase != PH_E && phase != PH_W;

  always_ff @(posedge clk) begin
    if (rst) begin
      done      <= 1'b0;
      res_valid <= 1'b0;
      res_power <= 32'd0;
    end else begin
      done      <= residual_done || cholesky_done || emit_done || (unit_start && other_phase);
      res_valid <= residual_done;
      if (residual_done) begin
        res_power <= residual_power;
      end
    end
  end

  // Shared multipliers
  logic [N_MULTIPLIERS-1:0][17:0] residual_a;
  logic [N_MULTIPLIERS-1:0][17:0] residual_b;
  logic [N_MULTIPLIERS-1:0][17:0] cholesky_a;
  logic [N_MULTIPLIERS-1:0][17:0] cholesky_b;
  logic [N_MULTIPLIERS-1:0][17:0] emit_a;
  logic [N_MULTIPLIERS-1:0][17:0] emit_b;
  logic [N_MULTIPLIERS-1:0][17:0] bank_a;
  logic [N_MULTIPLIERS-1:0][17:0] bank_b;
  logic [N_MULTIPLIERS-1:0][35:0] bank_p;

  // Idle units drive zero operands, so the operands combine by OR
  assign bank_a = residual_a | cholesky_a | emit_a;
  assign bank_b = residual_b | cholesky_b | emit_b;

  for (genvar i = 0; i < N_MULTIPLIERS; i++) begin : g_bank
    che_multiplier u_multiplier (
      .clk (clk),
      .a   (bank_a[i]),
      .b   (bank_b[i]),
      .p   (bank_p[i])
    );
  end

  // Memory requests of the units, word addressed
  logic         residual_ce;
  logic         residual_we;
  logic [9:0]   residual_word;
  logic [127:0] residual_wdata;
  logic         cholesky_ce;
  logic         cholesky_we;
  logic [9:0]   cholesky_word;
  logic [127:0] cholesky_wdata;
  logic         emit_ce;
  logic [9:0]   emit_word;
  logic [127:0] read_data;

  // Lane reads
  logic         residual_lane_valid;
  logic [7:0]   residual_lane_m;
  logic         emit_lane_valid;
  logic [7:0]   emit_lane_m;
  assign lane_rd_valid = residual_lane_valid || emit_lane_valid;
  assign lane_rd_m     = (phase == PH_Q) ? residual_lane_m : emit_lane_m;

  che_residual #(
    .BEAT_CYCLES (Q_BEAT_CYCLES),
    .MUL_LATENCY (MUL_LATENCY)
  ) u_residual (
    .clk           (clk),
    .rst           (rst),
    .start         (start_residual),
    .floor_clear   (floor_clear),
    .start_r       (job_r),
    .n_re          (n_re),
    .nbr_amp       (cfg_nbr_amp),
    .done          (residual_done),
    .res_power     (residual_power),
    .q_valid       (q_valid),
    .q_x           (q_x),
    .q_u           (q_u),
    .lane_rd_valid (residual_lane_valid),
    .lane_rd_m     (residual_lane_m),
    .lane_rd_data  (lane_rd_data),
    .mul_a         (residual_a),
    .mul_b         (residual_b),
    .mul_p         (bank_p),
    .mem_ce        (residual_ce),
    .mem_we        (residual_we),
    .mem_word      (residual_word),
    .mem_wdata     (residual_wdata),
    .mem_rdata     (read_data)
  );

  che_cholesky #(
    .MUL_LATENCY (MUL_LATENCY)
  ) u_cholesky (
    .clk         (clk),
    .rst         (rst),
    .start       (start_cholesky),
    .n_prb       (cfg_n_prb),
    .load        (cfg_load),
    .symbol_pair (cfg_pair),
    .pivot_min   (cfg_pivot_min),
    .res_floor   (res_floor),
    .done        (cholesky_done),
    .clamp_count (clamp_count),
    .mul_a       (cholesky_a),
    .mul_b       (cholesky_b),
    .mul_p       (bank_p),
    .mem_ce      (cholesky_ce),
    .mem_we      (cholesky_we),
    .mem_word    (cholesky_word),
    .mem_wdata   (cholesky_wdata),
    .mem_rdata   (read_data)
  );

  che_emit #(
    .MUL_LATENCY (MUL_LATENCY)
  ) u_emit (
    .clk           (clk),
    .rst           (rst),
    .start         (start_estimates),
    .start_factors (start_factors),
    .start_r       (job_r),
    .cdm           (job_cdm),
    .n_re          (n_re),
    .n_prb         (cfg_n_prb),
    .done          (emit_done),
    .lane_rd_valid (emit_lane_valid),
    .lane_rd_m     (emit_lane_m),
    .lane_rd_data  (lane_rd_data),
    .mul_a         (emit_a),
    .mul_b         (emit_b),
    .mul_p         (bank_p),
    .mem_ce        (emit_ce),
    .mem_word      (emit_word),
    .mem_rdata     (read_data),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_kind      (est_kind),
    .est_port      (est_port),
    .est_index     (est_index),
    .est_beat      (est_beat)
  );

  // Memory port selection
  logic         unit_ce;
  logic         unit_we;
  logic [9:0]   unit_word;
  logic [127:0] unit_wdata;
  always_comb begin
    unit_ce    = 1'b0;
    unit_we    = 1'b0;
    unit_word  = 10'd0;
    unit_wdata = '0;
    case (phase)
      PH_Q: begin
        unit_ce    = residual_ce;
        unit_we    = residual_we;
        unit_word  = residual_word;
        unit_wdata = residual_wdata;
      end
      PH_C: begin
        unit_ce    = cholesky_ce;
        unit_we    = cholesky_we;
        unit_word  = cholesky_word;
        unit_wdata = cholesky_wdata;
      end
      PH_E, PH_W: begin
        unit_ce    = emit_ce;
        unit_word  = emit_word;
      end
      default: begin
      end
    endcase
  end

  // Clear writes the three memories in parallel, only the used words
  logic [2:0]         ram_ce;
  logic [2:0]         ram_we;
  logic [7:0]         ram_addr;
  logic [127:0]       ram_wdata;
  logic [2:0][127:0]  ram_rdata;
  logic               clearing;
  assign clearing = control == C_CLEAR;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (clearing) begin
        ram_ce[i] = {2'(i), clear_addr} < used_words;
        ram_we[i] = 1'b1;
      end else begin
        ram_ce[i] = unit_ce && unit_word[9:8] == 2'(i);
        ram_we[i] = unit_we && unit_word[9:8] == 2'(i);
      end
    end
    ram_addr  = clearing ? clear_addr : unit_word[7:0];
    ram_wdata = clearing ? '0 : unit_wdata;
  end

  // Read data of the memory read in the previous cycle
  logic [1:0] read_select;
  always_ff @(posedge clk) begin
    if (unit_ce && !unit_we) begin
      read_select <= unit_word[9:8];
    end
  end

  always_comb begin
    case (read_select)
      2'd1:    read_data = ram_rdata[1];
      2'd2:    read_data = ram_rdata[2];
      default: read_data = ram_rdata[0];
    endcase
  end

  che_sram u_sram_c0 (
    .clk        (clk),
    .ce         (ram_ce[0]),
    .we         (ram_we[0]),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (ram_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  che_sram u_sram_c1 (
    .clk        (clk),
    .ce         (ram_ce[1]),
    .we         (ram_we[1]),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (ram_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  che_sram u_sram_c2 (
    .clk        (clk),
    .ce         (ram_ce[2]),
    .we         (ram_we[2]),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (ram_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = {ram_rdata[2], ram_rdata[1], ram_rdata[0]};

endmodule
