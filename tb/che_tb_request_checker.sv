// ---------------------------------------------------------------------------
// che_tb_request_checker.sv
// Re-read request order against the job table
// ---------------------------------------------------------------------------
module che_tb_request_checker
  import che_tb_pkg::*;
(
  input  logic         clk,
  input  logic         re_req_valid,
  input  logic         re_req_ready,
  input  logic         re_req_pair,
  input  logic [3:0]   re_req_symbol,
  input  logic         re_req_cdm,
  input  logic [10:0]  re_req_first,
  input  logic [3:0]   re_req_stride,
  input  logic [10:0]  re_req_count,
  input  logic [3:0]   re_req_tag
);

  typedef struct {
    logic        pair;
    logic [3:0]  symbol;
    logic        cdm;
    int          first;
    int          stride;
    int          count;
    int          unit;
    int          iteration;
  } expected_t;

  localparam int DETAIL_LIMIT = 5;

  expected_t expected [$];
  bit        active = 1'b0;
  bit        trace = 1'b0;
  int        seen = 0;
  int        mismatches = 0;
  int        extra = 0;

  // Job table of one slot: F rounds then Q jobs, per unit and iteration
  function automatic void begin_slot(int units, bit pair, int iterations, int n_re, int n_lanes,
                                     logic [3:0] symbol0, logic [3:0] symbol1);
    expected_t item;
    int unit_count;
    expected.delete();
    unit_count = units;
    for (int unit = 0; unit < unit_count; unit++) begin
      for (int iteration = 0; iteration < iterations; iteration++) begin
        for (int cdm = 0; cdm < 2; cdm++) begin
          for (int reference = 0; reference < 2; reference++) begin
            for (int antenna = 0; antenna < 4; antenna += n_lanes) begin
              item.pair = pair;
              item.symbol = (pair || unit == 0) ? symbol0 : symbol1;
              item.cdm = cdm[0];
              item.first = 0;
              item.stride = 1;
              item.count = n_re;
              item.unit = unit;
              item.iteration = iteration;
              expected.push_back(item);
            end
          end
        end

        // Unit 1 of a pair runs no R phase, so it sends no Q requests
        if (pair && unit == 1) begin
          continue;
        end

        // A phase past the last RE (N_RE below 8) sends no request
        for (int cdm = 0; cdm < 2; cdm++) begin
          for (int r = 0; r < 8; r++) begin
            if (q_count(n_re, r) == 0) begin
              continue;
            end
            item.pair = pair;
            item.symbol = (pair || unit == 0) ? symbol0 : symbol1;
            item.cdm = cdm[0];
            item.first = r;
            item.stride = 8;
            item.count = q_count(n_re, r);
            item.unit = unit;
            item.iteration = iteration;
            expected.push_back(item);
          end
        end
      end
    end
    seen = 0;
    mismatches = 0;
    extra = 0;
    active = 1'b1;
  endfunction

  function automatic void stop();
    active = 1'b0;
  endfunction

  function automatic bit request_matches(expected_t item);
    return re_req_pair == item.pair && re_req_symbol == item.symbol && re_req_cdm == item.cdm &&
           int'(re_req_first) == item.first && int'(re_req_stride) == item.stride &&
           int'(re_req_count) == item.count;
  endfunction

  initial begin
    trace = $test$plusargs("trace_requests");
  end

  always @(posedge clk) begin
    expected_t item;
    if (trace && re_req_valid && re_req_ready) begin
      $display("TRACE: request pair %0d symbol %0d cdm %0d first %0d stride %0d count %0d tag %0d at %0t",
               re_req_pair, re_req_symbol, re_req_cdm, re_req_first, re_req_stride, re_req_count, re_req_tag, $time);
    end
    if (active && re_req_valid && re_req_ready) begin
      seen++;
      if (expected.size() == 0) begin
        extra++;
        if (extra <= DETAIL_LIMIT) begin
          fail($sformatf("request %0d beyond the job table: symbol %0d cdm %0d first %0d stride %0d count %0d",
                         seen, re_req_symbol, re_req_cdm, re_req_first, re_req_stride, re_req_count));
        end
      end else begin
        item = expected.pop_front();
        if (!request_matches(item)) begin
          mismatches++;
          if (mismatches <= DETAIL_LIMIT) begin
            fail($sformatf("request %0d (unit %0d iteration %0d): pair %0d symbol %0d cdm %0d first %0d stride %0d count %0d, expected pair %0d symbol %0d cdm %0d first %0d stride %0d count %0d",
                           seen, item.unit, item.iteration + 1,
                           re_req_pair, re_req_symbol, re_req_cdm, re_req_first, re_req_stride, re_req_count,
                           item.pair, item.symbol, item.cdm, item.first, item.stride, item.count));
          end
        end
      end
    end
  end

  // A slot that was stopped early: the requests it sent follow its table
  function automatic void prefix_check(string label);
    if (seen > 0 && mismatches == 0 && extra == 0) begin
      pass($sformatf("%s: %0d re-read requests in job-table order, %0d not issued after the stop",
                     label, seen, expected.size()));
    end else begin
      fail($sformatf("%s: re-read requests: %0d seen, %0d out of order, %0d extra",
                     label, seen, mismatches, extra));
    end
    active = 1'b0;
  endfunction

  function automatic void final_check(string label);
    if (expected.size() == 0 && mismatches == 0 && extra == 0) begin
      pass($sformatf("%s: %0d re-read requests in job-table order", label, seen));
    end else begin
      fail($sformatf("%s: re-read requests: %0d seen, %0d out of order, %0d extra, %0d never issued",
                     label, seen, mismatches, extra, expected.size()));
    end
    active = 1'b0;
  endfunction

endmodule
