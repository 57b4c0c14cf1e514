// ---------------------------------------------------------------------------
// power_window.sv
// Bench wrapper that marks the power windows
// ---------------------------------------------------------------------------
module power_window (
  output logic       window_open,
  output logic [7:0] window_index
);

  nefta_che_tb tb ();

  // Settings
  int windows = 8;
  int window_cycles = 20000;
  int slot_cycles = 675000;

  // Windows
  // Window k starts k / windows of a slot after the slot start, so that
  // every run is measured at the same positions.
  initial begin
    longint reference;
    longint start;
    window_open = 1'b0;
    window_index = '0;
    void'($value$plusargs("power_windows=%d", windows));
    void'($value$plusargs("power_window_cycles=%d", window_cycles));
    void'($value$plusargs("power_slot_cycles=%d", slot_cycles));

    wait (tb.slot_start_cycle >= 0);
    reference = tb.slot_start_cycle;
    $display("POWER slot start at cycle %0d", reference);
    for (int k = 0; k < windows; k++) begin
      start = reference + longint'(k) * longint'(slot_cycles) / longint'(windows);
      while (tb.cycle < start) begin
        @(posedge tb.clk);
      end
      window_index = 8'(k);
      window_open = 1'b1;
      $display("POWER window %0d from cycle %0d", k, tb.cycle);
      repeat (window_cycles) @(posedge tb.clk);
      window_open = 1'b0;
      $display("POWER window %0d to cycle %0d", k, tb.cycle);
    end
    $display("POWER windows done");
  end

endmodule
