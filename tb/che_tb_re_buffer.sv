// ---------------------------------------------------------------------------
// che_tb_re_buffer.sv
// RE buffer model answering re-read requests
// ---------------------------------------------------------------------------
module che_tb_re_buffer
  import che_tb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Bench control
  input  logic           hold,
  input  logic [6:0]     stall_percent,
  input  logic [6:0]     request_stall_percent,
  input  logic [31:0]    seed,
  input  logic           random_data,
  input  logic [3:0]     symbol0,
  input  logic [3:0]     symbol1,
  input  logic [10:0]    n_re,

  // RE data
  output logic           re_valid,
  input  logic           re_ready,
  output logic [1023:0]  re_data,
  output logic [3:0]     re_tag,

  // Re-read requests
  input  logic           re_req_valid,
  output logic           re_req_ready,
  input  logic           re_req_pair,
  input  logic [3:0]     re_req_symbol,
  input  logic           re_req_cdm,
  input  logic [10:0]    re_req_first,
  input  logic [3:0]     re_req_stride,
  input  logic [10:0]    re_req_count,
  input  logic [3:0]     re_req_tag
);

  typedef struct {
    logic        pair;
    logic [3:0]  symbol;
    logic        cdm;
    int          first;
    int          stride;
    int          count;
    logic [3:0]  tag;
    longint      serve_cycle;
  } request_t;

  // Requests waiting behind the one being served
  localparam int QUEUE_DEPTH = 2;

  // Cycles from a request's acceptance to its first beat
  int latency = 0;

  // With ready_in_reset set, re_req_ready stays high while rst_n is low, as
  // in an RE buffer that is not reset with the block
  bit ready_in_reset = 1'b0;

  logic [127:0] re_mem [0:RE_WORDS-1];

  request_t queue [$];
  request_t current;
  bit       current_active = 1'b0;
  int       current_beat = 0;
  int       current_total = 0;

  // Status for the bench
  int requests_accepted = 0;
  int beats_queued = 0;
  int beats_accepted = 0;
  int request_start_beat [0:1023];
  int request_total_beats [0:1023];
  longint request_cycle [0:1023];
  logic [3:0] request_tag [0:1023];
  longint cycle = 0;

  logic [31:0] random_state = 32'h0;

  // Partition p takes the vectors of partition p - rotate, so that the
  // enabled set of a case can move onto other partitions
  int rotate = 0;

  // Every partition takes partition 0's vectors, for runs that compare
  // the partitions with each other
  bit mirror = 1'b0;

  // With stray set, the buffer sends beats with the last request's tag
  // while it serves no request; the block must discard them
  bit         stray = 1'b0;
  bit         stray_out = 1'b0;
  bit         served = 1'b0;
  logic [3:0] last_tag = 4'd0;
  int         stray_beats = 0;

  // Tag the next data request must carry: data requests use the tags 1 to
  // 15 in turn, and the first after a flush has tag 1
  logic [3:0] next_data_tag = 4'd1;

  // Vector file
  function automatic void load(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("RE vector file %s not found", path));
      return;
    end
    $fclose(fd);
    $readmemh(path, re_mem);
  endfunction

  function automatic int pending_beats();
    return beats_queued - beats_accepted;
  endfunction

  // Symbol of the file for a request symbol
  function automatic int file_symbol(request_t request, int beat_symbol);
    if (request.pair) begin
      return beat_symbol;
    end
    if (request.symbol == symbol0) begin
      return 0;
    end
    return 1;
  endfunction

  // One beat of all eight partitions
  function automatic logic [1023:0] beat_word(request_t request, int beat);
    logic [1023:0] word;
    int source;
    int subcarrier;
    int beat_symbol;
    int k;
    int s;
    int index;
    subcarrier = request.pair ? beat / 2 : beat;
    beat_symbol = request.pair ? beat % 2 : 0;
    k = request.first + request.stride * subcarrier;
    s = file_symbol(request, beat_symbol);
    word = '0;
    for (int p = 0; p < N_PART; p++) begin
      source = mirror ? 0 : (p - rotate + N_PART) % N_PART;
      index = ((s * 2 + int'(request.cdm)) * int'(n_re) + k) * N_PART + source;
      if (random_data) begin
        for (int a = 0; a < 4; a++) begin
          word[128 * p + 32 * a +: 32] = mix32(index * 4 + a);
        end
      end else if (k < int'(n_re) && index < RE_WORDS) begin
        word[128 * p +: 128] = re_mem[index];
      end
    end
    return word;
  endfunction

  // Request checks on acceptance
  function automatic void accept_request(request_t request);
    int last;
    int beats;
    bit flush;
    last = request.first + request.stride * (request.count - 1);
    beats = request.pair ? 2 * request.count : request.count;
    if (reset_flush && request.tag == 4'd0) begin
      if (request.count != 1 || request.first != 0 || request.stride != 1) begin
        fail($sformatf("request with the reserved flush tag 0: first %0d stride %0d count %0d",
                       request.first, request.stride, request.count));
      end
    end else begin
      if (request.count == 0) begin
        fail("RE request with count 0");
      end
      if (last >= int'(n_re)) begin
        fail($sformatf("RE request first %0d stride %0d count %0d runs past N_RE %0d",
                       request.first, request.stride, request.count, n_re));
      end
      if (!request.pair && request.symbol != symbol0 && request.symbol != symbol1) begin
        fail($sformatf("RE request for symbol %0d, programmed DMRS symbols are %0d and %0d",
                       request.symbol, symbol0, symbol1));
      end
      if (request.pair && request.symbol != symbol0) begin
        fail($sformatf("pair request for symbol %0d, first symbol of the pair is %0d",
                       request.symbol, symbol0));
      end
    end

    // Tags still owed in the buffer must differ from the new one; a second
    // flush after a second reset reuses tag 0 as specified
    flush = reset_flush && request.tag == 4'd0;

    // At most one data request outstanding: a data request comes only after
    // every beat of the requests before it has been taken. The flush after a
    // reset is sent while beats from before the reset may still be owed.
    if (!flush && pending_beats() != 0) begin
      fail($sformatf("RE request with tag %0d while %0d beats of earlier requests are still owed",
                     request.tag, pending_beats()));
    end

    if (flush) begin
      next_data_tag = 4'd1;
    end else begin
      if (request.tag != next_data_tag) begin
        fail($sformatf("RE data request with tag %0d, the next tag in turn is %0d", request.tag, next_data_tag));
      end
      next_data_tag = (request.tag == 4'd15) ? 4'd1 : request.tag + 4'd1;
    end
    if (!flush && current_active && current_beat < current_total && current.tag == request.tag) begin
      fail($sformatf("RE request reuses tag %0d while %0d beats of that tag are still due",
                     request.tag, current_total - current_beat));
    end
    foreach (queue[i]) begin
      if (!flush && queue[i].tag == request.tag) begin
        fail($sformatf("RE request reuses tag %0d of a request still queued", request.tag));
      end
    end

    request_start_beat[requests_accepted % 1024] = beats_queued;
    request_total_beats[requests_accepted % 1024] = beats;
    request_cycle[requests_accepted % 1024] = cycle;
    request_tag[requests_accepted % 1024] = request.tag;
    requests_accepted++;
    beats_queued += beats;
    queue.push_back(request);
  endfunction

  // Request port
  always @(posedge clk) begin
    request_t request;
    cycle++;
    if (random_state == 32'h0) begin
      random_state = xorshift32(seed ^ 32'h5EED_0001);
    end
    if (re_req_valid && re_req_ready) begin
      request.pair = re_req_pair;
      request.symbol = re_req_symbol;
      request.cdm = re_req_cdm;
      request.first = int'(re_req_first);
      request.stride = int'(re_req_stride);
      request.count = int'(re_req_count);
      request.tag = re_req_tag;
      request.serve_cycle = cycle + longint'(latency);
      accept_request(request);
    end
    random_state = xorshift32(random_state);
    // Unless ready_in_reset is set, no request is taken while rst_n is low
    re_req_ready <= (rst_n || ready_in_reset) && (queue.size() < QUEUE_DEPTH)
                 && ((random_state % 100) >= request_stall_percent);
  end

  // Beat port: valid holds until accepted, stalls only start between beats
  always @(posedge clk) begin
    logic [31:0] draw;
    if (re_valid && re_ready) begin
      if (stray_out) begin
        stray_beats++;
      end else begin
        beats_accepted++;
      end
    end
    if (!re_valid || re_ready) begin
      if (!current_active || current_beat >= current_total) begin
        current_active = 1'b0;
        if (queue.size() > 0 && queue[0].serve_cycle <= cycle) begin
          current = queue.pop_front();
          current_active = 1'b1;
          current_beat = 0;
          current_total = current.pair ? 2 * current.count : current.count;
        end
      end
      random_state = xorshift32(random_state);
      draw = random_state % 100;
      if (current_active && current_beat < current_total && !hold && draw >= stall_percent) begin
        re_valid <= 1'b1;
        re_data <= beat_word(current, current_beat);
        re_tag <= current.tag;
        stray_out <= 1'b0;
        current_beat++;
        last_tag = current.tag;
        served = 1'b1;
      end else if (stray && served && !current_active && queue.size() == 0 && !hold) begin
        re_valid <= 1'b1;
        re_data <= {32{mix32(32'(stray_beats))}};
        re_tag <= last_tag;
        stray_out <= 1'b1;
      end else begin
        re_valid <= 1'b0;
      end
    end
  end

  initial begin
    re_valid = 1'b0;
    re_data = '0;
    re_tag = '0;
    re_req_ready = 1'b0;
  end

endmodule
