// ---------------------------------------------------------------------------
// che_tb_pkg.sv
// Testbench register map, sizes and reporting
// ---------------------------------------------------------------------------
package che_tb_pkg;

  // Register map
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_SLOT_PATTERN  = 16'h000C;
  localparam logic [15:0] REG_PART_ENABLE   = 16'h0010;
  localparam logic [15:0] REG_UNITS         = 16'h0014;
  localparam logic [15:0] REG_N_PRB         = 16'h0018;
  localparam logic [15:0] REG_WINDOW        = 16'h001C;
  localparam logic [15:0] REG_THRESHOLD     = 16'h0020;
  localparam logic [15:0] REG_THRESHOLD_ABS = 16'h0024;
  localparam logic [15:0] REG_NBR_AMP       = 16'h0028;
  localparam logic [15:0] REG_LOADING       = 16'h002C;
  localparam logic [15:0] REG_OWN_CELL      = 16'h0030;
  localparam logic [15:0] REG_NBR_CELL      = 16'h0034;
  localparam logic [15:0] REG_SLOT_NUMBER   = 16'h0038;
  localparam logic [15:0] REG_BIST_RESULT   = 16'h003C;
  localparam logic [15:0] REG_CYCLES        = 16'h0040;
  localparam logic [15:0] REG_RES_FLOOR     = 16'h0044;

  localparam logic [31:0] ID_VALUE = 32'h4E43_4845;

  // CONTROL bits
  localparam logic [31:0] CONTROL_START     = 32'h1;
  localparam logic [31:0] CONTROL_ABORT     = 32'h2;
  localparam logic [31:0] CONTROL_BIST      = 32'h4;
  localparam logic [31:0] CONTROL_IRQ_CLEAR = 32'h8;

  // STATUS bits
  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_DONE      = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL = 3;
  localparam int STATUS_OVERRUN   = 4;

  // Slot length in clk cycles
  localparam int SLOT_CYCLES = 675000;

  // Phase codes of the job interface, as STATUS[11:8] shows them
  localparam logic [3:0] PH_F = 4'd2;
  localparam logic [3:0] PH_S = 4'd3;
  localparam logic [3:0] PH_Q = 4'd5;
  localparam logic [3:0] PH_C = 4'd6;
  localparam logic [3:0] PH_O = 4'd7;
  localparam logic [3:0] PH_E = 4'd8;
  localparam logic [3:0] PH_W = 4'd9;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Sizes
  localparam int N_PART    = 8;
  localparam int MAX_PRB   = 273;
  localparam int MAX_RE    = 6 * MAX_PRB;
  localparam int MAX_UNITS = 2;

  // Vector memories, sized for a full-size unit
  localparam int RE_WORDS  = 2 * 2 * MAX_RE * N_PART;
  localparam int EST_WORDS = MAX_UNITS * 2 * 2 * MAX_RE * N_PART;
  localparam int W_WORDS   = MAX_UNITS * MAX_PRB * N_PART;

  // Reset flush: after reset the design sends one request of one RE with
  // the reserved tag 0 and drops every beat up to that tag
  bit reset_flush = 1'b1;

  // Failures stop the run after this many messages
  localparam int FAIL_LIMIT = 20;

  int unsigned fail_count = 0;
  int unsigned pass_count = 0;

  // Set with the final verdict; later messages would hide it from the last line
  bit run_finished = 1'b0;

  // Reporting
  function automatic void fail(string message);
    fail_count++;
    if (!run_finished) begin
      $display("FAIL: %s (at %0t)", message, $time);
    end
  endfunction

  function automatic void pass(string message);
    pass_count++;
    if (!run_finished) begin
      $display("PASS: %s", message);
    end
  endfunction

  function automatic void note(string message);
    if (!run_finished) begin
      $display("NOTE: %s", message);
    end
  endfunction

  // Stateless mixing for random data: the same index gives the same word in every simulator
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Xorshift step for stalls and delays
  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Beats of a stride-8 job from phase r
  function automatic int q_count(input int n_re, input int r);
    return (n_re - r + 7) / 8;
  endfunction

endpackage
