// ---------------------------------------------------------------------------
// scan_flush_checker.sv
// Shifts a marked pattern through eight chains, checks it
// ---------------------------------------------------------------------------
// Chain lengths and polarity come from the netlist trace as the plusargs
// chain_count, chain_length_N and chain_inverts_N.

module scan_flush_checker #(
  parameter int    CHAINS = 8,
  parameter string NAME   = "chains"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  // Bits checked after the chain has filled; they hold the marker
  localparam int CHECKED_BITS = 64;

  // Marker start, after a few periods of 0011
  localparam int MARKER_AT = 16;

  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int chain_count;
  int longest;
  int checked [CHAINS];
  int measured [CHAINS];
  logic [15:0] recent [CHAINS];
  int edge_count;

  // Pattern: 0011 repeated, with the marker 111, chain number, 00
  function automatic logic pattern(int chain, int index);
    logic [7:0] marker;
    marker = {3'b111, 3'(chain), 2'b00};
    if (index >= MARKER_AT && index < MARKER_AT + 8) begin
      return marker[7 - (index - MARKER_AT)];
    end
    return logic'((index / 2) % 2);
  endfunction

  // Lengths from the trace
  initial begin
    done = 1'b0;
    errors = 0;
    edge_count = 0;
    longest = 0;
    if (!$value$plusargs("chain_count=%d", chain_count) || chain_count != CHAINS) begin
      $display("FAIL %s: chain_count missing or not %0d", NAME, CHAINS);
      errors++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      chain_inverts[chain] = 1'b0;
      checked[chain] = 0;
      measured[chain] = -1;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), chain_inverts[chain]) ||
          chain_length[chain] < 1) begin
        $display("FAIL %s: no length for chain %0d", NAME, chain);
        errors++;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
  end

  // Count edges
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Check and drive in the middle of the cycle
  // After edge j (edge_count = j + 1) a chain of length L shows bit j - L + 1.
  always @(negedge clk) begin
    if (!done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edge_count - chain_length[chain];
        if (index >= 0 && index < CHECKED_BITS) begin
          expected = pattern(chain, index) ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("FAIL %s: chain %0d bit %0d after %0d shifts: %b, expected %b",
                       NAME, chain, index, edge_count, scan_out[chain], expected);
            end
            errors++;
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern(chain, edge_count);

        // Marker position gives the length that the simulation sees
        // Eight pattern bits ahead of the marker make a chance match in the
        // unknown start state unlikely.
        recent[chain] = {recent[chain][14:0], scan_out[chain]};
        if (measured[chain] < 0 &&
            recent[chain] === ({8'b0011_0011, 3'b111, 3'(chain), 2'b00} ^ {16{chain_inverts[chain]}})) begin
          measured[chain] = edge_count - MARKER_AT - 7;
        end
      end
      if (edge_count >= longest + CHECKED_BITS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $display("%s: chain %0d, %0d flops, %0s, %0d bits checked, marker after %0d shifts",
                   NAME, chain, chain_length[chain], chain_inverts[chain] ? "inverting" : "not inverting",
                   checked[chain], measured[chain]);
          if (measured[chain] != chain_length[chain]) begin
            $display("FAIL %s: chain %0d passes the marker in %0d shifts, expected %0d",
                     NAME, chain, measured[chain], chain_length[chain]);
            errors++;
          end
        end
        done = 1'b1;
      end
    end
  end

endmodule
