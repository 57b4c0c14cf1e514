// ---------------------------------------------------------------------------
// che_spine_stage.sv
// Spine registers beside one partition
// ---------------------------------------------------------------------------
module che_spine_stage (
  input  logic           clk,
  input  logic           rst,

  // From the spine's centre
  input  logic           job_valid_in,
  input  logic [3:0]     job_phase_in,
  input  logic           job_iter_in,
  input  logic           job_unit_in,
  input  logic           job_cdm_in,
  input  logic           job_ref_in,
  input  logic [2:0]     job_first_in,
  input  logic           bist_start_in,
  input  logic [31:0]    res_floor_in,
  input  logic [8:0]     cfg_n_prb_in,
  input  logic [10:0]    cfg_win_own_in,
  input  logic [10:0]    cfg_win_nbr_in,
  input  logic [15:0]    cfg_nbr_amp_in,
  input  logic [15:0]    cfg_load_in,
  input  logic [15:0]    cfg_pivot_min_in,
  input  logic           cfg_pair_in,
  input  logic           beat_valid_in,
  input  logic [7:0]     beat_gold_in,
  input  logic           beat_sym_in,
  input  logic           tap_valid_in,
  input  logic           tap_own_in,
  input  logic           tap_nbr_in,

  // From the RE pins above the partition
  input  logic [127:0]   re_pin_data,

  // To the partition
  output logic           job_valid,
  output logic [3:0]     job_phase,
  output logic           job_iter,
  output logic           job_unit,
  output logic           job_cdm,
  output logic           job_ref,
  output logic [2:0]     job_first,
  output logic           bist_start,
  output logic [31:0]    res_floor,
  output logic [8:0]     cfg_n_prb,
  output logic [10:0]    cfg_win_own,
  output logic [10:0]    cfg_win_nbr,
  output logic [15:0]    cfg_nbr_amp,
  output logic [15:0]    cfg_load,
  output logic [15:0]    cfg_pivot_min,
  output logic           cfg_pair,
  output logic           re_valid,
  output logic [127:0]   re_data,
  output logic [3:0]     re_ref,
  output logic           re_sym,
  output logic           tap_valid,
  output logic           tap_own,
  output logic           tap_nbr,

  // From the partition
  input  logic           part_job_done,
  input  logic           part_pow_valid,
  input  logic [23:0]    part_pow_own,
  input  logic [23:0]    part_pow_nbr,
  input  logic           part_res_valid,
  input  logic [31:0]    part_res_power,
  input  logic           part_est_valid,
  input  logic [63:0]    part_est_data,
  input  logic           part_est_kind,
  input  logic [1:0]     part_est_port,
  input  logic [10:0]    part_est_index,
  input  logic [1:0]     part_est_beat,
  input  logic           part_bist_done,
  input  logic [12:0]    part_bist_fail,

  // To the spine's centre
  output logic           job_done,
  output logic           link_valid,
  output logic [23:0]    link_own,
  output logic [23:0]    link_nbr,
  output logic           res_valid,
  output logic [31:0]    res_power,
  output logic           bist_done,
  output logic           bist_fail_any,
  output logic           est_valid,
  output logic           est_kind,
  output logic [1:0]     est_port,
  output logic [10:0]    est_index,
  output logic [1:0]     est_beat,
  output logic           clamp,

  // To the estimate pins below the south row
  output logic [63:0]    pin_est_data
);

  logic           spine_rst;
  logic           spine_job_valid;
  logic [3:0]     spine_job_phase;
  logic           spine_job_iter;
  logic           spine_job_unit;
  logic           spine_job_cdm;
  logic           spine_job_ref;
  logic [2:0]     spine_job_first;
  logic           spine_bist_start;
  logic [31:0]    spine_res_floor;
  logic [8:0]     spine_cfg_n_prb;
  logic [10:0]    spine_cfg_win_own;
  logic [10:0]    spine_cfg_win_nbr;
  logic [15:0]    spine_cfg_nbr_amp;
  logic [15:0]    spine_cfg_load;
  logic [15:0]    spine_cfg_pivot_min;
  logic           spine_cfg_pair;
  logic           spine_beat_valid;
  logic [7:0]     spine_beat_gold;
  logic           spine_beat_sym;
  logic [127:0]   spine_re_word;
  logic [127:0]   spine_re_word_delay;
  logic [127:0]   spine_re_data;
  logic           spine_tap_valid;
  logic           spine_tap_own;
  logic           spine_tap_nbr;
  logic           spine_done;
  logic           spine_pow_valid;
  logic [23:0]    spine_pow_own;
  logic [23:0]    spine_pow_nbr;
  logic           spine_res_valid;
  logic [31:0]    spine_res_power;
  logic           spine_bist_done;
  logic           spine_bist_fail;
  logic           spine_est_valid;
  logic [63:0]    spine_est_data;
  logic           spine_est_kind;
  logic [1:0]     spine_est_port;
  logic [10:0]    spine_est_index;
  logic [1:0]     spine_est_beat;
  logic           spine_clamp;
  logic           spine_est_pin_valid;
  logic           spine_est_data_valid;
  logic [63:0]    spine_est_data_delay;
  logic [63:0]    spine_out_data;

  // Reset copy beside the partition
  // The top's reset reaches the eight stages through one register each, so
  // its tree spans the spine once; the stage leaves reset a cycle later.
  always_ff @(posedge clk) begin
    spine_rst <= rst;
  end

  // Job command, one cycle
  // The RE beats take the same one cycle, so a job still leads its beats
  // by the sequencer's lead time.
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_job_valid  <= 1'b0;
      spine_bist_start <= 1'b0;
    end else begin
      spine_job_valid  <= job_valid_in;
      spine_bist_start <= bist_start_in;
    end
  end

  always_ff @(posedge clk) begin
    spine_job_phase <= job_phase_in;
    spine_job_iter  <= job_iter_in;
    spine_job_unit  <= job_unit_in;
    spine_job_cdm   <= job_cdm_in;
    spine_job_ref   <= job_ref_in;
    spine_job_first <= job_first_in;
    spine_res_floor <= res_floor_in;
  end

  // Configuration, static during a job
  always_ff @(posedge clk) begin
    spine_cfg_n_prb     <= cfg_n_prb_in;
    spine_cfg_win_own   <= cfg_win_own_in;
    spine_cfg_win_nbr   <= cfg_win_nbr_in;
    spine_cfg_nbr_amp   <= cfg_nbr_amp_in;
    spine_cfg_load      <= cfg_load_in;
    spine_cfg_pivot_min <= cfg_pivot_min_in;
    spine_cfg_pair      <= cfg_pair_in;
  end

  // RE beat control and reference bits of both symbols
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_beat_valid <= 1'b0;
    end else begin
      spine_beat_valid <= beat_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    spine_beat_gold <= beat_gold_in;
    spine_beat_sym  <= beat_sym_in;
  end

  // RE data, three stages to match the beat control
  // The beat valid and tag are captured at their pins and decoded a cycle
  // later, so the data takes the pin register and two more. The names keep
  // all three in the placement region beside the RE pin band.
  // No load enable: the beat valid arrives late and would fan out to 128 enables.
  always_ff @(posedge clk) begin
    spine_re_word       <= re_pin_data;
    spine_re_word_delay <= spine_re_word;
    spine_re_data       <= spine_re_word_delay;
  end

  // Tap return, the last cycle of the round trip
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_tap_valid <= 1'b0;
      spine_tap_own   <= 1'b0;
      spine_tap_nbr   <= 1'b0;
    end else begin
      spine_tap_valid <= tap_valid_in;
      spine_tap_own   <= tap_own_in;
      spine_tap_nbr   <= tap_nbr_in;
    end
  end

  // Combiner link, the first cycle of the round trip
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_pow_valid <= 1'b0;
    end else begin
      spine_pow_valid <= part_pow_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_pow_valid) begin
      spine_pow_own <= part_pow_own;
      spine_pow_nbr <= part_pow_nbr;
    end
  end

  // Job, residual and BIST status
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_done      <= 1'b0;
      spine_res_valid <= 1'b0;
      spine_bist_done <= 1'b0;
      spine_bist_fail <= 1'b0;
    end else begin
      spine_done      <= part_job_done;
      spine_res_valid <= part_res_valid;
      spine_bist_done <= part_bist_done;
      spine_bist_fail <= |part_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (part_res_valid) begin
      spine_res_power <= part_res_power;
    end
  end

  // Estimates, first stage
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_est_valid <= 1'b0;
      spine_clamp     <= 1'b0;
    end else begin
      spine_est_valid <= part_est_valid;
      spine_clamp     <= part_est_valid && part_est_kind && (part_est_beat == 2'd1) && part_est_data[61];
    end
  end

  always_ff @(posedge clk) begin
    if (part_est_valid) begin
      spine_est_data  <= part_est_data;
      spine_est_kind  <= part_est_kind;
      spine_est_port  <= part_est_port;
      spine_est_index <= part_est_index;
      spine_est_beat  <= part_est_beat;
    end
  end

  // Estimate output registers, at the south side of the spine
  // A plain delay, then the output register, which drives the pin and
  // nothing else and matches the pin registers of the estimate valids and
  // tags. The load enable stays on the output register: its feedback keeps
  // the output inverter in the placement group beside it.
  // The load enable has its own copy of the estimate valid. The first-stage
  // valid runs to the spine's centre, and a shared net put this short path
  // on the end of that long one.
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_est_pin_valid  <= 1'b0;
      spine_est_data_valid <= 1'b0;
    end else begin
      spine_est_pin_valid  <= part_est_valid;
      spine_est_data_valid <= spine_est_pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_est_data_delay <= spine_est_data;
  end

  always_ff @(posedge clk) begin
    if (spine_est_data_valid) begin
      spine_out_data <= spine_est_data_delay;
    end
  end

  // Outputs
  assign job_valid     = spine_job_valid;
  assign job_phase     = spine_job_phase;
  assign job_iter      = spine_job_iter;
  assign job_unit      = spine_job_unit;
  assign job_cdm       = spine_job_cdm;
  assign job_ref       = spine_job_ref;
  assign job_first     = spine_job_first;
  assign bist_start    = spine_bist_start;
  assign res_floor     = spine_res_floor;
  assign cfg_n_prb     = spine_cfg_n_prb;
  assign cfg_win_own   = spine_cfg_win_own;
  assign cfg_win_nbr   = spine_cfg_win_nbr;
  assign cfg_nbr_amp   = spine_cfg_nbr_amp;
  assign cfg_load      = spine_cfg_load;
  assign cfg_pivot_min = spine_cfg_pivot_min;
  assign cfg_pair      = spine_cfg_pair;
  assign re_valid      = spine_beat_valid;
  assign re_data       = spine_re_data;
  assign re_ref        = spine_beat_sym ? spine_beat_gold[7:4] : spine_beat_gold[3:0];
  assign re_sym        = spine_beat_sym;
  assign tap_valid     = spine_tap_valid;
  assign tap_own       = spine_tap_own;
  assign tap_nbr       = spine_tap_nbr;
  assign job_done      = spine_done;
  assign link_valid    = spine_pow_valid;
  assign link_own      = spine_pow_own;
  assign link_nbr      = spine_pow_nbr;
  assign res_valid     = spine_res_valid;
  assign res_power     = spine_res_power;
  assign bist_done     = spine_bist_done;
  assign bist_fail_any = spine_bist_fail;
  assign est_valid     = spine_est_valid;
  assign est_kind      = spine_est_kind;
  assign est_port      = spine_est_port;
  assign est_index     = spine_est_index;
  assign est_beat      = spine_est_beat;
  assign clamp         = spine_clamp;
  assign pin_est_data  = spine_out_data;

endmodule
