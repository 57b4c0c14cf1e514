// ---------------------------------------------------------------------------
// che_bist.sv
// At-speed March C- test of the partition's SRAMs
// ---------------------------------------------------------------------------
module che_bist #(
  parameter int N_SRAM = 11
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,

  // SRAM test port, shared by every SRAM
  output logic                    bist_sel,
  output logic                    bist_ce,
  output logic                    bist_we,
  output logic [7:0]              bist_addr,
  output logic [127:0]            bist_wdata,

  // Read data one cycle after the read, and already registered ones
  input  logic [N_SRAM-1:0]       raw_select,
  input  logic [N_SRAM-1:0][127:0] rdata,

  output logic                    running,
  output logic                    done,
  output logic [N_SRAM-1:0]       fail
);

  // March C- elements
  //   0: up w0   1: up r0,w1   2: up r1,w0   3: down r0,w1   4: down r1,w0   5: up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       active;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       address_last;
  logic       element_end;

  // Element decode
  always_comb begin
    element_reads  = (element != 3'd0);
    element_writes = (element != LAST_ELEMENT);
    element_down   = (element == 3'd3) || (element == 3'd4);
    read_value     = (element == 3'd2) || (element == 3'd4);
    write_value    = (element == 3'd1) || (element == 3'd3);
  end

  assign address_last = element_down ? (address == 8'd0) : (address == 8'd255);
  assign element_end  = address_last && (write_step || !element_writes);

  // Operation sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      element    <= '0;
      address    <= '0;
      write_step <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      element    <= '0;
      address    <= '0;
      write_step <= 1'b1;
    end else if (active) begin
      if (element_reads && element_writes) begin
        write_step <= !write_step;
      end
      if (write_step || !element_writes) begin
        if (element_end) begin
          element    <= element + 3'd1;
          address    <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          write_step <= ((element + 3'd1) == 3'd0);
          if (element == LAST_ELEMENT) begin
            active <= 1'b0;
          end
        end else begin
          address <= element_down ? (address - 8'd1) : (address + 8'd1);
        end
      end
    end
  end

  // Registered SRAM test port
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel   <= 1'b0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_addr  <= '0;
      bist_wdata <= '0;
    end else begin
      bist_sel   <= active;
      bist_ce    <= active;
      bist_we    <= active && write_step && element_writes;
      bist_addr  <= address;
      bist_wdata <= {128{write_value}};
    end
  end

  // Expected read data, aligned with the registered read data
  logic       expect_raw;
  logic       expect_raw_value;
  logic       expect_check;
  logic       expect_value;
  logic       finish_1;
  logic       finish_2;
  logic       finish_3;
  logic       read_value_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_raw   <= 1'b0;
      expect_check <= 1'b0;
      finish_1     <= 1'b0;
      finish_2     <= 1'b0;
      finish_3     <= 1'b0;
    end else begin
      expect_raw   <= bist_ce && !bist_we;
      expect_check <= expect_raw;
      finish_1     <= active && (element == LAST_ELEMENT) && address_last;
      finish_2     <= finish_1;
      finish_3     <= finish_2;
    end
  end

  always_ff @(posedge clk) begin
    read_value_q     <= read_value;
    expect_raw_value <= read_value_q;
    expect_value     <= expect_raw_value;
  end

  // Read data capture
  // Raw SRAM outputs are registered before the compare; the others arrive
  // registered already and are compared one cycle after their read data.
  logic [N_SRAM-1:0][127:0] captured;
  logic [N_SRAM-1:0][127:0] compared;

  for (genvar s = 0; s < N_SRAM; s++) begin : gen_capture
    always_ff @(posedge clk) begin
      if (expect_raw && raw_select[s]) begin
        captured[s] <= rdata[s];
      end
    end

    assign compared[s] = raw_select[s] ? captured[s] : rdata[s];
  end

  // Compare and result
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= '0;
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
      fail    <= '0;
    end else begin
      if (finish_3) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
      if (expect_check) begin
        for (int s = 0; s < N_SRAM; s++) begin
          if (compared[s] != {128{expect_value}}) begin
            fail[s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
