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

  logic [7:0]  used;
  logic [7:0]  enable_q;
  logic        valid_1;
  logic        valid_2;
  logic [24:0] own_1 [4];
  logic [24:0] nbr_1 [4];
  logic [25:0] own_2 [2];
  logic [25:0] nbr_2 [2];
  logic [26:0] own_3;
  logic [26:0] nbr_3;

  // Disabled partitions count zero
  // The mask is copied beside the adders, since it reaches 96 data bits.
  assign used = link_valid & enable_q;

  always_ff @(posedge clk) begin
    enable_q <= part_enable;
  end

  // First adder level
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= |used;
    end
  end

  // Data levels load every cycle; the link registers hold still between beats
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      own_1[i] <= (enable_q[2*i] ? {1'b0, link_own[48*i +: 24]} : 25'd0)
                + (enable_q[2*i+1] ? {1'b0, link_own[48*i+24 +: 24]} : 25'd0);
      nbr_1[i] <= (enable_q[2*i] ? {1'b0, link_nbr[48*i +: 24]} : 25'd0)
                + (enable_q[2*i+1] ? {1'b0, link_nbr[48*i+24 +: 24]} : 25'd0);
    end
  end

  // Second adder level
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      own_2[i] <= {1'b0, own_1[2*i]} + {1'b0, own_1[2*i+1]};
      nbr_2[i] <= {1'b0, nbr_1[2*i]} + {1'b0, nbr_1[2*i+1]};
    end
  end

  // Last level, sum >> 3
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    own_3 <= {1'b0, own_2[0]} + {1'b0, own_2[1]};
    nbr_3 <= {1'b0, nbr_2[0]} + {1'b0, nbr_2[1]};
  end

  // Eight 24-bit terms never exceed 27 bits, so the shift needs no saturation
  assign sum_own = own_3[26:3];
  assign sum_nbr = nbr_3[26:3];

endmodule
