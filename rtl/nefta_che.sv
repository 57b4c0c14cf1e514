// ---------------------------------------------------------------------------
// nefta_che.sv
// Interference-aware uplink channel estimator, top level
// ---------------------------------------------------------------------------
module nefta_che (
  input  logic           clk,
  input  logic           aclk,
  input  logic           rst_n,

  // RE buffer, north edge
  input  logic           re_valid,
  output logic           re_ready,
  input  logic [1023:0]  re_data,
  input  logic [3:0]     re_tag,
  output logic           re_req_valid,
  input  logic           re_req_ready,
  output logic           re_req_pair,
  output logic [3:0]     re_req_symbol,
  output logic           re_req_cdm,
  output logic [10:0]    re_req_first,
  output logic [3:0]     re_req_stride,
  output logic [10:0]    re_req_count,
  output logic [3:0]     re_req_tag,

  // Estimates, south edge
  output logic [7:0]     est_valid,
  output logic [511:0]   est_data,
  output logic           est_tag_kind,
  output logic [2:0]     est_tag_port,
  output logic [10:0]    est_tag_index,
  output logic [1:0]     est_tag_beat,

  // AXI4-Lite, west edge
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [15:0]    axi_awaddr,
  input  logic [2:0]     axi_awprot,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [15:0]    axi_araddr,
  input  logic [2:0]     axi_arprot,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,
  output logic           axi_irq,

  // Test, west edge
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,
  input  logic           scan_en,
  input  logic           test_mode
);

endmodule
