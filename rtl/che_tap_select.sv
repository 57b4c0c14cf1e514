// ---------------------------------------------------------------------------
// che_tap_select.sv
// Tap selector: window peaks, thresholds and per-bin flags
// ---------------------------------------------------------------------------
module che_tap_select (
  input  logic        clk,
  input  logic        rst,

  // Selection job
  input  logic        s_start,
  input  logic        s_pass,
  input  logic        s_iter,
  input  logic [15:0] thr_rel,
  input  logic [15:0] noise_mul,
  input  logic [23:0] thr_abs,
  input  logic [31:0] res_floor,

  // Combined powers
  input  logic        sum_valid,
  input  logic [23:0] sum_own,
  input  logic [23:0] sum_nbr,

  // Tap flags
  output logic        flag_valid,
  output logic        flag_own,
  output logic        flag_nbr
);

  typedef enum logic [1:0] {
    MUL_IDLE,
    MUL_RUN,
    MUL_SUM,
    MUL_STORE
  } mul_state_e;

  typedef enum logic [1:0] {
    OP_ABS,
    OP_OWN,
    OP_NBR
  } mul_op_e;

  logic        pass;
  logic        iter;
  logic [8:0]  bin;
  logic [23:0] run_own;
  logic [23:0] run_nbr;
  logic [23:0] next_own;
  logic [23:0] next_nbr;
  logic        window_first;
  logic        window_last;
  logic [23:0] hold_own;
  logic [23:0] hold_nbr;
  logic        start_abs;
  logic        start_own;
  logic [1:0]  hold_window;
  mul_state_e  mul_state;
  mul_op_e     mul_op;
  logic [3:0]  mul_count;
  logic [47:0] mul_acc;
  logic [31:0] mul_a;
  logic [15:0] mul_b;
  logic [32:0] mul_sum;
  logic [24:0] abs_sum;
  logic        abs_over;
  logic [23:0] abs_eff;
  logic [23:0] peak_term;
  logic [23:0] candidate;
  logic [23:0] thr_own [4];
  logic [23:0] thr_nbr [4];

  // Job and bin position
  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= 1'b0;
      iter <= 1'b0;
      bin  <= '0;
    end else if (s_start) begin
      pass <= s_pass;
      iter <= s_iter;
      bin  <= '0;
    end else if (sum_valid) begin
      bin <= bin + 9'd1;
    end
  end

  assign window_first = (bin[6:0] == 7'd0);
  assign window_last  = (bin[6:0] == 7'd127);

  // Running peak, the only logic in its loop
  assign next_own = (window_first || sum_own > run_own) ? sum_own : run_own;
  assign next_nbr = (window_first || sum_nbr > run_nbr) ? sum_nbr : run_nbr;

  always_ff @(posedge clk) begin
    if (sum_valid && !pass) begin
      run_own <= next_own;
      run_nbr <= next_nbr;
    end
  end

  // Window peak hold
  always_ff @(posedge clk) begin
    if (sum_valid && !pass && window_last) begin
      hold_own    <= next_own;
      hold_nbr    <= next_nbr;
      hold_window <= bin[8:7];
    end
  end

  // Threshold products, shift and add with the product shifting right
  // A window lasts 128 beats and its two products take 38 cycles, so the
  // multiplier is always free when the next window ends.
  assign mul_sum   = {1'b0, mul_acc[47:16]} + (mul_b[0] ? {1'b0, mul_a} : 33'd0);
  assign peak_term = mul_acc[39:16];
  assign candidate = (peak_term > abs_eff) ? peak_term : abs_eff;

  // Multiplier starts, registered to keep the bin decode off the adder
  always_ff @(posedge clk) begin
    if (rst) begin
      start_abs <= 1'b0;
      start_own <= 1'b0;
    end else begin
      start_abs <= s_start && !s_pass;
      start_own <= sum_valid && !pass && window_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_state <= MUL_IDLE;
      mul_op    <= OP_ABS;
      mul_count <= '0;
      mul_acc   <= '0;
      mul_a     <= '0;
      mul_b     <= '0;
      abs_sum   <= '0;
      abs_over  <= 1'b0;
      abs_eff   <= 24'd1;
    end else if (start_abs) begin
      mul_state <= MUL_RUN;
      mul_op    <= OP_ABS;
      mul_count <= '0;
      mul_acc   <= '0;
      mul_a     <= res_floor;
      mul_b     <= iter ? noise_mul : 16'd0;
    end else if (start_own) begin
      mul_state <= MUL_RUN;
      mul_op    <= OP_OWN;
      mul_count <= '0;
      mul_acc   <= '0;
      mul_a     <= {8'd0, hold_own};
      mul_b     <= thr_rel;
    end else begin
      case (mul_state)
        MUL_RUN: begin
          mul_acc   <= {mul_sum, mul_acc[15:1]};
          mul_b     <= {1'b0, mul_b[15:1]};
          mul_count <= mul_count + 4'd1;
          if (mul_count == 4'd15) begin
            mul_state <= MUL_SUM;
          end
        end
        MUL_SUM: begin
          // Any product bit above 31 saturates the sum anyway
          abs_sum   <= {1'b0, mul_acc[31:8]} + {1'b0, thr_abs};
          abs_over  <= |mul_acc[47:32];
          mul_state <= MUL_STORE;
        end
        MUL_STORE: begin
          mul_state <= MUL_IDLE;
          if (mul_op == OP_ABS) begin
            if (abs_over || abs_sum[24]) begin
              abs_eff <= 24'hFFFFFF;
            end else if (abs_sum[23:0] == 24'd0) begin
              abs_eff <= 24'd1;
            end else begin
              abs_eff <= abs_sum[23:0];
            end
          end else if (mul_op == OP_OWN) begin
            mul_state <= MUL_RUN;
            mul_op    <= OP_NBR;
            mul_count <= '0;
            mul_acc   <= '0;
            mul_a     <= {8'd0, hold_nbr};
            mul_b     <= thr_rel;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Thresholds per reference, CDM group and window
  // abs_eff is at least 1, so the larger of the two terms meets T >= 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        thr_own[i] <= 24'd1;
        thr_nbr[i] <= 24'd1;
      end
    end else if (mul_state == MUL_STORE && mul_op == OP_OWN) begin
      thr_own[hold_window] <= candidate;
    end else if (mul_state == MUL_STORE && mul_op == OP_NBR) begin
      thr_nbr[hold_window] <= candidate;
    end
  end

  // Flags of the select pass
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
      flag_own   <= 1'b0;
      flag_nbr   <= 1'b0;
    end else begin
      flag_valid <= sum_valid && pass;
      flag_own   <= sum_valid && pass && (sum_own >= thr_own[bin[8:7]]);
      flag_nbr   <= sum_valid && pass && (sum_nbr >= thr_nbr[bin[8:7]]);
    end
  end

endmodule
