// ---------------------------------------------------------------------------
// che_combiner.sv
// Per-bin power sum over the eight partitions
// ---------------------------------------------------------------------------
module che_combiner (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   part_enable,
  input  logic [7:0]   link_valid,
  input  logic [191:0] link_own,
  input  logic [191:0] link_nbr,
  output logic         sum_valid,
  output logic [23:0]  sum_own,
  output logic [23:0]  sum_nbr
);

  logic [2:0]  enable_q [8];
  logic [3:0]  column_valid;
  logic [24:0] column_own [4];
  logic [24:0] column_nbr [4];
  logic [1:0]  half_valid;
  logic [25:0] half_own [2];
  logic [25:0] half_nbr [2];
  logic [26:0] own_3;
  logic [26:0] nbr_3;

  // Adder tree along the spine
  // Column c adds its north and south partitions (c and c + 4), whose power
  // pins face each other across the spine; each half then adds its two
  // columns, and the centre adds the halves. Every level is one register
  // hop along the spine, so the tree keeps the three cycles of a flat one.

  // Disabled partitions count zero
  // The mask is copied beside the adders, three times for each partition,
  // so that each copy gates 16 data bits.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      enable_q[p] <= {3{part_enable[p]}};
    end
  end

  // A 24-bit power under its mask copies, 8 bits to a copy
  function automatic logic [23:0] masked(input logic [23:0] power, input logic [2:0] enable);
    logic [23:0] result;
    for (int i = 0; i < 3; i++) begin
      result[8*i +: 8] = enable[i] ? power[8*i +: 8] : 8'd0;
    end
    return result;
  endfunction

  // Column sums
  // The column and half valids have no reset: the link valids are low
  // throughout a reset, which clears them within two cycles, and the
  // centre's sum valid is held low by the reset itself. So no reset wire
  // runs along the spine to them.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_valid[c] <= (link_valid[c] && enable_q[c][0]) || (link_valid[c+4] && enable_q[c+4][0]);
    end
  end

  // Data levels load every cycle; the link registers hold still between beats
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_own[c] <= {1'b0, masked(link_own[24*c +: 24], enable_q[c])}
                     + {1'b0, masked(link_own[24*(c+4) +: 24], enable_q[c+4])};
      column_nbr[c] <= {1'b0, masked(link_nbr[24*c +: 24], enable_q[c])}
                     + {1'b0, masked(link_nbr[24*(c+4) +: 24], enable_q[c+4])};
    end
  end

  // Half sums, west (columns 0 and 1) and east (columns 2 and 3)
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_valid[h] <= column_valid[2*h] || column_valid[2*h+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_own[h] <= {1'b0, column_own[2*h]} + {1'b0, column_own[2*h+1]};
      half_nbr[h] <= {1'b0, column_nbr[2*h]} + {1'b0, column_nbr[2*h+1]};
    end
  end

  // Last level at the centre
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid[0] || half_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    own_3 <= {1'b0, half_own[0]} + {1'b0, half_own[1]};
    nbr_3 <= {1'b0, half_nbr[0]} + {1'b0, half_nbr[1]};
  end

  // Eight 24-bit terms never exceed 27 bits, so the shift needs no saturation
  assign sum_own = own_3[26:3];
  assign sum_nbr = nbr_3[26:3];

endmodule
