// ---------------------------------------------------------------------------
// che_sequencer.sv
// Slot timer, job sequencing, RE requests and clock-gate decisions
// ---------------------------------------------------------------------------
module che_sequencer
  import che_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         part_rst,

  // Commands (clk pulses) and the acknowledge of a CONTROL write (toggle)
  input  logic         cmd_start,
  input  logic         cmd_abort,
  input  logic         cmd_bist,
  input  logic         cmd_write,
  output logic         cmd_ack,
  output logic         apply,

  // Active configuration
  input  logic [9:0]   cfg_slot_pattern,
  input  logic [7:0]   cfg_part_enable,
  input  logic [1:0]   cfg_units,
  input  logic         cfg_pair,
  input  logic         cfg_two_iter,
  input  logic [3:0]   cfg_symbol0,
  input  logic [3:0]   cfg_symbol1,
  input  logic [8:0]   cfg_n_prb,
  input  logic [4:0]   cfg_slot_number,

  // Clock-gate decisions, registered beside the gates
  input  logic         top_clock_on,
  output logic         gate_top_next,
  output logic [7:0]   gate_part_next,

  // Jobs
  output logic         job_valid,
  output logic [3:0]   job_phase,
  output logic         job_iter,
  output logic         job_unit,
  output logic         job_cdm,
  output logic         job_ref,
  output logic [2:0]   job_first,
  input  logic [7:0]   job_done,

  // RE requests
  output logic         re_req_valid,
  input  logic         re_req_ready,
  output logic         re_req_pair,
  output logic [3:0]   re_req_symbol,
  output logic         re_req_cdm,
  output logic [10:0]  re_req_first,
  output logic [3:0]   re_req_stride,
  output logic [10:0]  re_req_count,
  output logic [3:0]   re_req_tag,

  // RE beats
  input  logic         re_valid,
  input  logic [3:0]   re_tag,
  output logic         re_ready,
  output logic         beat_accept,
  output logic         beat_sym,
  output logic         stage_beat_valid,
  output logic         stage_beat_sym,

  // Reference generators
  output logic         gold_prep,
  output logic [2:0]   gold_first,
  output logic [3:0]   gold_symbol0,
  output logic [3:0]   gold_symbol1,
  output logic [4:0]   gold_slot,
  output logic         gold_load,
  output logic         gold_stride8,
  input  logic         gold_ready,

  // Tap selection
  output logic         s_start,
  output logic         s_pass,
  output logic         s_iter,

  // Residual floor
  input  logic [7:0]   res_valid,
  input  logic [255:0] res_power,
  output logic [31:0]  res_floor,
  output logic [31:0]  last_floor,

  // Memory BIST
  output logic         bist_start,
  input  logic [7:0]   bist_done,
  input  logic [7:0]   bist_fail_any,
  output logic [7:0]   bist_result,

  // Status
  output logic         busy,
  output logic         done,
  output logic         bist_finished,
  output logic         overrun,
  output logic [7:0]   status_phase,
  output logic [31:0]  cycles,
  output logic         irq_set,
  output logic         slot_begin,
  output logic         unit,
  output logic         parts_ready
);

  // Timing constants
  localparam int RESET_HOLD_CYCLES = 15;
  localparam int WAKE_CYCLES       = 4;
  localparam int DRAIN_CYCLES      = 4;
  localparam int JOB_LEAD_CYCLES   = 8;
  localparam int FLOOR_CYCLES      = 8;
  // BIST start takes two cycles to the partition pins and BIST done two
  // cycles back, so the old done level is gone after about nine cycles.
  localparam int BIST_SETTLE       = 12;
  localparam int SELECT_SETTLE     = 8;

  // Reserved tag of the flush request after reset
  localparam logic [3:0] FLUSH_TAG = 4'd0;

  typedef enum logic [4:0] {
    S_FLUSH_REQ,
    S_FLUSH_WAIT,
    S_IDLE,
    S_DRAIN,
    S_SLEEP,
    S_SLOT_CHECK,
    S_WAKE,
    S_UNIT_START,
    S_JOB,
    S_LEAD,
    S_REQ,
    S_WAIT,
    S_FLOOR,
    S_SETTLE,
    S_UNIT_END,
    S_END,
    S_FINISH_DRAIN,
    S_BIST_WAKE,
    S_BIST_START,
    S_BIST_WAIT
  } state_e;

  typedef enum logic [2:0] {
    ST_F,
    ST_S,
    ST_R,
    ST_C,
    ST_O,
    ST_W
  } stage_e;

  // Free-running state
  logic [3:0]  hold_count;
  logic        reset_hold;
  logic        timer_run;
  logic [19:0] timer;
  logic [4:0]  slot_count;
  logic        start_pend;
  logic        slot_pend;
  logic        abort_pend;
  logic        bist_pend;
  logic        bist_busy;
  logic        start_take;
  logic        overrun_flag;
  logic        done_flag;
  logic        slot_boundary;
  logic        timer_last;
  logic        take_slot;
  logic        take_abort;
  logic        take_bist;
  logic        bist_end;
  logic        slot_load;

  // Gated state
  state_e      state;
  stage_e      stage;
  logic [3:0]  wait_count;
  logic        slot_busy;
  logic        from_start;
  logic [7:0]  part_run;
  logic [7:0]  enabled;
  logic [7:0]  enabled_spine;
  logic [7:0]  floor_enable [2];
  logic        iter;
  logic        cdm;
  logic        ref_sel;
  logic [2:0]  first;
  logic        p_job;
  logic        pass;
  logic [2:0]  r0;
  logic [2:0]  r;
  logic        sub_job;
  logic        units_two;
  logic        pair;
  logic        two_iter;
  logic [10:0] n_re;
  logic [7:0]  done_seen;
  logic        all_done;
  logic        re_job;
  logic [3:0]  phase_now;
  logic [2:0]  first_now;
  logic [3:0]  tag;
  logic [3:0]  next_tag;
  logic        rx_open;
  logic        open_next;
  logic        stage_accept_q;
  logic        rx_pacing;
  logic [11:0] rx_left;
  logic [2:0]  pace;
  logic        pace_open;
  logic        re_valid_pin;
  logic [3:0]  re_tag_pin;
  logic        re_ready_pin;
  logic        req_raise;
  logic        req_pair;
  logic [3:0]  req_symbol;
  logic        req_cdm;
  logic [10:0] req_first;
  logic [3:0]  req_stride;
  logic [10:0] req_count;
  logic [3:0]  req_tag;
  logic        beat_valid_q;
  logic        job_issued;
  logic        select_first;
  logic        select_iter;
  logic        beat_match_q;
  logic        marker_q;
  logic        rx_arm;
  logic [10:0] q_count_q;
  logic        ready_allowed;
  logic        floor_first;
  logic [15:0] pattern_wide;
  logic        flushing;
  logic [10:0] n_re_config;
  logic [10:0] q_count;
  logic [31:0] cycle_count;
  logic [3:0]  r_next;
  logic [3:0]  r0_next;

  // Floor adder tree
  logic        floor_valid_1;
  logic        floor_valid_2;
  logic        floor_valid_3;
  logic [32:0] floor_1 [4];
  logic [33:0] floor_2 [2];
  logic [33:0] floor_3 [2];
  logic [35:0] floor_sum;
  logic [31:0] floor_acc;
  logic        floor_clear;

  // ------------------------------------------------------------------
  // Reset hold
  // ------------------------------------------------------------------
  // Gates stay open until the partition reset has been seen by every
  // partition for RESET_HOLD_CYCLES clocks after its release.
  always_ff @(posedge clk) begin
    if (rst || part_rst) begin
      hold_count <= '0;
    end else if (hold_count != 4'(RESET_HOLD_CYCLES)) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign reset_hold = (hold_count != 4'(RESET_HOLD_CYCLES));

  // Ready for the AXI registers at the west end, from a register of its own
  // so that the long wire does not load the gate decisions.
  always_ff @(posedge clk) begin
    if (rst || part_rst) begin
      parts_ready <= 1'b0;
    end else begin
      parts_ready <= !reset_hold;
    end
  end

  // ------------------------------------------------------------------
  // Slot timer and wake logic (never gated)
  // ------------------------------------------------------------------
  // A held BIST runs once the sequencer is idle: after a slot that a start
  // began, and before a slot that the timer begins.
  assign take_slot  = top_clock_on && (state == S_IDLE) && (start_pend || (slot_pend && !bist_pend));
  assign take_abort = top_clock_on && (((state == S_IDLE) && !bist_pend && !start_pend && !slot_pend)
                                       || (state == S_WAIT && all_done && !job_issued));
  assign take_bist  = top_clock_on && (state == S_IDLE) && bist_pend && !start_pend;
  assign bist_end   = top_clock_on && (state == S_BIST_WAIT) && (wait_count == 4'(BIST_SETTLE)) && (&bist_done);
  assign apply      = take_slot;
  assign slot_load  = top_clock_on && (state == S_SLOT_CHECK) && from_start;

  // STATUS.busy: a slot from its accepted start or uplink boundary to its
  // end, and a BIST from its command to its end. The slot's own part,
  // slot_busy, is set in the cycle in which start_pend is taken, so busy has
  // no gap. A slot boundary overruns only a slot (slot_busy), not a BIST.
  assign busy       = slot_busy || start_pend || bist_pend || bist_busy;
  assign start_take = cmd_start && !busy;

  assign slot_boundary = timer_run && timer_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_run     <= 1'b0;
      timer         <= '0;
      timer_last    <= 1'b0;
      slot_count    <= '0;
      start_pend    <= 1'b0;
      slot_pend     <= 1'b0;
      abort_pend    <= 1'b0;
      bist_pend     <= 1'b0;
      bist_busy     <= 1'b0;
      overrun_flag  <= 1'b0;
      done_flag     <= 1'b0;
      bist_finished <= 1'b0;
      cmd_ack       <= 1'b0;
    end else begin
      // Start restarts the timer; it is ignored while busy
      if (start_take) begin
        timer_run  <= 1'b1;
        timer      <= '0;
        start_pend <= 1'b1;
        slot_pend  <= 1'b0;
      end else if (cmd_abort) begin
        timer_run  <= 1'b0;
        start_pend <= 1'b0;
        slot_pend  <= 1'b0;
      end else begin
        if (slot_boundary) begin
          timer     <= '0;
          slot_pend <= 1'b1;
        end else if (timer_run) begin
          timer <= timer + 20'd1;
        end
        if (take_slot) begin
          start_pend <= 1'b0;
          slot_pend  <= 1'b0;
        end
      end

      // End of slot flag, one cycle ahead
      timer_last <= timer_run && !slot_boundary && !start_take && (timer == 20'(SLOT_CYCLES - 2));

      // Slot number
      if (slot_load) begin
        slot_count <= cfg_slot_number;
      end else if (slot_boundary) begin
        slot_count <= (slot_count == 5'd19) ? 5'd0 : slot_count + 5'd1;
      end

      // A slot boundary during processing ends the old slot at its next job boundary
      if (cmd_abort || (slot_boundary && slot_busy)) begin
        abort_pend <= 1'b1;
      end else if (take_abort) begin
        abort_pend <= 1'b0;
      end

      if (start_take) begin
        overrun_flag <= 1'b0;
      end else if (slot_boundary && slot_busy) begin
        overrun_flag <= 1'b1;
      end

      // Done marks the end of a slot's processing or drain. Only an
      // accepted CONTROL.start clears it: a slot started by the timer
      // leaves it set, so that done stays visible after an overrun's drain.
      if (start_take) begin
        done_flag <= 1'b0;
      end else if (top_clock_on && state == S_END) begin
        done_flag <= 1'b1;
      end

      if (cmd_bist) begin
        bist_pend <= 1'b1;
      end else if (take_bist) begin
        bist_pend <= 1'b0;
      end

      if (take_bist) begin
        bist_busy <= 1'b1;
      end else if (bist_end) begin
        bist_busy <= 1'b0;
      end

      // CONTROL.bist_start clears bist_done at once, also while it is held
      if (cmd_bist) begin
        bist_finished <= 1'b0;
      end else if (bist_end) begin
        bist_finished <= 1'b1;
      end

      // Every command of a CONTROL write acts at this edge; the toggle
      // tells the AXI registers that the write may be answered.
      if (cmd_write) begin
        cmd_ack <= !cmd_ack;
      end
    end
  end

  assign overrun   = overrun_flag;
  assign done      = done_flag;
  assign gold_slot = slot_count;

  // Gate decisions, one cycle ahead of the enable registers
  assign gate_top_next  = reset_hold || (state != S_SLEEP) || start_pend || slot_pend || abort_pend
                       || bist_pend || cmd_start || cmd_abort || cmd_bist;
  assign gate_part_next = reset_hold ? 8'hFF : part_run;

  // ------------------------------------------------------------------
  // Current job
  // ------------------------------------------------------------------
  always_comb begin
    phase_now = PH_IDLE;
    first_now = '0;
    re_job    = 1'b0;
    case (stage)
      ST_F: begin
        phase_now = p_job ? PH_P : PH_F;
        first_now = first;
        re_job    = !p_job;
      end
      ST_S: begin
        phase_now = PH_S;
        first_now = {2'b00, pass};
      end
      ST_R: begin
        phase_now = sub_job ? PH_Q : PH_R;
        first_now = sub_job ? r : r0;
        re_job    = sub_job;
      end
      ST_C: begin
        phase_now = PH_C;
      end
      ST_O: begin
        phase_now = sub_job ? PH_E : PH_O;
        first_now = sub_job ? r : r0;
      end
      default: begin
        phase_now = PH_W;
      end
    endcase
  end

  // A job has ended when every enabled partition has reported done and the
  // job has taken every beat of its request. rx_open is set before S_REQ
  // ends and stays set until the request's last beat.
  assign all_done  = &(done_seen | ~enabled) && !rx_open;
  assign r_next    = {1'b0, r} + 4'd1;
  assign r0_next   = {1'b0, r0} + 4'(N_LANES);
  assign next_tag  = (tag == 4'd15) ? 4'd1 : tag + 4'd1;
  assign q_count   = 11'((n_re - {8'd0, r} + 11'd7) >> 3);

  // ------------------------------------------------------------------
  // RE beats
  // ------------------------------------------------------------------
  // Pin registers
  // The beat inputs are captured at the pins before any logic, together with
  // the re_ready that the same edge saw, so a beat is transferred exactly
  // when both captured values are high.
  // They have no reset, which would put a gate after the pin; the captured
  // ready is low throughout reset, so no beat is decoded from them then.
  always_ff @(posedge gclk) begin
    re_valid_pin <= re_valid;
    re_tag_pin   <= re_tag;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      re_ready_pin <= 1'b0;
    end else begin
      re_ready_pin <= re_ready;
    end
  end

  // Beat decode
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_match_q <= 1'b0;
      marker_q     <= 1'b0;
    end else begin
      beat_valid_q <= re_valid_pin && re_ready_pin;
      beat_match_q <= (re_tag_pin == tag);
      marker_q     <= (re_tag_pin == FLUSH_TAG);
    end
  end

  // Beat valid for the spine stages
  // The beat control reaches all eight stages along the spine. This register
  // holds beat_accept of the next cycle, from the same pin registers and the
  // next state of rx_open, and drives those wires alone, so that the
  // reference generators' step enables beside the sequencer stay short.
  assign open_next = (beat_accept && rx_left == 12'd1) ? 1'b0 : (rx_arm || rx_open);

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_accept_q <= 1'b0;
    end else begin
      stage_accept_q <= re_valid_pin && re_ready_pin && (re_tag_pin == tag) && open_next;
    end
  end

  // Beats of a stale tag are dropped and not counted
  // The tag is compared one cycle after the beat's pin edge. A beat at the
  // edge that changes the tag is compared with the new tag and is dropped as
  // stale; a beat one edge earlier matches the old tag but arrives while the
  // request is still closed, since it opens one cycle later (rx_arm).
  assign beat_accept      = beat_valid_q && beat_match_q && rx_open;
  assign stage_beat_valid = stage_accept_q;

  assign ready_allowed = (state != S_DRAIN) && (state != S_SLEEP) && (state != S_FINISH_DRAIN);

  // Ready cycles of a paced job
  // A pair takes the two beats of a subcarrier on consecutive cycles, and
  // the descrambler joins them, so the residual unit still receives at most
  // one subcarrier every Q_BEAT_CYCLES cycles.
  assign pace_open = (pace == 3'(Q_BEAT_CYCLES - 1))
                  || (pair && pace == 3'(Q_BEAT_CYCLES - 2));

  always_ff @(posedge gclk) begin
    if (rst) begin
      re_ready <= 1'b0;
      pace     <= '0;
    end else begin
      if (pace == 3'(Q_BEAT_CYCLES - 1)) begin
        pace <= '0;
      end else begin
        pace <= pace + 3'd1;
      end
      re_ready <= ready_allowed && (!rx_pacing || pace_open);
    end
  end

  // ------------------------------------------------------------------
  // RE request valid
  // ------------------------------------------------------------------
  // The valid register sits at the pins. It must drop at the edge that takes
  // the request, so re_req_ready passes one gate into it; the sequencer sees
  // the handshake only through this register. The fields are set with
  // req_raise, one cycle before the valid rises.
  always_ff @(posedge gclk) begin
    if (rst) begin
      re_req_valid <= 1'b0;
    end else if (req_raise) begin
      re_req_valid <= 1'b1;
    end else if (re_req_ready) begin
      re_req_valid <= 1'b0;
    end
  end

  // Request field pin registers
  // They copy the fields set with req_raise and so change at the edge at
  // which the valid rises; they drive the pins and nothing else.
  always_ff @(posedge gclk) begin
    if (rst) begin
      re_req_pair   <= 1'b0;
      re_req_symbol <= '0;
      re_req_cdm    <= 1'b0;
      re_req_first  <= '0;
      re_req_stride <= 4'd1;
      re_req_count  <= 11'd1;
      re_req_tag    <= FLUSH_TAG;
    end else begin
      re_req_pair   <= req_pair;
      re_req_symbol <= req_symbol;
      re_req_cdm    <= req_cdm;
      re_req_first  <= req_first;
      re_req_stride <= req_stride;
      re_req_count  <= req_count;
      re_req_tag    <= req_tag;
    end
  end

  // ------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------
  // Reset rule for stale beats: tag 0 is reserved for one flush request
  // sent after every reset. Every beat is dropped until a beat with tag 0
  // returns; since the RE buffer serves requests in order, all beats of
  // requests from before the reset have then passed. Data requests use
  // tags 1 to 15 only.
  always_ff @(posedge gclk) begin
    if (rst) begin
      state         <= S_FLUSH_REQ;
      stage         <= ST_F;
      wait_count    <= '0;
      from_start    <= 1'b0;
      part_run      <= '0;
      enabled       <= '0;
      units_two     <= 1'b0;
      pair          <= 1'b0;
      two_iter      <= 1'b0;
      n_re          <= '0;
      flushing      <= 1'b0;
      unit          <= 1'b0;
      iter          <= 1'b0;
      cdm           <= 1'b0;
      ref_sel       <= 1'b0;
      first         <= '0;
      p_job         <= 1'b0;
      pass          <= 1'b0;
      r0            <= '0;
      r             <= '0;
      sub_job       <= 1'b0;
      done_seen     <= '0;
      tag           <= FLUSH_TAG;
      rx_open       <= 1'b0;
      rx_arm        <= 1'b0;
      q_count_q     <= '0;
      rx_pacing     <= 1'b0;
      rx_left       <= '0;
      job_valid     <= 1'b0;
      job_issued    <= 1'b0;
      select_first  <= 1'b0;
      select_iter   <= 1'b0;
      job_phase     <= PH_IDLE;
      job_iter      <= 1'b0;
      job_unit      <= 1'b0;
      job_cdm       <= 1'b0;
      job_ref       <= 1'b0;
      job_first     <= '0;
      status_phase  <= '0;
      req_raise     <= 1'b0;
      req_pair      <= 1'b0;
      req_symbol    <= '0;
      req_cdm       <= 1'b0;
      req_first     <= '0;
      req_stride    <= 4'd1;
      req_count     <= 11'd1;
      req_tag       <= FLUSH_TAG;
      gold_prep     <= 1'b0;
      gold_first    <= '0;
      gold_load     <= 1'b0;
      gold_stride8  <= 1'b0;
      s_start       <= 1'b0;
      bist_start    <= 1'b0;
      bist_result   <= '0;
      slot_busy     <= 1'b0;
      irq_set       <= 1'b0;
      slot_begin    <= 1'b0;
      cycle_count   <= '0;
      cycles        <= '0;
      floor_clear   <= 1'b0;
      floor_first   <= 1'b0;
      res_floor     <= '0;
      last_floor    <= '0;
    end else begin
      job_valid   <= 1'b0;
      job_issued  <= 1'b0;
      req_raise   <= 1'b0;
      gold_prep   <= 1'b0;
      gold_load   <= 1'b0;
      s_start     <= 1'b0;
      bist_start  <= 1'b0;
      irq_set     <= 1'b0;
      slot_begin  <= 1'b0;
      floor_clear <= 1'b0;
      cycle_count <= cycle_count + 32'd1;

      // Job completion
      done_seen <= done_seen | job_done;

      // Beat count of the open request
      rx_arm <= 1'b0;
      if (rx_arm) begin
        rx_open <= 1'b1;
      end
      if (beat_accept) begin
        rx_left <= rx_left - 12'd1;
        if (rx_left == 12'd1) begin
          rx_open   <= 1'b0;
          rx_pacing <= 1'b0;
        end
      end

      case (state)
        // Flush after reset
        S_FLUSH_REQ: begin
          req_raise <= 1'b1;
          flushing  <= 1'b1;
          state     <= S_REQ;
        end
        S_FLUSH_WAIT: begin
          flushing <= 1'b0;
          if (beat_valid_q && marker_q) begin
            state <= S_IDLE;
          end
        end

        // Idle, drain and sleep
        S_IDLE: begin
          wait_count <= '0;
          if (take_bist) begin
            part_run <= 8'hFF;
            state    <= S_BIST_WAKE;
          end else if (take_slot) begin
            from_start <= start_pend;
            if (start_pend) begin
              slot_busy <= 1'b1;
            end
            state      <= S_SLOT_CHECK;
          end else if (!abort_pend) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (start_pend || slot_pend || abort_pend || bist_pend) begin
            state <= S_IDLE;
          end else if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= S_SLEEP;
          end
        end
        S_SLEEP: begin
          if (start_pend || slot_pend || abort_pend || bist_pend) begin
            state <= S_IDLE;
          end
        end

        // Slot start
        S_SLOT_CHECK: begin
          wait_count <= '0;
          if (from_start || pattern_wide[pattern_index(slot_count)]) begin
            enabled    <= cfg_part_enable;
            part_run   <= cfg_part_enable;
            units_two  <= cfg_pair || (cfg_units == 2'd2) || (cfg_units == 2'd3);
            pair       <= cfg_pair;
            two_iter   <= cfg_two_iter;
            unit       <= 1'b0;
            slot_busy  <= 1'b1;
            slot_begin <= 1'b1;
            state      <= S_WAKE;
          end else begin
            state <= S_IDLE;
          end
        end
        S_WAKE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(WAKE_CYCLES - 1)) begin
            state <= S_UNIT_START;
          end
        end

        // Unit start
        S_UNIT_START: begin
          n_re        <= n_re_config;
          stage       <= ST_F;
          iter        <= 1'b0;
          cdm         <= 1'b0;
          ref_sel     <= 1'b0;
          first       <= '0;
          p_job       <= 1'b0;
          pass        <= 1'b0;
          r0          <= '0;
          r           <= '0;
          sub_job     <= 1'b0;
          gold_prep   <= 1'b1;
          gold_first  <= '0;
          cycle_count <= '0;
          state       <= S_JOB;
        end

        // Job issue
        S_JOB: begin
          job_valid  <= 1'b1;
          job_issued <= 1'b1;
          // Copies for the tap selector and the sequencer itself, so that
          // the job registers drive only the wires to the spine
          select_first <= first_now[0];
          select_iter  <= iter;
          job_phase  <= phase_now;
          job_iter   <= iter;
          job_unit   <= unit;
          job_cdm    <= cdm;
          job_ref    <= ref_sel;
          job_first  <= first_now;
          // Status copy, away from the job fan-out
          status_phase <= {2'b00, unit, iter, phase_now};
          done_seen  <= '0;
          wait_count <= '0;
          q_count_q  <= q_count;
          s_start    <= (stage == ST_S);
          if (stage == ST_R && !sub_job && r0 == 3'd0 && !cdm) begin
            floor_clear <= 1'b1;
          end
          state <= re_job ? S_LEAD : S_WAIT;
        end
        S_LEAD: begin
          if (wait_count != 4'(JOB_LEAD_CYCLES)) begin
            wait_count <= wait_count + 4'd1;
          end else if (gold_ready) begin
            // Next request's start is prepared while this one runs
            gold_load     <= 1'b1;
            gold_prep     <= 1'b1;
            gold_first    <= (stage == ST_R && r != 3'd7) ? r + 3'd1 : 3'd0;
            gold_stride8  <= (stage == ST_R);
            req_raise     <= 1'b1;
            req_pair      <= pair;
            req_symbol    <= (unit && !pair) ? cfg_symbol1 : cfg_symbol0;
            req_cdm       <= cdm;
            req_first     <= (stage == ST_R) ? {8'd0, r} : 11'd0;
            req_stride    <= (stage == ST_R) ? 4'd8 : 4'd1;
            req_count     <= (stage == ST_R) ? q_count_q : n_re;
            rx_arm        <= 1'b1;
            rx_pacing     <= (stage == ST_R);
            rx_left       <= (stage == ST_R) ? {1'b0, q_count_q} << pair : {1'b0, n_re} << pair;
            state         <= S_REQ;
            // A phase past the last RE has no beats, sends no request and
            // uses no tag
            if (stage == ST_R && q_count_q == 11'd0) begin
              req_raise    <= 1'b0;
              rx_arm       <= 1'b0;
              rx_pacing    <= 1'b0;
              state        <= S_WAIT;
            end else begin
              tag          <= next_tag;
              req_tag      <= next_tag;
            end
          end
        end
        // Valid rises a cycle after req_raise and drops at the handshake
        // edge; the state follows a cycle later
        S_REQ: begin
          if (!req_raise && !re_req_valid) begin
            state <= flushing ? S_FLUSH_WAIT : S_WAIT;
          end
        end

        // Job completion and advance
        S_WAIT: begin
          wait_count <= '0;
          if (all_done && !job_issued) begin
            state <= S_JOB;
            case (stage)
              ST_F: begin
                if (p_job) begin
                  p_job <= 1'b0;
                end else begin
                  p_job <= iter;
                  if (4'(first) + 4'(N_LANES) < 4'd4) begin
                    first <= first + 3'(N_LANES);
                  end else begin
                    first <= '0;
                    if (!ref_sel) begin
                      ref_sel <= 1'b1;
                    end else begin
                      ref_sel <= 1'b0;
                      if (!cdm) begin
                        cdm <= 1'b1;
                      end else begin
                        cdm   <= 1'b0;
                        p_job <= 1'b0;
                        stage <= ST_S;
                        pass  <= 1'b0;
                      end
                    end
                  end
                end
              end
              ST_S: begin
                state <= S_SETTLE;
                if (!pass) begin
                  pass <= 1'b1;
                end else if (pair && unit) begin
                  // Unit 1 of a pair keeps the whitening factor of unit 0
                  if (!iter && two_iter) begin
                    iter  <= 1'b1;
                    stage <= ST_F;
                    p_job <= 1'b1;
                  end else begin
                    stage <= ST_O;
                  end
                end else begin
                  stage <= ST_R;
                end
              end
              ST_R, ST_O: begin
                if (!sub_job) begin
                  sub_job <= 1'b1;
                  r       <= r0;
                end else if (r_next < {1'b0, r0} + 4'(N_LANES) && r_next < 4'd8) begin
                  r <= r_next[2:0];
                end else begin
                  sub_job <= 1'b0;
                  if (r0_next < 4'd8) begin
                    r0 <= r0_next[2:0];
                  end else begin
                    r0 <= '0;
                    if (!cdm) begin
                      cdm <= 1'b1;
                    end else begin
                      cdm <= 1'b0;
                      if (stage == ST_R) begin
                        state       <= S_FLOOR;
                        floor_first <= !iter;
                        if (!iter && two_iter) begin
                          iter  <= 1'b1;
                          stage <= ST_F;
                          p_job <= 1'b1;
                        end else begin
                          stage <= ST_C;
                        end
                      end else if (pair && unit) begin
                        state <= S_UNIT_END;
                      end else begin
                        stage <= ST_W;
                      end
                    end
                  end
                end
              end
              ST_C: begin
                stage <= ST_O;
              end
              default: begin
                state <= S_UNIT_END;
              end
            endcase
            if (abort_pend) begin
              state <= S_END;
            end
          end
        end

        // Floor of the iteration settles before the next job
        S_FLOOR: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(FLOOR_CYCLES - 1)) begin
            last_floor <= floor_acc;
            if (floor_first) begin
              res_floor <= floor_acc;
            end
            state <= S_JOB;
          end
        end

        // Power beats still in the combiner belong to the finished pass,
        // so the next selection job waits until they have left it
        S_SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(SELECT_SETTLE - 1)) begin
            state <= S_JOB;
          end
        end

        // Unit end
        S_UNIT_END: begin
          cycles <= cycle_count;
          if (!unit && units_two) begin
            unit  <= 1'b1;
            state <= S_UNIT_START;
          end else begin
            state <= S_END;
          end
        end
        S_END: begin
          slot_busy  <= 1'b0;
          irq_set    <= 1'b1;
          wait_count <= '0;
          state      <= S_FINISH_DRAIN;
        end
        S_FINISH_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            part_run <= '0;
            state    <= S_IDLE;
          end
        end

        // Memory BIST of all partitions
        S_BIST_WAKE: begin
          enabled       <= 8'hFF;
          wait_count    <= wait_count + 4'd1;
          if (wait_count == 4'(WAKE_CYCLES - 1)) begin
            state <= S_BIST_START;
          end
        end
        S_BIST_START: begin
          bist_start <= 1'b1;
          wait_count <= '0;
          state      <= S_BIST_WAIT;
        end
        S_BIST_WAIT: begin
          if (wait_count != 4'(BIST_SETTLE)) begin
            wait_count <= wait_count + 4'd1;
          end else if (&bist_done) begin
            bist_result   <= bist_fail_any;
            irq_set       <= 1'b1;
            wait_count    <= '0;
            state         <= S_FINISH_DRAIN;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // REs per CDM group, 6 per PRB
  always_ff @(posedge gclk) begin
    n_re_config <= {cfg_n_prb, 2'b00} + {1'b0, cfg_n_prb, 1'b0};
  end

  // Pattern index of a slot number (10-slot pattern)
  assign pattern_wide = {6'd0, cfg_slot_pattern};

  function automatic logic [3:0] pattern_index(input logic [4:0] slot_number);
    if (slot_number >= 5'd30) begin
      return 4'(slot_number - 5'd30);
    end else if (slot_number >= 5'd20) begin
      return 4'(slot_number - 5'd20);
    end else if (slot_number >= 5'd10) begin
      return 4'(slot_number - 5'd10);
    end else begin
      return slot_number[3:0];
    end
  endfunction

  // Reference generator settings of the unit
  assign gold_symbol0 = (unit && !pair) ? cfg_symbol1 : cfg_symbol0;
  assign gold_symbol1 = cfg_symbol1;

  // Beat symbol within a pair
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_sym       <= 1'b0;
      stage_beat_sym <= 1'b0;
    end else if (state == S_LEAD) begin
      beat_sym       <= 1'b0;
      stage_beat_sym <= 1'b0;
    end else if (beat_accept && pair) begin
      beat_sym       <= !beat_sym;
      stage_beat_sym <= !beat_sym;
    end
  end

  // Tap selection controls
  assign s_pass = select_first;
  assign s_iter = select_iter;

  // ------------------------------------------------------------------
  // Residual floor: sum of the enabled partitions, saturating
  // The first adders sit by the relays of each half along the spine;
  // floor_enable holds a copy of enabled beside each half's adders, through
  // a copy beside the sequencer that keeps enabled's own loads short. It
  // follows enabled two cycles later, long before the first residual beat,
  // and needs no reset: no residual is valid while enabled is unknown.
  always_ff @(posedge gclk) begin
    enabled_spine   <= enabled;
    floor_enable[0] <= enabled_spine;
    floor_enable[1] <= enabled_spine;
  end
  // ------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      floor_valid_1 <= 1'b0;
      floor_valid_2 <= 1'b0;
      floor_valid_3 <= 1'b0;
    end else begin
      floor_valid_1 <= |(res_valid & floor_enable[0]);
      floor_valid_2 <= floor_valid_1;
      floor_valid_3 <= floor_valid_2;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      floor_1[i] <= ((res_valid[2*i] && floor_enable[i % 2][2*i]) ? {1'b0, res_power[64*i +: 32]} : 33'd0)
                  + ((res_valid[2*i+1] && floor_enable[i % 2][2*i+1]) ? {1'b0, res_power[64*i+32 +: 32]} : 33'd0);
    end
    // Pairs 0 and 2 are the west half's partitions, 1 and 3 the east half's
    floor_2[0] <= {1'b0, floor_1[0]} + {1'b0, floor_1[2]};
    floor_2[1] <= {1'b0, floor_1[1]} + {1'b0, floor_1[3]};
    floor_3[0] <= floor_2[0];
    floor_3[1] <= floor_2[1];
  end

  // The halves arrive from along the spine and are added into the
  // accumulator beside it, so no adder follows the long wires.
  assign floor_sum = {2'd0, floor_3[0]} + {2'd0, floor_3[1]} + {4'd0, floor_acc};

  always_ff @(posedge gclk) begin
    if (rst || floor_clear) begin
      floor_acc <= '0;
    end else if (floor_valid_3) begin
      floor_acc <= (|floor_sum[35:32]) ? 32'hFFFFFFFF : floor_sum[31:0];
    end
  end

endmodule
