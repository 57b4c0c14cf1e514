// ---------------------------------------------------------------------------
// nefta_che.sv
// Interference-aware uplink channel estimator, top level
// ---------------------------------------------------------------------------
module nefta_che (
  input  logic           clk,
  input  logic           aclk,
  input  logic           rst_n,

  // RE buffer, north edge
  input  logic           re_valid,
  output logic           re_ready,
  input  logic [1023:0]  re_data,
  input  logic [3:0]     re_tag,
  output logic           re_req_valid,
  input  logic           re_req_ready,
  output logic           re_req_pair,
  output logic [3:0]     re_req_symbol,
  output logic           re_req_cdm,
  output logic [10:0]    re_req_first,
  output logic [3:0]     re_req_stride,
  output logic [10:0]    re_req_count,
  output logic [3:0]     re_req_tag,

  // Estimates, south edge
  output logic [7:0]     est_valid,
  output logic [511:0]   est_data,
  output logic           est_tag_kind,
  output logic [2:0]     est_tag_port,
  output logic [10:0]    est_tag_index,
  output logic [1:0]     est_tag_beat,

  // AXI4-Lite, west edge
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [15:0]    axi_awaddr,
  input  logic [2:0]     axi_awprot,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [15:0]    axi_araddr,
  input  logic [2:0]     axi_arprot,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,
  output logic           axi_irq,

  // Test, west edge
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,
  input  logic           scan_en,
  input  logic           test_mode
);


  import che_pkg::*;

  // Processing lanes per partition, equal to che_part's default
  localparam int N_LANES = che_pkg::N_LANES_DEFAULT;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic rst_n_clk;
  logic rst_n_aclk;
  logic rst_clk;
  logic rst_aclk;
  logic part_rst;

  // Valid and ready pin registers, gated by the synchronised reset
  logic       re_req_valid_q;
  logic       re_ready_q;
  logic [7:0] est_valid_q_pin;

  che_sync u_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_clk)
  );

  che_sync u_sync_aclk (
    .clk        (aclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_aclk)
  );

  assign rst_clk  = !rst_n_clk;
  assign rst_aclk = !rst_n_aclk;

  // Reset register beside the synchroniser
  // The synchroniser's output carries the pin's asynchronous assertion and,
  // in test mode, the pin itself, timed as one cycle from the pin. Only this
  // register, placed by the synchroniser, sees that path; the regional copies
  // take the synchronised reset from it on an ordinary clock cycle.
  logic rst_clk_q;

  always_ff @(posedge clk) begin
    rst_clk_q <= rst_clk;
  end

  // Reset copies for the west end and the centre
  // A copy per region starts each region's tree from a clock edge. The
  // partitions follow one cycle after the centre, as before.
  logic spine_rst_west;
  logic spine_rst_centre;

  always_ff @(posedge clk) begin
    spine_rst_west   <= rst_clk_q;
    spine_rst_centre <= rst_clk_q;
  end

  // Partition reset register
  always_ff @(posedge clk) begin
    part_rst <= spine_rst_centre;
  end

  // Reset copies for the spine
  // Beside the relays of each half, one for the relays and the stages of
  // that half and one for its partitions, in step with the partition reset
  // register that the sequencer sees; and one for the combiner. They leave
  // reset a cycle after the centre, and the stages a cycle later still,
  // well before the partitions are first used.
  logic [1:0] spine_rst_relay;
  logic [1:0] part_rst_half;
  logic       combiner_rst;

  always_ff @(posedge clk) begin
    spine_rst_relay <= {2{spine_rst_centre}};
    part_rst_half   <= {2{spine_rst_centre}};
    combiner_rst    <= spine_rst_centre;
  end

  // ------------------------------------------------------------------
  // Clock gates and their enable registers
  // ------------------------------------------------------------------
  logic       gate_top_next;
  logic [7:0] gate_part_next;
  logic       gate_top_enable;
  logic [7:0] gate_part_enable;
  logic       gclk_top;
  logic [7:0] gclk_part;

  always_ff @(posedge clk) begin
    if (spine_rst_centre) begin
      gate_top_enable  <= 1'b1;
      gate_part_enable <= 8'hFF;
    end else begin
      gate_top_enable  <= gate_top_next;
      gate_part_enable <= gate_part_next;
    end
  end

  che_clock_gate u_gate_top (
    .clk         (clk),
    .enable      (gate_top_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk_top)
  );

  for (genvar p = 0; p < 8; p++) begin : g_gate
    che_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_part_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (gclk_part[p])
    );
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic        cmd_start;
  logic        cmd_abort;
  logic        cmd_bist;
  logic        cmd_irq_clear;
  logic        cmd_write;
  logic        cmd_ack;
  logic        apply;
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
  logic        parts_ready;
  logic        irq_set;
  logic        status_busy;
  logic        status_done;
  logic        status_bist_done;
  logic        status_overrun;
  logic [7:0]  status_phase;
  logic [15:0] clamp_count;
  logic [7:0]  bist_result;
  logic [31:0] cycles;
  logic [31:0] last_floor;
  logic        relay_busy;
  logic        relay_done;
  logic        relay_bist_done;
  logic        relay_overrun;
  logic [7:0]  relay_phase;
  logic [15:0] relay_clamp_count;
  logic [7:0]  relay_bist_result;
  logic [31:0] relay_cycles;
  logic [31:0] relay_floor;
  logic        relay_start;
  logic        relay_abort;
  logic        relay_bist;
  logic        relay_irq;
  logic        relay_ready;
  logic        relay_write;
  logic        relay_ack;

  che_axi_regs u_regs (
    .aclk               (aclk),
    .arst               (rst_aclk),
    .clk                (clk),
    .rst                (spine_rst_west),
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
    .parts_ready        (relay_ready),
    .cmd_start          (cmd_start),
    .cmd_abort          (cmd_abort),
    .cmd_bist           (cmd_bist),
    .cmd_irq_clear      (cmd_irq_clear),
    .cmd_write          (cmd_write),
    .cmd_ack            (relay_ack),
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
    .irq_set            (relay_irq),
    .status_busy        (relay_busy),
    .status_done        (relay_done),
    .status_bist_done   (relay_bist_done),
    .status_overrun     (relay_overrun),
    .status_phase       (relay_phase),
    .status_clamp_count (relay_clamp_count),
    .bist_result        (relay_bist_result),
    .cycles             (relay_cycles),
    .res_floor          (relay_floor)
  );

  // ------------------------------------------------------------------
  // Partition outputs
  // ------------------------------------------------------------------
  logic [7:0]   part_job_done;
  logic [7:0]   part_pow_valid;
  logic [23:0]  part_pow_own [8];
  logic [23:0]  part_pow_nbr [8];
  logic [7:0]   part_res_valid;
  logic [255:0] part_res_power;
  logic [7:0]   part_est_valid;
  logic [63:0]  part_est_data [8];
  logic [7:0]   part_est_kind;
  logic [1:0]   part_est_port [8];
  logic [10:0]  part_est_index [8];
  logic [1:0]   part_est_beat [8];
  logic [7:0]   part_bist_done;
  logic [12:0]  part_bist_fail [8];
  logic [7:0]   part_scan_out [8];

  // Partition status after the spine stage beside each partition
  logic [7:0]   spine_job_done;
  logic [7:0]   spine_res_valid;
  logic [255:0] spine_res_power;
  logic [7:0]   spine_bist_done;
  logic [7:0]   spine_bist_fail_any;
  logic [7:0]   spine_est_valid;
  logic [7:0]   spine_est_kind;
  logic [1:0]   spine_est_port [8];
  logic [10:0]  spine_est_index [8];
  logic [1:0]   spine_est_beat [8];
  logic [7:0]   spine_clamp;

  // Partition status after the relay of each half
  logic [7:0]   done_relay;
  logic [7:0]   res_relay_valid;
  logic [31:0]  res_relay_power [8];
  logic [255:0] res_relay_flat;
  logic [7:0]   bist_relay_done;
  logic [7:0]   bist_relay_fail;

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------
  logic        job_valid;
  logic [3:0]  job_phase;
  logic        job_iter;
  logic        job_unit;
  logic        job_cdm;
  logic        job_ref;
  logic [2:0]  job_first;
  logic        beat_accept;
  logic        beat_sym;
  logic        stage_beat_valid;
  logic        stage_beat_sym;
  logic        gold_prep;
  logic [2:0]  gold_first;
  logic [3:0]  gold_symbol0;
  logic [3:0]  gold_symbol1;
  logic [4:0]  gold_slot;
  logic        gold_load;
  logic        gold_stride8;
  logic        gold_ready;
  logic        s_start;
  logic        s_pass;
  logic        s_iter;
  logic [31:0] res_floor;
  logic        bist_start;
  logic        slot_begin;
  logic        unit;

  che_sequencer #(
    .N_LANES (N_LANES)
  ) u_sequencer (
    .clk              (clk),
    .gclk             (gclk_top),
    .rst              (spine_rst_centre),
    .part_rst         (part_rst),
    .cmd_start        (relay_start),
    .cmd_abort        (relay_abort),
    .cmd_bist         (relay_bist),
    .cmd_write        (relay_write),
    .cmd_ack          (cmd_ack),
    .apply            (apply),
    .cfg_slot_pattern (cfg_slot_pattern),
    .cfg_part_enable  (cfg_part_enable),
    .cfg_units        (cfg_units),
    .cfg_pair         (cfg_pair),
    .cfg_two_iter     (cfg_two_iter),
    .cfg_symbol0      (cfg_symbol0),
    .cfg_symbol1      (cfg_symbol1),
    .cfg_n_prb        (cfg_n_prb),
    .cfg_slot_number  (cfg_slot_number),
    .top_clock_on     (gate_top_enable),
    .gate_top_next    (gate_top_next),
    .gate_part_next   (gate_part_next),
    .job_valid        (job_valid),
    .job_phase        (job_phase),
    .job_iter         (job_iter),
    .job_unit         (job_unit),
    .job_cdm          (job_cdm),
    .job_ref          (job_ref),
    .job_first        (job_first),
    .job_done         (done_relay),
    .re_req_valid     (re_req_valid_q),
    .re_req_ready     (re_req_ready),
    .re_req_pair      (re_req_pair),
    .re_req_symbol    (re_req_symbol),
    .re_req_cdm       (re_req_cdm),
    .re_req_first     (re_req_first),
    .re_req_stride    (re_req_stride),
    .re_req_count     (re_req_count),
    .re_req_tag       (re_req_tag),
    .re_valid         (re_valid),
    .re_tag           (re_tag),
    .re_ready         (re_ready_q),
    .beat_accept      (beat_accept),
    .beat_sym         (beat_sym),
    .stage_beat_valid (stage_beat_valid),
    .stage_beat_sym   (stage_beat_sym),
    .gold_prep        (gold_prep),
    .gold_first       (gold_first),
    .gold_symbol0     (gold_symbol0),
    .gold_symbol1     (gold_symbol1),
    .gold_slot        (gold_slot),
    .gold_load        (gold_load),
    .gold_stride8     (gold_stride8),
    .gold_ready       (gold_ready),
    .s_start          (s_start),
    .s_pass           (s_pass),
    .s_iter           (s_iter),
    .res_valid        (res_relay_valid),
    .res_power        (res_relay_flat),
    .res_floor        (res_floor),
    .last_floor       (last_floor),
    .bist_start       (bist_start),
    .bist_done        (bist_relay_done),
    .bist_fail_any    (bist_relay_fail),
    .bist_result      (bist_result),
    .busy             (status_busy),
    .done             (status_done),
    .bist_finished    (status_bist_done),
    .overrun          (status_overrun),
    .status_phase     (status_phase),
    .cycles           (cycles),
    .irq_set          (irq_set),
    .slot_begin       (slot_begin),
    .unit             (unit),
    .parts_ready      (parts_ready)
  );

  // ------------------------------------------------------------------
  // Relay between the west end and the centre
  // ------------------------------------------------------------------
  // Commands, the interrupt request, the partitions' ready and the status
  // for the AXI reads cross the 400 um between the AXI registers and the
  // sequencer through one register placed part-way. Each arrives one clk
  // cycle later; the status for a read is two clk cycles old. The
  // acknowledge of a CONTROL write travels with the status, so it reaches
  // the AXI registers together with the status that shows the commands.
  always_ff @(posedge clk) begin
    if (spine_rst_west) begin
      relay_start <= 1'b0;
      relay_abort <= 1'b0;
      relay_bist  <= 1'b0;
      relay_write <= 1'b0;
      relay_irq   <= 1'b0;
      relay_ready <= 1'b0;
    end else begin
      relay_start <= cmd_start;
      relay_abort <= cmd_abort;
      relay_bist  <= cmd_bist;
      relay_write <= cmd_write;
      relay_irq   <= irq_set;
      relay_ready <= parts_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_rst_west) begin
      relay_busy        <= 1'b0;
      relay_ack         <= 1'b0;
      relay_done        <= 1'b0;
      relay_bist_done   <= 1'b0;
      relay_overrun     <= 1'b0;
      relay_phase       <= '0;
      relay_clamp_count <= '0;
      relay_bist_result <= '0;
      relay_cycles      <= '0;
      relay_floor       <= '0;
    end else begin
      relay_busy        <= status_busy;
      relay_ack         <= cmd_ack;
      relay_done        <= status_done;
      relay_bist_done   <= status_bist_done;
      relay_overrun     <= status_overrun;
      relay_phase       <= status_phase;
      relay_clamp_count <= clamp_count;
      relay_bist_result <= bist_result;
      relay_cycles      <= cycles;
      relay_floor       <= last_floor;
    end
  end

  // ------------------------------------------------------------------
  // Reference generators, own and neighbour for each symbol of a pair
  // ------------------------------------------------------------------
  logic [3:0] gold_ready_each;
  logic       own0_b0;
  logic       own0_b1;
  logic       nbr0_b0;
  logic       nbr0_b1;
  logic       own1_b0;
  logic       own1_b1;
  logic       nbr1_b0;
  logic       nbr1_b1;
  logic       step_sym0;
  logic       step_sym1;
  logic [7:0] re_gold;
  logic [1:0] own0_copy;
  logic [1:0] nbr0_copy;
  logic [1:0] own1_copy;
  logic [1:0] nbr1_copy;
  logic [7:0] re_gold_east;

  assign step_sym0 = beat_accept && !beat_sym;
  assign step_sym1 = beat_accept && beat_sym;

  che_gold u_gold_own0 (
    .clk        (gclk_top),
    .rst        (spine_rst_centre),
    .prep_start (gold_prep),
    .n_id       (cfg_own_id),
    .n_scid     (cfg_own_scid),
    .slot       (gold_slot),
    .symbol     (gold_symbol0),
    .first      (gold_first),
    .prep_ready (gold_ready_each[0]),
    .load       (gold_load),
    .step       (step_sym0),
    .stride8    (gold_stride8),
    .b0         (own0_b0),
    .b1         (own0_b1),
    .bits_copy  (own0_copy)
  );

  che_gold u_gold_nbr0 (
    .clk        (gclk_top),
    .rst        (spine_rst_centre),
    .prep_start (gold_prep),
    .n_id       (cfg_nbr_id),
    .n_scid     (cfg_nbr_scid),
    .slot       (gold_slot),
    .symbol     (gold_symbol0),
    .first      (gold_first),
    .prep_ready (gold_ready_each[1]),
    .load       (gold_load),
    .step       (step_sym0),
    .stride8    (gold_stride8),
    .b0         (nbr0_b0),
    .b1         (nbr0_b1),
    .bits_copy  (nbr0_copy)
  );

  che_gold u_gold_own1 (
    .clk        (gclk_top),
    .rst        (spine_rst_centre),
    .prep_start (gold_prep),
    .n_id       (cfg_own_id),
    .n_scid     (cfg_own_scid),
    .slot       (gold_slot),
    .symbol     (gold_symbol1),
    .first      (gold_first),
    .prep_ready (gold_ready_each[2]),
    .load       (gold_load),
    .step       (step_sym1),
    .stride8    (gold_stride8),
    .b0         (own1_b0),
    .b1         (own1_b1),
    .bits_copy  (own1_copy)
  );

  che_gold u_gold_nbr1 (
    .clk        (gclk_top),
    .rst        (spine_rst_centre),
    .prep_start (gold_prep),
    .n_id       (cfg_nbr_id),
    .n_scid     (cfg_nbr_scid),
    .slot       (gold_slot),
    .symbol     (gold_symbol1),
    .first      (gold_first),
    .prep_ready (gold_ready_each[3]),
    .load       (gold_load),
    .step       (step_sym1),
    .stride8    (gold_stride8),
    .b0         (nbr1_b0),
    .b1         (nbr1_b1),
    .bits_copy  (nbr1_copy)
  );

  // Both symbols' bits go to the stages, which select by the beat's symbol,
  // so the symbol register feeds no multiplexer before the long wires.
  assign gold_ready = &gold_ready_each;
  assign re_gold    = {nbr1_b1, nbr1_b0, own1_b1, own1_b0, nbr0_b1, nbr0_b0, own0_b1, own0_b0};

  // The east half of the spine takes the generators' second copy of the bits
  assign re_gold_east = {nbr1_copy, own1_copy, nbr0_copy, own0_copy};

  // ------------------------------------------------------------------
  // Spine stages
  // ------------------------------------------------------------------
  // Every crossing between the spine's centre and a partition has a stage
  // beside the partition (u_spine0 to u_spine7) and, for each half of the
  // spine, a register between its two columns, so that no hop runs much
  // over 220 um. Half h = 0 (west) serves partitions 0, 1, 4 and 5, h = 1
  // (east) partitions 2, 3, 6 and 7.
  //
  // Job commands and the residual floor take two cycles to the partition
  // pins, the RE beat control one cycle as before. The partition still gets
  // its first RE beat at least 11 cycles after its job (the job table asks
  // for 8). Job done and the other status take two cycles back, which the
  // sequencer waits for. The configuration takes three cycles from the
  // active registers to the stage: it is static during a slot, and reaches
  // the partitions at least five cycles before the first job of a slot.
  logic [15:0]  spine_cfg_thr_rel;
  logic [15:0]  spine_cfg_noise_mul;
  logic [23:0]  spine_cfg_thr_abs;
  logic [8:0]   spine_cfg_n_prb [2];
  logic [10:0]  spine_cfg_win_own [2];
  logic [10:0]  spine_cfg_win_nbr [2];
  logic [15:0]  spine_cfg_nbr_amp [2];
  logic [15:0]  spine_cfg_load [2];
  logic [15:0]  spine_cfg_pivot_min [2];
  logic [1:0]   spine_cfg_pair;
  logic [7:0]   spine_cfg_enable [2];
  logic [8:0]   cfg_copy_n_prb [2];
  logic [10:0]  cfg_copy_win_own [2];
  logic [10:0]  cfg_copy_win_nbr [2];
  logic [15:0]  cfg_copy_nbr_amp [2];
  logic [15:0]  cfg_copy_load [2];
  logic [15:0]  cfg_copy_pivot_min [2];
  logic [1:0]   cfg_copy_pair;
  logic [7:0]   cfg_copy_enable [2];
  logic [7:0]   combiner_enable;
  logic [1:0]   job_copy_valid;
  logic [3:0]   job_copy_phase [2];
  logic [1:0]   job_copy_iter;
  logic [1:0]   job_copy_unit;
  logic [1:0]   job_copy_cdm;
  logic [1:0]   job_copy_ref;
  logic [2:0]   job_copy_first [2];
  logic [1:0]   bist_copy;
  logic [31:0]  floor_copy [2];
  logic [31:0]  spine_floor [2];
  logic         spine_unit;

  // Partition mask for the combiner's column adders, from the copy of the
  // column's half
  assign combiner_enable = {cfg_copy_enable[1][7:6], cfg_copy_enable[0][5:4],
                            cfg_copy_enable[1][3:2], cfg_copy_enable[0][1:0]};

  // Tap-selector thresholds, at the centre
  always_ff @(posedge gclk_top) begin
    spine_cfg_thr_rel   <= cfg_thr_rel;
    spine_cfg_noise_mul <= cfg_noise_mul;
    spine_cfg_thr_abs   <= cfg_thr_abs;
  end

  // Residual floor and unit for the spine
  // Copies beside the sequencer, whose own registers keep short loads.
  // The floor reaches the partitions long before the inverse Cholesky
  // phase uses it, and the unit changes only after the last estimate beat
  // of a unit has been tagged.
  always_ff @(posedge gclk_top) begin
    spine_floor[0] <= res_floor;
    spine_floor[1] <= res_floor;
    spine_unit     <= unit;
  end

  // Configuration for each half
  // A copy at the centre for each half, beside the active registers, then
  // one between the columns of the half. The active registers keep only
  // short loads, and each long wire runs one way.
  always_ff @(posedge gclk_top) begin
    for (int h = 0; h < 2; h++) begin
      spine_cfg_n_prb[h]     <= cfg_n_prb;
      spine_cfg_win_own[h]   <= cfg_win_own;
      spine_cfg_win_nbr[h]   <= cfg_win_nbr;
      spine_cfg_nbr_amp[h]   <= cfg_nbr_amp;
      spine_cfg_load[h]      <= cfg_load;
      spine_cfg_pivot_min[h] <= cfg_pivot_min;
      spine_cfg_pair[h]      <= cfg_pair;
      spine_cfg_enable[h]    <= cfg_part_enable;
    end
  end

  // Copies for each half
  always_ff @(posedge gclk_top) begin
    for (int h = 0; h < 2; h++) begin
      cfg_copy_n_prb[h]     <= spine_cfg_n_prb[h];
      cfg_copy_win_own[h]   <= spine_cfg_win_own[h];
      cfg_copy_win_nbr[h]   <= spine_cfg_win_nbr[h];
      cfg_copy_nbr_amp[h]   <= spine_cfg_nbr_amp[h];
      cfg_copy_load[h]      <= spine_cfg_load[h];
      cfg_copy_pivot_min[h] <= spine_cfg_pivot_min[h];
      cfg_copy_pair[h]      <= spine_cfg_pair[h];
      cfg_copy_enable[h]    <= spine_cfg_enable[h];
      job_copy_phase[h]     <= job_phase;
      job_copy_iter[h]      <= job_iter;
      job_copy_unit[h]      <= job_unit;
      job_copy_cdm[h]       <= job_cdm;
      job_copy_ref[h]       <= job_ref;
      job_copy_first[h]     <= job_first;
      floor_copy[h]         <= spine_floor[h];
    end
  end

  always_ff @(posedge gclk_top) begin
    for (int h = 0; h < 2; h++) begin
      if (spine_rst_relay[h]) begin
        job_copy_valid[h] <= 1'b0;
        bist_copy[h]      <= 1'b0;
      end else begin
        job_copy_valid[h] <= job_valid;
        bist_copy[h]      <= bist_start;
      end
    end
  end

  // Partition inputs, from the stage beside each partition
  logic         part_in_job_valid [8];
  logic [3:0]   part_in_job_phase [8];
  logic         part_in_job_iter [8];
  logic         part_in_job_unit [8];
  logic         part_in_job_cdm [8];
  logic         part_in_job_ref [8];
  logic [2:0]   part_in_job_first [8];
  logic         part_in_bist_start [8];
  logic [31:0]  part_in_res_floor [8];
  logic [8:0]   part_in_cfg_n_prb [8];
  logic [10:0]  part_in_cfg_win_own [8];
  logic [10:0]  part_in_cfg_win_nbr [8];
  logic [15:0]  part_in_cfg_nbr_amp [8];
  logic [15:0]  part_in_cfg_load [8];
  logic [15:0]  part_in_cfg_pivot_min [8];
  logic         part_in_cfg_pair [8];
  logic         part_in_re_valid [8];
  logic [127:0] part_in_re_data [8];
  logic [3:0]   part_in_re_ref [8];
  logic         part_in_re_sym [8];
  logic         part_in_tap_valid [8];
  logic         part_in_tap_own [8];
  logic         part_in_tap_nbr [8];

  // Combiner link and estimate pins, from the same stages
  logic [7:0]   link_valid;
  logic [191:0] link_own;
  logic [191:0] link_nbr;
  logic [1:0]   fan_valid;
  logic [1:0]   fan_own;
  logic [1:0]   fan_nbr;

  che_spine_stage u_spine0 (
    .clk              (gclk_part[0]),
    .rst              (spine_rst_relay[0]),
    .job_valid_in     (job_copy_valid[0]),
    .job_phase_in     (job_copy_phase[0]),
    .job_iter_in      (job_copy_iter[0]),
    .job_unit_in      (job_copy_unit[0]),
    .job_cdm_in       (job_copy_cdm[0]),
    .job_ref_in       (job_copy_ref[0]),
    .job_first_in     (job_copy_first[0]),
    .bist_start_in    (bist_copy[0]),
    .res_floor_in     (floor_copy[0]),
    .cfg_n_prb_in     (cfg_copy_n_prb[0]),
    .cfg_win_own_in   (cfg_copy_win_own[0]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[0]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[0]),
    .cfg_load_in      (cfg_copy_load[0]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[0]),
    .cfg_pair_in      (cfg_copy_pair[0]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[0]),
    .tap_own_in       (fan_own[0]),
    .tap_nbr_in       (fan_nbr[0]),
    .re_pin_data      (re_data[127:0]),
    .job_valid        (part_in_job_valid[0]),
    .job_phase        (part_in_job_phase[0]),
    .job_iter         (part_in_job_iter[0]),
    .job_unit         (part_in_job_unit[0]),
    .job_cdm          (part_in_job_cdm[0]),
    .job_ref          (part_in_job_ref[0]),
    .job_first        (part_in_job_first[0]),
    .bist_start       (part_in_bist_start[0]),
    .res_floor        (part_in_res_floor[0]),
    .cfg_n_prb        (part_in_cfg_n_prb[0]),
    .cfg_win_own      (part_in_cfg_win_own[0]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[0]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[0]),
    .cfg_load         (part_in_cfg_load[0]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[0]),
    .cfg_pair         (part_in_cfg_pair[0]),
    .re_valid         (part_in_re_valid[0]),
    .re_data          (part_in_re_data[0]),
    .re_ref           (part_in_re_ref[0]),
    .re_sym           (part_in_re_sym[0]),
    .tap_valid        (part_in_tap_valid[0]),
    .tap_own          (part_in_tap_own[0]),
    .tap_nbr          (part_in_tap_nbr[0]),
    .part_job_done    (part_job_done[0]),
    .part_pow_valid   (part_pow_valid[0]),
    .part_pow_own     (part_pow_own[0]),
    .part_pow_nbr     (part_pow_nbr[0]),
    .part_res_valid   (part_res_valid[0]),
    .part_res_power   (part_res_power[31:0]),
    .part_est_valid   (part_est_valid[0]),
    .part_est_data    (part_est_data[0]),
    .part_est_kind    (part_est_kind[0]),
    .part_est_port    (part_est_port[0]),
    .part_est_index   (part_est_index[0]),
    .part_est_beat    (part_est_beat[0]),
    .part_bist_done   (part_bist_done[0]),
    .part_bist_fail   (part_bist_fail[0]),
    .job_done         (spine_job_done[0]),
    .link_valid       (link_valid[0]),
    .link_own         (link_own[23:0]),
    .link_nbr         (link_nbr[23:0]),
    .res_valid        (spine_res_valid[0]),
    .res_power        (spine_res_power[31:0]),
    .bist_done        (spine_bist_done[0]),
    .bist_fail_any    (spine_bist_fail_any[0]),
    .est_valid        (spine_est_valid[0]),
    .est_kind         (spine_est_kind[0]),
    .est_port         (spine_est_port[0]),
    .est_index        (spine_est_index[0]),
    .est_beat         (spine_est_beat[0]),
    .clamp            (spine_clamp[0]),
    .pin_est_data     (est_data[63:0])
  );

  che_spine_stage u_spine1 (
    .clk              (gclk_part[1]),
    .rst              (spine_rst_relay[0]),
    .job_valid_in     (job_copy_valid[0]),
    .job_phase_in     (job_copy_phase[0]),
    .job_iter_in      (job_copy_iter[0]),
    .job_unit_in      (job_copy_unit[0]),
    .job_cdm_in       (job_copy_cdm[0]),
    .job_ref_in       (job_copy_ref[0]),
    .job_first_in     (job_copy_first[0]),
    .bist_start_in    (bist_copy[0]),
    .res_floor_in     (floor_copy[0]),
    .cfg_n_prb_in     (cfg_copy_n_prb[0]),
    .cfg_win_own_in   (cfg_copy_win_own[0]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[0]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[0]),
    .cfg_load_in      (cfg_copy_load[0]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[0]),
    .cfg_pair_in      (cfg_copy_pair[0]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[0]),
    .tap_own_in       (fan_own[0]),
    .tap_nbr_in       (fan_nbr[0]),
    .re_pin_data      (re_data[255:128]),
    .job_valid        (part_in_job_valid[1]),
    .job_phase        (part_in_job_phase[1]),
    .job_iter         (part_in_job_iter[1]),
    .job_unit         (part_in_job_unit[1]),
    .job_cdm          (part_in_job_cdm[1]),
    .job_ref          (part_in_job_ref[1]),
    .job_first        (part_in_job_first[1]),
    .bist_start       (part_in_bist_start[1]),
    .res_floor        (part_in_res_floor[1]),
    .cfg_n_prb        (part_in_cfg_n_prb[1]),
    .cfg_win_own      (part_in_cfg_win_own[1]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[1]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[1]),
    .cfg_load         (part_in_cfg_load[1]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[1]),
    .cfg_pair         (part_in_cfg_pair[1]),
    .re_valid         (part_in_re_valid[1]),
    .re_data          (part_in_re_data[1]),
    .re_ref           (part_in_re_ref[1]),
    .re_sym           (part_in_re_sym[1]),
    .tap_valid        (part_in_tap_valid[1]),
    .tap_own          (part_in_tap_own[1]),
    .tap_nbr          (part_in_tap_nbr[1]),
    .part_job_done    (part_job_done[1]),
    .part_pow_valid   (part_pow_valid[1]),
    .part_pow_own     (part_pow_own[1]),
    .part_pow_nbr     (part_pow_nbr[1]),
    .part_res_valid   (part_res_valid[1]),
    .part_res_power   (part_res_power[63:32]),
    .part_est_valid   (part_est_valid[1]),
    .part_est_data    (part_est_data[1]),
    .part_est_kind    (part_est_kind[1]),
    .part_est_port    (part_est_port[1]),
    .part_est_index   (part_est_index[1]),
    .part_est_beat    (part_est_beat[1]),
    .part_bist_done   (part_bist_done[1]),
    .part_bist_fail   (part_bist_fail[1]),
    .job_done         (spine_job_done[1]),
    .link_valid       (link_valid[1]),
    .link_own         (link_own[47:24]),
    .link_nbr         (link_nbr[47:24]),
    .res_valid        (spine_res_valid[1]),
    .res_power        (spine_res_power[63:32]),
    .bist_done        (spine_bist_done[1]),
    .bist_fail_any    (spine_bist_fail_any[1]),
    .est_valid        (spine_est_valid[1]),
    .est_kind         (spine_est_kind[1]),
    .est_port         (spine_est_port[1]),
    .est_index        (spine_est_index[1]),
    .est_beat         (spine_est_beat[1]),
    .clamp            (spine_clamp[1]),
    .pin_est_data     (est_data[127:64])
  );

  che_spine_stage u_spine2 (
    .clk              (gclk_part[2]),
    .rst              (spine_rst_relay[1]),
    .job_valid_in     (job_copy_valid[1]),
    .job_phase_in     (job_copy_phase[1]),
    .job_iter_in      (job_copy_iter[1]),
    .job_unit_in      (job_copy_unit[1]),
    .job_cdm_in       (job_copy_cdm[1]),
    .job_ref_in       (job_copy_ref[1]),
    .job_first_in     (job_copy_first[1]),
    .bist_start_in    (bist_copy[1]),
    .res_floor_in     (floor_copy[1]),
    .cfg_n_prb_in     (cfg_copy_n_prb[1]),
    .cfg_win_own_in   (cfg_copy_win_own[1]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[1]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[1]),
    .cfg_load_in      (cfg_copy_load[1]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[1]),
    .cfg_pair_in      (cfg_copy_pair[1]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold_east),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[1]),
    .tap_own_in       (fan_own[1]),
    .tap_nbr_in       (fan_nbr[1]),
    .re_pin_data      (re_data[383:256]),
    .job_valid        (part_in_job_valid[2]),
    .job_phase        (part_in_job_phase[2]),
    .job_iter         (part_in_job_iter[2]),
    .job_unit         (part_in_job_unit[2]),
    .job_cdm          (part_in_job_cdm[2]),
    .job_ref          (part_in_job_ref[2]),
    .job_first        (part_in_job_first[2]),
    .bist_start       (part_in_bist_start[2]),
    .res_floor        (part_in_res_floor[2]),
    .cfg_n_prb        (part_in_cfg_n_prb[2]),
    .cfg_win_own      (part_in_cfg_win_own[2]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[2]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[2]),
    .cfg_load         (part_in_cfg_load[2]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[2]),
    .cfg_pair         (part_in_cfg_pair[2]),
    .re_valid         (part_in_re_valid[2]),
    .re_data          (part_in_re_data[2]),
    .re_ref           (part_in_re_ref[2]),
    .re_sym           (part_in_re_sym[2]),
    .tap_valid        (part_in_tap_valid[2]),
    .tap_own          (part_in_tap_own[2]),
    .tap_nbr          (part_in_tap_nbr[2]),
    .part_job_done    (part_job_done[2]),
    .part_pow_valid   (part_pow_valid[2]),
    .part_pow_own     (part_pow_own[2]),
    .part_pow_nbr     (part_pow_nbr[2]),
    .part_res_valid   (part_res_valid[2]),
    .part_res_power   (part_res_power[95:64]),
    .part_est_valid   (part_est_valid[2]),
    .part_est_data    (part_est_data[2]),
    .part_est_kind    (part_est_kind[2]),
    .part_est_port    (part_est_port[2]),
    .part_est_index   (part_est_index[2]),
    .part_est_beat    (part_est_beat[2]),
    .part_bist_done   (part_bist_done[2]),
    .part_bist_fail   (part_bist_fail[2]),
    .job_done         (spine_job_done[2]),
    .link_valid       (link_valid[2]),
    .link_own         (link_own[71:48]),
    .link_nbr         (link_nbr[71:48]),
    .res_valid        (spine_res_valid[2]),
    .res_power        (spine_res_power[95:64]),
    .bist_done        (spine_bist_done[2]),
    .bist_fail_any    (spine_bist_fail_any[2]),
    .est_valid        (spine_est_valid[2]),
    .est_kind         (spine_est_kind[2]),
    .est_port         (spine_est_port[2]),
    .est_index        (spine_est_index[2]),
    .est_beat         (spine_est_beat[2]),
    .clamp            (spine_clamp[2]),
    .pin_est_data     (est_data[191:128])
  );

  che_spine_stage u_spine3 (
    .clk              (gclk_part[3]),
    .rst              (spine_rst_relay[1]),
    .job_valid_in     (job_copy_valid[1]),
    .job_phase_in     (job_copy_phase[1]),
    .job_iter_in      (job_copy_iter[1]),
    .job_unit_in      (job_copy_unit[1]),
    .job_cdm_in       (job_copy_cdm[1]),
    .job_ref_in       (job_copy_ref[1]),
    .job_first_in     (job_copy_first[1]),
    .bist_start_in    (bist_copy[1]),
    .res_floor_in     (floor_copy[1]),
    .cfg_n_prb_in     (cfg_copy_n_prb[1]),
    .cfg_win_own_in   (cfg_copy_win_own[1]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[1]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[1]),
    .cfg_load_in      (cfg_copy_load[1]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[1]),
    .cfg_pair_in      (cfg_copy_pair[1]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold_east),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[1]),
    .tap_own_in       (fan_own[1]),
    .tap_nbr_in       (fan_nbr[1]),
    .re_pin_data      (re_data[511:384]),
    .job_valid        (part_in_job_valid[3]),
    .job_phase        (part_in_job_phase[3]),
    .job_iter         (part_in_job_iter[3]),
    .job_unit         (part_in_job_unit[3]),
    .job_cdm          (part_in_job_cdm[3]),
    .job_ref          (part_in_job_ref[3]),
    .job_first        (part_in_job_first[3]),
    .bist_start       (part_in_bist_start[3]),
    .res_floor        (part_in_res_floor[3]),
    .cfg_n_prb        (part_in_cfg_n_prb[3]),
    .cfg_win_own      (part_in_cfg_win_own[3]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[3]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[3]),
    .cfg_load         (part_in_cfg_load[3]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[3]),
    .cfg_pair         (part_in_cfg_pair[3]),
    .re_valid         (part_in_re_valid[3]),
    .re_data          (part_in_re_data[3]),
    .re_ref           (part_in_re_ref[3]),
    .re_sym           (part_in_re_sym[3]),
    .tap_valid        (part_in_tap_valid[3]),
    .tap_own          (part_in_tap_own[3]),
    .tap_nbr          (part_in_tap_nbr[3]),
    .part_job_done    (part_job_done[3]),
    .part_pow_valid   (part_pow_valid[3]),
    .part_pow_own     (part_pow_own[3]),
    .part_pow_nbr     (part_pow_nbr[3]),
    .part_res_valid   (part_res_valid[3]),
    .part_res_power   (part_res_power[127:96]),
    .part_est_valid   (part_est_valid[3]),
    .part_est_data    (part_est_data[3]),
    .part_est_kind    (part_est_kind[3]),
    .part_est_port    (part_est_port[3]),
    .part_est_index   (part_est_index[3]),
    .part_est_beat    (part_est_beat[3]),
    .part_bist_done   (part_bist_done[3]),
    .part_bist_fail   (part_bist_fail[3]),
    .job_done         (spine_job_done[3]),
    .link_valid       (link_valid[3]),
    .link_own         (link_own[95:72]),
    .link_nbr         (link_nbr[95:72]),
    .res_valid        (spine_res_valid[3]),
    .res_power        (spine_res_power[127:96]),
    .bist_done        (spine_bist_done[3]),
    .bist_fail_any    (spine_bist_fail_any[3]),
    .est_valid        (spine_est_valid[3]),
    .est_kind         (spine_est_kind[3]),
    .est_port         (spine_est_port[3]),
    .est_index        (spine_est_index[3]),
    .est_beat         (spine_est_beat[3]),
    .clamp            (spine_clamp[3]),
    .pin_est_data     (est_data[255:192])
  );

  che_spine_stage u_spine4 (
    .clk              (gclk_part[4]),
    .rst              (spine_rst_relay[0]),
    .job_valid_in     (job_copy_valid[0]),
    .job_phase_in     (job_copy_phase[0]),
    .job_iter_in      (job_copy_iter[0]),
    .job_unit_in      (job_copy_unit[0]),
    .job_cdm_in       (job_copy_cdm[0]),
    .job_ref_in       (job_copy_ref[0]),
    .job_first_in     (job_copy_first[0]),
    .bist_start_in    (bist_copy[0]),
    .res_floor_in     (floor_copy[0]),
    .cfg_n_prb_in     (cfg_copy_n_prb[0]),
    .cfg_win_own_in   (cfg_copy_win_own[0]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[0]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[0]),
    .cfg_load_in      (cfg_copy_load[0]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[0]),
    .cfg_pair_in      (cfg_copy_pair[0]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[0]),
    .tap_own_in       (fan_own[0]),
    .tap_nbr_in       (fan_nbr[0]),
    .re_pin_data      (re_data[639:512]),
    .job_valid        (part_in_job_valid[4]),
    .job_phase        (part_in_job_phase[4]),
    .job_iter         (part_in_job_iter[4]),
    .job_unit         (part_in_job_unit[4]),
    .job_cdm          (part_in_job_cdm[4]),
    .job_ref          (part_in_job_ref[4]),
    .job_first        (part_in_job_first[4]),
    .bist_start       (part_in_bist_start[4]),
    .res_floor        (part_in_res_floor[4]),
    .cfg_n_prb        (part_in_cfg_n_prb[4]),
    .cfg_win_own      (part_in_cfg_win_own[4]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[4]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[4]),
    .cfg_load         (part_in_cfg_load[4]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[4]),
    .cfg_pair         (part_in_cfg_pair[4]),
    .re_valid         (part_in_re_valid[4]),
    .re_data          (part_in_re_data[4]),
    .re_ref           (part_in_re_ref[4]),
    .re_sym           (part_in_re_sym[4]),
    .tap_valid        (part_in_tap_valid[4]),
    .tap_own          (part_in_tap_own[4]),
    .tap_nbr          (part_in_tap_nbr[4]),
    .part_job_done    (part_job_done[4]),
    .part_pow_valid   (part_pow_valid[4]),
    .part_pow_own     (part_pow_own[4]),
    .part_pow_nbr     (part_pow_nbr[4]),
    .part_res_valid   (part_res_valid[4]),
    .part_res_power   (part_res_power[159:128]),
    .part_est_valid   (part_est_valid[4]),
    .part_est_data    (part_est_data[4]),
    .part_est_kind    (part_est_kind[4]),
    .part_est_port    (part_est_port[4]),
    .part_est_index   (part_est_index[4]),
    .part_est_beat    (part_est_beat[4]),
    .part_bist_done   (part_bist_done[4]),
    .part_bist_fail   (part_bist_fail[4]),
    .job_done         (spine_job_done[4]),
    .link_valid       (link_valid[4]),
    .link_own         (link_own[119:96]),
    .link_nbr         (link_nbr[119:96]),
    .res_valid        (spine_res_valid[4]),
    .res_power        (spine_res_power[159:128]),
    .bist_done        (spine_bist_done[4]),
    .bist_fail_any    (spine_bist_fail_any[4]),
    .est_valid        (spine_est_valid[4]),
    .est_kind         (spine_est_kind[4]),
    .est_port         (spine_est_port[4]),
    .est_index        (spine_est_index[4]),
    .est_beat         (spine_est_beat[4]),
    .clamp            (spine_clamp[4]),
    .pin_est_data     (est_data[319:256])
  );

  che_spine_stage u_spine5 (
    .clk              (gclk_part[5]),
    .rst              (spine_rst_relay[0]),
    .job_valid_in     (job_copy_valid[0]),
    .job_phase_in     (job_copy_phase[0]),
    .job_iter_in      (job_copy_iter[0]),
    .job_unit_in      (job_copy_unit[0]),
    .job_cdm_in       (job_copy_cdm[0]),
    .job_ref_in       (job_copy_ref[0]),
    .job_first_in     (job_copy_first[0]),
    .bist_start_in    (bist_copy[0]),
    .res_floor_in     (floor_copy[0]),
    .cfg_n_prb_in     (cfg_copy_n_prb[0]),
    .cfg_win_own_in   (cfg_copy_win_own[0]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[0]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[0]),
    .cfg_load_in      (cfg_copy_load[0]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[0]),
    .cfg_pair_in      (cfg_copy_pair[0]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[0]),
    .tap_own_in       (fan_own[0]),
    .tap_nbr_in       (fan_nbr[0]),
    .re_pin_data      (re_data[767:640]),
    .job_valid        (part_in_job_valid[5]),
    .job_phase        (part_in_job_phase[5]),
    .job_iter         (part_in_job_iter[5]),
    .job_unit         (part_in_job_unit[5]),
    .job_cdm          (part_in_job_cdm[5]),
    .job_ref          (part_in_job_ref[5]),
    .job_first        (part_in_job_first[5]),
    .bist_start       (part_in_bist_start[5]),
    .res_floor        (part_in_res_floor[5]),
    .cfg_n_prb        (part_in_cfg_n_prb[5]),
    .cfg_win_own      (part_in_cfg_win_own[5]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[5]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[5]),
    .cfg_load         (part_in_cfg_load[5]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[5]),
    .cfg_pair         (part_in_cfg_pair[5]),
    .re_valid         (part_in_re_valid[5]),
    .re_data          (part_in_re_data[5]),
    .re_ref           (part_in_re_ref[5]),
    .re_sym           (part_in_re_sym[5]),
    .tap_valid        (part_in_tap_valid[5]),
    .tap_own          (part_in_tap_own[5]),
    .tap_nbr          (part_in_tap_nbr[5]),
    .part_job_done    (part_job_done[5]),
    .part_pow_valid   (part_pow_valid[5]),
    .part_pow_own     (part_pow_own[5]),
    .part_pow_nbr     (part_pow_nbr[5]),
    .part_res_valid   (part_res_valid[5]),
    .part_res_power   (part_res_power[191:160]),
    .part_est_valid   (part_est_valid[5]),
    .part_est_data    (part_est_data[5]),
    .part_est_kind    (part_est_kind[5]),
    .part_est_port    (part_est_port[5]),
    .part_est_index   (part_est_index[5]),
    .part_est_beat    (part_est_beat[5]),
    .part_bist_done   (part_bist_done[5]),
    .part_bist_fail   (part_bist_fail[5]),
    .job_done         (spine_job_done[5]),
    .link_valid       (link_valid[5]),
    .link_own         (link_own[143:120]),
    .link_nbr         (link_nbr[143:120]),
    .res_valid        (spine_res_valid[5]),
    .res_power        (spine_res_power[191:160]),
    .bist_done        (spine_bist_done[5]),
    .bist_fail_any    (spine_bist_fail_any[5]),
    .est_valid        (spine_est_valid[5]),
    .est_kind         (spine_est_kind[5]),
    .est_port         (spine_est_port[5]),
    .est_index        (spine_est_index[5]),
    .est_beat         (spine_est_beat[5]),
    .clamp            (spine_clamp[5]),
    .pin_est_data     (est_data[383:320])
  );

  che_spine_stage u_spine6 (
    .clk              (gclk_part[6]),
    .rst              (spine_rst_relay[1]),
    .job_valid_in     (job_copy_valid[1]),
    .job_phase_in     (job_copy_phase[1]),
    .job_iter_in      (job_copy_iter[1]),
    .job_unit_in      (job_copy_unit[1]),
    .job_cdm_in       (job_copy_cdm[1]),
    .job_ref_in       (job_copy_ref[1]),
    .job_first_in     (job_copy_first[1]),
    .bist_start_in    (bist_copy[1]),
    .res_floor_in     (floor_copy[1]),
    .cfg_n_prb_in     (cfg_copy_n_prb[1]),
    .cfg_win_own_in   (cfg_copy_win_own[1]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[1]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[1]),
    .cfg_load_in      (cfg_copy_load[1]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[1]),
    .cfg_pair_in      (cfg_copy_pair[1]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold_east),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[1]),
    .tap_own_in       (fan_own[1]),
    .tap_nbr_in       (fan_nbr[1]),
    .re_pin_data      (re_data[895:768]),
    .job_valid        (part_in_job_valid[6]),
    .job_phase        (part_in_job_phase[6]),
    .job_iter         (part_in_job_iter[6]),
    .job_unit         (part_in_job_unit[6]),
    .job_cdm          (part_in_job_cdm[6]),
    .job_ref          (part_in_job_ref[6]),
    .job_first        (part_in_job_first[6]),
    .bist_start       (part_in_bist_start[6]),
    .res_floor        (part_in_res_floor[6]),
    .cfg_n_prb        (part_in_cfg_n_prb[6]),
    .cfg_win_own      (part_in_cfg_win_own[6]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[6]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[6]),
    .cfg_load         (part_in_cfg_load[6]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[6]),
    .cfg_pair         (part_in_cfg_pair[6]),
    .re_valid         (part_in_re_valid[6]),
    .re_data          (part_in_re_data[6]),
    .re_ref           (part_in_re_ref[6]),
    .re_sym           (part_in_re_sym[6]),
    .tap_valid        (part_in_tap_valid[6]),
    .tap_own          (part_in_tap_own[6]),
    .tap_nbr          (part_in_tap_nbr[6]),
    .part_job_done    (part_job_done[6]),
    .part_pow_valid   (part_pow_valid[6]),
    .part_pow_own     (part_pow_own[6]),
    .part_pow_nbr     (part_pow_nbr[6]),
    .part_res_valid   (part_res_valid[6]),
    .part_res_power   (part_res_power[223:192]),
    .part_est_valid   (part_est_valid[6]),
    .part_est_data    (part_est_data[6]),
    .part_est_kind    (part_est_kind[6]),
    .part_est_port    (part_est_port[6]),
    .part_est_index   (part_est_index[6]),
    .part_est_beat    (part_est_beat[6]),
    .part_bist_done   (part_bist_done[6]),
    .part_bist_fail   (part_bist_fail[6]),
    .job_done         (spine_job_done[6]),
    .link_valid       (link_valid[6]),
    .link_own         (link_own[167:144]),
    .link_nbr         (link_nbr[167:144]),
    .res_valid        (spine_res_valid[6]),
    .res_power        (spine_res_power[223:192]),
    .bist_done        (spine_bist_done[6]),
    .bist_fail_any    (spine_bist_fail_any[6]),
    .est_valid        (spine_est_valid[6]),
    .est_kind         (spine_est_kind[6]),
    .est_port         (spine_est_port[6]),
    .est_index        (spine_est_index[6]),
    .est_beat         (spine_est_beat[6]),
    .clamp            (spine_clamp[6]),
    .pin_est_data     (est_data[447:384])
  );

  che_spine_stage u_spine7 (
    .clk              (gclk_part[7]),
    .rst              (spine_rst_relay[1]),
    .job_valid_in     (job_copy_valid[1]),
    .job_phase_in     (job_copy_phase[1]),
    .job_iter_in      (job_copy_iter[1]),
    .job_unit_in      (job_copy_unit[1]),
    .job_cdm_in       (job_copy_cdm[1]),
    .job_ref_in       (job_copy_ref[1]),
    .job_first_in     (job_copy_first[1]),
    .bist_start_in    (bist_copy[1]),
    .res_floor_in     (floor_copy[1]),
    .cfg_n_prb_in     (cfg_copy_n_prb[1]),
    .cfg_win_own_in   (cfg_copy_win_own[1]),
    .cfg_win_nbr_in   (cfg_copy_win_nbr[1]),
    .cfg_nbr_amp_in   (cfg_copy_nbr_amp[1]),
    .cfg_load_in      (cfg_copy_load[1]),
    .cfg_pivot_min_in (cfg_copy_pivot_min[1]),
    .cfg_pair_in      (cfg_copy_pair[1]),
    .beat_valid_in    (stage_beat_valid),
    .beat_gold_in     (re_gold_east),
    .beat_sym_in      (stage_beat_sym),
    .tap_valid_in     (fan_valid[1]),
    .tap_own_in       (fan_own[1]),
    .tap_nbr_in       (fan_nbr[1]),
    .re_pin_data      (re_data[1023:896]),
    .job_valid        (part_in_job_valid[7]),
    .job_phase        (part_in_job_phase[7]),
    .job_iter         (part_in_job_iter[7]),
    .job_unit         (part_in_job_unit[7]),
    .job_cdm          (part_in_job_cdm[7]),
    .job_ref          (part_in_job_ref[7]),
    .job_first        (part_in_job_first[7]),
    .bist_start       (part_in_bist_start[7]),
    .res_floor        (part_in_res_floor[7]),
    .cfg_n_prb        (part_in_cfg_n_prb[7]),
    .cfg_win_own      (part_in_cfg_win_own[7]),
    .cfg_win_nbr      (part_in_cfg_win_nbr[7]),
    .cfg_nbr_amp      (part_in_cfg_nbr_amp[7]),
    .cfg_load         (part_in_cfg_load[7]),
    .cfg_pivot_min    (part_in_cfg_pivot_min[7]),
    .cfg_pair         (part_in_cfg_pair[7]),
    .re_valid         (part_in_re_valid[7]),
    .re_data          (part_in_re_data[7]),
    .re_ref           (part_in_re_ref[7]),
    .re_sym           (part_in_re_sym[7]),
    .tap_valid        (part_in_tap_valid[7]),
    .tap_own          (part_in_tap_own[7]),
    .tap_nbr          (part_in_tap_nbr[7]),
    .part_job_done    (part_job_done[7]),
    .part_pow_valid   (part_pow_valid[7]),
    .part_pow_own     (part_pow_own[7]),
    .part_pow_nbr     (part_pow_nbr[7]),
    .part_res_valid   (part_res_valid[7]),
    .part_res_power   (part_res_power[255:224]),
    .part_est_valid   (part_est_valid[7]),
    .part_est_data    (part_est_data[7]),
    .part_est_kind    (part_est_kind[7]),
    .part_est_port    (part_est_port[7]),
    .part_est_index   (part_est_index[7]),
    .part_est_beat    (part_est_beat[7]),
    .part_bist_done   (part_bist_done[7]),
    .part_bist_fail   (part_bist_fail[7]),
    .job_done         (spine_job_done[7]),
    .link_valid       (link_valid[7]),
    .link_own         (link_own[191:168]),
    .link_nbr         (link_nbr[191:168]),
    .res_valid        (spine_res_valid[7]),
    .res_power        (spine_res_power[255:224]),
    .bist_done        (spine_bist_done[7]),
    .bist_fail_any    (spine_bist_fail_any[7]),
    .est_valid        (spine_est_valid[7]),
    .est_kind         (spine_est_kind[7]),
    .est_port         (spine_est_port[7]),
    .est_index        (spine_est_index[7]),
    .est_beat         (spine_est_beat[7]),
    .clamp            (spine_clamp[7]),
    .pin_est_data     (est_data[511:448])
  );

  // ------------------------------------------------------------------
  // Combiner and tap selector
  // ------------------------------------------------------------------
  logic        sum_valid;
  logic [23:0] sum_own;
  logic [23:0] sum_nbr;
  logic        flag_valid;
  logic        flag_own;
  logic        flag_nbr;

  che_combiner u_combiner (
    .clk         (gclk_top),
    .rst         (combiner_rst),
    .part_enable (combiner_enable),
    .link_valid  (link_valid),
    .link_own    (link_own),
    .link_nbr    (link_nbr),
    .sum_valid   (sum_valid),
    .sum_own     (sum_own),
    .sum_nbr     (sum_nbr)
  );

  che_tap_select u_tap_select (
    .clk        (gclk_top),
    .rst        (spine_rst_centre),
    .s_start    (s_start),
    .s_pass     (s_pass),
    .s_iter     (s_iter),
    .thr_rel    (spine_cfg_thr_rel),
    .noise_mul  (spine_cfg_noise_mul),
    .thr_abs    (spine_cfg_thr_abs),
    .res_floor  (res_floor),
    .sum_valid  (sum_valid),
    .sum_own    (sum_own),
    .sum_nbr    (sum_nbr),
    .flag_valid (flag_valid),
    .flag_own   (flag_own),
    .flag_nbr   (flag_nbr)
  );

  // Flag fan-out, one copy for each half of the spine
  // Each copy sits between its two columns, so that neither hop of the
  // return path runs much over 200 um.
  always_ff @(posedge gclk_top) begin
    for (int h = 0; h < 2; h++) begin
      if (spine_rst_relay[h]) begin
        fan_valid[h] <= 1'b0;
        fan_own[h]   <= 1'b0;
        fan_nbr[h]   <= 1'b0;
      end else begin
        fan_valid[h] <= flag_valid;
        fan_own[h]   <= flag_own;
        fan_nbr[h]   <= flag_nbr;
      end
    end
  end

  // ------------------------------------------------------------------
  // Partition status relays, between the columns of each half
  // ------------------------------------------------------------------
  // Partition p lies in the east half when bit 1 of p is set
  always_ff @(posedge gclk_top) begin
    for (int p = 0; p < 8; p++) begin
      if (spine_rst_relay[(p / 2) % 2]) begin
        done_relay[p]      <= 1'b0;
        res_relay_valid[p] <= 1'b0;
        bist_relay_done[p] <= 1'b0;
        bist_relay_fail[p] <= 1'b0;
        est_valid_q[p]     <= 1'b0;
      end else begin
        done_relay[p]      <= spine_job_done[p];
        res_relay_valid[p] <= spine_res_valid[p];
        bist_relay_done[p] <= spine_bist_done[p];
        bist_relay_fail[p] <= spine_bist_fail_any[p];
        est_valid_q[p]     <= spine_est_valid[p];
      end
    end
  end

  always_ff @(posedge gclk_top) begin
    for (int p = 0; p < 8; p++) begin
      res_relay_power[p] <= spine_res_power[32*p +: 32];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      res_relay_flat[32*p +: 32] = res_relay_power[p];
    end
  end

  // ------------------------------------------------------------------
  // Estimate valids and tags, toward the centre of the south edge
  // ------------------------------------------------------------------
  // Tags come from the lowest enabled partition, one cycle after the stage
  // beside it, and reach the pin registers a cycle later, in step with the
  // data registers beside every partition. Each half selects among its own
  // four stages, between its two columns, and the pin registers take the
  // half of the source. The source is registered from the copy of the
  // partition enable in each half.
  logic [2:0]  tag_first [2];
  logic [2:0]  tag_source [2];
  logic        tag_east;
  logic [7:0]  est_valid_q;
  logic [2:0]  west_stage;
  logic [2:0]  east_stage;
  logic        west_kind_q;
  logic [2:0]  west_port_q;
  logic [10:0] west_index_q;
  logic [1:0]  west_beat_q;
  logic        east_kind_q;
  logic [2:0]  east_port_q;
  logic [10:0] east_index_q;
  logic [1:0]  east_beat_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      tag_first[h] = 3'd0;
      for (int p = 7; p >= 0; p--) begin
        if (cfg_copy_enable[h][p]) begin
          tag_first[h] = 3'(p);
        end
      end
    end
  end

  // Partition p lies in the east half when bit 1 of p is set
  always_ff @(posedge gclk_top) begin
    tag_source[0] <= tag_first[0];
    tag_source[1] <= tag_first[1];
    tag_east      <= tag_first[0][1];
  end

  assign west_stage = {tag_source[0][2], 1'b0, tag_source[0][0]};
  assign east_stage = {tag_source[1][2], 1'b1, tag_source[1][0]};

  // Tag selection
  always_ff @(posedge gclk_top) begin
    if (spine_rst_relay[0]) begin
      west_kind_q  <= 1'b0;
      west_port_q  <= '0;
      west_index_q <= '0;
      west_beat_q  <= '0;
    end else if (spine_est_valid[west_stage] && !tag_source[0][1]) begin
      west_kind_q  <= spine_est_kind[west_stage];
      west_port_q  <= {spine_unit, spine_est_port[west_stage]};
      west_index_q <= spine_est_index[west_stage];
      west_beat_q  <= spine_est_beat[west_stage];
    end
  end

  always_ff @(posedge gclk_top) begin
    if (spine_rst_relay[1]) begin
      east_kind_q  <= 1'b0;
      east_port_q  <= '0;
      east_index_q <= '0;
      east_beat_q  <= '0;
    end else if (spine_est_valid[east_stage] && tag_source[1][1]) begin
      east_kind_q  <= spine_est_kind[east_stage];
      east_port_q  <= {spine_unit, spine_est_port[east_stage]};
      east_index_q <= spine_est_index[east_stage];
      east_beat_q  <= spine_est_beat[east_stage];
    end
  end

  // Pin registers
  // They drive the pins and nothing else, so placement keeps them by the pins.
  always_ff @(posedge gclk_top) begin
    if (spine_rst_centre) begin
      est_valid_q_pin <= '0;
      est_tag_kind  <= 1'b0;
      est_tag_port  <= '0;
      est_tag_index <= '0;
      est_tag_beat  <= '0;
    end else begin
      est_valid_q_pin <= est_valid_q;
      est_tag_kind  <= tag_east ? east_kind_q : west_kind_q;
      est_tag_port  <= tag_east ? east_port_q : west_port_q;
      est_tag_index <= tag_east ? east_index_q : west_index_q;
      est_tag_beat  <= tag_east ? east_beat_q : west_beat_q;
    end
  end

  // ------------------------------------------------------------------
  // Valid and ready pins in reset
  // ------------------------------------------------------------------
  // The pin registers take the spine's synchronous reset, which follows
  // rst_n by two to four clk edges. The clk synchroniser's output falls with
  // rst_n, so the valid and ready pins are low from the first clk edge after
  // rst_n falls, and from power-up while rst_n is low. Release is
  // synchronous: the synchroniser's output rises two edges after rst_n,
  // while the spine's reset still holds the registers low.
  assign re_req_valid = re_req_valid_q & rst_n_clk;
  assign re_ready     = re_ready_q & rst_n_clk;
  assign est_valid    = est_valid_q_pin & {8{rst_n_clk}};

  // ------------------------------------------------------------------
  // Clamp count from the whitening-factor beats
  // ------------------------------------------------------------------
  // The clamp flag is bit 125 of word 2p, which leaves as bit 61 of beat 1;
  // the stage beside each partition finds it.
  logic [7:0]  clamp_bits;
  logic [3:0]  clamp_sum;
  logic [16:0] clamp_next;

  always_ff @(posedge gclk_top) begin
    for (int p = 0; p < 8; p++) begin
      if (spine_rst_relay[(p / 2) % 2] || slot_begin) begin
        clamp_bits[p] <= 1'b0;
      end else begin
        clamp_bits[p] <= spine_clamp[p];
      end
    end
  end

  always_ff @(posedge gclk_top) begin
    if (spine_rst_centre || slot_begin) begin
      clamp_sum <= '0;
    end else begin
      clamp_sum <= 4'($countones(clamp_bits));
    end
  end

  assign clamp_next = {1'b0, clamp_count} + {13'd0, clamp_sum};

  always_ff @(posedge gclk_top) begin
    if (spine_rst_centre || slot_begin) begin
      clamp_count <= '0;
    end else if (!clamp_next[16]) begin
      clamp_count <= clamp_next[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------

  che_part u_part0 (
    .clk           (gclk_part[0]),
    .rst_sync      (part_rst_half[0]),
    .cfg_n_prb     (part_in_cfg_n_prb[0]),
    .cfg_win_own   (part_in_cfg_win_own[0]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[0]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[0]),
    .cfg_load      (part_in_cfg_load[0]),
    .cfg_pivot_min (part_in_cfg_pivot_min[0]),
    .cfg_pair      (part_in_cfg_pair[0]),
    .job_valid     (part_in_job_valid[0]),
    .job_phase     (part_in_job_phase[0]),
    .job_iter      (part_in_job_iter[0]),
    .job_unit      (part_in_job_unit[0]),
    .job_cdm       (part_in_job_cdm[0]),
    .job_ref       (part_in_job_ref[0]),
    .job_first     (part_in_job_first[0]),
    .job_done      (part_job_done[0]),
    .re_valid      (part_in_re_valid[0]),
    .re_data       (part_in_re_data[0]),
    .re_ref        (part_in_re_ref[0]),
    .re_sym        (part_in_re_sym[0]),
    .pow_valid     (part_pow_valid[0]),
    .pow_own       (part_pow_own[0]),
    .pow_nbr       (part_pow_nbr[0]),
    .tap_valid     (part_in_tap_valid[0]),
    .tap_own       (part_in_tap_own[0]),
    .tap_nbr       (part_in_tap_nbr[0]),
    .res_valid     (part_res_valid[0]),
    .res_power     (part_res_power[31:0]),
    .res_floor     (part_in_res_floor[0]),
    .est_valid     (part_est_valid[0]),
    .est_data      (part_est_data[0]),
    .est_kind      (part_est_kind[0]),
    .est_port      (part_est_port[0]),
    .est_index     (part_est_index[0]),
    .est_beat      (part_est_beat[0]),
    .bist_start    (part_in_bist_start[0]),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[0]),
    .scan_in       (scan_in),
    .scan_out      (part_scan_out[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  che_part u_part1 (
    .clk           (gclk_part[1]),
    .rst_sync      (part_rst_half[0]),
    .cfg_n_prb     (part_in_cfg_n_prb[1]),
    .cfg_win_own   (part_in_cfg_win_own[1]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[1]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[1]),
    .cfg_load      (part_in_cfg_load[1]),
    .cfg_pivot_min (part_in_cfg_pivot_min[1]),
    .cfg_pair      (part_in_cfg_pair[1]),
    .job_valid     (part_in_job_valid[1]),
    .job_phase     (part_in_job_phase[1]),
    .job_iter      (part_in_job_iter[1]),
    .job_unit      (part_in_job_unit[1]),
    .job_cdm       (part_in_job_cdm[1]),
    .job_ref       (part_in_job_ref[1]),
    .job_first     (part_in_job_first[1]),
    .job_done      (part_job_done[1]),
    .re_valid      (part_in_re_valid[1]),
    .re_data       (part_in_re_data[1]),
    .re_ref        (part_in_re_ref[1]),
    .re_sym        (part_in_re_sym[1]),
    .pow_valid     (part_pow_valid[1]),
    .pow_own       (part_pow_own[1]),
    .pow_nbr       (part_pow_nbr[1]),
    .tap_valid     (part_in_tap_valid[1]),
    .tap_own       (part_in_tap_own[1]),
    .tap_nbr       (part_in_tap_nbr[1]),
    .res_valid     (part_res_valid[1]),
    .res_power     (part_res_power[63:32]),
    .res_floor     (part_in_res_floor[1]),
    .est_valid     (part_est_valid[1]),
    .est_data      (part_est_data[1]),
    .est_kind      (part_est_kind[1]),
    .est_port      (part_est_port[1]),
    .est_index     (part_est_index[1]),
    .est_beat      (part_est_beat[1]),
    .bist_start    (part_in_bist_start[1]),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[1]),
    .scan_in       (part_scan_out[0]),
    .scan_out      (part_scan_out[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  che_part u_part2 (
    .clk           (gclk_part[2]),
    .rst_sync      (part_rst_half[1]),
    .cfg_n_prb     (part_in_cfg_n_prb[2]),
    .cfg_win_own   (part_in_cfg_win_own[2]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[2]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[2]),
    .cfg_load      (part_in_cfg_load[2]),
    .cfg_pivot_min (part_in_cfg_pivot_min[2]),
    .cfg_pair      (part_in_cfg_pair[2]),
    .job_valid     (part_in_job_valid[2]),
    .job_phase     (part_in_job_phase[2]),
    .job_iter      (part_in_job_iter[2]),
    .job_unit      (part_in_job_unit[2]),
    .job_cdm       (part_in_job_cdm[2]),
    .job_ref       (part_in_job_ref[2]),
    .job_first     (part_in_job_first[2]),
    .job_done      (part_job_done[2]),
    .re_valid      (part_in_re_valid[2]),
    .re_data       (part_in_re_data[2]),
    .re_ref        (part_in_re_ref[2]),
    .re_sym        (part_in_re_sym[2]),
    .pow_valid     (part_pow_valid[2]),
    .pow_own       (part_pow_own[2]),
    .pow_nbr       (part_pow_nbr[2]),
    .tap_valid     (part_in_tap_valid[2]),
    .tap_own       (part_in_tap_own[2]),
    .tap_nbr       (part_in_tap_nbr[2]),
    .res_valid     (part_res_valid[2]),
    .res_power     (part_res_power[95:64]),
    .res_floor     (part_in_res_floor[2]),
    .est_valid     (part_est_valid[2]),
    .est_data      (part_est_data[2]),
    .est_kind      (part_est_kind[2]),
    .est_port      (part_est_port[2]),
    .est_index     (part_est_index[2]),
    .est_beat      (part_est_beat[2]),
    .bist_start    (part_in_bist_start[2]),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[2]),
    .scan_in       (part_scan_out[1]),
    .scan_out      (part_scan_out[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  che_part u_part3 (
    .clk           (gclk_part[3]),
    .rst_sync      (part_rst_half[1]),
    .cfg_n_prb     (part_in_cfg_n_prb[3]),
    .cfg_win_own   (part_in_cfg_win_own[3]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[3]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[3]),
    .cfg_load      (part_in_cfg_load[3]),
    .cfg_pivot_min (part_in_cfg_pivot_min[3]),
    .cfg_pair      (part_in_cfg_pair[3]),
    .job_valid     (part_in_job_valid[3]),
    .job_phase     (part_in_job_phase[3]),
    .job_iter      (part_in_job_iter[3]),
    .job_unit      (part_in_job_unit[3]),
    .job_cdm       (part_in_job_cdm[3]),
    .job_ref       (part_in_job_ref[3]),
    .job_first     (part_in_job_first[3]),
    .job_done      (part_job_done[3]),
    .re_valid      (part_in_re_valid[3]),
    .re_data       (part_in_re_data[3]),
    .re_ref        (part_in_re_ref[3]),
    .re_sym        (part_in_re_sym[3]),
    .pow_valid     (part_pow_valid[3]),
    .pow_own       (part_pow_own[3]),
    .pow_nbr       (part_pow_nbr[3]),
    .tap_valid     (part_in_tap_valid[3]),
    .tap_own       (part_in_tap_own[3]),
    .tap_nbr       (part_in_tap_nbr[3]),
    .res_valid     (part_res_valid[3]),
    .res_power     (part_res_power[127:96]),
    .res_floor     (part_in_res_floor[3]),
    .est_valid     (part_est_valid[3]),
    .est_data      (part_est_data[3]),
    .est_kind      (part_est_kind[3]),
    .est_port      (part_est_port[3]),
    .est_index     (part_est_index[3]),
    .est_beat      (part_est_beat[3]),
    .bist_start    (part_in_bist_start[3]),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[3]),
    .scan_in       (part_scan_out[2]),
    .scan_out      (part_scan_out[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  che_part u_part4 (
    .clk           (gclk_part[4]),
    .rst_sync      (part_rst_half[0]),
    .cfg_n_prb     (part_in_cfg_n_prb[4]),
    .cfg_win_own   (part_in_cfg_win_own[4]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[4]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[4]),
    .cfg_load      (part_in_cfg_load[4]),
    .cfg_pivot_min (part_in_cfg_pivot_min[4]),
    .cfg_pair      (part_in_cfg_pair[4]),
    .job_valid     (part_in_job_valid[4]),
    .job_phase     (part_in_job_phase[4]),
    .job_iter      (part_in_job_iter[4]),
    .job_unit      (part_in_job_unit[4]),
    .job_cdm       (part_in_job_cdm[4]),
    .job_ref       (part_in_job_ref[4]),
    .job_first     (part_in_job_first[4]),
    .job_done      (part_job_done[4]),
    .re_valid      (part_in_re_valid[4]),
    .re_data       (part_in_re_data[4]),
    .re_ref        (part_in_re_ref[4]),
    .re_sym        (part_in_re_sym[4]),
    .pow_valid     (part_pow_valid[4]),
    .pow_own       (part_pow_own[4]),
    .pow_nbr       (part_pow_nbr[4]),
    .tap_valid     (part_in_tap_valid[4]),
    .tap_own       (part_in_tap_own[4]),
    .tap_nbr       (part_in_tap_nbr[4]),
    .res_valid     (part_res_valid[4]),
    .res_power     (part_res_power[159:128]),
    .res_floor     (part_in_res_floor[4]),
    .est_valid     (part_est_valid[4]),
    .est_data      (part_est_data[4]),
    .est_kind      (part_est_kind[4]),
    .est_port      (part_est_port[4]),
    .est_index     (part_est_index[4]),
    .est_beat      (part_est_beat[4]),
    .bist_start    (part_in_bist_start[4]),
    .bist_done     (part_bist_done[4]),
    .bist_fail     (part_bist_fail[4]),
    .scan_in       (part_scan_out[3]),
    .scan_out      (part_scan_out[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  che_part u_part5 (
    .clk           (gclk_part[5]),
    .rst_sync      (part_rst_half[0]),
    .cfg_n_prb     (part_in_cfg_n_prb[5]),
    .cfg_win_own   (part_in_cfg_win_own[5]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[5]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[5]),
    .cfg_load      (part_in_cfg_load[5]),
    .cfg_pivot_min (part_in_cfg_pivot_min[5]),
    .cfg_pair      (part_in_cfg_pair[5]),
    .job_valid     (part_in_job_valid[5]),
    .job_phase     (part_in_job_phase[5]),
    .job_iter      (part_in_job_iter[5]),
    .job_unit      (part_in_job_unit[5]),
    .job_cdm       (part_in_job_cdm[5]),
    .job_ref       (part_in_job_ref[5]),
    .job_first     (part_in_job_first[5]),
    .job_done      (part_job_done[5]),
    .re_valid      (part_in_re_valid[5]),
    .re_data       (part_in_re_data[5]),
    .re_ref        (part_in_re_ref[5]),
    .re_sym        (part_in_re_sym[5]),
    .pow_valid     (part_pow_valid[5]),
    .pow_own       (part_pow_own[5]),
    .pow_nbr       (part_pow_nbr[5]),
    .tap_valid     (part_in_tap_valid[5]),
    .tap_own       (part_in_tap_own[5]),
    .tap_nbr       (part_in_tap_nbr[5]),
    .res_valid     (part_res_valid[5]),
    .res_power     (part_res_power[191:160]),
    .res_floor     (part_in_res_floor[5]),
    .est_valid     (part_est_valid[5]),
    .est_data      (part_est_data[5]),
    .est_kind      (part_est_kind[5]),
    .est_port      (part_est_port[5]),
    .est_index     (part_est_index[5]),
    .est_beat      (part_est_beat[5]),
    .bist_start    (part_in_bist_start[5]),
    .bist_done     (part_bist_done[5]),
    .bist_fail     (part_bist_fail[5]),
    .scan_in       (part_scan_out[4]),
    .scan_out      (part_scan_out[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  che_part u_part6 (
    .clk           (gclk_part[6]),
    .rst_sync      (part_rst_half[1]),
    .cfg_n_prb     (part_in_cfg_n_prb[6]),
    .cfg_win_own   (part_in_cfg_win_own[6]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[6]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[6]),
    .cfg_load      (part_in_cfg_load[6]),
    .cfg_pivot_min (part_in_cfg_pivot_min[6]),
    .cfg_pair      (part_in_cfg_pair[6]),
    .job_valid     (part_in_job_valid[6]),
    .job_phase     (part_in_job_phase[6]),
    .job_iter      (part_in_job_iter[6]),
    .job_unit      (part_in_job_unit[6]),
    .job_cdm       (part_in_job_cdm[6]),
    .job_ref       (part_in_job_ref[6]),
    .job_first     (part_in_job_first[6]),
    .job_done      (part_job_done[6]),
    .re_valid      (part_in_re_valid[6]),
    .re_data       (part_in_re_data[6]),
    .re_ref        (part_in_re_ref[6]),
    .re_sym        (part_in_re_sym[6]),
    .pow_valid     (part_pow_valid[6]),
    .pow_own       (part_pow_own[6]),
    .pow_nbr       (part_pow_nbr[6]),
    .tap_valid     (part_in_tap_valid[6]),
    .tap_own       (part_in_tap_own[6]),
    .tap_nbr       (part_in_tap_nbr[6]),
    .res_valid     (part_res_valid[6]),
    .res_power     (part_res_power[223:192]),
    .res_floor     (part_in_res_floor[6]),
    .est_valid     (part_est_valid[6]),
    .est_data      (part_est_data[6]),
    .est_kind      (part_est_kind[6]),
    .est_port      (part_est_port[6]),
    .est_index     (part_est_index[6]),
    .est_beat      (part_est_beat[6]),
    .bist_start    (part_in_bist_start[6]),
    .bist_done     (part_bist_done[6]),
    .bist_fail     (part_bist_fail[6]),
    .scan_in       (part_scan_out[5]),
    .scan_out      (part_scan_out[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  che_part u_part7 (
    .clk           (gclk_part[7]),
    .rst_sync      (part_rst_half[1]),
    .cfg_n_prb     (part_in_cfg_n_prb[7]),
    .cfg_win_own   (part_in_cfg_win_own[7]),
    .cfg_win_nbr   (part_in_cfg_win_nbr[7]),
    .cfg_nbr_amp   (part_in_cfg_nbr_amp[7]),
    .cfg_load      (part_in_cfg_load[7]),
    .cfg_pivot_min (part_in_cfg_pivot_min[7]),
    .cfg_pair      (part_in_cfg_pair[7]),
    .job_valid     (part_in_job_valid[7]),
    .job_phase     (part_in_job_phase[7]),
    .job_iter      (part_in_job_iter[7]),
    .job_unit      (part_in_job_unit[7]),
    .job_cdm       (part_in_job_cdm[7]),
    .job_ref       (part_in_job_ref[7]),
    .job_first     (part_in_job_first[7]),
    .job_done      (part_job_done[7]),
    .re_valid      (part_in_re_valid[7]),
    .re_data       (part_in_re_data[7]),
    .re_ref        (part_in_re_ref[7]),
    .re_sym        (part_in_re_sym[7]),
    .pow_valid     (part_pow_valid[7]),
    .pow_own       (part_pow_own[7]),
    .pow_nbr       (part_pow_nbr[7]),
    .tap_valid     (part_in_tap_valid[7]),
    .tap_own       (part_in_tap_own[7]),
    .tap_nbr       (part_in_tap_nbr[7]),
    .res_valid     (part_res_valid[7]),
    .res_power     (part_res_power[255:224]),
    .res_floor     (part_in_res_floor[7]),
    .est_valid     (part_est_valid[7]),
    .est_data      (part_est_data[7]),
    .est_kind      (part_est_kind[7]),
    .est_port      (part_est_port[7]),
    .est_index     (part_est_index[7]),
    .est_beat      (part_est_beat[7]),
    .bist_start    (part_in_bist_start[7]),
    .bist_done     (part_bist_done[7]),
    .bist_fail     (part_bist_fail[7]),
    .scan_in       (part_scan_out[6]),
    .scan_out      (part_scan_out[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Scan chains
  // Top chain i runs through scan_in[i] of u_part0 to u_part7 in turn and
  // leaves at scan_out[i].
  assign scan_out = part_scan_out[7];

  // ------------------------------------------------------------------
  // Combiner round trip
  // ------------------------------------------------------------------
  // Flags reach the partition exactly TAP_LATENCY cycles after the power beat
  // of the select pass left the partition; the requirement is at most 8.
  // The check is off until the reset copy is known and has been high for
  // eight cycles in a row, which only a reset from the pin gives. Neither a
  // four-state start nor drawn start contents, whose short pulses can reach
  // the reset copy before the first reset, fire it.
`ifndef SYNTHESIS
  logic select_pass;
  logic round_trip_armed;
  int   reset_cycles;

  initial begin
    round_trip_armed = 1'b0;
    reset_cycles     = 0;
  end

  always @(posedge clk) begin
    if (spine_rst_centre === 1'b1) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 7) begin
        round_trip_armed <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  assign select_pass = (job_phase == PH_S) && job_first[0];

  for (genvar p = 0; p < 8; p++) begin : g_round_trip
    assert property (@(posedge clk) disable iff (spine_rst_centre !== 1'b0 || !round_trip_armed)
      part_in_tap_valid[p] == $past(part_pow_valid[p] && select_pass && cfg_part_enable[p], TAP_LATENCY));
  end
`endif

endmodule
