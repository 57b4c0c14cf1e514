// ---------------------------------------------------------------------------
// che_tb_port_rules.sv
// Port-level handshake, reset and idle rules
// ---------------------------------------------------------------------------
module che_tb_port_rules
  import che_tb_pkg::*;
(
  input  logic           clk,
  input  logic           aclk,
  input  logic           rst_n,
  input  logic           expect_idle,

  input  logic           re_valid,
  input  logic           re_ready,
  input  logic [1023:0]  re_data,
  input  logic [3:0]     re_tag,
  input  logic           re_req_valid,
  input  logic           re_req_ready,
  input  logic           re_req_pair,
  input  logic [3:0]     re_req_symbol,
  input  logic           re_req_cdm,
  input  logic [10:0]    re_req_first,
  input  logic [3:0]     re_req_stride,
  input  logic [10:0]    re_req_count,
  input  logic [3:0]     re_req_tag,
  input  logic [7:0]     est_valid,

  input  logic           axi_awvalid,
  input  logic           axi_awready,
  input  logic [15:0]    axi_awaddr,
  input  logic           axi_wvalid,
  input  logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic           axi_bvalid,
  input  logic           axi_bready,
  input  logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  input  logic           axi_arready,
  input  logic [15:0]    axi_araddr,
  input  logic           axi_rvalid,
  input  logic           axi_rready,
  input  logic [31:0]    axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_irq
);

  // Cycles after rst_n falls before outputs must show reset
  localparam int RESET_SETTLE = 4;

  localparam int DETAIL_LIMIT = 5;

  int violations = 0;
  int clk_reset_cycles = 0;
  int aclk_reset_cycles = 0;
  int clk_run_cycles = 0;
  int aclk_run_cycles = 0;
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;

  logic           re_valid_q = 1'b0;
  logic           re_ready_q = 1'b0;
  logic [1023:0]  re_data_q;
  logic [3:0]     re_tag_q;
  logic           re_req_valid_q = 1'b0;
  logic           re_req_ready_q = 1'b0;
  logic [37:0]    re_req_fields_q;
  logic           awvalid_q = 1'b0;
  logic           awready_q = 1'b0;
  logic [15:0]    awaddr_q;
  logic           wvalid_q = 1'b0;
  logic           wready_q = 1'b0;
  logic [31:0]    wdata_q;
  logic           bvalid_q = 1'b0;
  logic           bready_q = 1'b0;
  logic [1:0]     bresp_q;
  logic           arvalid_q = 1'b0;
  logic           arready_q = 1'b0;
  logic [15:0]    araddr_q;
  logic           rvalid_q = 1'b0;
  logic           rready_q = 1'b0;
  logic [33:0]    rresponse_q;

  // Reset flush request still owed after reset
  bit flush_pending = 1'b0;

  logic [37:0] re_req_fields;
  assign re_req_fields = {re_req_pair, re_req_symbol, re_req_cdm, re_req_first, re_req_stride, re_req_count, re_req_tag};

  function automatic void violation(string message);
    violations++;
    if (violations <= DETAIL_LIMIT) begin
      fail(message);
    end
  endfunction

  // Core clock rules
  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_cycles++;
      clk_run_cycles = 0;
      flush_pending = reset_flush;
    end else begin
      clk_reset_cycles = 0;
      clk_run_cycles++;
    end

    if (clk_reset_cycles > RESET_SETTLE) begin
      if (re_ready !== 1'b0 || re_req_valid !== 1'b0 || est_valid !== 8'h00) begin
        violation($sformatf("in reset: re_ready %b re_req_valid %b est_valid %02h, all must be low",
                            re_ready, re_req_valid, est_valid));
      end
    end

    if (clk_run_cycles > 0 && clk_run_cycles < 1000000) begin
      if ($isunknown({re_ready, re_req_valid, est_valid})) begin
        violation($sformatf("unknown control output after reset: re_ready %b re_req_valid %b est_valid %b",
                            re_ready, re_req_valid, est_valid));
      end
    end

    if (rst_n && re_valid_q && !re_ready_q) begin
      if (!re_valid || re_data !== re_data_q || re_tag !== re_tag_q) begin
        violation("RE beat changed or dropped before re_ready");
      end
    end

    if (rst_n && re_req_valid_q && !re_req_ready_q && clk_run_cycles > 1) begin
      if (re_req_valid !== 1'b1 || re_req_fields !== re_req_fields_q) begin
        violation("re-read request changed or dropped before re_req_ready");
      end
    end

    if (expect_idle && (est_valid !== 8'h00 || (re_req_valid !== 1'b0 && !flush_pending))) begin
      violation($sformatf("activity while idle: est_valid %02h re_req_valid %b", est_valid, re_req_valid));
    end
    if (rst_n && re_req_valid && re_req_ready && re_req_tag == 4'd0) begin
      flush_pending = 1'b0;
    end

    re_valid_q <= re_valid;
    re_ready_q <= re_ready;
    re_data_q <= re_data;
    re_tag_q <= re_tag;
    re_req_valid_q <= re_req_valid;
    re_req_ready_q <= re_req_ready;
    re_req_fields_q <= re_req_fields;
  end

  // AXI clock rules
  always @(posedge aclk) begin
    if (!rst_n) begin
      aclk_reset_cycles++;
      aclk_run_cycles = 0;
      write_addresses = 0;
      write_data = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
    end else begin
      aclk_reset_cycles = 0;
      aclk_run_cycles++;
    end

    if (aclk_reset_cycles > RESET_SETTLE) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        violation($sformatf("in reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be low",
                            axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end

    if (aclk_run_cycles > 0) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_irq})) begin
        violation("unknown AXI control output after reset");
      end
    end

    if (rst_n) begin
      if (awvalid_q && !awready_q && (!axi_awvalid || axi_awaddr !== awaddr_q)) begin
        violation("AXI write address changed or dropped before awready");
      end
      if (wvalid_q && !wready_q && (!axi_wvalid || axi_wdata !== wdata_q)) begin
        violation("AXI write data changed or dropped before wready");
      end
      if (arvalid_q && !arready_q && (!axi_arvalid || axi_araddr !== araddr_q)) begin
        violation("AXI read address changed or dropped before arready");
      end
      if (bvalid_q && !bready_q && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_q)) begin
        violation("AXI write response changed or dropped before bready");
      end
      if (rvalid_q && !rready_q && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== rresponse_q)) begin
        violation("AXI read response changed or dropped before rready");
      end

      // Responses only after their requests
      if (axi_awvalid && axi_awready) begin
        write_addresses++;
      end
      if (axi_wvalid && axi_wready) begin
        write_data++;
      end
      if (axi_arvalid && axi_arready) begin
        read_addresses++;
      end
      if (axi_bvalid && axi_bready) begin
        write_responses++;
        if (write_responses > write_addresses || write_responses > write_data) begin
          violation("AXI write response before its address and data handshakes");
        end
      end
      if (axi_rvalid && axi_rready) begin
        read_responses++;
        if (read_responses > read_addresses) begin
          violation("AXI read response before its address handshake");
        end
      end
    end

    awvalid_q <= axi_awvalid;
    awready_q <= axi_awready;
    awaddr_q <= axi_awaddr;
    wvalid_q <= axi_wvalid;
    wready_q <= axi_wready;
    wdata_q <= axi_wdata;
    bvalid_q <= axi_bvalid;
    bready_q <= axi_bready;
    bresp_q <= axi_bresp;
    arvalid_q <= axi_arvalid;
    arready_q <= axi_arready;
    araddr_q <= axi_araddr;
    rvalid_q <= axi_rvalid;
    rready_q <= axi_rready;
    rresponse_q <= {axi_rresp, axi_rdata};
  end

  // The same handshake rules as concurrent assertions. Verilator compiles these
  // only with --assert, so the procedural checks above are the ones every build runs.
  property hold_until_ready(valid, ready, payload_stable);
    @(posedge clk) disable iff (!rst_n) valid && !ready |=> valid && payload_stable;
  endproperty

  re_beat_held: assert property (hold_until_ready(re_valid, re_ready, $stable(re_data) && $stable(re_tag)))
    else violation("assertion re_beat_held");

  re_request_held: assert property (hold_until_ready(re_req_valid, re_req_ready, $stable(re_req_fields)))
    else violation("assertion re_request_held");

  idle_quiet: assert property (@(posedge clk) disable iff (!rst_n)
                              expect_idle |-> est_valid == 8'h00 && (!re_req_valid || flush_pending))
    else violation("assertion idle_quiet");

  write_response_held: assert property (@(posedge aclk) disable iff (!rst_n)
                                        axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else violation("assertion write_response_held");

  read_response_held: assert property (@(posedge aclk) disable iff (!rst_n)
                                       axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))
    else violation("assertion read_response_held");

  write_address_held: assert property (@(posedge aclk) disable iff (!rst_n)
                                       axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr))
    else violation("assertion write_address_held");

  read_address_held: assert property (@(posedge aclk) disable iff (!rst_n)
                                      axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr))
    else violation("assertion read_address_held");

endmodule
