// ---------------------------------------------------------------------------
// che_profile.sv
// Delay-profile storage, profile reads and per-bin power stream
// ---------------------------------------------------------------------------
module che_profile
  import che_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  // Job settings, held for the whole job
  input  logic [3:0]                    job_phase,
  input  logic                          job_iter,
  input  logic                          job_cdm,
  input  logic                          job_ref,
  input  logic [2:0]                    job_first,
  input  logic                          stream_start,
  input  logic                          stream_pass,
  output logic                          stream_done,
  output logic                          write_busy,

  // Lane unload
  input  logic [N_LANES-1:0]            unl_valid,
  input  logic [N_LANES-1:0][5:0]       unl_addr,
  input  logic [N_LANES-1:0][127:0]     unl_word,

  // Lane profile reads
  input  logic [N_LANES-1:0]            rd_valid,
  input  logic [N_LANES-1:0][2:0]       rd_slot,
  input  logic [N_LANES-1:0][5:0]       rd_addr,
  output logic [N_LANES-1:0][127:0]     rd_word,

  // Power stream and tap flags
  output logic                          pow_valid,
  output logic [23:0]                   pow_own,
  output logic [23:0]                   pow_nbr,
  input  logic                          tap_valid,
  input  logic                          tap_own,
  input  logic                          tap_nbr,

  // Memory BIST
  input  logic                          bist_sel,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic [127:0]                  bist_wdata,
  output logic [3:0][127:0]             bist_rdata
);

  // Stream schedule
  // Each 4-cycle frame reads the own word (step 0) and the neighbour word
  // (step 1) of one group of four bins. Bin j of frame f's group is squared
  // in step j of frame f + 1; its power leaves six cycles later. The stream
  // runs FLUSH_FRAMES frames past the last read, so the tap flags of the
  // last bins return before stream_done.
  localparam int GROUPS       = 128;
  localparam int FLUSH_FRAMES = 5;
  localparam int LAST_FRAME   = GROUPS + FLUSH_FRAMES - 1;

  // SRAM ports
  logic [3:0]        ram_ce;
  logic [3:0]        ram_we;
  logic [3:0][7:0]   ram_addr;
  logic [3:0][127:0] ram_wdata;
  logic [3:0][127:0] ram_rdata;
  logic [3:0]        ram_read;
  logic              ram_read_nbr;

  // Read capture
  logic [3:0]        read_q;
  logic              read_nbr_q;
  logic [3:0][127:0] word_q;
  logic [3:0][127:0] nbr_q;

  // Phase decode
  logic phase_unload;
  logic phase_serve_own;
  logic phase_serve_first;

  assign phase_unload       = (job_phase == PH_F);
  assign phase_serve_own    = (job_phase == PH_P);
  assign phase_serve_first  = (job_phase == PH_R) || (job_phase == PH_O);

  // ------------------------------------------------------------------------
  // Lane unload
  // ------------------------------------------------------------------------
  // Unload words are plain writes: the stored flag bits are always 0.
  logic [N_LANES-1:0] unl_write;

  assign unl_write  = unl_valid & {N_LANES{phase_unload}};
  assign write_busy = |unl_valid;

  // ------------------------------------------------------------------------
  // Profile read requests
  // ------------------------------------------------------------------------
  logic [N_LANES-1:0]            req_valid;
  logic [N_LANES-1:0][2:0]       req_slot;
  logic [N_LANES-1:0][5:0]       req_addr;
  logic [N_LANES-1:0][1:0]       req_antenna;
  logic [N_LANES-1:0][1:0]       word_antenna_1;
  logic [N_LANES-1:0][1:0]       word_antenna_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= rd_valid & {N_LANES{phase_serve_own || phase_serve_first}};
    end
  end

  always_ff @(posedge clk) begin
    req_slot <= rd_slot;
    req_addr <= rd_addr;
  end

  // ------------------------------------------------------------------------
  // Power stream sequencer
  // ------------------------------------------------------------------------
  logic       stream_active;
  logic [7:0] frame;
  logic [1:0] step;
  logic       frame_reads;
  logic       squaring;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
      stream_done   <= 1'b0;
      frame         <= '0;
      step          <= '0;
    end else begin
      stream_done <= 1'b0;
      if (stream_start) begin
        stream_active <= 1'b1;
        frame         <= '0;
        step          <= '0;
      end else if (stream_active) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          frame <= frame + 8'd1;
          if (frame == 8'(LAST_FRAME)) begin
            stream_active <= 1'b0;
            stream_done   <= 1'b1;
          end
        end
      end
    end
  end

  assign frame_reads = stream_active && (frame < 8'(GROUPS));
  assign squaring    = stream_active && (frame >= 8'd1) && (frame <= 8'(GROUPS));

  // ------------------------------------------------------------------------
  // Tap flags
  // ------------------------------------------------------------------------
  // One flag per reference, CDM group and bin, index {ref, cdm, bin}. The
  // flags are shared by the four antennas, so they live in registers rather
  // than in each profile word: the profile SRAMs hold flag bit 0, and the
  // flags are merged into every word served to the lanes. They need no reset:
  // the unloads of iteration 1 clear them before any read.
  logic [1:0][1:0][63:0][3:0] tap_flag;
  logic [8:0]                 tap_count;
  logic                       tap_window;
  logic                       tap_write;
  logic [1:0][1:0][63:0]      flag_clear;

  // Tap return window
  // Pass 1 returns 512 flags in bin order, bins 0..255 of cdm 0 then cdm 1;
  // the window closes after the last one, so a late flag is still stored.
  assign tap_write = tap_valid && tap_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_window <= 1'b0;
      tap_count  <= '0;
    end else if (stream_start) begin
      tap_window <= stream_pass;
      tap_count  <= '0;
    end else if (tap_write) begin
      tap_window <= (tap_count != 9'd511);
      tap_count  <= tap_count + 9'd1;
    end
  end

  // Iteration 1 unloads clear the flags of their bins; iteration 2 keeps them
  always_comb begin
    flag_clear = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (unl_write[l] && !job_iter) begin
        flag_clear[job_ref][job_cdm][unl_addr[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        for (int g = 0; g < 64; g++) begin
          if (flag_clear[r][c][g]) begin
            tap_flag[r][c][g] <= 4'd0;
          end
        end
      end
    end
    if (tap_write) begin
      tap_flag[0][tap_count[8]][tap_count[7:2]][tap_count[1:0]] <= tap_own;
      tap_flag[1][tap_count[8]][tap_count[7:2]][tap_count[1:0]] <= tap_nbr;
    end
  end

  // Flags of the served words
  // The flag index is taken with the request, so the lookup has a whole
  // cycle beside the SRAM read; the flags then wait with the word's antenna.
  logic [1:0][63:0][3:0]         job_flag;
  logic [N_LANES-1:0][6:0]       flag_index;
  logic [N_LANES-1:0][6:0]       flag_index_q;
  logic [N_LANES-1:0][3:0]       serve_flag_1;
  logic [N_LANES-1:0][3:0]       serve_flag_2;

  assign job_flag = job_cdm ? {tap_flag[1][1], tap_flag[0][1]} : {tap_flag[1][0], tap_flag[0][0]};

  for (genvar l = 0; l < N_LANES; l++) begin : gen_word
    assign req_antenna[l] = phase_serve_own ? req_slot[l][2:1] : req_slot[0][2:1];
    assign flag_index[l]  = phase_serve_own ? {rd_slot[l][0], rd_addr[l]} : {rd_slot[0][0], rd_addr[0]};

    always_ff @(posedge clk) begin
      flag_index_q[l]   <= flag_index[l];
      word_antenna_1[l] <= req_antenna[l];
      word_antenna_2[l] <= word_antenna_1[l];
      serve_flag_1[l]   <= job_flag[flag_index_q[l][6]][flag_index_q[l][5:0]];
      serve_flag_2[l]   <= serve_flag_1[l];
    end

    // Stored word with the flags merged in
    for (genvar j = 0; j < 4; j++) begin : gen_merge
      assign rd_word[l][32*j +: 30] = word_q[word_antenna_2[l]][32*j +: 30];
      assign rd_word[l][32*j+30]    = serve_flag_2[l][j];
      assign rd_word[l][32*j+31]    = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // SRAM access
  // ------------------------------------------------------------------------
  for (genvar a = 0; a < 4; a++) begin : gen_access
    logic [2:0]   lane_index;
    logic         lane_in_range;
    logic         sel_write;
    logic [5:0]   sel_addr;
    logic [127:0] sel_word;
    logic         sel_req_valid;
    logic [2:0]   sel_req_slot;
    logic [5:0]   sel_req_addr;
    logic [127:0] unload_data;
    logic         serve_own;
    logic         serve_first;

    // Lane that owns this antenna in P and F jobs
    assign lane_index    = 3'(a) - job_first;
    assign lane_in_range = (3'(a) >= job_first) && (lane_index < 3'(N_LANES));

    // Selected lane's unload and request
    always_comb begin
      sel_write     = 1'b0;
      sel_addr      = unl_addr[0];
      sel_word      = unl_word[0];
      sel_req_valid = 1'b0;
      sel_req_slot  = req_slot[0];
      sel_req_addr  = req_addr[0];
      for (int l = 0; l < N_LANES; l++) begin
        if (lane_in_range && (lane_index == 3'(l))) begin
          sel_write     = unl_write[l];
          sel_addr      = unl_addr[l];
          sel_word      = unl_word[l];
          sel_req_valid = req_valid[l];
          sel_req_slot  = req_slot[l];
          sel_req_addr  = req_addr[l];
        end
      end
    end

    // Unload word with flag bits 0
    for (genvar j = 0; j < 4; j++) begin : gen_clear
      assign unload_data[32*j +: 30] = sel_word[32*j +: 30];
      assign unload_data[32*j+30]    = 1'b0;
      assign unload_data[32*j+31]    = 1'b0;
    end

    assign serve_own   = phase_serve_own && sel_req_valid;
    assign serve_first = phase_serve_first && req_valid[0] && (req_slot[0][2:1] == 2'(a));

    always_comb begin
      ram_ce[a]    = 1'b0;
      ram_we[a]    = 1'b0;
      ram_addr[a]  = '0;
      ram_wdata[a] = unload_data;
      ram_read[a]  = 1'b0;
      if (stream_active) begin
        if (frame_reads && (step == 2'd0)) begin
          ram_ce[a]   = 1'b1;
          ram_addr[a] = {1'b0, frame[6:0]};
          ram_read[a] = 1'b1;
        end else if (frame_reads && (step == 2'd1)) begin
          ram_ce[a]   = 1'b1;
          ram_addr[a] = {1'b1, frame[6:0]};
          ram_read[a] = 1'b1;
        end
      end else if (sel_write) begin
        ram_ce[a]   = 1'b1;
        ram_we[a]   = 1'b1;
        ram_addr[a] = {job_ref, job_cdm, sel_addr};
      end else if (serve_own) begin
        ram_ce[a]   = 1'b1;
        ram_addr[a] = {sel_req_slot[0], job_cdm, sel_req_addr};
        ram_read[a] = 1'b1;
      end else if (serve_first) begin
        ram_ce[a]   = 1'b1;
        ram_addr[a] = {req_slot[0][0], job_cdm, req_addr[0]};
        ram_read[a] = 1'b1;
      end
    end
  end

  assign ram_read_nbr = frame_reads && (step == 2'd1);

  // Profile SRAMs
  che_sram u_sram_d0 (
    .clk        (clk),
    .ce         (ram_ce[0]),
    .we         (ram_we[0]),
    .addr       (ram_addr[0]),
    .wdata      (ram_wdata[0]),
    .rdata      (ram_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  che_sram u_sram_d1 (
    .clk        (clk),
    .ce         (ram_ce[1]),
    .we         (ram_we[1]),
    .addr       (ram_addr[1]),
    .wdata      (ram_wdata[1]),
    .rdata      (ram_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  che_sram u_sram_d2 (
    .clk        (clk),
    .ce         (ram_ce[2]),
    .we         (ram_we[2]),
    .addr       (ram_addr[2]),
    .wdata      (ram_wdata[2]),
    .rdata      (ram_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  che_sram u_sram_d3 (
    .clk        (clk),
    .ce         (ram_ce[3]),
    .we         (ram_we[3]),
    .addr       (ram_addr[3]),
    .wdata      (ram_wdata[3]),
    .rdata      (ram_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Read capture, functional or BIST
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q     <= '0;
      read_nbr_q <= 1'b0;
    end else if (bist_sel) begin
      read_q     <= {4{bist_ce && !bist_we}};
      read_nbr_q <= 1'b0;
    end else begin
      read_q     <= ram_read;
      read_nbr_q <= ram_read_nbr;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : gen_capture
    always_ff @(posedge clk) begin
      if (read_q[a] && !read_nbr_q) begin
        word_q[a] <= ram_rdata[a];
      end
      if (read_q[a] && read_nbr_q) begin
        nbr_q[a] <= ram_rdata[a];
      end
    end
  end

  assign bist_rdata = word_q;

  // ------------------------------------------------------------------------
  // Bin registers
  // ------------------------------------------------------------------------
  // The own word is held in steps 2, 3, 0, 1 and the neighbour word in steps
  // 3, 0, 1, 2, so the own bins are taken one step ahead of the neighbour
  // bins. The own power is delayed one cycle at the end to realign them.
  logic [3:0][29:0] bin_own;
  logic [3:0][29:0] bin_nbr;
  logic [1:0]       bin_own_index;
  logic [1:0]       bin_nbr_index;

  assign bin_own_index = step + 2'd2;
  assign bin_nbr_index = step + 2'd1;

  always_ff @(posedge clk) begin
    if (stream_active) begin
      for (int a = 0; a < 4; a++) begin
        bin_own[a] <= word_q[a][32*bin_own_index +: 30];
        bin_nbr[a] <= nbr_q[a][32*bin_nbr_index +: 30];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Per-bin power
  // ------------------------------------------------------------------------
  // A 15-bit component v = 256 h + 16 m + n (h signed, m and n unsigned
  // 4-bit) squares as h*h*2^16 + h*l*2^9 + m*m*2^8 + m*n*2^5 + n*n, with
  // l = 16 m + n: the partial products take one stage, their sum the next.
  // The nibble products keep the low square off the critical path.
  // The data stages have no enables: they settle while the bin registers hold.
  // The last sum of the adder tree is split at bit 14 over two stages: one
  // 32-bit addition does not fit the cycle at the slow corner.
  logic                         square_valid_a;
  logic                         square_valid_b;
  logic                         sum_valid_1;
  logic                         sum_valid_2;
  logic                         sum_valid_3;
  logic [1:0][7:0][28:0]        square;
  logic [1:0][3:0][29:0]        sum_1;
  logic [1:0][1:0][30:0]        sum_2;
  logic [1:0][14:0]             sum_3_low;
  logic [1:0][1:0][16:0]        sum_3_high;
  logic [1:0][31:0]             sum_4;
  logic [23:0]                  own_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid_a <= 1'b0;
      square_valid_b <= 1'b0;
      sum_valid_1    <= 1'b0;
      sum_valid_2    <= 1'b0;
      sum_valid_3    <= 1'b0;
      pow_valid      <= 1'b0;
    end else begin
      square_valid_a <= squaring;
      square_valid_b <= square_valid_a;
      sum_valid_1    <= square_valid_b;
      sum_valid_2    <= sum_valid_1;
      sum_valid_3    <= sum_valid_2;
      pow_valid      <= sum_valid_3;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : gen_reference
    for (genvar c = 0; c < 8; c++) begin : gen_component
      logic [29:0]        bin_word;
      logic signed [14:0] component;
      logic signed [6:0]  high;
      logic [7:0]         low;
      logic [3:0]         middle;
      logic [3:0]         nibble;
      logic [13:0]        part_high;
      logic signed [15:0] part_cross;
      logic [7:0]         part_middle;
      logic [7:0]         part_mixed;
      logic [7:0]         part_nibble;
      logic signed [30:0] square_sum;

      // Component c: antenna c/2, I for even c, Q for odd c
      assign bin_word  = (r == 0) ? bin_own[c/2] : bin_nbr[c/2];
      assign component = (c % 2 == 0) ? bin_word[29:15] : bin_word[14:0];
      assign high      = component[14:8];
      assign low       = component[7:0];
      assign middle    = component[7:4];
      assign nibble    = component[3:0];

      always_ff @(posedge clk) begin
        part_high   <= 14'(high) * 14'(high);
        part_cross  <= 16'(high) * 16'($signed({1'b0, low}));
        part_middle <= 8'(middle) * 8'(middle);
        part_mixed  <= 8'(middle) * 8'(nibble);
        part_nibble <= 8'(nibble) * 8'(nibble);
      end

      assign square_sum = (31'(part_high) << 16)
                        + (31'(part_cross) << 9)
                        + (31'(part_middle) << 8)
                        + (31'(part_mixed) << 5)
                        + 31'(part_nibble);

      always_ff @(posedge clk) begin
        square[r][c] <= square_sum[28:0];
      end
    end

    // Adder tree
    always_ff @(posedge clk) begin
      for (int a = 0; a < 4; a++) begin
        sum_1[r][a] <= 30'(square[r][2*a]) + 30'(square[r][2*a+1]);
      end
      sum_2[r][0] <= 31'(sum_1[r][0]) + 31'(sum_1[r][1]);
      sum_2[r][1] <= 31'(sum_1[r][2]) + 31'(sum_1[r][3]);
    end

    // Last sum, low half with carry
    always_ff @(posedge clk) begin
      sum_3_low[r]     <= 15'(sum_2[r][0][13:0]) + 15'(sum_2[r][1][13:0]);
      sum_3_high[r][0] <= sum_2[r][0][30:14];
      sum_3_high[r][1] <= sum_2[r][1][30:14];
    end

    // Last sum, high half
    always_ff @(posedge clk) begin
      sum_4[r][13:0]  <= sum_3_low[r][13:0];
      sum_4[r][31:14] <= 18'(sum_3_high[r][0]) + 18'(sum_3_high[r][1]) + 18'(sum_3_low[r][14]);
    end
  end

  // Power output
  // The sum of eight squares of 15-bit values is at most 2^31, so the value
  // shifted right by 8 always fits 24 bits and needs no saturation.
  always_ff @(posedge clk) begin
    own_delay <= sum_4[0][31:8];
  end

  assign pow_own = own_delay;
  assign pow_nbr = sum_4[1][31:8];

endmodule
