// ---------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the 256 x 128 SRAM with fault injection
// ---------------------------------------------------------------------------
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // Fault injection
  // +stuck_inst=TEXT selects every instance whose path contains TEXT,
  // +stuck_bit=N and +stuck_value=V hold bit N of every word at V.
  string stuck_inst;
  int    stuck_bit;
  int    stuck_value;
  bit    stuck_on;

  function automatic bit path_has(string path, string text);
    int n;
    n = text.len();
    if (n == 0) return 1'b0;
    for (int i = 0; i + n <= path.len(); i++) begin
      if (path.substr(i, i + n - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_on = 1'b0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_inst=%s", stuck_inst)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      stuck_on = path_has($sformatf("%m"), stuck_inst);
    end
  end

  // Plain write, read of the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck_on) begin
        rd_out[stuck_bit] <= stuck_value[0];
      end
    end
  end

endmodule
