// ---------------------------------------------------------------------------
// che_axi_regs.sv
// AXI4-Lite register block with double-buffered configuration
// ---------------------------------------------------------------------------
module che_axi_regs (
  input  logic        aclk,
  input  logic        arst,
  input  logic        clk,
  input  logic        rst,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,

  // Partitions out of reset (clk)
  input  logic        parts_ready,

  // Commands (clk pulses) and the acknowledge of a CONTROL write (clk toggle)
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic        cmd_bist,
  output logic        cmd_irq_clear,
  output logic        cmd_write,
  input  logic        cmd_ack,

  // Active configuration (clk)
  input  logic        apply,
  output logic [9:0]  cfg_slot_pattern,
  output logic [7:0]  cfg_part_enable,
  output logic [1:0]  cfg_units,
  output logic        cfg_pair,
  output logic        cfg_two_iter,
  output logic [3:0]  cfg_symbol0,
  output logic [3:0]  cfg_symbol1,
  output logic [8:0]  cfg_n_prb,
  output logic [10:0] cfg_win_own,
  output logic [10:0] cfg_win_nbr,
  output logic [15:0] cfg_thr_rel,
  output logic [15:0] cfg_noise_mul,
  output logic [23:0] cfg_thr_abs,
  output logic [15:0] cfg_nbr_amp,
  output logic [15:0] cfg_load,
  output logic [15:0] cfg_pivot_min,
  output logic [9:0]  cfg_own_id,
  output logic        cfg_own_scid,
  output logic [9:0]  cfg_nbr_id,
  output logic        cfg_nbr_scid,
  output logic [4:0]  cfg_slot_number,

  // Status (clk)
  input  logic        irq_set,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_bist_done,
  input  logic        status_overrun,
  input  logic [7:0]  status_phase,
  input  logic [15:0] status_clamp_count,
  input  logic [7:0]  bist_result,
  input  logic [31:0] cycles,
  input  logic [31:0] res_floor
);

  // Register addresses
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_SLOT_PATTERN  = 16'h000C;
  localparam logic [15:0] ADDR_PART_ENABLE   = 16'h0010;
  localparam logic [15:0] ADDR_UNITS         = 16'h0014;
  localparam logic [15:0] ADDR_N_PRB         = 16'h0018;
  localparam logic [15:0] ADDR_WINDOW        = 16'h001C;
  localparam logic [15:0] ADDR_THRESHOLD     = 16'h0020;
  localparam logic [15:0] ADDR_THRESHOLD_ABS = 16'h0024;
  localparam logic [15:0] ADDR_NBR_AMP       = 16'h0028;
  localparam logic [15:0] ADDR_LOADING       = 16'h002C;
  localparam logic [15:0] ADDR_OWN_CELL      = 16'h0030;
  localparam logic [15:0] ADDR_NBR_CELL      = 16'h0034;
  localparam logic [15:0] ADDR_SLOT_NUMBER   = 16'h0038;
  localparam logic [15:0] ADDR_BIST_RESULT   = 16'h003C;
  localparam logic [15:0] ADDR_CYCLES        = 16'h0040;
  localparam logic [15:0] ADDR_RES_FLOOR     = 16'h0044;

  // Reset values
  localparam logic [31:0] ID_VALUE           = 32'h4E434845;
  localparam logic [31:0] RESET_PART_ENABLE  = 32'h000000FF;
  localparam logic [31:0] RESET_UNITS        = 32'h00000101;
  localparam logic [31:0] RESET_N_PRB        = 32'd273;
  localparam logic [31:0] RESET_NBR_AMP      = 32'd16384;
  localparam logic [31:0] RESET_THRESHOLD    = 32'h0000028F;
  localparam logic [31:0] RESET_LOADING      = 32'h00010000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        ready_ok;
  logic        aw_have;
  logic        w_have;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        aw_have_next;
  logic        w_have_next;
  logic        write_now;
  logic        control_write;
  logic        ack_wait;
  logic        ack_wait_next;
  logic        ack_pulse;
  logic        bvalid_next;
  logic        ar_take;
  logic [15:0] ar_addr;
  logic        read_now;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;

  logic [31:0] reg_slot_pattern;
  logic [31:0] reg_part_enable;
  logic [31:0] reg_units;
  logic [31:0] reg_n_prb;
  logic [31:0] reg_window;
  logic [31:0] reg_threshold;
  logic [31:0] reg_threshold_abs;
  logic [31:0] reg_nbr_amp;
  logic [31:0] reg_loading;
  logic [31:0] reg_own_cell;
  logic [31:0] reg_nbr_cell;
  logic [31:0] reg_slot_number;

  logic        start_toggle;
  logic        abort_toggle;
  logic        bist_toggle;
  logic        irq_clear_toggle;
  logic        write_toggle;
  logic [4:0]  toggle_seen;
  logic [4:0]  toggle_last;
  logic        ack_q;
  logic        ack_seen;
  logic        ack_last;
  logic        irq_level;
  logic [8:0]  n_prb_limited;
  logic        cfg_rst;
  logic [9:0]  next_slot_pattern;
  logic [7:0]  next_part_enable;
  logic [1:0]  next_units;
  logic        next_pair;
  logic        next_two_iter;
  logic [3:0]  next_symbol0;
  logic [3:0]  next_symbol1;
  logic [8:0]  next_n_prb;
  logic [10:0] next_win_own;
  logic [10:0] next_win_nbr;
  logic [15:0] next_thr_rel;
  logic [15:0] next_noise_mul;
  logic [23:0] next_thr_abs;
  logic [15:0] next_nbr_amp;
  logic [15:0] next_load;
  logic [15:0] next_pivot_min;
  logic [9:0]  next_own_id;
  logic        next_own_scid;
  logic [9:0]  next_nbr_id;
  logic        next_nbr_scid;
  logic [4:0]  next_slot_number;
  logic [31:0] status_word;
  logic [7:0]  bist_result_q;
  logic [31:0] cycles_q;
  logic [31:0] res_floor_q;

  // Ready after partition reset
  always_ff @(posedge aclk) begin
    if (arst) begin
      ready_ok <= 1'b0;
    end else begin
      ready_ok <= parts_ready;
    end
  end

  // Write address and data capture
  // A CONTROL write gets its response once its acknowledge has come back
  // from the sequencer (ack_pulse), so that a STATUS read issued after the
  // response sees the command's effect. Every other write gets it at once.
  assign aw_take       = axi_awvalid && axi_awready;
  assign w_take        = axi_wvalid && axi_wready;
  assign aw_have_next  = (aw_have || aw_take) && !write_now;
  assign w_have_next   = (w_have || w_take) && !write_now;
  assign write_now     = aw_have && w_have && !axi_bvalid && !ack_wait;
  assign control_write = write_now && (aw_addr == ADDR_CONTROL);
  assign ack_wait_next = control_write || (ack_wait && !ack_pulse);
  assign bvalid_next   = (write_now && !control_write) || (ack_wait && ack_pulse) || (axi_bvalid && !axi_bready);

  always_ff @(posedge aclk) begin
    if (arst) begin
      aw_have     <= 1'b0;
      w_have      <= 1'b0;
      ack_wait    <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
    end else begin
      aw_have     <= aw_have_next;
      w_have      <= w_have_next;
      ack_wait    <= ack_wait_next;
      axi_awready <= ready_ok && !aw_have_next && !bvalid_next && !ack_wait_next;
      axi_wready  <= ready_ok && !w_have_next && !bvalid_next && !ack_wait_next;
      axi_bvalid  <= bvalid_next;
      if (write_now) begin
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr;
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // Write decode
  always_comb begin
    case (aw_addr)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_SLOT_PATTERN, ADDR_PART_ENABLE,
      ADDR_UNITS, ADDR_N_PRB, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_THRESHOLD_ABS,
      ADDR_NBR_AMP, ADDR_LOADING, ADDR_OWN_CELL, ADDR_NBR_CELL, ADDR_SLOT_NUMBER,
      ADDR_BIST_RESULT, ADDR_CYCLES, ADDR_RES_FLOOR: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  // Byte-lane write of one register
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strb[i] ? data[8*i +: 8] : old[8*i +: 8];
    end
    return result;
  endfunction

  // Shadow configuration
  always_ff @(posedge aclk) begin
    if (arst) begin
      reg_slot_pattern  <= '0;
      reg_part_enable   <= RESET_PART_ENABLE;
      reg_units         <= RESET_UNITS;
      reg_n_prb         <= RESET_N_PRB;
      reg_window        <= '0;
      reg_threshold     <= RESET_THRESHOLD;
      reg_threshold_abs <= '0;
      reg_nbr_amp       <= RESET_NBR_AMP;
      reg_loading       <= RESET_LOADING;
      reg_own_cell      <= '0;
      reg_nbr_cell      <= '0;
      reg_slot_number   <= '0;
    end else if (write_now) begin
      case (aw_addr)
        ADDR_SLOT_PATTERN:  reg_slot_pattern  <= merge(reg_slot_pattern, w_data, w_strb) & 32'h000003FF;
        ADDR_PART_ENABLE:   reg_part_enable   <= merge(reg_part_enable, w_data, w_strb) & 32'h000000FF;
        ADDR_UNITS:         reg_units         <= merge(reg_units, w_data, w_strb) & 32'h0001FF13;
        ADDR_N_PRB:         reg_n_prb         <= merge(reg_n_prb, w_data, w_strb) & 32'h000001FF;
        ADDR_WINDOW:        reg_window        <= merge(reg_window, w_data, w_strb) & 32'h07FF07FF;
        ADDR_THRESHOLD:     reg_threshold     <= merge(reg_threshold, w_data, w_strb);
        ADDR_THRESHOLD_ABS: reg_threshold_abs <= merge(reg_threshold_abs, w_data, w_strb) & 32'h00FFFFFF;
        ADDR_NBR_AMP:       reg_nbr_amp       <= merge(reg_nbr_amp, w_data, w_strb) & 32'h0000FFFF;
        ADDR_LOADING:       reg_loading       <= merge(reg_loading, w_data, w_strb);
        ADDR_OWN_CELL:      reg_own_cell      <= merge(reg_own_cell, w_data, w_strb) & 32'h000103FF;
        ADDR_NBR_CELL:      reg_nbr_cell      <= merge(reg_nbr_cell, w_data, w_strb) & 32'h000103FF;
        ADDR_SLOT_NUMBER:   reg_slot_number   <= merge(reg_slot_number, w_data, w_strb) & 32'h0000001F;
        default: begin
        end
      endcase
    end
  end

  // Command toggles
  // write_toggle changes with every CONTROL write, whatever its bits and
  // strobes, and asks for the write's acknowledge.
  always_ff @(posedge aclk) begin
    if (arst) begin
      start_toggle     <= 1'b0;
      abort_toggle     <= 1'b0;
      bist_toggle      <= 1'b0;
      irq_clear_toggle <= 1'b0;
    end else if (control_write && w_strb[0]) begin
      start_toggle     <= start_toggle ^ w_data[0];
      abort_toggle     <= abort_toggle ^ w_data[1];
      bist_toggle      <= bist_toggle ^ w_data[2];
      irq_clear_toggle <= irq_clear_toggle ^ w_data[3];
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) begin
      write_toggle <= 1'b0;
    end else if (control_write) begin
      write_toggle <= !write_toggle;
    end
  end

  // Edge detection in clk
  // aclk is edge-aligned with clk, so the toggles are sampled directly; a
  // toggle changes once per write and gives exactly one clk pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen <= '0;
      toggle_last <= '0;
    end else begin
      toggle_seen <= {write_toggle, irq_clear_toggle, bist_toggle, abort_toggle, start_toggle};
      toggle_last <= toggle_seen;
    end
  end

  assign cmd_start     = toggle_seen[0] ^ toggle_last[0];
  assign cmd_abort     = toggle_seen[1] ^ toggle_last[1];
  assign cmd_bist      = toggle_seen[2] ^ toggle_last[2];
  assign cmd_irq_clear = toggle_seen[3] ^ toggle_last[3];
  assign cmd_write     = toggle_seen[4] ^ toggle_last[4];

  // Acknowledge of a CONTROL write
  // The sequencer changes cmd_ack at the clk edge at which it takes the
  // write's commands; the acknowledge then passes the same relay and
  // snapshot registers as the status (ack_q beside status_word), so STATUS
  // shows the commands' effect when the acknowledge reaches aclk. It crosses
  // as a toggle into an edge detector of two aclk registers; the response
  // rises one aclk edge after the pulse, 5 aclk edges after the edge that
  // takes the write. CONTROL.irq_clear acts in this block and clears
  // axi_irq 3 aclk edges after that edge, before the response.
  always_ff @(posedge aclk) begin
    if (arst) begin
      ack_seen <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      ack_seen <= ack_q;
      ack_last <= ack_seen;
    end
  end

  assign ack_pulse = ack_seen ^ ack_last;

  // PRB count held to 1..273
  assign n_prb_limited = (reg_n_prb[8:0] == 9'd0) ? 9'd1
                       : (reg_n_prb[8:0] > 9'd273) ? 9'd273 : reg_n_prb[8:0];

  // Configuration relay
  // The shadow registers sit by the AXI4-Lite pins and the active
  // configuration by its users at the spine's centre; one clk register
  // between them, placed part-way, keeps each hop short. A write reaches
  // apply one clk cycle later than without it: it is taken at a boundary if
  // its shadow register changed at least one clk edge before the cycle in
  // which apply is high. A configuration write followed by CONTROL.start is
  // always taken, since the start toggle needs more than two clk cycles to
  // reach apply.
  always_ff @(posedge clk) begin
    next_slot_pattern <= reg_slot_pattern[9:0];
    next_part_enable  <= reg_part_enable[7:0];
    next_units        <= reg_units[1:0];
    next_pair         <= reg_units[4];
    next_two_iter     <= reg_units[8];
    next_symbol0      <= reg_units[12:9];
    next_symbol1      <= reg_units[16:13];
    next_n_prb        <= n_prb_limited;
    next_win_own      <= reg_window[10:0];
    next_win_nbr      <= reg_window[26:16];
    next_thr_rel      <= reg_threshold[15:0];
    next_noise_mul    <= reg_threshold[31:16];
    next_thr_abs      <= reg_threshold_abs[23:0];
    next_nbr_amp      <= reg_nbr_amp[15:0];
    next_load         <= reg_loading[15:0];
    next_pivot_min    <= reg_loading[31:16];
    next_own_id       <= reg_own_cell[9:0];
    next_own_scid     <= reg_own_cell[16];
    next_nbr_id       <= reg_nbr_cell[9:0];
    next_nbr_scid     <= reg_nbr_cell[16];
    next_slot_number  <= reg_slot_number[4:0];
  end

  // Reset copy of the active configuration
  // The active registers sit at the spine's centre, so their reset comes
  // through a register beside them, one cycle after the rest of this block.
  always_ff @(posedge clk) begin
    cfg_rst <= rst;
  end

  // Active configuration
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      cfg_slot_pattern <= '0;
      cfg_part_enable  <= RESET_PART_ENABLE[7:0];
      cfg_units        <= RESET_UNITS[1:0];
      cfg_pair         <= RESET_UNITS[4];
      cfg_two_iter     <= RESET_UNITS[8];
      cfg_symbol0      <= RESET_UNITS[12:9];
      cfg_symbol1      <= RESET_UNITS[16:13];
      cfg_n_prb        <= RESET_N_PRB[8:0];
      cfg_win_own      <= '0;
      cfg_win_nbr      <= '0;
      cfg_thr_rel      <= RESET_THRESHOLD[15:0];
      cfg_noise_mul    <= RESET_THRESHOLD[31:16];
      cfg_thr_abs      <= '0;
      cfg_nbr_amp      <= RESET_NBR_AMP[15:0];
      cfg_load         <= RESET_LOADING[15:0];
      cfg_pivot_min    <= RESET_LOADING[31:16];
      cfg_own_id       <= '0;
      cfg_own_scid     <= 1'b0;
      cfg_nbr_id       <= '0;
      cfg_nbr_scid     <= 1'b0;
      cfg_slot_number  <= '0;
    end else if (apply) begin
      cfg_slot_pattern <= next_slot_pattern;
      cfg_part_enable  <= next_part_enable;
      cfg_units        <= next_units;
      cfg_pair         <= next_pair;
      cfg_two_iter     <= next_two_iter;
      cfg_symbol0      <= next_symbol0;
      cfg_symbol1      <= next_symbol1;
      cfg_n_prb        <= next_n_prb;
      cfg_win_own      <= next_win_own;
      cfg_win_nbr      <= next_win_nbr;
      cfg_thr_rel      <= next_thr_rel;
      cfg_noise_mul    <= next_noise_mul;
      cfg_thr_abs      <= next_thr_abs;
      cfg_nbr_amp      <= next_nbr_amp;
      cfg_load         <= next_load;
      cfg_pivot_min    <= next_pivot_min;
      cfg_own_id       <= next_own_id;
      cfg_own_scid     <= next_own_scid;
      cfg_nbr_id       <= next_nbr_id;
      cfg_nbr_scid     <= next_nbr_scid;
      cfg_slot_number  <= next_slot_number;
    end
  end

  // Interrupt, set wins over clear
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else if (irq_set) begin
      irq_level <= 1'b1;
    end else if (cmd_irq_clear) begin
      irq_level <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= irq_level;
    end
  end

  // Status snapshot
  // The status comes from across the spine. It is registered here in clk,
  // so the aclk read multiplexer starts at registers beside it; a read sees
  // the status of one clk cycle earlier.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_word   <= '0;
      ack_q         <= 1'b0;
      bist_result_q <= '0;
      cycles_q      <= '0;
      res_floor_q   <= '0;
    end else begin
      status_word   <= {status_clamp_count, status_phase, 3'b000, status_overrun,
                        |bist_result, status_bist_done, status_done, status_busy};
      ack_q         <= cmd_ack;
      bist_result_q <= bist_result;
      cycles_q      <= cycles;
      res_floor_q   <= res_floor;
    end
  end

  // Read decode
  always_comb begin
    read_error = 1'b0;
    case (ar_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = '0;
      ADDR_STATUS:        read_value = status_word;
      ADDR_SLOT_PATTERN:  read_value = reg_slot_pattern;
      ADDR_PART_ENABLE:   read_value = reg_part_enable;
      ADDR_UNITS:         read_value = reg_units;
      ADDR_N_PRB:         read_value = reg_n_prb;
      ADDR_WINDOW:        read_value = reg_window;
      ADDR_THRESHOLD:     read_value = reg_threshold;
      ADDR_THRESHOLD_ABS: read_value = reg_threshold_abs;
      ADDR_NBR_AMP:       read_value = reg_nbr_amp;
      ADDR_LOADING:       read_value = reg_loading;
      ADDR_OWN_CELL:      read_value = reg_own_cell;
      ADDR_NBR_CELL:      read_value = reg_nbr_cell;
      ADDR_SLOT_NUMBER:   read_value = reg_slot_number;
      ADDR_BIST_RESULT:   read_value = {24'd0, bist_result_q};
      ADDR_CYCLES:        read_value = cycles_q;
      ADDR_RES_FLOOR:     read_value = res_floor_q;
      default: begin
        read_value = '0;
        read_error = 1'b1;
      end
    endcase
  end

  // Read channel
  assign ar_take = axi_arvalid && axi_arready;

  always_ff @(posedge aclk) begin
    if (arst) begin
      axi_arready <= 1'b0;
      read_now    <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rdata   <= '0;
      axi_rresp   <= RESP_OKAY;
    end else begin
      read_now <= ar_take;
      if (read_now) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_value;
        axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
      axi_arready <= ready_ok && !ar_take && !read_now && !(axi_rvalid && !axi_rready);
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      ar_addr <= axi_araddr;
    end
  end

endmodule
