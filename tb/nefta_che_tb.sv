// ---------------------------------------------------------------------------
// nefta_che_tb.sv
// Self-checking top-level testbench of the channel estimator
// ---------------------------------------------------------------------------
module nefta_che_tb;
  import che_tb_pkg::*;

  // Settings
  real    period_ns = 0.7407;
  string  test_name = "";
  string  case_name = "";
  string  case_dir = "";
  int     seed = 1;
  int     stall = 0;
  int     n_lanes = che_pkg::N_LANES_DEFAULT;
  int     reset_cycles = 64;
  int     reset_request = 1;
  int     idle_cycles = 20000;
  int     units_override = 0;
  bit     lane_pair = 1'b0;
  bit     window_only = 1'b0;
  int     rotate = 0;
  longint timeout_cycles = 0;
  longint slot_cycles = 0;

  // Clocks, reset
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  // Bench control of the models
  logic        hold = 1'b0;
  logic [6:0]  stall_percent = '0;
  logic [6:0]  request_stall_percent = '0;
  logic        random_data = 1'b0;
  logic [3:0]  symbol0 = 4'd2;
  logic [3:0]  symbol1 = 4'd11;
  logic [10:0] n_re = 11'd144;
  logic        expect_idle = 1'b0;

  // Case description
  int          case_n_prb = 24;
  int          case_units = 1;
  bit          case_pair = 1'b0;
  int          case_iterations = 1;
  logic [7:0]  case_enable = 8'hFF;
  int          case_est_tol = 0;
  int          case_w_tol = 0;
  longint      case_res_floor = -1;
  longint      case_floor_tol = 0;
  logic [15:0] register_address [$];
  logic [31:0] register_value [$];

  // Port-level timing
  longint slot_start_cycle = -1;
  longint done_cycle = -1;
  real    r1_start_ns = -1.0;
  bit     watch_r1 = 1'b0;
  int     irq_rises = 0;
  logic   irq_q = 1'b0;

  // DUT ports
  logic           re_valid;
  logic           re_ready;
  logic [1023:0]  re_data;
  logic [3:0]     re_tag;
  logic           re_req_valid;
  logic           re_req_ready;
  logic           re_req_pair;
  logic [3:0]     re_req_symbol;
  logic           re_req_cdm;
  logic [10:0]    re_req_first;
  logic [3:0]     re_req_stride;
  logic [10:0]    re_req_count;
  logic [3:0]     re_req_tag;
  logic [7:0]     est_valid;
  logic [511:0]   est_data;
  logic           est_tag_kind;
  logic [2:0]     est_tag_port;
  logic [10:0]    est_tag_index;
  logic [1:0]     est_tag_beat;
  logic           axi_awvalid;
  logic           axi_awready;
  logic [15:0]    axi_awaddr;
  logic [2:0]     axi_awprot;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [15:0]    axi_araddr;
  logic [2:0]     axi_arprot;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;
  logic           axi_irq;
  logic [7:0]     scan_in = 8'h00;
  logic [7:0]     scan_out;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;

  // Design
  nefta_che dut (
    .clk           (clk),
    .aclk          (aclk),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // RE buffer
  che_tb_re_buffer u_re_buffer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hold                  (hold),
    .stall_percent         (stall_percent),
    .request_stall_percent (request_stall_percent),
    .seed                  (32'(seed)),
    .random_data           (random_data),
    .symbol0               (symbol0),
    .symbol1               (symbol1),
    .n_re                  (n_re),
    .re_valid              (re_valid),
    .re_ready              (re_ready),
    .re_data               (re_data),
    .re_tag                (re_tag),
    .re_req_valid          (re_req_valid),
    .re_req_ready          (re_req_ready),
    .re_req_pair           (re_req_pair),
    .re_req_symbol         (re_req_symbol),
    .re_req_cdm            (re_req_cdm),
    .re_req_first          (re_req_first),
    .re_req_stride         (re_req_stride),
    .re_req_count          (re_req_count),
    .re_req_tag            (re_req_tag)
  );

  // Register master
  che_tb_axi_master u_axi (
    .aclk        (aclk),
    .rst_n       (rst_n),
    .seed        (32'(seed)),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // Estimate checker
  che_tb_est_checker u_est_checker (
    .clk           (clk),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_tag_kind  (est_tag_kind),
    .est_tag_port  (est_tag_port),
    .est_tag_index (est_tag_index),
    .est_tag_beat  (est_tag_beat)
  );

  // Request checker
  che_tb_request_checker u_request_checker (
    .clk           (clk),
    .re_req_valid  (re_req_valid),
    .re_req_ready  (re_req_ready),
    .re_req_pair   (re_req_pair),
    .re_req_symbol (re_req_symbol),
    .re_req_cdm    (re_req_cdm),
    .re_req_first  (re_req_first),
    .re_req_stride (re_req_stride),
    .re_req_count  (re_req_count),
    .re_req_tag    (re_req_tag)
  );

  // Port rules
  che_tb_port_rules u_port_rules (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .expect_idle   (expect_idle),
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
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // aclk toggles in the same step as each clk rise, so both rise together
  // before any register updates and stay edge-aligned.
  initial begin
    real period_ps;
    real high_ps;
    real low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $floor(period_ns * 1000.0 + 0.5);
    high_ps = $floor(period_ps / 2.0);
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // ------------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------------

  // First stride-8 request of unit 0 marks R1
  always @(posedge clk) begin
    if (watch_r1 && re_req_valid && re_req_stride == 4'd8 && re_req_symbol == symbol0) begin
      r1_start_ns = $realtime / 1ns;
      watch_r1 = 1'b0;
    end
    if (axi_irq === 1'b1 && irq_q !== 1'b1) begin
      irq_rises++;
    end
    irq_q <= axi_irq;
  end

  // Valid and ready pins in reset: from the first clk edge after rst_n
  // falls, re_req_valid, re_ready and est_valid must be low. watch_reset_ports
  // enables the check; reset_ports_first holds the three pins as the last
  // clk edge before rst_n fell saw them.
  bit     watch_reset_ports = 1'b0;
  int     reset_edges = 0;
  int     reset_edges_checked = 0;
  int     reset_port_faults = 0;
  int     reset_requests = 0;
  int     reset_beats = 0;
  logic [2:0] reset_ports_last = '0;
  logic [2:0] reset_ports_first = '0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      reset_edges = 0;
      reset_ports_last = {re_req_valid === 1'b1, re_ready === 1'b1, est_valid !== 8'h00};
    end else begin
      reset_edges++;
    end
    if (watch_reset_ports && reset_edges == 1) begin
      reset_ports_first = reset_ports_last;
    end
    if (watch_reset_ports && reset_edges >= 1) begin
      reset_edges_checked++;
      if (re_req_valid && re_req_ready) begin
        reset_requests++;
      end
      if (re_valid && re_ready) begin
        reset_beats++;
      end
      if (re_req_valid !== 1'b0 || re_ready !== 1'b0 || est_valid !== 8'h00) begin
        reset_port_faults++;
        if (reset_port_faults <= 3) begin
          fail($sformatf("clk edge %0d of reset: re_req_valid %b (re_req_ready %b), re_ready %b (re_valid %b), est_valid %02h",
                         reset_edges, re_req_valid, re_req_ready, re_ready, re_valid, est_valid));
        end
      end
    end
  end

  // Failure limit and watchdog, polled: a wait on package variables is not
  // woken reliably in Verilator
  initial begin
    forever begin
      @(posedge clk);
      if (fail_count >= FAIL_LIMIT) begin
        note($sformatf("%0d failures, run stopped", fail_count));
        finish_run();
      end
      if (timeout_cycles > 0 && cycle >= timeout_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, timeout_cycles));
        finish_run();
      end
    end
  end

  // ------------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------------

  // $finish takes effect at the end of the time step, so the caller waits here
  task automatic finish_run();
    if (!run_finished) begin
      $display("SUMMARY: test %s case %s: %0d checks passed, %0d failed, %0d cycles",
               test_name, case_name, pass_count, fail_count, cycle);
      if (fail_count == 0 && pass_count > 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      run_finished = 1'b1;
      $finish;
    end
    forever begin
      @(posedge clk);
    end
  endtask

  task automatic clock_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_request(int index);
    while (u_re_buffer.requests_accepted <= index) begin
      @(posedge clk);
    end
  endtask

  // Wait until the middle beat of a request has been taken
  task automatic wait_middle_beat(int index);
    int middle;
    wait_request(index);
    middle = u_re_buffer.request_start_beat[index % 1024] + u_re_buffer.request_total_beats[index % 1024] / 2;
    while (u_re_buffer.beats_accepted < middle) begin
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------

  function automatic int parse_number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      return int'(text.substr(2, text.len() - 1).atohex());
    end
    return text.atoi();
  endfunction

  function automatic bit read_meta(string path);
    int fd;
    int fields;
    string line;
    string key;
    string value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case description %s not found", path));
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      fields = $sscanf(line, "%s %s", key, value);
      if (fields == 2) begin
        case (key)
          "n_prb":      case_n_prb = parse_number(value);
          "units":      case_units = parse_number(value);
          "pair":       case_pair = parse_number(value) != 0;
          "iterations": case_iterations = parse_number(value);
          "enable":     case_enable = 8'(parse_number(value));
          "est_tol":    case_est_tol = parse_number(value);
          "w_tol":      case_w_tol = parse_number(value);
          "res_floor":  case_res_floor = value.atoi();
          "est_rms_tol": u_est_checker.est_rms_tol = value.atoreal();
          "w_rms_tol":  u_est_checker.w_rms_tol = value.atoreal();
          "floor_tol":  case_floor_tol = parse_number(value);
          "scenario":   ;
          default:      note($sformatf("meta.txt: key %s ignored", key));
        endcase
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit read_registers(string path);
    int fd;
    int fields;
    string line;
    logic [15:0] address;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("register file %s not found", path));
      return 1'b0;
    end
    register_address.delete();
    register_value.delete();
    while ($fgets(line, fd) > 0) begin
      fields = $sscanf(line, "%h %h", address, value);
      if (fields == 2) begin
        if (address == REG_CONTROL) begin
          note("regs.hex: CONTROL write skipped, the bench starts the slot");
        end else begin
          register_address.push_back(address);
          register_value.push_back(value);
        end
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic [31:0] register_of(logic [15:0] address, logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    foreach (register_address[i]) begin
      if (register_address[i] == address) begin
        value = register_value[i];
      end
    end
    return value;
  endfunction

  // Registers and description must agree
  function automatic void check_case_registers();
    logic [31:0] units;
    logic [31:0] prbs;
    logic [31:0] enable;
    units = register_of(REG_UNITS, 32'hxxxx_xxxx);
    prbs = register_of(REG_N_PRB, 32'd273);
    enable = register_of(REG_PART_ENABLE, 32'hFF);
    if ($isunknown(units)) begin
      fail("regs.hex has no UNITS write");
      return;
    end
    symbol0 = units[12:9];
    symbol1 = units[16:13];
    if (int'(units[1:0]) != case_units || units[4] != case_pair || int'(units[8]) + 1 != case_iterations ||
        int'(prbs[8:0]) != case_n_prb || enable[7:0] != case_enable) begin
      fail($sformatf("regs.hex (UNITS %08h N_PRB %0d PART_ENABLE %02h) disagrees with meta.txt",
                     units, prbs[8:0], enable[7:0]));
    end
  endfunction

  // Enable mask moved by +rotate=N partitions
  function automatic logic [7:0] rotate_mask(logic [7:0] mask);
    logic [15:0] doubled;
    doubled = {mask, mask} << rotate;
    return doubled[15:8];
  endfunction

  // With +rotate=N the case runs on the partitions N above its own: the RE
  // buffer, the checker and PART_ENABLE move together, so that every
  // partition can be compared with the model
  function automatic void rotate_case();
    if (rotate == 0) begin
      return;
    end
    case_enable = rotate_mask(case_enable);
    foreach (register_address[i]) begin
      if (register_address[i] == REG_PART_ENABLE) begin
        register_value[i] = {24'h0, case_enable};
      end
    end
    u_re_buffer.rotate = rotate;
    u_est_checker.rotate = rotate;
    note($sformatf("case %s moved by %0d partitions, enable 0x%02h", case_name, rotate, case_enable));
  endfunction

  task automatic load_case();
    bit ok;
    case_dir = {"tests/cases/", case_name, "/"};
    ok = read_meta({case_dir, "meta.txt"});
    ok = ok && read_registers({case_dir, "regs.hex"});
    if (!ok) begin
      finish_run();
    end
    check_case_registers();
    rotate_case();
    n_re = 11'(6 * case_n_prb);
    u_re_buffer.load({case_dir, "re.hex"});
    ok = u_est_checker.load({case_dir, "est.hex"}, {case_dir, "w.hex"});
    u_est_checker.configure(case_n_prb, case_units, case_pair, case_enable, 1'b1, case_est_tol, case_w_tol);

    // More single-symbol units than the vectors hold: the extra unit reads
    // the second symbol and is checked for completeness only
    if (units_override > case_units && !case_pair) begin
      for (int i = 0; i < register_address.size(); i++) begin
        if (register_address[i] == REG_UNITS) begin
          register_value[i][1:0] = 2'(units_override);
        end
      end
      note($sformatf("case %s run with %0d units, values compared for the first %0d",
                     case_name, units_override, case_units));
      case_res_floor = -1;
      case_units = units_override;
      u_est_checker.units = case_units;
    end
    note($sformatf("case %s: %0d PRBs, %0d units, pair %0d, %0d iterations, enable 0x%02h, tolerances %0d and %0d LSB",
                   case_name, case_n_prb, case_units, case_pair, case_iterations, case_enable,
                   case_est_tol, case_w_tol));
  endtask

  task automatic apply_registers();
    foreach (register_address[i]) begin
      u_axi.write(register_address[i], register_value[i]);
    end
  endtask

  // ------------------------------------------------------------------------
  // Slot steps
  // ------------------------------------------------------------------------

  task automatic start_slot();
    expect_idle = 1'b0;
    u_est_checker.clear();
    u_request_checker.begin_slot(case_units, case_pair, case_iterations, int'(n_re), n_lanes, symbol0, symbol1);
    u_axi.write(REG_CONTROL, CONTROL_START);
    slot_start_cycle = cycle;
  endtask

  task automatic abort_slot();
    u_axi.write(REG_CONTROL, CONTROL_ABORT);
    u_request_checker.stop();
  endtask

  // Wait for the interrupt, check STATUS, clear
  task automatic wait_done(string label, longint limit, logic [31:0] expected_bits, output bit ok);
    longint waited;
    logic [31:0] status;
    waited = 0;
    ok = 1'b0;
    while (axi_irq !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (axi_irq !== 1'b1) begin
      fail($sformatf("%s: no interrupt within %0d cycles", label, limit));
      return;
    end
    done_cycle = cycle;
    u_axi.read(REG_STATUS, status);
    if ((status & expected_bits) != expected_bits) begin
      fail($sformatf("%s: STATUS 0x%08h lacks bits 0x%08h", label, status, expected_bits));
    end else if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS 0x%08h still busy with the interrupt up", label, status));
    end else begin
      pass($sformatf("%s: interrupt after %0d cycles, STATUS 0x%08h", label, waited, status));
      ok = 1'b1;
    end
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
    repeat (8) @(posedge aclk);
    if (axi_irq !== 1'b0) begin
      fail($sformatf("%s: axi_irq still high after irq_clear", label));
      ok = 1'b0;
    end
  endtask

  // RES_FLOOR against the model's floor of the slot's last R phase
  task automatic check_floor(string label);
    logic [31:0] value;
    longint difference;
    if (!u_est_checker.check_values || case_res_floor < 0) begin
      return;
    end
    u_axi.read(REG_RES_FLOOR, value);
    difference = longint'(value) - case_res_floor;
    if (difference <= case_floor_tol && difference >= -case_floor_tol) begin
      pass($sformatf("%s: RES_FLOOR %0d, model %0d, difference %0d within %0d", label, value, case_res_floor,
                     difference, case_floor_tol));
    end else begin
      fail($sformatf("%s: RES_FLOOR %0d, model %0d, difference %0d outside %0d", label, value, case_res_floor,
                     difference, case_floor_tol));
    end
  endtask

  // Trailing beats, then the slot's records, requests and floor
  task automatic check_slot(string label);
    clock_cycles(64);
    u_est_checker.final_check(label);
    u_request_checker.final_check(label);
    check_floor(label);
    expect_idle = 1'b1;
  endtask

  task automatic run_slot(string label, longint limit);
    bit ok;
    start_slot();
    wait_done(label, limit, 32'h1 << STATUS_DONE, ok);
    check_slot(label);
  endtask

  task automatic wait_irq(longint limit, output bit seen);
    longint waited;
    waited = 0;
    while (axi_irq !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = (axi_irq === 1'b1);
  endtask

  // Abort at the middle beat of a request, the RE buffer holding its leftover beats.
  // Jobs already started finish, so a design still waiting for beats gets them after 2,000 cycles.
  task automatic abort_at_middle_beat(string label, int request_index);
    bit ok;
    bit seen;
    int leftover;
    wait_middle_beat(request_index);
    hold = 1'b1;
    abort_slot();
    wait_irq(2000, seen);
    if (!seen) begin
      note($sformatf("%s: no done while the RE buffer holds beats, releasing them", label));
      hold = 1'b0;
    end
    wait_done(label, 200000, 32'h1 << STATUS_DONE, ok);
    hold = 1'b1;
    u_est_checker.stop();
    if (u_est_checker.est_beats == 0 && u_est_checker.w_beats == 0) begin
      pass($sformatf("%s: aborted slot sent no estimates", label));
    end else begin
      fail($sformatf("%s: aborted slot in F1 sent %0d estimate beats", label, u_est_checker.est_beats));
    end
    leftover = u_re_buffer.pending_beats();
    note($sformatf("%s: %0d stale RE beats left in the RE buffer", label, leftover));
    expect_idle = 1'b1;
  endtask

  // Restart with the stale beats delivered ahead of the new request's
  task automatic restart_after_stale(string label, longint limit);
    bit ok;
    int requests_before;
    requests_before = u_re_buffer.requests_accepted;
    start_slot();
    wait_request(requests_before);
    hold = 1'b0;
    wait_done(label, limit, 32'h1 << STATUS_DONE, ok);
    check_slot(label);
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  task automatic check_id(string label);
    logic [31:0] value;
    u_axi.read(REG_ID, value);
    if (value === ID_VALUE) begin
      pass($sformatf("%s: ID reads 0x%08h", label, value));
    end else begin
      fail($sformatf("%s: ID reads 0x%08h, expected 0x%08h", label, value, ID_VALUE));
    end
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    u_axi.read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", label, address, value, expected));
    end
  endtask

  // Full load: two units, two iterations, power window in R1.
  // With +window_only the slot is aborted once the window has ended.
  task automatic test_workload();
    bit ok;
    logic [31:0] status;
    real r1_end_ns;
    load_case();
    apply_registers();
    watch_r1 = 1'b1;
    start_slot();
    u_axi.read(REG_STATUS, status);
    if (status[STATUS_BUSY]) begin
      pass($sformatf("workload: STATUS 0x%08h busy after start", status));
    end else begin
      fail($sformatf("workload: STATUS 0x%08h not busy after start", status));
    end

    if (window_only) begin
      while (r1_start_ns < 0.0 && cycle - slot_start_cycle < 400000) begin
        @(posedge clk);
      end
      if (r1_start_ns >= 0.0) begin
        clock_cycles(20000);
        u_est_checker.stop();
        abort_slot();
        wait_done("workload abort after the window", 200000, 32'h1 << STATUS_DONE, ok);
      end
    end else begin
      wait_done("workload", 2000000, 32'h1 << STATUS_DONE, ok);
      check_slot("workload");
    end

    if (r1_start_ns < 0.0) begin
      fail("workload: no stride-8 request of unit 0 seen, R1 not found");
    end else begin
      r1_end_ns = r1_start_ns + 20000.0 * period_ns;
      $display("FIGURE r1_start_ns %0d", longint'($floor(r1_start_ns)));
      $display("FIGURE r1_end_ns %0d", longint'($floor(r1_end_ns)));
      if (r1_end_ns <= $realtime / 1ns) begin
        pass($sformatf("workload: 20,000-cycle R1 window from %0.1f ns ends inside the run", r1_start_ns));
      end else begin
        fail("workload: the R1 power window runs past the end of the run");
      end
    end
    if (!window_only) begin
      $display("FIGURE cycles %0d", done_cycle - slot_start_cycle);
    end
  endtask

  // Partial load: four partitions, one iteration
  task automatic test_partial();
    load_case();
    if (case_enable != rotate_mask(8'h33) || case_iterations != 1) begin
      fail($sformatf("partial: case has enable 0x%02h and %0d iterations, expected 0x%02h and 1",
                     case_enable, case_iterations, rotate_mask(8'h33)));
    end
    apply_registers();
    run_slot("partial", 2000000);
  endtask

  // Idle: no start, only register traffic
  task automatic test_idle();
    logic [31:0] status;
    expect_idle = 1'b1;
    check_id("idle");
    u_axi.read(REG_STATUS, status);
    if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("idle: STATUS 0x%08h shows busy or done without a start", status));
    end
    u_axi.write(REG_THRESHOLD, 32'hCAFE_0123);
    u_axi.write(REG_SLOT_PATTERN, 32'h0000_0000);

    // An idle slot starts after its register writes, where a loaded slot
    // starts its first unit.
    slot_start_cycle = cycle;
    clock_cycles(idle_cycles / 2);
    check_register(REG_THRESHOLD, 32'hCAFE_0123, "idle");
    check_register(REG_PART_ENABLE, 32'h0000_00FF, "idle reset value");
    check_register(REG_N_PRB, 32'd273, "idle reset value");
    check_register(REG_NBR_AMP, 32'd16384, "idle reset value");
    clock_cycles(idle_cycles / 2);
    u_axi.read(REG_STATUS, status);
    if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("idle: STATUS 0x%08h shows busy or done without a start", status));
    end
    if (fail_count == 0) begin
      pass($sformatf("idle: %0d cycles with no request and no estimate, registers read back", idle_cycles));
    end
  endtask

  // One full-size unit: lane cycles from the ports. Random REs, or with
  // +case a 273-PRB case whose values are compared with the model.
  // Partitions run in lockstep, so +enable=MASK changes the simulation time
  // and the partitions whose records are checked, not the cycle count.
  // With +pair the slot is a TD-OCC pair and the figure is unit 0's.
  task automatic test_lane_cycles();
    longint unit_cycles;
    longint lane_cycles;
    logic [31:0] cycles_register;
    string label;

    // With +case the vectors of a full-size case replace the random REs
    if (case_name != test_name) begin
      load_case();
      if (case_n_prb != 273 || case_pair != lane_pair) begin
        fail($sformatf("lane_cycles: case %s has %0d PRBs and pair %0d, expected 273 and %0d",
                       case_name, case_n_prb, case_pair, lane_pair));
        return;
      end
      apply_registers();
    end else begin
      random_case();
    end
    label = lane_pair ? "lane_cycles pair" : "lane_cycles";
    if (lane_pair) begin
      run_pair_unit0(label, cycles_register);
    end else begin
      run_slot(label, 1000000);
      u_axi.read(REG_CYCLES, cycles_register);
    end
    unit_cycles = u_est_checker.last_unit_cycle[0] - slot_start_cycle + 1;
    if (u_est_checker.last_unit_cycle[0] < 0) begin
      fail($sformatf("%s: no estimate of unit 0", label));
      return;
    end
    lane_cycles = unit_cycles * n_lanes / (4 * 2);
    $display("FIGURE lane_cycles %0d", lane_cycles);
    $display("FIGURE unit_cycles %0d", unit_cycles);
    if (lane_cycles <= 70000) begin
      pass($sformatf("%s: %0d cycles a unit, %0d lane cycles within 70,000", label, unit_cycles, lane_cycles));
    end else begin
      fail($sformatf("%s: %0d cycles a unit, %0d lane cycles above 70,000", label, unit_cycles, lane_cycles));
    end
    if (cycles_register > 32'(unit_cycles * 95 / 100) && cycles_register < 32'(unit_cycles * 105 / 100)) begin
      pass($sformatf("%s: CYCLES register %0d agrees with the ports within 5%%", label, cycles_register));
    end else begin
      fail($sformatf("%s: CYCLES register %0d, ports measured %0d", label, cycles_register, unit_cycles));
    end
  endtask

  // Random REs on a full-size unit, +enable=MASK partitions
  task automatic random_case();
    logic [31:0] units_value;
    string enable_text;
    case_name = "random";
    case_n_prb = 273;
    case_units = lane_pair ? 2 : 1;
    case_pair = lane_pair;
    case_iterations = 2;
    case_enable = 8'hFF;
    if ($value$plusargs("enable=%s", enable_text)) begin
      case_enable = 8'(parse_number(enable_text));
    end
    symbol0 = 4'd2;
    symbol1 = 4'd11;
    units_value = 32'h1 | (32'h1 << 8);

    // A pair reads two consecutive symbols
    if (lane_pair) begin
      symbol1 = symbol0 + 4'd1;
      units_value = 32'h2 | (32'h1 << 4) | (32'h1 << 8);
    end

    n_re = 11'(6 * case_n_prb);
    random_data = 1'b1;
    register_address = '{REG_N_PRB, REG_UNITS, REG_PART_ENABLE, REG_WINDOW, REG_THRESHOLD,
                         REG_THRESHOLD_ABS, REG_LOADING, REG_OWN_CELL, REG_NBR_CELL, REG_SLOT_PATTERN};
    register_value = '{32'd273, units_value | (32'(symbol0) << 9) | (32'(symbol1) << 13), 32'(case_enable),
                       32'h00CD_0000, 32'h0400_0CCC, 32'h0000_0100, 32'h0010_0100, 32'h0000_0011,
                       32'h0000_0022, 32'h0000_0001};
    u_est_checker.configure(case_n_prb, case_units, case_pair, case_enable, 1'b0, 0, 0);
    apply_registers();
  endtask

  // Partition 0's vectors of a case on all eight partitions: the partitions
  // must send equal records. The model's values do not apply, since the
  // combined tap powers count every partition.
  task automatic test_mirror();
    load_case();
    case_enable = 8'hFF;
    foreach (register_address[i]) begin
      if (register_address[i] == REG_PART_ENABLE) begin
        register_value[i] = 32'h0000_00FF;
      end
    end
    u_re_buffer.mirror = 1'b1;
    u_est_checker.mirror = 1'b1;
    u_est_checker.configure(case_n_prb, case_units, case_pair, case_enable, 1'b0, 0, 0);
    apply_registers();
    if (register_of(REG_PART_ENABLE, 32'h0) != 32'h0000_00FF) begin
      u_axi.write(REG_PART_ENABLE, 32'h0000_00FF);
    end
    run_slot("mirror", 2000000);
  endtask

  // RE buffer latency of the PART_ENABLE = 0 run, in cycles from a request
  // to its first beat: long beside a job's lead, so that a job that does not
  // wait for its beats sends its next request while they are still owed
  localparam int EMPTY_LATENCY = 150;

  // PART_ENABLE = 0: every PH_F and PH_Q job still waits for the last beat of
  // its request. Two PRBs run on no partition, then the case runs on its own
  // partitions against the model, with the same RE buffer latency.
  task automatic test_part_enable_zero();
    bit ok;
    int base;
    load_case();
    apply_registers();
    u_re_buffer.latency = EMPTY_LATENCY;
    note($sformatf("part_enable_zero: RE buffer latency %0d cycles", EMPTY_LATENCY));

    // No partition enabled, two PRBs
    u_axi.write(REG_PART_ENABLE, 32'h0);
    u_axi.write(REG_N_PRB, 32'd2);
    n_re = 11'd12;
    u_est_checker.configure(2, case_units, case_pair, 8'h00, 1'b0, 0, 0);
    base = u_re_buffer.requests_accepted;
    start_slot();
    wait_done("PART_ENABLE 0", 200000, 32'h1 << STATUS_DONE, ok);
    if (u_re_buffer.pending_beats() == 0 && u_re_buffer.requests_accepted - base == case_iterations * requests_per_iteration()) begin
      pass($sformatf("PART_ENABLE 0: %0d requests, every beat taken by the end of the slot",
                     u_re_buffer.requests_accepted - base));
    end else begin
      fail($sformatf("PART_ENABLE 0: %0d requests, %0d beats still owed at the end of the slot",
                     u_re_buffer.requests_accepted - base, u_re_buffer.pending_beats()));
    end
    check_slot("PART_ENABLE 0");

    // The case's own configuration, against the model
    apply_registers();
    n_re = 11'(6 * case_n_prb);
    u_est_checker.configure(case_n_prb, case_units, case_pair, case_enable, 1'b1, case_est_tol, case_w_tol);
    run_slot("slot after PART_ENABLE 0", 2000000);
  endtask

  // N_PRB = 1 (N_RE = 6): phases 6 and 7 of each CDM group have no RE and
  // send no request. Data requests still use the tags 1 to 15 in turn.
  task automatic test_tags_in_turn();
    int base;
    int count;
    int wrong;
    logic [3:0] previous;
    logic [3:0] expected;
    case_n_prb = 1;
    case_units = 1;
    case_pair = 1'b0;
    case_iterations = 1;
    case_enable = 8'h01;
    symbol0 = 4'd0;
    symbol1 = 4'd0;
    n_re = 11'd6;
    random_data = 1'b1;
    u_axi.write(REG_N_PRB, 32'd1);
    u_axi.write(REG_UNITS, 32'h0000_0001);
    u_axi.write(REG_PART_ENABLE, 32'h0000_0001);
    u_axi.write(REG_THRESHOLD_ABS, 32'h00FF_FFFF);
    u_est_checker.configure(case_n_prb, case_units, case_pair, case_enable, 1'b0, 0, 0);
    base = u_re_buffer.requests_accepted;
    run_slot("tags_in_turn", 400000);

    // 16 PH_F requests, then PH_Q requests for phases 0 to 5 of both CDM groups
    count = u_re_buffer.requests_accepted - base;
    // The request before the slot is the flush (tag 0) or a data request
    previous = u_re_buffer.request_tag[(base - 1) % 1024];
    expected = (previous == 4'd0 || previous == 4'd15) ? 4'd1 : previous + 4'd1;
    wrong = 0;
    for (int i = base; i < base + count; i++) begin
      if (u_re_buffer.request_tag[i % 1024] != expected) begin
        wrong++;
        if (wrong == 1) begin
          fail($sformatf("tags_in_turn: request %0d of the slot has tag %0d, expected %0d",
                         i - base, u_re_buffer.request_tag[i % 1024], expected));
        end
      end
      expected = (u_re_buffer.request_tag[i % 1024] == 4'd15) ? 4'd1 : u_re_buffer.request_tag[i % 1024] + 4'd1;
    end
    if (count == 28 && wrong == 0) begin
      pass($sformatf("tags_in_turn: %0d data requests with tags in turn, last tag %0d", count,
                     u_re_buffer.request_tag[(base + count - 1) % 1024]));
    end else begin
      fail($sformatf("tags_in_turn: %0d data requests (expected 28), %0d with a tag out of turn", count, wrong));
    end
  endtask

  // Unit 0 of a full-size pair, then an abort in unit 1. With one lane the
  // pair does not fit the slot, and unit 0 alone gives the figure.
  task automatic run_pair_unit0(string label, output logic [31:0] cycles_register);
    bit ok;
    int unit0_requests;
    int factor_beats;
    unit0_requests = u_re_buffer.requests_accepted + case_iterations * requests_per_iteration();
    factor_beats = case_n_prb * 4 * $countones(case_enable);
    start_slot();

    // Unit 0 has ended once unit 1 has sent its first request
    while (u_est_checker.w_beats < factor_beats || u_re_buffer.requests_accepted <= unit0_requests) begin
      @(posedge clk);
    end
    u_axi.read(REG_CYCLES, cycles_register);
    abort_slot();
    wait_done({label, " abort in unit 1"}, 200000, 32'h1 << STATUS_DONE, ok);
    clock_cycles(64);

    // Unit 1 stopped before its O phase: only unit 0's records are complete
    u_est_checker.units = 1;
    u_est_checker.final_check(label);
    u_request_checker.prefix_check(label);
    expect_idle = 1'b1;
  endtask

  // Any vector case, one slot
  task automatic test_vectors();
    load_case();
    apply_registers();
    run_slot(case_name, 2000000);
  endtask

  // Eight ports as a TD-OCC pair
  task automatic test_pair();
    load_case();
    if (!case_pair || case_units != 2) begin
      fail($sformatf("pair: case has pair %0d and %0d units, expected a pair of two units", case_pair, case_units));
    end
    apply_registers();
    run_slot("pair", 2000000);
  endtask

  // Memory BIST, expected result from the fault-injection plusargs
  task automatic test_bist();
    bit ok;
    string stuck_inst;
    logic [7:0] expected;
    logic [31:0] result;
    logic [31:0] status;
    int part;
    expected = 8'h00;
    if ($value$plusargs("stuck_inst=%s", stuck_inst)) begin
      part = -1;
      for (int i = 0; i + 6 < stuck_inst.len(); i++) begin
        if (stuck_inst.substr(i, i + 5) == "u_part") begin
          part = stuck_inst.substr(i + 6, i + 6).atoi();
        end
      end
      if (part < 0 || part > 7) begin
        fail($sformatf("bist: +stuck_inst=%s names no partition", stuck_inst));
        return;
      end
      expected[part] = 1'b1;
    end
    expect_idle = 1'b1;
    u_axi.write(REG_CONTROL, CONTROL_BIST);
    wait_done("bist", 400000, 32'h1 << STATUS_BIST_DONE, ok);
    u_axi.read(REG_STATUS, status);
    u_axi.read(REG_BIST_RESULT, result);
    if (result[7:0] === expected && status[STATUS_BIST_FAIL] === (expected != 8'h00)) begin
      pass($sformatf("bist: BIST_RESULT 0x%02h and bist_fail_any %0d as expected", result[7:0], status[STATUS_BIST_FAIL]));
    end else begin
      fail($sformatf("bist: BIST_RESULT 0x%08h bist_fail_any %0d, expected 0x%02h", result, status[STATUS_BIST_FAIL], expected));
    end
  endtask

  // AXI errors, reset mid-traffic, abort mid-request, RE stalls
  task automatic test_errors();
    logic [31:0] value;
    int leftover;
    int requests;
    u_axi.write(16'h0048, 32'h0000_0001, RESP_SLVERR);
    u_axi.read(16'h0048, value, RESP_SLVERR);
    u_axi.write(16'h1000, 32'hFFFF_FFFF, RESP_SLVERR);
    u_axi.read(16'hFFFC, value, RESP_SLVERR);
    check_id("errors after SLVERR");
    if (fail_count == 0) begin
      pass("errors: SLVERR on reads and writes of unmapped addresses");
    end

    load_case();
    stall_percent = 7'(stall);
    request_stall_percent = 7'(stall / 2);
    note($sformatf("errors: RE valid stalls %0d%%, request ready stalls %0d%%", stall, stall / 2));
    apply_registers();

    // Reset in mid-traffic, then an AXI read in the first aclk cycle after it
    requests = u_re_buffer.requests_accepted;
    start_slot();
    wait_middle_beat(requests + reset_request);
    u_est_checker.stop();
    u_request_checker.stop();
    note($sformatf("errors: reset at the middle beat of request %0d (tag %0d)", reset_request, re_tag));
    #(0.3ns);
    rst_n = 1'b0;
    clock_cycles(reset_cycles);
    @(negedge aclk);
    rst_n = 1'b1;
    expect_idle = 1'b1;
    u_axi.read(REG_ID, value, RESP_OKAY, 1'b1);
    if (value === ID_VALUE) begin
      pass("errors: read in the first aclk cycle after reset returns ID");
    end else begin
      fail($sformatf("errors: read in the first aclk cycle after reset returns 0x%08h", value));
    end
    leftover = u_re_buffer.pending_beats();
    note($sformatf("errors: %0d stale RE beats left across the reset", leftover));
    apply_registers();

    // Abort at a middle beat of the slot after reset, then one whole slot
    // that receives the stale beats of both ahead of its own
    requests = u_re_buffer.requests_accepted;
    start_slot();
    abort_at_middle_beat("errors abort", requests + 1);
    restart_after_stale("errors after reset and abort", 2000000);

    // With +stray the slots above met beats of the last tag between requests
    if (u_re_buffer.stray) begin
      if (u_re_buffer.stray_beats > 0) begin
        pass($sformatf("errors: %0d stray beats of the last tag between requests discarded", u_re_buffer.stray_beats));
      end else begin
        fail("errors: +stray given, but the block took no stray beat");
      end
    end
  endtask

  // Single-acting abort and start, register writes mid-slot
  task automatic test_modes();
    bit ok;
    logic [15:0] address [$];
    logic [31:0] value [$];
    logic [31:0] units;
    int requests;
    load_case();
    apply_registers();

    // One abort pulse, then nothing
    requests = u_re_buffer.requests_accepted;
    start_slot();
    abort_at_middle_beat("modes abort", requests + 1);
    hold = 1'b0;
    clock_cycles(4000);
    if (axi_irq === 1'b0) begin
      pass("modes: abort acted once, no activity and no interrupt after it");
    end else begin
      fail("modes: interrupt again after the abort was cleared");
    end

    // One start pulse, every configuration register rewritten during F1
    units = register_of(REG_UNITS, 32'h0);
    address = '{REG_SLOT_PATTERN, REG_PART_ENABLE, REG_UNITS, REG_N_PRB, REG_WINDOW, REG_THRESHOLD,
                REG_THRESHOLD_ABS, REG_NBR_AMP, REG_LOADING, REG_OWN_CELL, REG_NBR_CELL, REG_SLOT_NUMBER};
    value = '{32'h0000_02AA,
              (case_enable == 8'hFF) ? 32'h0000_000F : {24'h0, ~case_enable},
              {15'h0, 4'd5, 4'd3, ~units[8], 3'b000, ~units[4], 2'b00, (units[1:0] == 2'd1) ? 2'd2 : 2'd1},
              (case_n_prb == 273) ? 32'd100 : 32'(case_n_prb + 5),
              32'h0123_0456,
              32'h1234_5678,
              32'h00AB_CDEF,
              32'h0000_2000,
              32'h0040_0100,
              32'h0001_0155,
              32'h0000_02AA,
              32'h0000_0013};
    irq_rises = 0;
    requests = u_re_buffer.requests_accepted;
    start_slot();
    wait_request(requests);
    hold = 1'b0;
    wait_request(requests + 2);
    foreach (address[i]) begin
      u_axi.write(address[i], value[i]);
    end
    foreach (address[i]) begin
      check_register(address[i], value[i], "modes read-back");
    end
    note("modes: every configuration register rewritten during F1");
    wait_done("modes start once, writes mid-slot", 2000000, 32'h1 << STATUS_DONE, ok);
    check_slot("modes start once, writes mid-slot");
    if (irq_rises == 1) begin
      pass("modes: one start gave one interrupt");
    end else begin
      fail($sformatf("modes: one start gave %0d interrupts", irq_rises));
    end
  endtask

  // ------------------------------------------------------------------------
  // CONTROL commands
  // ------------------------------------------------------------------------

  // STATUS bits as masks
  localparam logic [31:0] BUSY      = 32'h1 << STATUS_BUSY;
  localparam logic [31:0] DONE      = 32'h1 << STATUS_DONE;
  localparam logic [31:0] BIST_DONE = 32'h1 << STATUS_BIST_DONE;
  localparam logic [31:0] OVERRUN   = 32'h1 << STATUS_OVERRUN;

  // Slot of two PRBs, one unit, one iteration, partition 0 alone, no taps
  task automatic write_short_slot();
    case_n_prb = 2;
    case_units = 1;
    case_pair = 1'b0;
    case_iterations = 1;
    case_enable = 8'h01;
    n_re = 11'(6 * case_n_prb);
    u_axi.write(REG_N_PRB, 32'(case_n_prb));
    u_axi.write(REG_PART_ENABLE, 32'(case_enable));
    u_axi.write(REG_UNITS, 32'h1 | (32'(symbol0) << 9) | (32'(symbol1) << 13));
    u_axi.write(REG_THRESHOLD_ABS, 32'h00FF_FFFF);
  endtask

  // The request checker expects the short slot's job table
  function automatic void arm_short_slot();
    u_request_checker.begin_slot(case_units, case_pair, case_iterations, int'(n_re), n_lanes, symbol0, symbol1);
  endfunction

  // Response time of CONTROL writes: aclk edges from the edge that takes
  // the write's address to the edge that raises bvalid, read at the falling
  // edges, where the AXI signals are stable
  int control_count = -1;
  int control_response_aclk = -1;

  always @(negedge aclk) begin
    if (control_count >= 0) begin
      control_count++;
      if (axi_bvalid === 1'b1) begin
        control_response_aclk = control_count - 1;
        control_count = -1;
      end
    end
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awaddr == REG_CONTROL) begin
      control_count = 0;
    end
  end

  // CONTROL write with its address and data on one aclk edge and its
  // response taken at once, then a STATUS read issued in the next aclk
  // cycle. The read must show every bit of set_bits and none of clear_bits;
  // with irq_low, axi_irq must be low once the response has been taken.
  task automatic command_status(string label, logic [31:0] command, logic [31:0] set_bits,
                                logic [31:0] clear_bits, bit irq_low, output logic [31:0] status);
    logic irq_at_response;
    @(negedge aclk);
    u_axi.write(REG_CONTROL, command, RESP_OKAY, 1'b1);
    irq_at_response = axi_irq;
    u_axi.read(REG_STATUS, status, RESP_OKAY, 1'b1);
    if ((status & set_bits) == set_bits && (status & clear_bits) == 32'h0 &&
        (!irq_low || irq_at_response === 1'b0)) begin
      pass($sformatf("%s: first STATUS read after the response 0x%08h, irq %b", label, status, irq_at_response));
    end else begin
      fail($sformatf("%s: first STATUS read after the response 0x%08h, irq %b; expected bits 0x%02h set, 0x%02h clear%s",
                     label, status, irq_at_response, set_bits, clear_bits, irq_low ? ", irq low" : ""));
    end
  endtask

  // Wait for the interrupt, then STATUS must hold every bit of set_bits and
  // none of clear_bits; the interrupt is cleared
  task automatic wait_status(string label, longint limit, logic [31:0] set_bits, logic [31:0] clear_bits);
    bit seen;
    logic [31:0] status;
    wait_irq(limit, seen);
    if (!seen) begin
      fail($sformatf("%s: no interrupt within %0d cycles", label, limit));
      return;
    end
    u_axi.read(REG_STATUS, status);
    if ((status & set_bits) == set_bits && (status & clear_bits) == 32'h0) begin
      pass($sformatf("%s: interrupt, STATUS 0x%08h", label, status));
    end else begin
      fail($sformatf("%s: interrupt, STATUS 0x%08h; expected bits 0x%02h set, 0x%02h clear", label, status,
                     set_bits, clear_bits));
    end
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
  endtask

  // Every CONTROL command bit, each written into an idle or busy block: the
  // first STATUS read after the write's response shows its effect
  task automatic test_control_response();
    logic [31:0] status;
    bit seen;
    int base;
    write_short_slot();

    // Start on an idle block after the flush: busy, done clear
    arm_short_slot();
    expect_idle = 1'b0;
    command_status("start on an idle block", CONTROL_START, BUSY, DONE, 1'b0, status);
    $display("FIGURE control_response_aclk %0d", control_response_aclk);
    note($sformatf("control response: bvalid rises %0d aclk cycles (%0d clk cycles) after the address handshake",
                   control_response_aclk, 2 * control_response_aclk));
    wait_irq(400000, seen);
    if (!seen) begin
      fail("start on an idle block: no interrupt within 400,000 cycles");
    end
    u_request_checker.final_check("start on an idle block");
    expect_idle = 1'b1;

    // irq_clear: axi_irq low at the response; done stays set
    command_status("irq_clear after a slot", CONTROL_IRQ_CLEAR, DONE, BUSY, 1'b1, status);

    // Start with done set: busy, done clear; then abort while busy: the
    // slot stops at its next job boundary and is still busy at the response
    expect_idle = 1'b0;
    base = u_re_buffer.requests_accepted;
    command_status("start with done set", CONTROL_START, BUSY, DONE, 1'b0, status);
    wait_request(base);
    command_status("abort while busy", CONTROL_ABORT, BUSY, DONE, 1'b0, status);
    wait_status("abort while busy", 400000, DONE, BUSY);

    // Start and abort in one write on an idle block: the slot starts, then
    // stops at its first job boundary
    command_status("start and abort in one write", CONTROL_START | CONTROL_ABORT, BUSY, DONE, 1'b0, status);
    wait_status("start and abort in one write", 400000, DONE, BUSY);
    expect_idle = 1'b1;

    // bist_start on an idle block, first with bist_done clear, then set
    command_status("bist_start on an idle block", CONTROL_BIST, BUSY, BIST_DONE, 1'b0, status);
    wait_status("bist_start on an idle block", 100000, BIST_DONE, BUSY);
    command_status("bist_start with bist_done set", CONTROL_BIST, BUSY, BIST_DONE, 1'b0, status);
    wait_status("bist_start with bist_done set", 100000, BIST_DONE, BUSY);

    // bist_start while a slot runs: held, and bist_done cleared at once
    expect_idle = 1'b0;
    base = u_re_buffer.requests_accepted;
    command_status("start before a held bist_start", CONTROL_START, BUSY, DONE, 1'b0, status);
    wait_request(base);
    command_status("bist_start while a slot runs", CONTROL_BIST, BUSY, BIST_DONE, 1'b0, status);
    while (!status[STATUS_BIST_DONE] && cycle < timeout_cycles) begin
      u_axi.read(REG_STATUS, status);
    end
    if (status[STATUS_DONE] && !status[STATUS_BUSY]) begin
      pass($sformatf("bist_start while a slot runs: slot and BIST ended, STATUS 0x%08h", status));
    end else begin
      fail($sformatf("bist_start while a slot runs: STATUS 0x%08h at the end of BIST", status));
    end
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
    expect_idle = 1'b1;

    // A CONTROL write without a command bit is answered too
    command_status("CONTROL write of 0", 32'h0, DONE | BIST_DONE, BUSY, 1'b0, status);
  endtask

  // BIST commands: busy throughout BIST, a start during BIST ignored, start
  // and bist_start in one write, a slot boundary during BIST
  localparam int START_DURING_BIST [2] = '{200, 2200};

  task automatic test_bist_commands();
    logic [31:0] status;
    bit seen;
    int reads;
    int not_busy;
    int base;
    longint write_cycle;
    longint first_request;
    longint done_first;
    longint bist_first;
    longint slot_start;
    int requests_at_done;
    int requests_at_bist;
    write_short_slot();

    // a) bist_start on an idle block: busy in every STATUS read until
    // bist_done, and clear with it
    command_status("bist alone", CONTROL_BIST, BUSY, BIST_DONE, 1'b0, status);
    reads = 0;
    not_busy = 0;
    while (!status[STATUS_BIST_DONE] && reads < 2000) begin
      u_axi.read(REG_STATUS, status);
      reads++;
      if (!status[STATUS_BIST_DONE] && !status[STATUS_BUSY]) begin
        not_busy++;
      end
    end
    if (status[STATUS_BIST_DONE] && !status[STATUS_BUSY] && not_busy == 0) begin
      pass($sformatf("bist alone: busy in all %0d STATUS reads during BIST, clear with bist_done (0x%08h)",
                     reads - 1, status));
    end else begin
      fail($sformatf("bist alone: %0d of %0d STATUS reads during BIST not busy, last 0x%08h",
                     not_busy, reads - 1, status));
    end
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);

    // b) CONTROL.start during BIST is ignored: no slot when BIST ends
    foreach (START_DURING_BIST[i]) begin
      command_status($sformatf("bist before a start %0d cycles later", START_DURING_BIST[i]), CONTROL_BIST,
                     BUSY, BIST_DONE, 1'b0, status);
      clock_cycles(START_DURING_BIST[i]);
      base = u_re_buffer.requests_accepted;
      command_status($sformatf("start %0d cycles into BIST", START_DURING_BIST[i]), CONTROL_START,
                     BUSY, BIST_DONE | DONE, 1'b0, status);
      wait_irq(10000, seen);
      clock_cycles(3000);
      u_axi.read(REG_STATUS, status);
      if (seen && u_re_buffer.requests_accepted == base && status[STATUS_BIST_DONE] &&
          !status[STATUS_BUSY] && !status[STATUS_DONE]) begin
        pass($sformatf("start %0d cycles into BIST: ignored, no request 3,000 cycles after BIST, STATUS 0x%08h",
                       START_DURING_BIST[i], status));
      end else begin
        fail($sformatf("start %0d cycles into BIST: interrupt %0d, %0d requests, STATUS 0x%08h 3,000 cycles after BIST",
                       START_DURING_BIST[i], seen, u_re_buffer.requests_accepted - base, status));
      end
      u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
      // A slot that did start is ended here
      if (status[STATUS_BUSY]) begin
        u_axi.write(REG_CONTROL, CONTROL_ABORT);
        wait_irq(400000, seen);
        u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
      end
    end

    // c) start and bist_start in one write: the slot starts at once, BIST
    // runs when it has ended
    base = u_re_buffer.requests_accepted;
    arm_short_slot();
    expect_idle = 1'b0;
    write_cycle = cycle;
    command_status("start and bist_start in one write", CONTROL_START | CONTROL_BIST, BUSY, DONE | BIST_DONE,
                   1'b0, status);
    while (u_re_buffer.requests_accepted == base && cycle - write_cycle < 5000) begin
      @(posedge clk);
    end
    first_request = cycle - write_cycle;
    if (u_re_buffer.requests_accepted > base && first_request < 200) begin
      pass($sformatf("start and bist_start in one write: first request %0d cycles after the write", first_request));
    end else begin
      fail($sformatf("start and bist_start in one write: no request within %0d cycles of the write", first_request));
    end
    done_first = -1;
    bist_first = -1;
    not_busy = 0;
    requests_at_done = 0;
    requests_at_bist = 0;
    while (bist_first < 0 && cycle - write_cycle < 400000) begin
      u_axi.read(REG_STATUS, status);
      if (!status[STATUS_DONE] && !status[STATUS_BUSY]) begin
        not_busy++;
      end
      if (status[STATUS_DONE] && done_first < 0) begin
        done_first = cycle;
        requests_at_done = u_re_buffer.requests_accepted;
      end
      if (status[STATUS_BIST_DONE] && bist_first < 0) begin
        bist_first = cycle;
        requests_at_bist = u_re_buffer.requests_accepted;
      end
    end
    u_request_checker.final_check("start and bist_start in one write");
    if (done_first >= 0 && bist_first > done_first && not_busy == 0 && requests_at_bist == requests_at_done &&
        status[STATUS_DONE] && !status[STATUS_BUSY]) begin
      pass($sformatf("start and bist_start in one write: done at cycle %0d, then bist_done at %0d, STATUS 0x%08h",
                     done_first, bist_first, status));
    end else begin
      fail($sformatf("start and bist_start in one write: done at cycle %0d, bist_done at %0d, %0d reads not busy before done, %0d requests during BIST, STATUS 0x%08h",
                     done_first, bist_first, not_busy, requests_at_bist - requests_at_done, status));
    end
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
    expect_idle = 1'b1;

    // d) A slot boundary during BIST: the slot starts when BIST ends and is
    // no overrun. The timer runs from a start; the slot pattern makes every
    // slot uplink.
    u_axi.write(REG_SLOT_PATTERN, 32'h0000_03FF);
    arm_short_slot();
    expect_idle = 1'b0;
    command_status("start before a boundary during BIST", CONTROL_START, BUSY, DONE, 1'b0, status);
    slot_start = cycle;
    wait_status("slot before a boundary during BIST", 400000, DONE, BUSY);
    u_request_checker.final_check("slot before a boundary during BIST");
    expect_idle = 1'b1;
    while (cycle < slot_start + SLOT_CYCLES - 1500) begin
      @(posedge clk);
    end
    base = u_re_buffer.requests_accepted;
    arm_short_slot();
    command_status("bist 1,500 cycles before a boundary", CONTROL_BIST, BUSY, BIST_DONE, 1'b0, status);
    expect_idle = 1'b0;
    wait_irq(10000, seen);
    write_cycle = cycle;
    u_axi.read(REG_STATUS, status);
    if (seen && cycle > slot_start + SLOT_CYCLES && u_re_buffer.requests_accepted == base && status[STATUS_BIST_DONE]) begin
      pass($sformatf("boundary during BIST: BIST ended %0d cycles after the boundary, no request before",
                     write_cycle - slot_start - SLOT_CYCLES));
    end else begin
      fail($sformatf("boundary during BIST: interrupt %0d at %0d cycles from the boundary, %0d requests, STATUS 0x%08h",
                     seen, write_cycle - slot_start - SLOT_CYCLES, u_re_buffer.requests_accepted - base, status));
    end
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
    while (u_re_buffer.requests_accepted == base && cycle - write_cycle < 5000) begin
      @(posedge clk);
    end
    u_axi.read(REG_STATUS, status);
    if (u_re_buffer.requests_accepted > base && status[STATUS_BUSY] && !status[STATUS_OVERRUN]) begin
      pass($sformatf("boundary during BIST: the slot started after BIST, STATUS 0x%08h without overrun", status));
    end else begin
      fail($sformatf("boundary during BIST: %0d requests after BIST, STATUS 0x%08h", u_re_buffer.requests_accepted - base,
                     status));
    end
    wait_status("slot after a boundary during BIST", 400000, DONE, BUSY | OVERRUN);
    u_request_checker.final_check("slot after a boundary during BIST");

    // The abort stops the slot timer
    u_axi.write(REG_CONTROL, CONTROL_ABORT);
    expect_idle = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Port registers during reset
  // ------------------------------------------------------------------------

  // Verdict of one reset for the reset_ports test. held selects the pins of
  // which one at least must have been high at the last clk edge before rst_n
  // fell, as bits of reset_ports_first (2 re_req_valid, 1 re_ready,
  // 0 est_valid), so that the check could fail; at power-up no edge comes
  // before rst_n falls, and held is 0.
  task automatic check_reset_ports(string label, logic [2:0] held, string port);
    if (held != 3'b000 && (reset_ports_first & held) == 3'b000) begin
      fail($sformatf("%s: %s low when rst_n fell, so the reset check cannot fail", label, port));
    end else if (reset_edges_checked == 0) begin
      fail($sformatf("%s: no clk edge of reset checked", label));
    end else if (reset_port_faults == 0) begin
      pass($sformatf("%s: %s high when rst_n fell; re_req_valid, re_ready and est_valid low at all %0d clk edges of reset",
                     label, port, reset_edges_checked));
    end else begin
      fail($sformatf("%s: %0d of %0d clk edges of reset with a port high; %0d requests and %0d beats transferred in reset",
                     label, reset_port_faults, reset_edges_checked, reset_requests, reset_beats));
    end
    reset_edges_checked = 0;
    reset_port_faults = 0;
    reset_requests = 0;
    reset_beats = 0;
  endtask

  // Resets with the RE buffer's re_req_ready high throughout: at power-up
  // from a random start state (+verilator+rand+reset+2), with a request
  // held, during a PH_F load and during whitening-factor output. The pins
  // must be low from the first clk edge after rst_n falls, so the RE buffer
  // can take no request and no beat in reset. A whole slot follows.
  task automatic test_reset_ports();
    int base;
    check_reset_ports("power-up", 3'b000, "no pin (power-up)");
    load_case();

    // A request held while re_req_ready is low; ready rises as rst_n falls
    apply_registers();
    request_stall_percent = 7'd100;
    base = u_re_buffer.requests_accepted;
    start_slot();
    while (!(re_req_valid === 1'b1 && re_req_tag != 4'd0)) begin
      @(posedge clk);
    end
    clock_cycles(4);
    fork
      reset_in_traffic("reset with a request held");
      begin
        // re_req_ready rises at the first clk edge after rst_n falls
        #(0.4ns);
        request_stall_percent = 7'd0;
      end
    join
    check_reset_ports("reset with a request held", 3'b100, "re_req_valid");
    clock_cycles(200);
    if (u_re_buffer.requests_accepted == base + 1 && u_re_buffer.request_tag[base % 1024] == 4'd0) begin
      pass("reset with a request held: the next request taken is the flush");
    end else begin
      fail($sformatf("reset with a request held: %0d requests taken, the first with tag %0d; expected the flush alone",
                     u_re_buffer.requests_accepted - base, u_re_buffer.request_tag[base % 1024]));
    end

    // Middle of a PH_F load
    apply_registers();
    base = u_re_buffer.requests_accepted;
    start_slot();
    wait_middle_beat(base);
    reset_in_traffic("reset during a PH_F load");
    check_reset_ports("reset during a PH_F load", 3'b010, "re_ready");

    // Whitening-factor output, whose beats follow on every cycle
    apply_registers();
    start_slot();
    while (!(est_valid !== 8'h00 && est_tag_kind === 1'b1)) begin
      @(posedge clk);
    end
    reset_in_traffic("reset during whitening-factor output");
    check_reset_ports("reset during whitening-factor output", 3'b001, "est_valid");

    // A whole slot after the resets
    watch_reset_ports = 1'b0;
    apply_registers();
    run_slot("slot after the resets", 2000000);
  endtask

  // ------------------------------------------------------------------------
  // Slot overrun
  // ------------------------------------------------------------------------

  // Configuration of one slot, derived from the case's registers
  typedef struct {
    int         iterations;
    bit         alternate;
    logic [7:0] enable;
    int         n_prb;
    logic [9:0] pattern;
  } slot_setup_t;

  // Symbols of the alternate configuration, distinct from the case's
  localparam int ALTERNATE_SYMBOL_STEP = 4;

  // Cycles of STATUS polling before the expected boundary
  localparam int BOUNDARY_POLL_LEAD = 400;

  // With +next_downlink the configuration written during the slot makes the
  // next slot downlink, so no slot follows the drain
  bit next_downlink = 1'b0;

  // Phase timeline of the probe slot, by STATUS[12:8] = {iteration, phase}
  longint phase_first [32];
  longint phase_last [32];
  longint probe_anchor_cycle [3];
  int     probe_base = 0;

  function automatic int f_jobs();
    return 2 * 2 * ((4 + n_lanes - 1) / n_lanes);
  endfunction

  function automatic int requests_per_iteration();
    return f_jobs() + 16;
  endfunction

  function automatic bit is_case_setup(slot_setup_t setup);
    return setup.iterations == case_iterations && !setup.alternate && setup.enable == case_enable &&
           setup.n_prb == case_n_prb;
  endfunction

  function automatic logic [3:0] setup_symbol(slot_setup_t setup, int index);
    logic [31:0] units;
    logic [3:0] symbol;
    units = register_of(REG_UNITS, 32'h0);
    symbol = (index == 0) ? units[12:9] : units[16:13];
    return setup.alternate ? symbol + 4'(ALTERNATE_SYMBOL_STEP) : symbol;
  endfunction

  // Registers of a configuration
  task automatic write_slot_setup(slot_setup_t setup);
    logic [31:0] value;
    foreach (register_address[i]) begin
      value = register_value[i];
      case (register_address[i])
        REG_UNITS: begin
          value[8] = (setup.iterations == 2);
          value[12:9] = setup_symbol(setup, 0);
          value[16:13] = setup_symbol(setup, 1);
        end
        REG_PART_ENABLE:  value = {24'h0, setup.enable};
        REG_N_PRB:        value = 32'(setup.n_prb);
        REG_SLOT_PATTERN: value = {22'h0, setup.pattern};
        default: ;
      endcase
      u_axi.write(register_address[i], value);
    end
  endtask

  // Checkers and RE buffer follow a slot of this configuration
  function automatic void arm_slot(slot_setup_t setup);
    symbol0 = setup_symbol(setup, 0);
    symbol1 = setup_symbol(setup, 1);
    n_re = 11'(6 * setup.n_prb);
    u_est_checker.clear();
    u_est_checker.configure(setup.n_prb, 1, 1'b0, setup.enable, is_case_setup(setup), case_est_tol, case_w_tol);
    u_request_checker.begin_slot(1, 1'b0, setup.iterations, int'(n_re), n_lanes, symbol0, symbol1);
  endfunction

  function automatic int phase_key(int iteration, logic [3:0] phase);
    return iteration * 16 + int'(phase);
  endfunction

  // Target cycle of a phase in the probe: middle of its STATUS window
  function automatic longint probe_target(string phase);
    longint first;
    longint last;
    case (phase)
      "S1": begin first = phase_first[phase_key(0, PH_S)]; last = phase_last[phase_key(0, PH_S)]; end
      "S2": begin first = phase_first[phase_key(1, PH_S)]; last = phase_last[phase_key(1, PH_S)]; end
      "C":  begin first = phase_first[phase_key(1, PH_C)]; last = phase_last[phase_key(1, PH_C)]; end
      "O":  begin first = phase_first[phase_key(1, PH_O)]; last = phase_last[phase_key(1, PH_E)]; end
      default: begin first = phase_first[phase_key(1, PH_W)]; last = phase_last[phase_key(1, PH_W)]; end
    endcase
    if (first < 0 || last < first) begin
      return -1;
    end
    note($sformatf("overrun probe: phase %s seen from cycle %0d to %0d", phase, first, last));
    return (first + last) / 2;
  endfunction

  // Probe slot: two iterations, STATUS polled for the phase timeline
  task automatic overrun_probe(slot_setup_t setup);
    bit ok;
    logic [31:0] status;
    int key;
    for (int i = 0; i < 32; i++) begin
      phase_first[i] = -1;
      phase_last[i] = -1;
    end
    write_slot_setup(setup);
    probe_base = u_re_buffer.requests_accepted;
    arm_slot(setup);
    expect_idle = 1'b0;
    u_axi.write(REG_CONTROL, CONTROL_START);
    slot_start_cycle = cycle;
    while (axi_irq !== 1'b1 && cycle - slot_start_cycle < 2000000) begin
      u_axi.read(REG_STATUS, status);
      if (status[STATUS_BUSY]) begin
        key = int'(status[12:8]);
        if (phase_first[key] < 0) begin
          phase_first[key] = cycle;
        end
        phase_last[key] = cycle;
      end
    end
    wait_done("overrun probe", 1000, 32'h1 << STATUS_DONE, ok);
    check_slot("overrun probe");
    probe_anchor_cycle[0] = u_re_buffer.request_cycle[(probe_base + f_jobs() - 1) % 1024];
    probe_anchor_cycle[1] = u_re_buffer.request_cycle[(probe_base + requests_per_iteration() + f_jobs() - 1) % 1024];
    probe_anchor_cycle[2] = u_re_buffer.request_cycle[(probe_base + 2 * requests_per_iteration() - 1) % 1024];

    // Abort while idle stops the slot timer and raises no interrupt
    u_axi.write(REG_CONTROL, CONTROL_ABORT);
    clock_cycles(2000);
    u_axi.read(REG_STATUS, status);
    if (axi_irq === 1'b0 && !status[STATUS_BUSY]) begin
      pass($sformatf("overrun probe: abort while idle gave no interrupt, STATUS 0x%08h", status));
    end else begin
      fail($sformatf("overrun probe: abort while idle gave STATUS 0x%08h, irq %b", status, axi_irq));
    end
  endtask

  // STATUS shows a job of the named phase; C, O and W end every setup
  function automatic bit status_in_phase(logic [31:0] status, string phase);
    logic [3:0] code;
    bit         second;
    code = status[11:8];
    second = status[12];
    case (phase)
      "F1":    return code == PH_F && !second;
      "F2":    return code == PH_F && second;
      "S1":    return code == PH_S && !second;
      "S2":    return code == PH_S && second;
      "R1":    return code == PH_Q && !second;
      "R2":    return code == PH_Q && second;
      "C":     return code == PH_C;
      "O":     return code == PH_O || code == PH_E;
      default: return code == PH_W;
    endcase
  endfunction

  // One slot overrun in the named phase, then the next slot's start
  task automatic overrun_episode(string phase);
    slot_setup_t setup;
    slot_setup_t next_setup;
    bit re_phase;
    bit seen;
    bit ok;
    int iteration;
    int index;
    int base;
    int next_base;
    longint boundary;
    longint delay;
    longint release_cycle;
    longint seen_cycle;
    longint drain_cycle;
    logic [31:0] status;
    logic [31:0] overrun_status;
    string label;
    label = {"overrun in ", phase};

    // Settings of the phase: RE phases hold a middle beat across the boundary,
    // the others hold the last request before them and release it so that the
    // boundary falls in the middle of the phase
    iteration = (phase == "F2" || phase == "S2" || phase == "R2") ? 1 : 0;
    re_phase = (phase == "F1" || phase == "R1" || phase == "F2" || phase == "R2");
    setup.iterations = iteration + 1;
    setup.alternate = 1'b0;
    setup.enable = 8'h01;
    setup.n_prb = case_n_prb;
    setup.pattern = 10'h3FF;
    if (phase == "O" || phase == "W") begin
      setup.iterations = case_iterations;
      setup.enable = case_enable;
    end
    next_setup.iterations = 1;
    next_setup.alternate = 1'b1;
    next_setup.enable = 8'h01;
    next_setup.n_prb = case_n_prb / 2;
    next_setup.pattern = next_downlink ? 10'h000 : 10'h3FF;
    case (phase)
      "F1", "F2": index = iteration * requests_per_iteration() + f_jobs() / 2;
      "R1", "R2": index = iteration * requests_per_iteration() + f_jobs() + 8;
      "S1", "S2": index = iteration * requests_per_iteration() + f_jobs() - 1;
      default:    index = setup.iterations * requests_per_iteration() - 1;
    endcase
    // Cycles from the held request to the middle of the phase, from the probe
    delay = 0;
    if (!re_phase) begin
      delay = probe_target(phase);
      if (delay < 0) begin
        fail($sformatf("%s: phase not seen in the probe slot", label));
        return;
      end
      delay = delay - ((phase == "S1") ? probe_anchor_cycle[0] :
                       (phase == "S2") ? probe_anchor_cycle[1] : probe_anchor_cycle[2]);
    end

    // Start with the phase's configuration; the start clears overrun
    write_slot_setup(setup);
    base = u_re_buffer.requests_accepted;
    arm_slot(setup);
    expect_idle = 1'b0;
    u_axi.write(REG_CONTROL, CONTROL_START);
    slot_start_cycle = cycle;
    boundary = slot_start_cycle + SLOT_CYCLES;
    u_axi.read(REG_STATUS, status);
    if (status[STATUS_OVERRUN]) begin
      fail($sformatf("%s: STATUS 0x%08h keeps overrun after CONTROL.start", label, status));
    end

    // The next slot's configuration, written while this one runs
    wait_request(base);
    write_slot_setup(next_setup);

    // Stall the RE stream
    if (re_phase) begin
      wait_middle_beat(base + index);
      hold = 1'b1;
    end else begin
      wait_request(base + index);
      hold = 1'b1;
      release_cycle = boundary - delay;
      if (release_cycle <= cycle) begin
        fail($sformatf("%s: release cycle %0d already passed", label, release_cycle));
      end
      while (cycle < release_cycle) begin
        @(posedge clk);
      end
      hold = 1'b0;
    end

    // Boundary: STATUS polled until overrun shows, with the running job
    while (cycle < boundary - BOUNDARY_POLL_LEAD) begin
      @(posedge clk);
    end
    seen = 1'b0;
    overrun_status = '0;
    while (!seen && cycle < boundary + 4000) begin
      u_axi.read(REG_STATUS, status);
      if (status[STATUS_OVERRUN]) begin
        seen = 1'b1;
        overrun_status = status;
        seen_cycle = cycle;
      end
    end
    hold = 1'b0;
    if (!seen) begin
      fail($sformatf("%s: STATUS shows no overrun by %0d cycles after the boundary", label, 4000));
      return;
    end
    note($sformatf("%s: overrun seen at cycle %0d, %0d after the expected boundary, STATUS 0x%08h",
                   label, seen_cycle, seen_cycle - boundary, overrun_status));
    if (overrun_status[STATUS_BUSY] && status_in_phase(overrun_status, phase)) begin
      pass($sformatf("%s: boundary met the slot busy in phase %0d, iteration %0d", label,
                     overrun_status[11:8], overrun_status[12]));
    end else begin
      fail($sformatf("%s: boundary met STATUS 0x%08h, not phase %s", label, overrun_status, phase));
    end

    // Drain: done, then the next slot on the new configuration at once
    wait_irq(400000, ok);
    drain_cycle = cycle;
    next_base = u_re_buffer.requests_accepted;
    if (!ok) begin
      fail($sformatf("%s: no interrupt after the overrun", label));
      return;
    end
    u_request_checker.prefix_check(label);
    u_est_checker.partial_check(label);
    if ((phase != "O" && phase != "W") && (u_est_checker.est_beats != 0 || u_est_checker.w_beats != 0)) begin
      fail($sformatf("%s: slot stopped before O sent %0d estimate beats", label, u_est_checker.est_beats));
    end
    arm_slot(next_setup);
    u_axi.read(REG_STATUS, status);
    if (status[STATUS_OVERRUN]) begin
      pass($sformatf("%s: STATUS 0x%08h keeps overrun after the drain", label, status));
    end else begin
      fail($sformatf("%s: STATUS 0x%08h after the drain lacks overrun", label, status));
    end
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);

    // Next slot downlink by the new pattern: nothing starts after the drain
    if (next_downlink) begin
      clock_cycles(2000);
      u_axi.read(REG_STATUS, status);
      if (u_re_buffer.requests_accepted == next_base && !status[STATUS_BUSY] && status[STATUS_DONE]) begin
        pass($sformatf("%s: STATUS 0x%08h, no slot after the drain, the new pattern's slot being downlink",
                       label, status));
      end else begin
        fail($sformatf("%s: %0d requests and STATUS 0x%08h after the drain, the new pattern's slot being downlink",
                       label, u_re_buffer.requests_accepted - next_base, status));
      end
      u_request_checker.stop();
      u_est_checker.stop();
      expect_idle = 1'b1;
      return;
    end

    // Next slot: starts after the drain and runs on the configuration written during the old one.
    // Only CONTROL.start clears done, so done stays set while it runs.
    wait_request(next_base + 1);
    u_axi.read(REG_STATUS, status);
    if (status[STATUS_BUSY] && status[STATUS_DONE] && status[STATUS_OVERRUN]) begin
      pass($sformatf("%s: STATUS 0x%08h keeps done and overrun while the next slot runs", label, status));
    end else begin
      fail($sformatf("%s: STATUS 0x%08h while the next slot runs, expected busy, done and overrun", label, status));
    end
    if (u_re_buffer.request_cycle[next_base % 1024] - drain_cycle < 1000) begin
      pass($sformatf("%s: next slot's first request %0d cycles after the drain", label,
                     u_re_buffer.request_cycle[next_base % 1024] - drain_cycle));
    end else begin
      fail($sformatf("%s: next slot's first request %0d cycles after the drain", label,
                     u_re_buffer.request_cycle[next_base % 1024] - drain_cycle));
    end
    abort_slot();
    u_request_checker.prefix_check({label, ", next slot"});
    wait_done({label, ", next slot aborted"}, 200000, 32'h1 << STATUS_DONE, ok);
    u_est_checker.stop();
    expect_idle = 1'b1;
  endtask

  task automatic test_overrun();
    string list;
    string phases [$];
    string item;
    slot_setup_t probe_setup;
    bit probed;
    probed = 1'b0;
    next_downlink = $test$plusargs("next_downlink");
    load_case();
    if (case_units != 1 || case_pair) begin
      fail("overrun: the case must have one single-symbol unit");
      return;
    end
    if (!$value$plusargs("phases=%s", list)) begin
      list = "F1,S1,R1,F2,S2,R2,C,O,W";
    end
    item = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        phases.push_back(item);
        item = "";
      end else begin
        item = {item, list.substr(i, i)};
      end
    end

    // The probe gives the timeline that places a boundary in S, C, O or W
    probe_setup.iterations = 2;
    probe_setup.alternate = 1'b0;
    probe_setup.enable = 8'h01;
    probe_setup.n_prb = case_n_prb;
    probe_setup.pattern = 10'h3FF;
    foreach (phases[i]) begin
      if (!probed && phases[i] != "F1" && phases[i] != "R1" && phases[i] != "F2" && phases[i] != "R2") begin
        overrun_probe(probe_setup);
        probed = 1'b1;
      end
    end
    foreach (phases[i]) begin
      overrun_episode(phases[i]);
    end

    // With +recovery, a whole slot of the case after the overruns, against the model
    if ($test$plusargs("recovery")) begin
      probe_setup.iterations = case_iterations;
      probe_setup.enable = case_enable;
      arm_slot(probe_setup);
      apply_registers();
      expect_idle = 1'b0;
      run_slot("overrun recovery", 2000000);
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  // Register reset values of the interface specification
  localparam logic [31:0] RESET_UNITS     = 32'h0000_0101;
  localparam logic [31:0] RESET_N_PRB     = 32'h0000_0111;
  localparam logic [31:0] RESET_THRESHOLD = 32'h0000_028F;

  // Every register of the register map with its reset value; CONTROL reads as 0
  localparam int N_MAPPED = 18;
  localparam logic [15:0] MAPPED_ADDRESS [N_MAPPED] = '{
    REG_ID, REG_CONTROL, REG_STATUS, REG_SLOT_PATTERN, REG_PART_ENABLE, REG_UNITS, REG_N_PRB,
    REG_WINDOW, REG_THRESHOLD, REG_THRESHOLD_ABS, REG_NBR_AMP, REG_LOADING, REG_OWN_CELL,
    REG_NBR_CELL, REG_SLOT_NUMBER, REG_BIST_RESULT, REG_CYCLES, REG_RES_FLOOR};
  localparam logic [31:0] MAPPED_RESET [N_MAPPED] = '{
    ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0000_00FF, RESET_UNITS, RESET_N_PRB,
    32'h0, RESET_THRESHOLD, 32'h0, 32'h0000_4000, 32'h0001_0000, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  // Clock cycles swept around a command crossing from aclk to clk
  localparam int CROSSING_SWEEP = 16;

  // rst_n low for exactly reset_cycles periods of the simulated clock,
  // asserted away from the clock edges since the pin is asynchronous
  task automatic reset_pulse();
    real period_ps;
    period_ps = $floor(period_ns * 1000.0 + 0.5);
    #(0.3ns);
    rst_n = 1'b0;
    #(real'(reset_cycles) * period_ps * 1ps);
    rst_n = 1'b1;
  endtask

  // Every register reads its reset value, STATUS among them, and axi_irq is
  // low; called after a reset and before any write
  task automatic check_reset_state(string label);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < N_MAPPED; i++) begin
      u_axi.read(MAPPED_ADDRESS[i], value);
      if (value !== MAPPED_RESET[i]) begin
        wrong++;
        fail($sformatf("%s: register 0x%04h reads 0x%08h after reset, reset value 0x%08h", label,
                       MAPPED_ADDRESS[i], value, MAPPED_RESET[i]));
      end
    end
    if (wrong == 0 && axi_irq === 1'b0) begin
      pass($sformatf("%s: all %0d registers at their reset values, STATUS 0, irq low", label, N_MAPPED));
    end else begin
      fail($sformatf("%s: %0d registers off their reset values, irq %b after reset", label, wrong, axi_irq));
    end
  endtask

  // A read in the first aclk cycle after reset returns ID
  task automatic first_cycle_read(string label);
    logic [31:0] value;
    u_axi.read(REG_ID, value, RESP_OKAY, 1'b1);
    if (value === ID_VALUE) begin
      pass($sformatf("%s: read in the first aclk cycle after reset returns ID", label));
    end else begin
      fail($sformatf("%s: read in the first aclk cycle after reset returns 0x%08h", label, value));
    end
  endtask

  // A write in the first aclk cycle after reset takes effect
  task automatic first_cycle_write(string label, logic [15:0] address, logic [31:0] value);
    u_axi.write(address, value, RESP_OKAY, 1'b1);
    check_register(address, value, {label, ", write in the first aclk cycle after reset"});
  endtask

  // Stop the slot's checkers and the bench's idle rule at a reset
  task automatic reset_in_traffic(string label);
    u_est_checker.stop();
    u_request_checker.stop();
    note($sformatf("%s: rst_n asserted for %0d cycles", label, reset_cycles));
    reset_pulse();
    expect_idle = 1'b1;
  endtask

  // The first request after a reset is the flush, the next data request has tag 1
  task automatic check_first_tags(string label, int base);
    if (u_re_buffer.request_tag[base % 1024] == 4'd0 && u_re_buffer.request_tag[(base + 1) % 1024] == 4'd1) begin
      pass($sformatf("%s: flush with tag 0, first data request with tag 1", label));
    end else begin
      fail($sformatf("%s: first requests after reset have tags %0d and %0d, expected 0 and 1", label,
                     u_re_buffer.request_tag[base % 1024], u_re_buffer.request_tag[(base + 1) % 1024]));
    end
  endtask

  // Resets at the minimum length in each kind of traffic, each followed by
  // an access in the first cycle after it
  task automatic test_reset_traffic();
    bit ok;
    int base;
    int flushes;
    logic [31:0] value;
    logic [31:0] status;
    load_case();

    // Idle, with the gates closed
    apply_registers();
    clock_cycles(200);
    reset_in_traffic("reset in idle");
    first_cycle_write("reset in idle", REG_THRESHOLD, 32'h0123_4567);
    check_register(REG_N_PRB, RESET_N_PRB, "reset in idle");
    check_register(REG_PART_ENABLE, 32'h0000_00FF, "reset in idle");

    // AXI write with its response pending
    u_axi.hold_response = 1'b1;
    fork
      u_axi.write(REG_WINDOW, 32'h0155_0155);
    join_none
    while (axi_bvalid !== 1'b1) begin
      @(posedge clk);
    end
    clock_cycles(3);
    reset_in_traffic("reset during an AXI write");
    u_axi.hold_response = 1'b0;
    first_cycle_read("reset during an AXI write");
    if (u_axi.ended_by_reset == 1) begin
      pass("reset during an AXI write: the write ended without a response");
    end else begin
      fail($sformatf("reset during an AXI write: %0d transactions ended by reset, expected 1", u_axi.ended_by_reset));
    end
    check_reset_state("reset during an AXI write");

    // AXI read with its response pending
    u_axi.hold_response = 1'b1;
    fork
      u_axi.read(REG_ID, value);
    join_none
    while (axi_rvalid !== 1'b1) begin
      @(posedge clk);
    end
    clock_cycles(3);
    reset_in_traffic("reset during an AXI read");
    u_axi.hold_response = 1'b0;
    first_cycle_write("reset during an AXI read", REG_NBR_AMP, 32'h0000_1234);
    if (u_axi.ended_by_reset == 2) begin
      pass("reset during an AXI read: the read ended without a response");
    end else begin
      fail($sformatf("reset during an AXI read: %0d transactions ended by reset, expected 2", u_axi.ended_by_reset));
    end

    // BIST: one whole, then one stopped by reset
    u_axi.write(REG_CONTROL, CONTROL_BIST);
    wait_done("BIST before the reset", 100000, 32'h1 << STATUS_BIST_DONE, ok);
    u_axi.write(REG_CONTROL, CONTROL_BIST);
    clock_cycles(1000);
    reset_in_traffic("reset during BIST");
    u_axi.read(REG_STATUS, status, RESP_OKAY, 1'b1);
    if (status === 32'h0) begin
      pass("reset during BIST: STATUS read in the first aclk cycle after reset is 0");
    end else begin
      fail($sformatf("reset during BIST: STATUS 0x%08h in the first aclk cycle after reset", status));
    end
    clock_cycles(5000);
    check_reset_state("reset during BIST");

    // Residual beats (R1) in flight; start written while the flush waits
    apply_registers();
    base = u_re_buffer.requests_accepted;
    start_slot();
    wait_middle_beat(base + f_jobs() + 3);
    hold = 1'b1;
    reset_in_traffic("reset during residual beats");
    base = u_re_buffer.requests_accepted;
    u_axi.write(register_address[0], register_value[0], RESP_OKAY, 1'b1);
    apply_registers();
    start_slot();
    clock_cycles(500);
    if (u_re_buffer.requests_accepted == base + 1) begin
      pass($sformatf("reset during residual beats: no data request while the flush waits behind %0d stale beats",
                     u_re_buffer.pending_beats()));
    end else begin
      fail($sformatf("reset during residual beats: %0d requests while the flush waits, expected 1",
                     u_re_buffer.requests_accepted - base));
    end
    hold = 1'b0;
    wait_done("slot started during the flush", 2000000, 32'h1 << STATUS_DONE, ok);
    check_slot("slot started during the flush");
    check_first_tags("reset during residual beats", base);

    // Estimate output, then a second reset while the flush waits
    start_slot();
    while (est_valid === 8'h00) begin
      @(posedge clk);
    end
    clock_cycles(20);
    hold = 1'b1;
    base = u_re_buffer.requests_accepted;
    reset_in_traffic("reset during estimate output");
    u_axi.read(REG_STATUS, status, RESP_OKAY, 1'b1);
    if (status === 32'h0) begin
      pass("reset during estimate output: STATUS read in the first aclk cycle after reset is 0");
    end else begin
      fail($sformatf("reset during estimate output: STATUS 0x%08h in the first aclk cycle after reset", status));
    end
    wait_request(base);
    reset_in_traffic("second reset during the flush");
    first_cycle_read("second reset during the flush");
    wait_request(base + 1);
    flushes = (u_re_buffer.request_tag[base % 1024] == 4'd0) + (u_re_buffer.request_tag[(base + 1) % 1024] == 4'd0);
    if (flushes == 2) begin
      pass("second reset during the flush: a second flush request, both beats held back");
    end else begin
      fail($sformatf("second reset during the flush: %0d of the two requests after the resets are flushes", flushes));
    end
    hold = 1'b0;

    // Whitening-factor output; the slot's estimates before it match the model
    apply_registers();
    start_slot();
    while (!(est_valid !== 8'h00 && est_tag_kind === 1'b1)) begin
      @(posedge clk);
    end
    clock_cycles(8);
    u_est_checker.partial_check("slot after two resets during the flush");
    reset_in_traffic("reset during whitening-factor output");
    first_cycle_write("reset during whitening-factor output", register_address[0], register_value[0]);

    // A whole slot after the last reset
    apply_registers();
    run_slot("slot after the resets", 2000000);
  endtask

  // Resets at each cycle of a command crossing from aclk to clk and of a
  // STATUS read crossing back; afterwards no command acts, and one start acts once
  task automatic test_reset_crossing();
    bit ok;
    int base;
    int transfer;
    longint handshake_cycle;
    logic [31:0] status;
    logic [31:0] value;

    // Length of a CONTROL write's transfer, from the handshake to bvalid
    u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
    transfer = 0;
    fork
      u_axi.write(REG_CONTROL, CONTROL_IRQ_CLEAR);
    join_none
    while (!(axi_awvalid === 1'b1 && axi_awready === 1'b1)) begin
      @(posedge clk);
    end
    while (axi_bvalid !== 1'b1) begin
      @(posedge clk);
      transfer++;
    end
    clock_cycles(20);
    note($sformatf("reset crossing: a CONTROL write takes %0d clk cycles from its handshake to bvalid", transfer));

    for (int offset = 0; offset < CROSSING_SWEEP; offset++) begin
      // Cheapest slot: one PRB, one partition, one iteration
      u_axi.write(REG_N_PRB, 32'd1);
      u_axi.write(REG_PART_ENABLE, 32'h01);
      u_axi.write(REG_UNITS, 32'h1 | (32'(symbol0) << 9) | (32'(symbol1) << 13));
      base = u_re_buffer.requests_accepted;
      expect_idle = 1'b0;

      // Start in flight, reset offset clk cycles after the write handshake
      fork
        u_axi.write(REG_CONTROL, CONTROL_START);
      join_none
      while (!(axi_awvalid === 1'b1 && axi_awready === 1'b1)) begin
        @(posedge clk);
      end
      handshake_cycle = cycle;
      clock_cycles(offset);
      reset_in_traffic($sformatf("reset %0d cycles into a start command", offset));
      u_axi.read(REG_STATUS, status, RESP_OKAY, 1'b1);
      clock_cycles(2000);
      u_axi.read(REG_STATUS, value);
      if (status === 32'h0 && value === 32'h0 && u_re_buffer.pending_beats() == 0 &&
          u_re_buffer.request_tag[(u_re_buffer.requests_accepted - 1) % 1024] == 4'd0) begin
        pass($sformatf("reset %0d cycles into a start command: idle after reset, last request the flush", offset));
      end else begin
        fail($sformatf("reset %0d cycles into a start command: STATUS 0x%08h then 0x%08h, last request tag %0d",
                       offset, status, value, u_re_buffer.request_tag[(u_re_buffer.requests_accepted - 1) % 1024]));
      end

      // A STATUS read in flight, reset offset clk cycles after its handshake
      fork
        u_axi.read(REG_STATUS, value);
      join_none
      while (!(axi_arvalid === 1'b1 && axi_arready === 1'b1)) begin
        @(posedge clk);
      end
      clock_cycles(offset / 2);
      reset_in_traffic($sformatf("reset %0d cycles into a STATUS read", offset / 2));
      u_axi.read(REG_STATUS, status, RESP_OKAY, 1'b1);
      if (status !== 32'h0) begin
        fail($sformatf("reset %0d cycles into a STATUS read: STATUS 0x%08h after reset", offset / 2, status));
      end

      // One start and abort after reset: one job, then done
      u_axi.write(REG_N_PRB, 32'd1);
      u_axi.write(REG_PART_ENABLE, 32'h01);
      u_axi.write(REG_UNITS, 32'h1 | (32'(symbol0) << 9) | (32'(symbol1) << 13));
      base = u_re_buffer.requests_accepted;
      expect_idle = 1'b0;
      u_axi.write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
      wait_done($sformatf("start and abort after a reset at offset %0d", offset), 100000, 32'h1 << STATUS_DONE, ok);
      expect_idle = 1'b1;
      if (u_re_buffer.requests_accepted - base == 1 && u_re_buffer.pending_beats() == 0) begin
        pass($sformatf("offset %0d: one start after reset issued one request", offset));
      end else begin
        fail($sformatf("offset %0d: one start after reset issued %0d requests", offset, u_re_buffer.requests_accepted - base));
      end
    end
    if (u_axi.ended_by_reset > 0) begin
      note($sformatf("reset crossing: %0d transactions ended by reset without a response", u_axi.ended_by_reset));
    end

    // Test mode: the reset pin drives both domains past their synchronisers
    test_mode = 1'b1;
    reset_in_traffic("reset in test mode");
    first_cycle_read("reset in test mode");
    check_reset_state("reset in test mode");
    test_mode = 1'b0;
  endtask

  // With +slot_cycles=N the run goes on to N cycles after the slot start,
  // so that idle and loaded runs cover the same part of a slot.
  task automatic hold_to_slot_end();
    if (slot_cycles <= 0 || slot_start_cycle < 0) begin
      return;
    end
    while (cycle < slot_start_cycle + slot_cycles) begin
      @(posedge clk);
    end
    note($sformatf("slot held to cycle %0d, %0d cycles after its start", cycle, slot_cycles));
  endtask

  // Watchdog limits, about twice the expected length of each run
  function automatic longint default_timeout(string name);
    case (name)
      "idle":        return 100000;
      "bist":        return 100000;
      "bist_stuck":  return 100000;
      "workload":    return window_only ? 300000 : 1000000;
      "partial":     return 400000;
      "lane_cycles": return lane_pair ? 1300000 : 700000;
      "pair":        return 800000;
      "errors":      return 500000;
      "modes":       return 500000;
      "overrun":     return 12000000;
      "reset_traffic":  return 2000000;
      "reset_crossing": return 1000000;
      "mirror":      return 800000;
      "control_response": return 1000000;
      "bist_commands":    return 1500000;
      default:       return 800000;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("n_lanes=%d", n_lanes));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("reset_request=%d", reset_request));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("units=%d", units_override));
    void'($value$plusargs("slot_cycles=%d", slot_cycles));
    void'($value$plusargs("rotate=%d", rotate));
    rotate = rotate % N_PART;
    window_only = $test$plusargs("window_only");
    u_re_buffer.stray = $test$plusargs("stray");
    lane_pair = $test$plusargs("pair");
    if ($test$plusargs("reset_flush")) begin
      reset_flush = 1'b1;
    end
    if (test_name == "errors" && stall == 0) begin
      stall = 25;
    end
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) begin
      timeout_cycles = default_timeout(test_name);
    end
    $display("NOTE: test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, period_ns);

    // reset_ports: the RE buffer holds re_req_ready high through every
    // reset, and rst_n falls 0.1 ns into the run, before the first clk edge,
    // so that the synchronisers' asynchronous clear has acted by that edge
    // as at a power-up with rst_n low
    if (test_name == "reset_ports") begin
      u_re_buffer.ready_in_reset = 1'b1;
      watch_reset_ports = 1'b1;
      rst_n = 1'b1;
      #(0.1ns);
    end
    rst_n = 1'b0;
    clock_cycles(reset_cycles);
    @(negedge aclk);
    rst_n = 1'b1;
    expect_idle = 1'b1;
    check_id("after reset");

    case (test_name)
      "workload":    test_workload();
      "partial":     test_partial();
      "idle":        test_idle();
      "lane_cycles": test_lane_cycles();
      "pair":        test_pair();
      "bist":        test_bist();
      "bist_stuck":  test_bist();
      "errors":      test_errors();
      "modes":       test_modes();
      "overrun":     test_overrun();
      "reset_traffic":  test_reset_traffic();
      "reset_crossing": test_reset_crossing();
      "vectors":     test_vectors();
      "mirror":      test_mirror();
      "control_response": test_control_response();
      "bist_commands":    test_bist_commands();
      "part_enable_zero": test_part_enable_zero();
      "tags_in_turn":     test_tags_in_turn();
      "reset_ports":      test_reset_ports();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    hold_to_slot_end();
    finish_run();
  end

endmodule
