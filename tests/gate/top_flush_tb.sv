// ---------------------------------------------------------------------------
// top_flush_tb.sv
// Chain flush of the top netlist in shift mode
// ---------------------------------------------------------------------------

module top_flush_tb;

  // Shift clock, 100 MHz, on clk and aclk alike
  localparam real HALF_PERIOD_NS = 5.0;

  // Cycles before the run is stopped; the longest chain needs about 17,500
  localparam int TIMEOUT_CYCLES = 200000;

  logic          clk = 1'b0;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          flush_done;
  int            flush_errors;

  // Functional inputs, random every cycle
  logic          rst_n;
  logic          re_valid;
  logic [1023:0] re_data;
  logic [3:0]    re_tag;
  logic          re_req_ready;
  logic          axi_awvalid;
  logic [15:0]   axi_awaddr;
  logic [2:0]    axi_awprot;
  logic          axi_wvalid;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bready;
  logic          axi_arvalid;
  logic [15:0]   axi_araddr;
  logic [2:0]    axi_arprot;
  logic          axi_rready;

  // Outputs, unchecked here
  logic          re_ready;
  logic          re_req_valid;
  logic          re_req_pair;
  logic [3:0]    re_req_symbol;
  logic          re_req_cdm;
  logic [10:0]   re_req_first;
  logic [3:0]    re_req_stride;
  logic [10:0]   re_req_count;
  logic [3:0]    re_req_tag;
  logic [7:0]    est_valid;
  logic [511:0]  est_data;
  logic          est_tag_kind;
  logic [2:0]    est_tag_port;
  logic [10:0]   est_tag_index;
  logic [1:0]    est_tag_beat;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_irq;

  nefta_che dut (
    .clk           (clk),
    .aclk          (clk),
    .rst_n         (rst_n),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_tag        (re_tag),
    .re_req_valid  (re_req_valid),
    .re_req_ready  (re_req_ready),
    .re_req_pair   (re_req_pair),
    .re_req_symbol (re_req_symbol),
    .re_req_cdm    (re_req_cdm),
    .re_req_first  (re_req_first),
    .re_req_stride (re_req_stride),
    .re_req_count  (re_req_count),
    .re_req_tag    (re_req_tag),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_tag_kind  (est_tag_kind),
    .est_tag_port  (est_tag_port),
    .est_tag_index (est_tag_index),
    .est_tag_beat  (est_tag_beat),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  scan_flush_checker #(
    .NAME ("nefta_che")
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (flush_done),
    .errors   (flush_errors)
  );

  // Clock
  always #(HALF_PERIOD_NS) clk = !clk;

  // Random functional inputs
  always @(negedge clk) begin
    rst_n        <= 1'($urandom);
    re_valid     <= 1'($urandom);
    for (int word = 0; word < 32; word++) begin
      re_data[32*word +: 32] <= $urandom;
    end
    re_tag       <= 4'($urandom);
    re_req_ready <= 1'($urandom);
    axi_awvalid  <= 1'($urandom);
    axi_awaddr   <= 16'($urandom);
    axi_awprot   <= 3'($urandom);
    axi_wvalid   <= 1'($urandom);
    axi_wdata    <= $urandom;
    axi_wstrb    <= 4'($urandom);
    axi_bready   <= 1'($urandom);
    axi_arvalid  <= 1'($urandom);
    axi_araddr   <= 16'($urandom);
    axi_arprot   <= 3'($urandom);
    axi_rready   <= 1'($urandom);
  end

  // End of run
  initial begin
    int cycles;
    int errors;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (flush_done !== 1'b1 && cycles < TIMEOUT_CYCLES);
    errors = flush_errors;
    if (flush_done !== 1'b1) begin
      $display("FAIL nefta_che: flush did not finish in %0d cycles", TIMEOUT_CYCLES);
      errors++;
    end
    if (errors == 0) begin
      $display("FLUSH PASS after %0d shift cycles", cycles);
    end else begin
      $error("FLUSH FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
