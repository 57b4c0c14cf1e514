// ---------------------------------------------------------------------------
// che_tb_axi_master.sv
// AXI4-Lite master with checked write and read
// ---------------------------------------------------------------------------
module che_tb_axi_master
  import che_tb_pkg::*;
(
  input  logic         aclk,
  input  logic         rst_n,
  input  logic [31:0]  seed,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [15:0]  axi_awaddr,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [31:0]  axi_wdata,
  output logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [15:0]  axi_araddr,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp
);

  // Reset pipeline and partition reset may hold ready low this long
  localparam int TIMEOUT_CYCLES = 4000;

  logic [31:0] random_state = 32'h0;
  int          write_count = 0;
  int          read_count = 0;

  // Bench control: hold bready and rready low, and count transactions that
  // a reset ended without a response
  bit          hold_response = 1'b0;
  int          ended_by_reset = 0;
  bit          last_ended_by_reset = 1'b0;

  function automatic int random_delay();
    if (random_state == 32'h0) begin
      random_state = xorshift32(seed ^ 32'hA0A0_0001);
    end
    random_state = xorshift32(random_state);
    return int'(random_state % 3);
  endfunction

  // Inputs are read at the falling edge of aclk, where they are stable, so a
  // transfer is known before the rising edge that makes it. Sampling at the
  // rising edge races the design's own register updates in Verilator.

  // Write with response check
  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [1:0] expected = RESP_OKAY, input bit at_once = 1'b0);
    int address_delay;
    int data_delay;
    int ready_delay;
    int cycles;
    bit address_on;
    bit data_on;
    bit ready_on;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit address_done;
    bit data_done;
    bit response_done;
    logic [1:0] response;

    address_delay = at_once ? 0 : random_delay();
    data_delay = at_once ? 0 : random_delay();
    ready_delay = at_once ? 0 : random_delay();
    last_ended_by_reset = 1'b0;
    address_on = 1'b0;
    data_on = 1'b0;
    ready_on = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_taken = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    cycles = 0;
    response = 2'bxx;

    while (!response_done && cycles < TIMEOUT_CYCLES) begin
      if (!at_once || cycles > 0) begin
        @(negedge aclk);
      end

      // A reset ends the transaction without a response
      if (rst_n !== 1'b1 && cycles > 0) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        ended_by_reset++;
        last_ended_by_reset = 1'b1;
        return;
      end

      // Transfers made at the last rising edge
      if (address_taken) begin
        address_on = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        data_on = 1'b0;
        data_done = 1'b1;
      end
      if (response_taken) begin
        ready_on = 1'b0;
        response_done = 1'b1;
      end

      // Channels start after their delays
      if (!address_done && cycles >= address_delay) begin
        address_on = 1'b1;
      end
      if (!data_done && cycles >= data_delay) begin
        data_on = 1'b1;
      end
      if (!response_done && cycles >= ready_delay) begin
        ready_on = !hold_response;
      end
      axi_awvalid <= address_on;
      axi_awaddr <= address;
      axi_wvalid <= data_on;
      axi_wdata <= data;
      axi_bready <= ready_on;

      // Transfers at the next rising edge
      address_taken = address_on && axi_awready === 1'b1;
      data_taken = data_on && axi_wready === 1'b1;
      response_taken = ready_on && axi_bvalid === 1'b1;
      if (response_taken) begin
        response = axi_bresp;
      end
      cycles++;
    end
    write_count++;

    if (!response_done) begin
      fail($sformatf("AXI write 0x%04h: no response in %0d aclk cycles", address, TIMEOUT_CYCLES));
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
    end else if (response !== expected) begin
      fail($sformatf("AXI write 0x%04h data 0x%08h: response %0d, expected %0d",
                     address, data, response, expected));
    end
  endtask

  // Read with response check; no delay before the address when at_once is set
  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      input logic [1:0] expected = RESP_OKAY, input bit at_once = 1'b0);
    int address_delay;
    int ready_delay;
    int cycles;
    bit address_on;
    bit ready_on;
    bit address_taken;
    bit response_taken;
    bit address_done;
    bit response_done;
    logic [1:0] response;

    address_delay = at_once ? 0 : random_delay();
    ready_delay = at_once ? 0 : random_delay();
    address_on = 1'b0;
    ready_on = 1'b0;
    address_taken = 1'b0;
    response_taken = 1'b0;
    address_done = 1'b0;
    response_done = 1'b0;
    cycles = 0;
    response = 2'bxx;
    data = 'x;
    last_ended_by_reset = 1'b0;

    while (!response_done && cycles < TIMEOUT_CYCLES) begin
      if (!at_once || cycles > 0) begin
        @(negedge aclk);
      end

      // A reset ends the transaction without a response
      if (rst_n !== 1'b1 && cycles > 0) begin
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        ended_by_reset++;
        last_ended_by_reset = 1'b1;
        return;
      end

      // Transfers made at the last rising edge
      if (address_taken) begin
        address_on = 1'b0;
        address_done = 1'b1;
      end
      if (response_taken) begin
        ready_on = 1'b0;
        response_done = 1'b1;
      end

      // Channels start after their delays
      if (!address_done && cycles >= address_delay) begin
        address_on = 1'b1;
      end
      if (!response_done && cycles >= ready_delay) begin
        ready_on = !hold_response;
      end
      axi_arvalid <= address_on;
      axi_araddr <= address;
      axi_rready <= ready_on;

      // Transfers at the next rising edge
      address_taken = address_on && axi_arready === 1'b1;
      response_taken = ready_on && axi_rvalid === 1'b1;
      if (response_taken) begin
        response = axi_rresp;
        data = axi_rdata;
      end
      cycles++;
    end
    read_count++;

    if (!response_done) begin
      fail($sformatf("AXI read 0x%04h: no response in %0d aclk cycles", address, TIMEOUT_CYCLES));
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end else if (response !== expected) begin
      fail($sformatf("AXI read 0x%04h: response %0d, expected %0d", address, response, expected));
    end
  endtask

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = 3'b000;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = 4'hF;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = 3'b000;
    axi_rready = 1'b0;
  end

endmodule
