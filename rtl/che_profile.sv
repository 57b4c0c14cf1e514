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
  // (step 1) of one group of four bins, and writes back the own (step 2) and
  // neighbour (step 3) words of the group read WRITE_FRAMES frames earlier.
  // Bin j of frame f's group is squared in step j of frame f + 1; its power
  // leaves the partition POW_DEPTH cycles later and its tap flags return
  // TAP_LATENCY cycles after that, plus the partition's input register.
  localparam int GROUPS       = 128;
  localparam int WRITE_FRAMES = 5;
  localparam int LAST_FRAME   = GROUPS + WRITE_FRAMES - 1;
  localparam int POW_DEPTH    = 6;
  localparam int TAP_DELAY    = 4 * WRITE_FRAMES + 2 - 4 - POW_DEPTH - TAP_LATENCY - 2;
  localparam int TAP_TAPS     = TAP_DELAY + 2;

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
  // Unload pipeline per lane
  // ------------------------------------------------------------------------
  // Iteration 2 keeps the stored flags: read at stage 1, write at stage 4.
  // Unload words come at most every other cycle, so reads fall on one parity
  // of cycles and writes on the other.
  logic [N_LANES-1:0]            unl_valid_1;
  logic [N_LANES-1:0]            unl_valid_2;
  logic [N_LANES-1:0]            unl_valid_3;
  logic [N_LANES-1:0]            unl_valid_4;
  logic [N_LANES-1:0][5:0]       unl_addr_1;
  logic [N_LANES-1:0][5:0]       unl_addr_2;
  logic [N_LANES-1:0][5:0]       unl_addr_3;
  logic [N_LANES-1:0][5:0]       unl_addr_4;
  logic [N_LANES-1:0][127:0]     unl_word_1;
  logic [N_LANES-1:0][127:0]     unl_word_2;
  logic [N_LANES-1:0][127:0]     unl_word_3;
  logic [N_LANES-1:0][127:0]     unl_word_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      unl_valid_1 <= '0;
      unl_valid_2 <= '0;
      unl_valid_3 <= '0;
      unl_valid_4 <= '0;
    end else begin
      unl_valid_1 <= unl_valid & {N_LANES{phase_unload}};
      unl_valid_2 <= unl_valid_1;
      unl_valid_3 <= unl_valid_2;
      unl_valid_4 <= unl_valid_3;
    end
  end

  for (genvar l = 0; l < N_LANES; l++) begin : gen_unload
    always_ff @(posedge clk) begin
      if (unl_valid[l]) begin
        unl_addr_1[l] <= unl_addr[l];
        unl_word_1[l] <= unl_word[l];
      end
      if (unl_valid_1[l]) begin
        unl_addr_2[l] <= unl_addr_1[l];
        unl_word_2[l] <= unl_word_1[l];
      end
      if (unl_valid_2[l]) begin
        unl_addr_3[l] <= unl_addr_2[l];
        unl_word_3[l] <= unl_word_2[l];
      end
      if (unl_valid_3[l]) begin
        unl_addr_4[l] <= unl_addr_3[l];
        unl_word_4[l] <= unl_word_3[l];
      end
    end
  end

  assign write_busy = (|unl_valid) || (|unl_valid_1) || (|unl_valid_2) || (|unl_valid_3) || (|unl_valid_4);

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

  // Antenna of the returned word
  for (genvar l = 0; l < N_LANES; l++) begin : gen_word
    assign req_antenna[l] = phase_serve_own ? req_slot[l][2:1] : req_slot[0][2:1];

    always_ff @(posedge clk) begin
      word_antenna_1[l] <= req_antenna[l];
      word_antenna_2[l] <= word_antenna_1[l];
    end

    assign rd_word[l] = word_q[word_antenna_2[l]];
  end

  // ------------------------------------------------------------------------
  // Power stream sequencer
  // ------------------------------------------------------------------------
  logic       stream_active;
  logic       pass_select;
  logic [7:0] frame;
  logic [1:0] step;
  logic [7:0] write_frame;
  logic       frame_reads;
  logic       frame_writes;
  logic       squaring;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
      stream_done   <= 1'b0;
      pass_select   <= 1'b0;
      frame         <= '0;
      step          <= '0;
    end else begin
      stream_done <= 1'b0;
      if (stream_start) begin
        stream_active <= 1'b1;
        pass_select   <= stream_pass;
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

  assign write_frame  = frame - 8'(WRITE_FRAMES);
  assign frame_reads  = stream_active && (frame < 8'(GROUPS));
  assign frame_writes = stream_active && pass_select && (frame >= 8'(WRITE_FRAMES));
  assign squaring     = stream_active && (frame >= 8'd1) && (frame <= 8'(GROUPS));

  // ------------------------------------------------------------------------
  // Hold stages for the flag write-back
  // ------------------------------------------------------------------------
  // Bins are held without flag bits: 4 antennas x 4 bins x 30 bits per reference.
  logic [3:0][3:0][29:0] hold_own [1:WRITE_FRAMES];
  logic [3:0][3:0][29:0] hold_nbr [1:WRITE_FRAMES];
  logic                  hold_load;
  logic                  hold_rotate;
  logic                  hold_shift;

  assign hold_load   = stream_active && (step == 2'd3);
  assign hold_rotate = stream_active && (step != 2'd3);
  assign hold_shift  = hold_load && pass_select;

  // The first stage rotates by one bin a cycle, so the squarers always read
  // position 0 and need no bin multiplexer.
  always_ff @(posedge clk) begin
    if (hold_load) begin
      for (int a = 0; a < 4; a++) begin
        for (int j = 0; j < 4; j++) begin
          hold_own[1][a][j] <= word_q[a][32*j +: 30];
          hold_nbr[1][a][j] <= nbr_q[a][32*j +: 30];
        end
      end
    end else if (hold_rotate) begin
      for (int a = 0; a < 4; a++) begin
        for (int j = 0; j < 4; j++) begin
          hold_own[1][a][j] <= hold_own[1][a][(j + 1) % 4];
          hold_nbr[1][a][j] <= hold_nbr[1][a][(j + 1) % 4];
        end
      end
    end
  end

  // Second stage undoes the three rotations of the first
  always_ff @(posedge clk) begin
    if (hold_shift) begin
      for (int a = 0; a < 4; a++) begin
        for (int j = 0; j < 4; j++) begin
          hold_own[2][a][j] <= hold_own[1][a][(j + 1) % 4];
          hold_nbr[2][a][j] <= hold_nbr[1][a][(j + 1) % 4];
        end
      end
    end
  end

  for (genvar k = 3; k <= WRITE_FRAMES; k++) begin : gen_hold
    always_ff @(posedge clk) begin
      if (hold_shift) begin
        hold_own[k] <= hold_own[k-1];
        hold_nbr[k] <= hold_nbr[k-1];
      end
    end
  end

  // Tap flag delay line
  logic [TAP_TAPS-1:0] tap_own_line;
  logic [TAP_TAPS-1:0] tap_nbr_line;
  logic [3:0]          flag_own;
  logic [3:0]          flag_nbr;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_own_line <= '0;
      tap_nbr_line <= '0;
    end else begin
      tap_own_line <= {tap_own_line[TAP_TAPS-2:0], tap_valid && tap_own};
      tap_nbr_line <= {tap_nbr_line[TAP_TAPS-2:0], tap_valid && tap_nbr};
    end
  end

  // Flags of bin j at the own write (step 2) and the neighbour write (step 3)
  for (genvar j = 0; j < 4; j++) begin : gen_flag
    assign flag_own[j] = tap_own_line[TAP_DELAY - j];
    assign flag_nbr[j] = tap_nbr_line[TAP_DELAY + 1 - j];
  end

  // ------------------------------------------------------------------------
  // SRAM access
  // ------------------------------------------------------------------------
  for (genvar a = 0; a < 4; a++) begin : gen_access
    logic [2:0]   lane_index;
    logic         lane_in_range;
    logic         sel_valid_1;
    logic         sel_valid_4;
    logic [5:0]   sel_addr_1;
    logic [5:0]   sel_addr_4;
    logic [127:0] sel_word_4;
    logic         sel_req_valid;
    logic [2:0]   sel_req_slot;
    logic [5:0]   sel_req_addr;
    logic [127:0] unload_data;
    logic [127:0] own_data;
    logic [127:0] nbr_data;
    logic         serve_own;
    logic         serve_first;

    // Lane that owns this antenna in P and F jobs
    assign lane_index    = 3'(a) - job_first;
    assign lane_in_range = (3'(a) >= job_first) && (lane_index < 3'(N_LANES));

    // Selected lane's unload and request
    always_comb begin
      sel_valid_1   = 1'b0;
      sel_valid_4   = 1'b0;
      sel_addr_1    = unl_addr_1[0];
      sel_addr_4    = unl_addr_4[0];
      sel_word_4    = unl_word_4[0];
      sel_req_valid = 1'b0;
      sel_req_slot  = req_slot[0];
      sel_req_addr  = req_addr[0];
      for (int l = 0; l < N_LANES; l++) begin
        if (lane_in_range && (lane_index == 3'(l))) begin
          sel_valid_1   = unl_valid_1[l];
          sel_valid_4   = unl_valid_4[l];
          sel_addr_1    = unl_addr_1[l];
          sel_addr_4    = unl_addr_4[l];
          sel_word_4    = unl_word_4[l];
          sel_req_valid = req_valid[l];
          sel_req_slot  = req_slot[l];
          sel_req_addr  = req_addr[l];
        end
      end
    end

    // Unload word with the kept flags
    for (genvar j = 0; j < 4; j++) begin : gen_merge
      assign unload_data[32*j +: 30] = sel_word_4[32*j +: 30];
      assign unload_data[32*j+30]    = job_iter && word_q[a][32*j+30];
      assign unload_data[32*j+31]    = 1'b0;
      assign own_data[32*j +: 32]    = {1'b0, flag_own[j], hold_own[WRITE_FRAMES][a][j]};
      assign nbr_data[32*j +: 32]    = {1'b0, flag_nbr[j], hold_nbr[WRITE_FRAMES][a][j]};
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
        end else if (frame_writes && (step == 2'd2)) begin
          ram_ce[a]    = 1'b1;
          ram_we[a]    = 1'b1;
          ram_addr[a]  = {1'b0, write_frame[6:0]};
          ram_wdata[a] = own_data;
        end else if (frame_writes && (step == 2'd3)) begin
          ram_ce[a]    = 1'b1;
          ram_we[a]    = 1'b1;
          ram_addr[a]  = {1'b1, write_frame[6:0]};
          ram_wdata[a] = nbr_data;
        end
      end else if (sel_valid_4) begin
        ram_ce[a]   = 1'b1;
        ram_we[a]   = 1'b1;
        ram_addr[a] = {job_ref, job_cdm, sel_addr_4};
      end else if (sel_valid_1 && job_iter) begin
        ram_ce[a]   = 1'b1;
        ram_addr[a] = {job_ref, job_cdm, sel_addr_1};
        ram_read[a] = 1'b1;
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
  // Per-bin power
  // ------------------------------------------------------------------------
  // A 15-bit component v = 256 h + l (h signed, l unsigned) squares as
  // h*h*2^16 + h*l*2^9 + l*l: the partial products take one stage, their sum the next.
  logic               square_valid_a;
  logic               square_valid_b;
  logic               sum_valid_1;
  logic               sum_valid_2;
  logic [1:0][7:0][28:0]        square;
  logic [1:0][3:0][29:0]        sum_1;
  logic [1:0][1:0][30:0]        sum_2;
  logic [1:0][31:0]             sum_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid_a <= 1'b0;
      square_valid_b <= 1'b0;
      sum_valid_1    <= 1'b0;
      sum_valid_2    <= 1'b0;
      pow_valid      <= 1'b0;
    end else begin
      square_valid_a <= squaring;
      square_valid_b <= square_valid_a;
      sum_valid_1    <= square_valid_b;
      sum_valid_2    <= sum_valid_1;
      pow_valid      <= sum_valid_2;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : gen_reference
    for (genvar c = 0; c < 8; c++) begin : gen_component
      logic [29:0]        bin_word;
      logic signed [14:0] component;
      logic signed [6:0]  high;
      logic [7:0]         low;
      logic [13:0]        part_high;
      logic signed [15:0] part_cross;
      logic [15:0]        part_low;
      logic signed [30:0] square_sum;

      // Component c: antenna c/2, I for even c, Q for odd c
      assign bin_word  = (r == 0) ? hold_own[1][c/2][0] : hold_nbr[1][c/2][0];
      assign component = (c % 2 == 0) ? bin_word[29:15] : bin_word[14:0];
      assign high      = component[14:8];
      assign low       = component[7:0];

      always_ff @(posedge clk) begin
        if (squaring) begin
          part_high  <= 14'(high) * 14'(high);
          part_cross <= 16'(high) * 16'($signed({1'b0, low}));
          part_low   <= 16'(low) * 16'(low);
        end
      end

      assign square_sum = (31'(part_high) << 16)
                        + (31'(part_cross) << 9)
                        + 31'(part_low);

      always_ff @(posedge clk) begin
        if (square_valid_a) begin
          square[r][c] <= square_sum[28:0];
        end
      end
    end

    // Adder tree
    always_ff @(posedge clk) begin
      if (square_valid_b) begin
        for (int a = 0; a < 4; a++) begin
          sum_1[r][a] <= 30'(square[r][2*a]) + 30'(square[r][2*a+1]);
        end
      end
      if (sum_valid_1) begin
        sum_2[r][0] <= 31'(sum_1[r][0]) + 31'(sum_1[r][1]);
        sum_2[r][1] <= 31'(sum_1[r][2]) + 31'(sum_1[r][3]);
      end
      if (sum_valid_2) begin
        sum_3[r] <= 32'(sum_2[r][0]) + 32'(sum_2[r][1]);
      end
    end
  end

  // Power output
  // The sum of eight squares of 15-bit values is at most 2^31, so the value
  // shifted right by 8 always fits 24 bits and needs no saturation.
  assign pow_own = sum_3[0][31:8];
  assign pow_nbr = sum_3[1][31:8];

endmodule
