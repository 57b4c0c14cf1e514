// ---------------------------------------------------------------------------
// che_lane.sv
// Processing lane: in-place 2,048-point transform and multiply-accumulate
// ---------------------------------------------------------------------------
module che_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  input  logic [3:0]   cmd_phase,
  input  logic         cmd_ref,
  input  logic         cmd_iter,
  input  logic [2:0]   cmd_r,
  input  logic [1:0]   cmd_ant,
  input  logic [10:0]  cmd_win_own,
  input  logic [10:0]  cmd_win_nbr,
  input  logic [10:0]  cmd_n_re,
  output logic         busy,
  output logic         done,
  input  logic         ld_valid,
  input  logic [31:0]  ld_sample,
  input  logic [3:0]   ld_rot,
  output logic         prof_rd_valid,
  output logic [2:0]   prof_rd_slot,
  output logic [5:0]   prof_rd_addr,
  input  logic [127:0] prof_rd_word,
  output logic         unl_valid,
  output logic [5:0]   unl_addr,
  output logic [127:0] unl_word,
  input  logic         rd_valid,
  input  logic [7:0]   rd_m,
  output logic [255:0] rd_data,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  import che_pkg::*;

  // Buffer layout
  // Word w (9 bits) lies in bank parity(w) at address w[7:0], four samples
  // to a word. 2,048 points: position {w, lane}. 256 points: w = {ref, m},
  // lane = antenna. A pass reads words w that differ in one 2-bit digit;
  // two of them sit in each bank, so one word a bank a cycle suffices.

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_LOAD,
    ST_FILL,
    ST_PREP,
    ST_SETUP,
    ST_PASS,
    ST_UNLOAD
  } state_e;

  typedef enum logic [1:0] {
    JOB_F,
    JOB_P,
    JOB_R,
    JOB_O
  } job_e;

  // Cycle of the last write of a pass, and of the fold preparation
  localparam logic [9:0]  PASS_LAST = 10'd523;
  localparam logic [10:0] FOLD_LAST = 11'd1040;

  // Word of a position in the profile-order layout (digit-reversed bin)
  function automatic logic [8:0] profile_word(input logic [10:0] bin);
    return {bin[0], bin[2:1], bin[4:3], bin[6:5], bin[8:7]};
  endfunction

  // Word of group g with digit q at bit position
  function automatic logic [8:0] group_word(input logic [6:0] group, input logic [2:0] position,
                                            input logic [1:0] digit);
    logic [8:0] word;
    case (position)
      3'd7:    word = {digit, group[6:0]};
      3'd6:    word = {group[6], digit, group[5:0]};
      3'd4:    word = {group[6:4], digit, group[3:0]};
      3'd2:    word = {group[6:2], digit, group[1:0]};
      default: word = {group[6:0], digit};
    endcase
    return word;
  endfunction

  // Saturate an 18-bit value to 16 bits
  function automatic logic [15:0] saturate_18(input logic signed [17:0] value);
    logic [15:0] result;
    if (value > 18'sd32767) begin
      result = 16'h7fff;
    end else if (value < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Saturate a stored 16-bit value to the 15-bit profile format
  function automatic logic [14:0] saturate_15(input logic signed [15:0] value);
    logic [14:0] result;
    if (value > 16'sd16383) begin
      result = 15'h3fff;
    end else if (value < -16'sd16384) begin
      result = 15'h4000;
    end else begin
      result = value[14:0];
    end
    return result;
  endfunction

  // Profile bin to a 16-bit sample, zero when unflagged
  function automatic logic [31:0] flagged_bin(input logic [31:0] bin);
    logic [31:0] sample;
    if (bin[30]) begin
      sample = {bin[29], bin[29:15], bin[14], bin[14:0]};
    end else begin
      sample = 32'd0;
    end
    return sample;
  endfunction

  // Magnitude bits of a word, for the block exponent
  function automatic logic [15:0] word_magnitude(input logic [127:0] word);
    logic [15:0] bits;
    bits = 16'd0;
    for (int c = 0; c < 8; c++) begin
      bits = bits | (word[16*c +: 16] ^ {16{word[16*c+15]}});
    end
    return bits;
  endfunction

  // Job registers
  state_e       state;
  job_e         job;
  logic         job_iter;
  logic         job_ref;
  logic [2:0]   job_r;
  logic [1:0]   job_ant;
  logic [10:0]  win_own;
  logic [10:0]  win_nbr;
  logic [10:0]  n_re;
  logic [10:0]  window_start;

  assign busy = (state != ST_IDLE);
  assign window_start = job_ref ? win_nbr : win_own;

  // SRAM ports
  logic         bank_ce [2];
  logic         bank_we [2];
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_wdata [2];
  logic [127:0] bank_rdata [2];

  che_sram u_sram_ta (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .rdata      (bank_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  che_sram u_sram_tb (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .rdata      (bank_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = {bank_rdata[1], bank_rdata[0]};

  // Read data register
  logic         read_issued;
  logic         read_pending;
  logic [127:0] read_word [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_word[0] <= bank_rdata[0];
      read_word[1] <= bank_rdata[1];
    end
  end

  // Counters shared by the steps
  logic [10:0] step_count;
  logic [9:0]  pass_cycle;
  logic [2:0]  pass_index;
  logic signed [5:0] exponent_sum;
  logic [13:0] scan_magnitude;
  logic [15:0] magnitude;
  logic [15:0] magnitude_add;

  // Load registers
  logic         load_valid;
  logic [31:0]  load_sample;
  logic [3:0]   load_rot;
  logic [31:0]  gather [4];
  logic [3:0]   gather_rot [4];
  logic [127:0] word_data;
  logic [15:0]  word_rot;
  logic [3:0]   word_lanes;
  logic [8:0]   word_index;
  logic         word_bank;
  logic [3:0]   word_go;
  logic [127:0] store_word;
  logic [2:0]   drain_count;
  logic         load_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid && (state == ST_LOAD);
    end
  end

  always_ff @(posedge clk) begin
    load_sample <= ld_sample;
    load_rot    <= ld_rot;
  end

  // Pass parameters
  logic [2:0]  pass_number;
  logic        pass_last;
  logic [2:0]  digit_position;
  logic        pass_row;
  logic        pass_radix_2;
  logic [2:0]  pass_final_index;

  always_comb begin
    case (job)
      JOB_F:   pass_number = pass_index;
      JOB_P:   pass_number = 3'd5 - pass_index;
      default: pass_number = pass_index + 3'd1;
    endcase
    pass_final_index = (job == JOB_R || job == JOB_O) ? 3'd3 : 3'd5;
    pass_last = (pass_index == pass_final_index);
    case (pass_number)
      3'd0:    digit_position = 3'd7;
      3'd1:    digit_position = 3'd6;
      3'd2:    digit_position = 3'd4;
      3'd3:    digit_position = 3'd2;
      default: digit_position = 3'd0;
    endcase
    pass_row = (pass_number == 3'd5);
    pass_radix_2 = (pass_number == 3'd0);
  end

  // Block exponent of the next pass
  logic signed [5:0] block_shift;
  logic signed [5:0] final_shift;

  logic signed [5:0] start_shift;
  logic signed [5:0] profile_final;

  always_comb begin
    // Growth bound: 4 sqrt(2) a radix-4 pass, 2 sqrt(2) a radix-2 pass;
    // small blocks shift left by up to two bits to keep precision.
    if (magnitude[14]) begin
      block_shift = pass_radix_2 ? 6'sd2 : 6'sd3;
    end else if (magnitude[13]) begin
      block_shift = pass_radix_2 ? 6'sd1 : 6'sd2;
    end else if (magnitude[12]) begin
      block_shift = pass_radix_2 ? 6'sd0 : 6'sd1;
    end else if (magnitude[11]) begin
      block_shift = pass_radix_2 ? -6'sd1 : 6'sd0;
    end else if (magnitude[10]) begin
      block_shift = pass_radix_2 ? -6'sd2 : -6'sd1;
    end else begin
      block_shift = -6'sd2;
    end
    // Final scaling: 1/4096 for profiles, 1 for P (2p loaded), 2 for R and O
    profile_final = 6'sd12 - exponent_sum;
    case (job)
      JOB_F:   final_shift = (profile_final > 6'sd15) ? 6'sd15 : profile_final;
      JOB_P:   final_shift = 6'sd0 - exponent_sum;
      default: final_shift = -6'sd1 - exponent_sum;
    endcase
    // Exponent of the prepared data from the largest flagged bin:
    // 2p << k for P, the fold sum (at most 2 sqrt(2) max|p|) for R and O
    if (scan_magnitude[13]) begin
      start_shift = (job == JOB_P) ? 6'sd0 : 6'sd1;
    end else if (scan_magnitude[12]) begin
      start_shift = (job == JOB_P) ? -6'sd1 : 6'sd0;
    end else if (scan_magnitude[11]) begin
      start_shift = (job == JOB_P) ? -6'sd2 : -6'sd1;
    end else if (scan_magnitude[10]) begin
      start_shift = (job == JOB_P) ? -6'sd3 : -6'sd2;
    end else begin
      start_shift = -6'sd3;
    end
  end

  // Datapath mode registers
  logic               mode_dit;
  logic               mode_inverse;
  logic               mode_radix_2;
  logic signed [5:0]  mode_shift;
  logic               mode_row;
  logic [2:0]         mode_position;
  logic               mode_narrow;

  // Group buffers
  logic [127:0] group_in [2];
  logic [127:0] group_late;
  logic [127:0] group_out [4];
  logic [127:0] fold_sum;
  logic [127:0] profile_hold;
  logic [127:0] profile_word_q;
  logic [8:0]   prep_word [4];

  always_ff @(posedge clk) begin
    profile_word_q <= prof_rd_word;
  end

  // Datapath
  logic         issue_valid;
  logic [127:0] issue_data;
  logic [10:0]  exponent_1;
  logic [10:0]  exponent_2;
  logic [10:0]  exponent_3;
  logic         out_valid;
  logic [127:0] out_data;

  che_lane_datapath u_datapath (
    .clk                     (clk),
    .rst                     (rst),
    .issue_valid             (issue_valid),
    .issue_data              (issue_data),
    .issue_exponent_1        (exponent_1),
    .issue_exponent_2        (exponent_2),
    .issue_exponent_3        (exponent_3),
    .mode_decimation_in_time (mode_dit),
    .mode_inverse            (mode_inverse),
    .mode_radix_2            (mode_radix_2),
    .mode_shift              (mode_shift),
    .out_valid               (out_valid),
    .out_data                (out_data)
  );

  // Pass timing
  // Reads of group g at 4g, 4g+1; inputs complete at 4g+3; issues at
  // 4g+3..4g+6; outputs at 4g+11..4g+14; writes at 4g+14, 4g+15.
  logic [9:0]  issue_time;
  logic [9:0]  exponent_time;
  logic [9:0]  output_time;
  logic [9:0]  write_time;
  logic [6:0]  read_group;
  logic [6:0]  load_group;
  logic [6:0]  write_group;
  logic        read_parity;
  logic        load_parity;
  logic        write_parity;
  logic [8:0]  base_word;
  logic [8:0]  position_low;
  logic [8:0]  twiddle_base;

  assign issue_time    = pass_cycle - 10'd3;
  assign exponent_time = pass_cycle - 10'd1;
  assign output_time   = pass_cycle - 10'd11;
  assign write_time    = pass_cycle - 10'd13;
  assign read_group    = pass_cycle[8:2];
  assign load_group    = issue_time[8:2] + 7'(pass_cycle[1:0] == 2'd2);
  assign read_parity   = ^read_group;
  assign load_parity   = ^load_group;
  assign base_word     = group_word(exponent_time[8:2], mode_position, 2'd0);
  assign position_low  = {base_word[6:0], mode_narrow ? 2'd0 : exponent_time[1:0]};

  always_comb begin
    case (pass_number)
      3'd1:    twiddle_base = {position_low[7:0], 1'b0};
      3'd2:    twiddle_base = {position_low[5:0], 3'd0};
      3'd3:    twiddle_base = {position_low[3:0], 5'd0};
      3'd4:    twiddle_base = {position_low[1:0], 7'd0};
      default: twiddle_base = 9'd0;
    endcase
  end

  // Write group of the next cycle: writes at 4g+14 and 4g+15 store group g
  logic pass_write;

  always_ff @(posedge clk) begin
    write_group  <= write_time[8:2];
    write_parity <= ^write_time[8:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_write <= 1'b0;
    end else begin
      pass_write <= (state == ST_PASS) && (pass_cycle >= 10'd13) && (pass_cycle[1] ^ pass_cycle[0]);
    end
  end

  // Fold timing
  // Requests of step (ref, i, antenna) at 4s, 4s+1; windows held at 4s+4,
  // 4s+5; sums at 4s+6; issues at 4s+7..4s+10; outputs 8 cycles later.
  logic [7:0]  fold_request_step;
  logic [7:0]  fold_hold_step;
  logic [10:0] fold_hold_time;
  logic [10:0] fold_twiddle_time;
  logic [7:0]  fold_twiddle_step;
  logic [10:0] fold_window;
  logic [10:0] fold_bin;
  logic [10:0] fold_product;
  logic [1:0]  fold_out_bin;
  logic [1:0]  fold_out_antenna;
  logic [5:0]  fold_out_group;
  logic        fold_write;
  logic [1:0]  fold_write_bin;
  logic [5:0]  fold_write_group;
  logic [7:0]  fold_position;
  logic [10:0] fold_write_window;

  assign fold_request_step  = step_count[9:2];
  assign fold_hold_time     = step_count - 11'd4;
  assign fold_hold_step     = fold_hold_time[9:2];
  assign fold_twiddle_time  = step_count - 11'd5;
  assign fold_twiddle_step  = fold_twiddle_time[9:2];
  assign fold_window        = (job == JOB_R && fold_twiddle_step[7]) ? win_nbr : win_own;
  assign fold_bin           = fold_window + {4'd0, fold_twiddle_step[6:2], fold_twiddle_time[1:0]};
  assign fold_product       = (job_r[0] ? fold_bin : 11'd0)
                            + (job_r[1] ? {fold_bin[9:0], 1'b0} : 11'd0)
                            + (job_r[2] ? {fold_bin[8:0], 2'd0} : 11'd0);
  assign fold_write_window  = (job == JOB_R && fold_write_group[5]) ? win_nbr : win_own;
  assign fold_position      = 8'(fold_write_window + {4'd0, fold_write_group[4:0], fold_write_bin});

  // Unload timing
  // Period of six cycles per group i: reads at 0..3, captures at 2..5,
  // window 0 word out at the next period's cycle 1, window 1 word at 3.
  logic [10:0] unload_bin;
  logic [8:0]  unload_word_index;
  logic [2:0]  unload_phase;
  logic [5:0]  unload_group;
  logic [29:0] unload_window_0 [4];
  logic [29:0] unload_window_1 [4];

  assign unload_phase      = step_count[2:0];
  assign unload_group      = step_count[8:3];
  assign unload_bin        = window_start + {4'd0, unload_group[4:0], unload_phase[1:0]};
  assign unload_word_index = profile_word(unload_bin);

  // P stores 2p << (-start exponent), at most 2p << 3
  logic [2:0] prep_scale;


  // Profile preparation bins (PH_P)
  logic [10:0] prep_bin [4];

  for (genvar j = 0; j < 4; j++) begin : g_prep_bin
    assign prep_bin[j] = window_start + {4'd0, step_count[8:4], 2'(j)};
  end

  // Profile scan during the fill: P one slot, O four, R eight
  logic [10:0] scan_count;
  logic [10:0] fill_last;
  logic        scan_arrived;
  logic [13:0] scan_magnitude_next;

  always_comb begin
    case (job)
      JOB_P:   scan_count = 11'd64;
      JOB_O:   scan_count = 11'd256;
      JOB_R:   scan_count = 11'd512;
      default: scan_count = 11'd0;
    endcase
    fill_last = (job == JOB_R) ? 11'd516 : 11'd259;
    scan_arrived = (step_count >= 11'd4) && (step_count < scan_count + 11'd4);
    scan_magnitude_next = scan_magnitude;
    for (int j = 0; j < 4; j++) begin
      if (profile_word_q[32*j+30]) begin
        scan_magnitude_next = scan_magnitude_next
                            | (profile_word_q[32*j+15 +: 14] ^ {14{profile_word_q[32*j+29]}})
                            | (profile_word_q[32*j +: 14] ^ {14{profile_word_q[32*j+14]}});
      end
    end
  end

  // SRAM port use
  logic [7:0]  fill_address;
  logic        fill_enable [2];
  logic [8:0]  fill_from;
  logic [8:0]  fill_word [2];
  logic [1:0]  prep_phase;
  logic [3:0]  prep_cycle;
  logic        request_valid;
  logic [7:0]  request_position;
  logic [1:0]  request_parity;

  assign fill_address = step_count[7:0];
  assign prep_cycle   = step_count[3:0];

  for (genvar b = 0; b < 2; b++) begin : g_fill
    assign fill_word[b]   = {1'(b) ^ (^fill_address), fill_address};
    assign fill_enable[b] = (fill_word[b] >= fill_from) && (step_count < 11'd256);
  end

  // Word of a single-word write, given to both banks
  logic [127:0] staged_word;

  // The fill clears words with zero
  always_comb begin
    case (state)
      ST_LOAD: staged_word = store_word;
      ST_PREP: staged_word = (job == JOB_P) ? store_word : group_out[fold_write_bin];
      default: staged_word = 128'd0;
    endcase
  end

  always_comb begin
    read_issued = 1'b0;
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = 8'd0;
      bank_wdata[b] = staged_word;
    end
    magnitude_add = 16'd0;
    case (state)
      ST_IDLE: begin
        // Result reads for the residual unit
        if (request_valid) begin
          read_issued = 1'b1;
          for (int b = 0; b < 2; b++) begin
            bank_ce[b]   = 1'b1;
            bank_addr[b] = request_position;
          end
        end
      end
      ST_LOAD: begin
        // Read of the prepared channel (iteration 2)
        if (word_go[0] && job_iter) begin
          read_issued = 1'b1;
          bank_ce[word_bank]   = 1'b1;
          bank_addr[word_bank] = word_index[7:0];
        end
        // Write of the loaded word
        if (word_go[3]) begin
          bank_ce[word_bank]    = 1'b1;
          bank_we[word_bank]    = 1'b1;
          bank_addr[word_bank]  = word_index[7:0];
          magnitude_add = word_magnitude(store_word);
        end
      end
      ST_FILL: begin
        for (int b = 0; b < 2; b++) begin
          bank_ce[b]   = fill_enable[b];
          bank_we[b]   = fill_enable[b];
          bank_addr[b] = fill_address;
        end
      end
      ST_PREP: begin
        if (job == JOB_P) begin
          if (prep_cycle >= 4'd6) begin
            bank_ce[^prep_word[prep_phase]]    = 1'b1;
            bank_we[^prep_word[prep_phase]]    = 1'b1;
            bank_addr[^prep_word[prep_phase]]  = prep_word[prep_phase][7:0];
            magnitude_add = word_magnitude(staged_word);
          end
        end else begin
          if (fold_write) begin
            bank_ce[fold_write_group[5] ^ (^fold_position)]    = 1'b1;
            bank_we[fold_write_group[5] ^ (^fold_position)]    = 1'b1;
            bank_addr[fold_write_group[5] ^ (^fold_position)]  = fold_position;
          end
          // Every fold output is written, so its magnitude counts at once
          if (out_valid) begin
            magnitude_add = word_magnitude({96'd0, out_data[31:0]});
          end
        end
      end
      ST_PASS: begin
        // Group reads
        if (pass_cycle < 10'd512 && pass_cycle[1] == 1'b0) begin
          read_issued = 1'b1;
          for (int b = 0; b < 2; b++) begin
            bank_ce[b] = 1'b1;
          end
          if (pass_cycle[0] == 1'b0) begin
            bank_addr[0] = group_word(read_group, mode_position, {1'b0, read_parity})[7:0];
            bank_addr[1] = group_word(read_group, mode_position, {1'b0, ~read_parity})[7:0];
          end else begin
            bank_addr[0] = group_word(read_group, mode_position, {1'b1, ~read_parity})[7:0];
            bank_addr[1] = group_word(read_group, mode_position, {1'b1, read_parity})[7:0];
          end
        end
        // Group writes, digits 0 and 1 first
        if (pass_write) begin
          for (int b = 0; b < 2; b++) begin
            bank_ce[b] = 1'b1;
            bank_we[b] = 1'b1;
          end
          if (pass_cycle[0] == 1'b0) begin
            bank_addr[0] = group_word(write_group, mode_position, {1'b0, write_parity})[7:0];
            bank_addr[1] = group_word(write_group, mode_position, {1'b0, ~write_parity})[7:0];
            for (int q = 0; q < 2; q++) begin
              if (mode_row) begin
                bank_wdata[q ^ 32'(write_parity)] = group_out[q];
              end else begin
                bank_wdata[q ^ 32'(write_parity)] = {out_data[32*q +: 32], group_out[q][95:0]};
              end
            end
          end else begin
            bank_addr[0] = group_word(write_group, mode_position, {1'b1, ~write_parity})[7:0];
            bank_addr[1] = group_word(write_group, mode_position, {1'b1, write_parity})[7:0];
            bank_wdata[0] = write_parity ? group_out[2] : group_out[3];
            bank_wdata[1] = write_parity ? group_out[3] : group_out[2];
          end
        end
        // Every output of the pass is written, so its magnitude counts at once
        if (out_valid) begin
          magnitude_add = word_magnitude(out_data);
        end
      end
      ST_UNLOAD: begin
        if (unload_group < 6'd32 && unload_phase < 3'd4) begin
          read_issued = 1'b1;
          bank_ce[^unload_word_index]   = 1'b1;
          bank_addr[^unload_word_index] = unload_word_index[7:0];
        end
      end
      default: begin
      end
    endcase
  end

  // Result read requests
  logic [7:0] rd_position;

  assign rd_position = {rd_m[1:0], rd_m[3:2], rd_m[5:4], rd_m[7:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_position <= rd_position;
    request_parity   <= {request_parity[0], ^request_position};
  end

  // Bank 0 holds reference parity(m position) at each address
  assign rd_data = request_parity[1] ? {read_word[0], read_word[1]} : {read_word[1], read_word[0]};

  // Profile requests
  always_comb begin
    prof_rd_valid = 1'b0;
    prof_rd_slot  = 3'd0;
    prof_rd_addr  = 6'd0;
    if (state == ST_FILL && step_count < scan_count) begin
      prof_rd_valid = 1'b1;
      prof_rd_addr  = step_count[5:0];
      case (job)
        JOB_P:   prof_rd_slot = {job_ant, job_ref};
        JOB_O:   prof_rd_slot = {step_count[7:6], 1'b0};
        default: prof_rd_slot = {step_count[8:7], step_count[6]};
      endcase
    end
    if (state == ST_PREP) begin
      if (job == JOB_P) begin
        prof_rd_valid = (prep_cycle < 4'd2);
        prof_rd_slot  = {job_ant, job_ref};
        prof_rd_addr  = {prep_cycle[0], step_count[8:4]};
      end else begin
        prof_rd_valid = (step_count < 11'd1024) && (step_count[1] == 1'b0);
        prof_rd_slot  = {fold_request_step[1:0], (job == JOB_R) ? fold_request_step[7] : 1'b0};
        prof_rd_addr  = {step_count[0], fold_request_step[6:2]};
      end
    end
  end

  // Issue selection
  logic [1:0]   issue_index;
  logic [127:0] input_word [4];

  assign issue_index = (state == ST_PREP) ? 2'(step_count + 11'd1) : issue_time[1:0];

  always_comb begin
    input_word[0] = group_in[0];
    input_word[1] = group_in[1];
    // Digits 2 and 3 come straight from the read register, but for the last issue
    if (issue_index == 2'd3) begin
      input_word[2] = {group_late[31:0], 96'd0};
      input_word[3] = mode_row ? group_late : {group_late[63:32], 96'd0};
    end else begin
      input_word[2] = load_parity ? read_word[0] : read_word[1];
      input_word[3] = load_parity ? read_word[1] : read_word[0];
    end
    issue_valid = 1'b0;
    issue_data  = 128'd0;
    if (state == ST_PASS) begin
      issue_valid = (pass_cycle >= 10'd3) && (pass_cycle < 10'd515);
      for (int q = 0; q < 4; q++) begin
        if (mode_row) begin
          issue_data[32*q +: 32] = input_word[issue_index][32*q +: 32];
        end else begin
          issue_data[32*q +: 32] = input_word[q][32*issue_index +: 32];
        end
      end
    end else if (state == ST_PREP && job != JOB_P) begin
      issue_valid = (step_count >= 11'd7) && (step_count < 11'd1031);
      issue_data[63:32] = fold_sum[32*issue_index +: 32];
    end
  end

  // Main sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= ST_IDLE;
      job           <= JOB_F;
      done          <= 1'b0;
      unl_valid     <= 1'b0;
      word_go       <= 4'd0;
      step_count    <= 11'd0;
      pass_cycle    <= 10'd0;
      pass_index    <= 3'd0;
      exponent_sum  <= 6'sd0;
      magnitude     <= 16'd0;
      load_complete <= 1'b0;
      drain_count   <= 3'd0;
    end else begin
      done      <= 1'b0;
      unl_valid <= 1'b0;
      word_go   <= {word_go[2:0], 1'b0};
      magnitude <= magnitude | magnitude_add;
      case (state)
        ST_IDLE: begin
          if (cmd_valid) begin
            job_iter      <= cmd_iter;
            job_ref       <= cmd_ref;
            job_r         <= cmd_r;
            job_ant       <= cmd_ant;
            win_own       <= cmd_win_own;
            win_nbr       <= cmd_win_nbr;
            n_re          <= cmd_n_re;
            step_count    <= 11'd0;
            pass_index    <= 3'd0;
            exponent_sum  <= 6'sd0;
            magnitude     <= 16'd0;
            load_complete <= 1'b0;
            drain_count   <= 3'd0;
            mode_shift    <= 6'sd0;
            scan_magnitude <= 14'd0;
            case (cmd_phase)
              PH_F: begin
                job   <= JOB_F;
                state <= ST_LOAD;
              end
              PH_P: begin
                job       <= JOB_P;
                state     <= ST_FILL;
                fill_from <= 9'd0;
              end
              PH_R: begin
                job       <= JOB_R;
                state     <= ST_FILL;
                fill_from <= 9'd0;
              end
              PH_O: begin
                job       <= JOB_O;
                state     <= ST_FILL;
                fill_from <= 9'd0;
              end
              default: begin
                done <= 1'b1;
              end
            endcase
          end
        end

        ST_LOAD: begin
          // Gather four samples a word
          if (load_valid) begin
            gather[step_count[1:0]]     <= load_sample;
            gather_rot[step_count[1:0]] <= load_rot;
            step_count <= step_count + 11'd1;
            if (step_count[1:0] == 2'd3) begin
              for (int j = 0; j < 3; j++) begin
                word_data[32*j +: 32] <= gather[j];
                word_rot[4*j +: 4]    <= gather_rot[j];
              end
              word_data[127:96] <= load_sample;
              word_rot[15:12]   <= load_rot;
              word_lanes        <= 4'b1111;
              word_index        <= step_count[10:2];
              word_bank         <= ^step_count[10:2];
              word_go[0]        <= 1'b1;
            end
            if (step_count == n_re - 11'd1) begin
              load_complete <= 1'b1;
            end
          end
          // Partial last word, four cycles after the last full word at the earliest
          if (load_complete) begin
            drain_count <= drain_count + 3'd1;
            if (drain_count == 3'd2 && n_re[1:0] != 2'd0) begin
              for (int j = 0; j < 4; j++) begin
                if (j < int'(n_re[1:0])) begin
                  word_data[32*j +: 32] <= gather[j];
                  word_rot[4*j +: 4]    <= gather_rot[j];
                  word_lanes[j]         <= 1'b1;
                end else begin
                  word_data[32*j +: 32] <= 32'd0;
                  word_rot[4*j +: 4]    <= 4'd0;
                  word_lanes[j]         <= 1'b0;
                end
              end
              word_index <= step_count[10:2];
              word_bank  <= ^step_count[10:2];
              word_go[0] <= 1'b1;
            end
            if (drain_count == 3'd7) begin
              state      <= ST_FILL;
              step_count <= 11'd0;
              fill_from  <= 9'((n_re + 11'd3) >> 2);
            end
          end
        end

        ST_FILL: begin
          step_count <= step_count + 11'd1;
          // Largest flagged bin of the profiles the job reads
          if (scan_arrived) begin
            scan_magnitude <= scan_magnitude_next;
          end
          if (step_count == fill_last) begin
            step_count <= 11'd0;
            if (job == JOB_F) begin
              state <= ST_SETUP;
            end else begin
              state        <= ST_PREP;
              mode_shift   <= start_shift;
              exponent_sum <= start_shift;
              prep_scale   <= 3'(6'sd1 - start_shift);
            end
          end
        end

        ST_PREP: begin
          step_count <= step_count + 11'd1;
          if (job == JOB_P) begin
            // Ten cycles a group of four bins
            if (prep_cycle == 4'd9) begin
              step_count <= {step_count[10:4] + 7'd1, 4'd0};
              if (step_count[8:4] == 5'd31) begin
                state      <= ST_SETUP;
                step_count <= 11'd0;
              end
            end
          end else if (step_count == FOLD_LAST) begin
            state      <= ST_SETUP;
            step_count <= 11'd0;
          end
        end

        ST_SETUP: begin
          pass_cycle <= 10'd0;
          magnitude  <= 16'd0;
          state      <= ST_PASS;
          if (pass_last) begin
            mode_shift <= final_shift;
          end else begin
            mode_shift   <= block_shift;
            exponent_sum <= exponent_sum + block_shift;
          end
        end

        ST_PASS: begin
          pass_cycle <= pass_cycle + 10'd1;
          if (pass_cycle == PASS_LAST) begin
            pass_index <= pass_index + 3'd1;
            if (!pass_last) begin
              state <= ST_SETUP;
            end else if (job == JOB_F) begin
              state      <= ST_UNLOAD;
              step_count <= 11'd0;
            end else begin
              state <= ST_IDLE;
              done  <= 1'b1;
            end
          end
        end

        ST_UNLOAD: begin
          step_count <= step_count + 11'd1;
          if (unload_phase == 3'd5) begin
            step_count <= {2'd0, unload_group + 6'd1, 3'd0};
          end
          // Window 0 word, then window 1 word, of the previous group
          if (unload_group != 6'd0 && unload_phase == 3'd0) begin
            unl_valid <= 1'b1;
            unl_addr  <= {1'b0, 5'(unload_group - 6'd1)};
            for (int j = 0; j < 4; j++) begin
              unl_word[32*j +: 32] <= {2'b00, unload_window_0[j]};
            end
          end
          if (unload_group != 6'd0 && unload_phase == 3'd2) begin
            unl_valid <= 1'b1;
            unl_addr  <= {1'b1, 5'(unload_group - 6'd1)};
            for (int j = 0; j < 4; j++) begin
              unl_word[32*j +: 32] <= {2'b00, unload_window_1[j]};
            end
          end
          // Done one cycle after the last word
          if (unload_group == 6'd32 && unload_phase == 3'd3) begin
            state <= ST_IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Mode registers
  always_ff @(posedge clk) begin
    if (state == ST_IDLE) begin
      mode_dit      <= 1'b1;
      mode_inverse  <= 1'b0;
      mode_radix_2  <= 1'b0;
      mode_row      <= 1'b0;
      mode_position <= 3'd0;
      mode_narrow   <= 1'b0;
    end else if (state == ST_SETUP) begin
      mode_dit      <= (job == JOB_P);
      mode_inverse  <= (job == JOB_F);
      mode_radix_2  <= pass_radix_2;
      mode_row      <= pass_row;
      mode_position <= digit_position;
      mode_narrow   <= (job == JOB_R || job == JOB_O);
    end
  end

  // Profile word of P, one bin position a cycle at prep cycles 5 to 8
  logic [1:0]  prep_slot;
  logic [10:0] prep_slot_bin;
  logic [31:0] prep_bin_0;
  logic [31:0] prep_bin_1;
  logic [1:0]  prep_lane_0;
  logic [1:0]  prep_lane_1;

  assign prep_slot     = 2'(prep_cycle - 4'd5);
  assign prep_slot_bin = prep_bin[prep_slot];
  assign prep_bin_0    = profile_hold[32*prep_slot +: 32];
  // Window 1 word: at the arrival, then from its hold
  assign prep_bin_1    = (prep_slot == 2'd0) ? flagged_bin(profile_word_q[31:0])
                                             : flagged_bin(fold_sum[32*prep_slot +: 32]);
  assign prep_lane_0   = prep_slot_bin[10:9];
  assign prep_lane_1   = {~prep_slot_bin[10], prep_slot_bin[9]};

  // Subtract on load: x - ((u0 H + u1 H) >>> 1), zero beyond N_RE
  // u0 and u1 are the two codes of the sample (equal for a single symbol).
  // x - ((u0 H + u1 H) >>> 1) = (2x + 1 - u0 H - u1 H) >>> 1, so the
  // subtraction is one three-input sum. Each term is a component of H,
  // negated by inversion and a carry.
  logic [127:0] subtract_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [15:0] x_re;
      logic signed [15:0] x_im;
      logic signed [15:0] h_re;
      logic signed [15:0] h_im;
      logic signed [18:0] total_re;
      logic signed [18:0] total_im;
      x_re = word_data[32*j+16 +: 16];
      x_im = word_data[32*j +: 16];
      h_re = job_iter ? read_word[word_bank][32*j+16 +: 16] : 16'sd0;
      h_im = job_iter ? read_word[word_bank][32*j +: 16] : 16'sd0;
      total_re = {{2{x_re[15]}}, x_re, 1'b1};
      total_im = {{2{x_im[15]}}, x_im, 1'b1};
      for (int s = 0; s < 2; s++) begin
        logic [1:0]         code;
        logic signed [18:0] part_re;
        logic signed [18:0] part_im;
        logic               invert_re;
        logic               invert_im;
        code = word_rot[4*j+2*s +: 2];
        // u H is (H_re, H_im), (-H_im, H_re), (-H_re, -H_im) or (H_im, -H_re)
        part_re   = code[0] ? 19'(h_im) : 19'(h_re);
        part_im   = code[0] ? 19'(h_re) : 19'(h_im);
        invert_re = !(code[1] ^ code[0]);
        invert_im = !code[1];
        total_re  = total_re + (invert_re ? ~part_re : part_re) + 19'(invert_re);
        total_im  = total_im + (invert_im ? ~part_im : part_im) + 19'(invert_im);
      end
      if (word_lanes[j]) begin
        subtract_word[32*j+16 +: 16] = saturate_18(total_re[18:1]);
        subtract_word[32*j +: 16]    = saturate_18(total_im[18:1]);
      end else begin
        subtract_word[32*j +: 32] = 32'd0;
      end
    end
  end

  // Store word: P profile word, else subtract on load
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      // Window 0 at lane n[10:9], window 1 two lanes on
      if (state == ST_PREP) begin
        if (j == int'(prep_lane_0)) begin
          store_word[32*j +: 32] <= {prep_bin_0[31:16] << prep_scale, prep_bin_0[15:0] << prep_scale};
        end else if (j == int'(prep_lane_1)) begin
          store_word[32*j +: 32] <= {prep_bin_1[31:16] << prep_scale, prep_bin_1[15:0] << prep_scale};
        end else begin
          store_word[32*j +: 32] <= 32'd0;
        end
      end else begin
        store_word[32*j +: 32] <= subtract_word[32*j +: 32];
      end
    end
  end

  // Exponents two cycles ahead of the issue
  always_ff @(posedge clk) begin
    if (state == ST_PREP) begin
      exponent_1 <= fold_product;
      exponent_2 <= 11'd0;
      exponent_3 <= 11'd0;
    end else if (pass_number == 3'd0) begin
      exponent_1 <= 11'd0;
      exponent_2 <= {2'b00, position_low};
      exponent_3 <= {2'b01, position_low};
    end else begin
      exponent_1 <= {2'b00, twiddle_base};
      exponent_2 <= {1'b0, twiddle_base, 1'b0};
      exponent_3 <= {2'b00, twiddle_base} + {1'b0, twiddle_base, 1'b0};
    end
  end

  // Group input buffer
  always_ff @(posedge clk) begin
    if (state == ST_PASS) begin
      if (pass_cycle[1:0] == 2'd2) begin
        group_in[0] <= load_parity ? read_word[1] : read_word[0];
        group_in[1] <= load_parity ? read_word[0] : read_word[1];
      end
      // What the last issue needs of digits 2 and 3, before the next read lands
      if (pass_cycle[1:0] == 2'd1) begin
        if (mode_row) begin
          group_late <= load_parity ? read_word[1] : read_word[0];
        end else if (load_parity) begin
          group_late <= {64'd0, read_word[1][127:96], read_word[0][127:96]};
        end else begin
          group_late <= {64'd0, read_word[0][127:96], read_word[1][127:96]};
        end
      end
    end
  end

  // Fold windows: flagged bins, O taking one window a half
  logic [127:0] fold_window_1;
  logic [127:0] fold_bins;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fold_bins[32*j +: 32] = flagged_bin(profile_word_q[32*j +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_PREP && step_count[1:0] == 2'd0) begin
      if (job == JOB_O && fold_hold_step[7]) begin
        profile_hold <= 128'd0;
      end else begin
        profile_hold <= fold_bins;
      end
    end
    if (state == ST_PREP && step_count[1:0] == 2'd1) begin
      if (job == JOB_O && !fold_hold_step[7]) begin
        fold_window_1 <= 128'd0;
      end else begin
        fold_window_1 <= fold_bins;
      end
    end
  end

  // Fold sums: window 0 plus (-1)^r times window 1, per bin
  always_ff @(posedge clk) begin
    if (state == ST_PREP && job == JOB_P && step_count[1:0] == 2'd1) begin
      // P: window 1 word, held for the store words
      fold_sum <= profile_word_q;
    end
    if (state == ST_PREP && job != JOB_P && step_count[1:0] == 2'd2) begin
      for (int j = 0; j < 4; j++) begin
        logic signed [15:0] sum_re;
        logic signed [15:0] sum_im;
        if (job_r[0]) begin
          sum_re = $signed(profile_hold[32*j+16 +: 16]) - $signed(fold_window_1[32*j+16 +: 16]);
          sum_im = $signed(profile_hold[32*j +: 16]) - $signed(fold_window_1[32*j +: 16]);
        end else begin
          sum_re = $signed(profile_hold[32*j+16 +: 16]) + $signed(fold_window_1[32*j+16 +: 16]);
          sum_im = $signed(profile_hold[32*j +: 16]) + $signed(fold_window_1[32*j +: 16]);
        end
        fold_sum[32*j +: 32] <= {sum_re, sum_im};
      end
    end
  end

  // Output buffer
  always_ff @(posedge clk) begin
    if (state == ST_PASS && out_valid) begin
      for (int q = 0; q < 4; q++) begin
        if (mode_row) begin
          group_out[output_time[1:0]][32*q +: 32] <= out_data[32*q +: 32];
        end else begin
          // Constant part-selects: a variable base on the left is simulated
          // wrongly in Verilator once Yosys has read it (negative +: base)
          for (int t = 0; t < 4; t++) begin
            if (output_time[1:0] == 2'(t)) begin
              group_out[q][32*t +: 32] <= out_data[32*q +: 32];
            end
          end
        end
      end
    end
    if (state == ST_PREP && job != JOB_P && out_valid) begin
      for (int a = 0; a < 4; a++) begin
        if (fold_out_antenna == 2'(a)) begin
          group_out[fold_out_bin][32*a +: 32] <= out_data[31:0];
        end
      end
    end
    // Word addresses of the profile bins
    if (state == ST_PREP && job == JOB_P && prep_cycle == 4'd5) begin
      for (int j = 0; j < 4; j++) begin
        prep_word[j] <= profile_word(prep_bin[j]);
      end
    end
  end

  assign prep_phase = 2'(prep_cycle - 4'd6);

  // Fold output order: ref, group, antenna, bin
  always_ff @(posedge clk) begin
    if (state != ST_PREP) begin
      fold_out_bin     <= 2'd0;
      fold_out_antenna <= 2'd0;
      fold_out_group   <= 6'd0;
      fold_write       <= 1'b0;
    end else begin
      fold_write <= 1'b0;
      if (job != JOB_P && out_valid) begin
        fold_out_bin <= fold_out_bin + 2'd1;
        if (fold_out_bin == 2'd3) begin
          fold_out_antenna <= fold_out_antenna + 2'd1;
          if (fold_out_antenna == 2'd3) begin
            fold_out_group <= fold_out_group + 6'd1;
          end
        end
        if (fold_out_antenna == 2'd3) begin
          fold_write       <= 1'b1;
          fold_write_bin   <= fold_out_bin;
          fold_write_group <= fold_out_group;
        end
      end
    end
  end

  // Unload captures, two cycles after each read
  logic [1:0]  unload_lane_1;
  logic [1:0]  unload_lane_2;
  logic        unload_bank_1;
  logic        unload_bank_2;
  logic [1:0]  unload_slot;
  logic [31:0] unload_sample_0;
  logic [31:0] unload_sample_1;

  assign unload_slot     = 2'(unload_phase - 3'd2);
  assign unload_sample_0 = read_word[unload_bank_2][32*unload_lane_2 +: 32];
  assign unload_sample_1 = read_word[unload_bank_2][32*{~unload_lane_2[1], unload_lane_2[0]} +: 32];

  always_ff @(posedge clk) begin
    unload_lane_1 <= unload_bin[10:9];
    unload_bank_1 <= ^unload_word_index;
    unload_lane_2 <= unload_lane_1;
    unload_bank_2 <= unload_bank_1;
    if (state == ST_UNLOAD && unload_phase >= 3'd2 && unload_group < 6'd32) begin
      unload_window_0[unload_slot] <= {saturate_15(unload_sample_0[31:16]), saturate_15(unload_sample_0[15:0])};
      unload_window_1[unload_slot] <= {saturate_15(unload_sample_1[31:16]), saturate_15(unload_sample_1[15:0])};
    end
  end

endmodule
