`timescale 1ns/1ps
package bench_pkg;

  localparam bit [1:0] LOOKUP = 2'd0;
  localparam bit [1:0] UPDATE = 2'd1;
  localparam bit [1:0] WBINV = 2'd2;
  localparam bit [1:0] RESERVED = 2'd3;

  localparam bit [1:0] HIT = 2'd0;
  localparam bit [1:0] MISS = 2'd1;
  localparam bit [1:0] ERROR = 2'd2;
  localparam bit [1:0] BADOP = 2'd3;

  // expected status codes beyond the four above
  localparam int ANY_STATUS = -1;
  localparam int HIT_OR_MISS = 4;

  typedef bit [223:0] context_t;
  typedef bit [23:0] id_t;

  typedef struct {
    bit [1:0] op;
    id_t id;
    context_t data;
    bit [6:0] mask;
    int unsigned not_before;
    int unsigned gap;
    int expect_status;
    int expect_latency;
    int expect_cycle;
    bit on_time;
    int unsigned accept_cycle;
  } request_t;

  // inputs change this long after the clock edge, so no clock tree depth can race them
  localparam realtime DRIVE_DELAY = 0.1;

  // run state
  int unsigned cycle = 0;
  bit failed = 0;
  int unsigned trace_from = 32'hFFFF_FFFF;
  bit [63:0] random_state = 64'h1;
  bit [63:0] memory_seed = 64'h1;

  // request ports
  request_t send_queue[2][$];
  request_t outstanding[2][$];
  bit presenting[2] = '{0, 0};
  int unsigned accepted[2] = '{0, 0};
  int unsigned accepted_updates = 0;
  int unsigned response_count[4] = '{0, 0, 0, 0};
  int unsigned responses_total = 0;
  int unsigned last_response_cycle = 32'hFFFF_FFFF;
  int unsigned last_latency = 0;
  int unsigned longest_latency[2] = '{0, 0};

  // host memory settings
  bit [39:0] context_base = 40'h00_0000_0000;
  int unsigned read_latency_min = 200;
  int unsigned read_latency_max = 200;
  int unsigned write_latency_min = 200;
  int unsigned write_latency_max = 200;
  int unsigned ar_stall = 0;
  int unsigned aw_stall = 0;
  int unsigned w_stall = 0;
  int unsigned r_stall = 0;
  int unsigned b_stall = 0;
  bit hold_read_data = 0;
  bit hold_write_data = 0;
  bit hold_write_address = 0;
  int unsigned long_stall = 0;
  bit hold_write_response = 0;
  int unsigned read_error_count[id_t];
  int unsigned write_error_count[id_t];

  // host memory statistics
  int unsigned reads_issued[id_t];
  int unsigned writes_issued[id_t];
  int unsigned read_total = 0;
  int unsigned write_total = 0;
  int unsigned reads_pending = 0;
  int unsigned writes_pending = 0;
  int unsigned last_ar_cycle = 0;
  int unsigned last_r_cycle = 0;
  int unsigned last_aw_cycle = 0;
  int unsigned last_w_cycle = 0;
  int unsigned last_b_cycle = 0;
  int unsigned max_writes_pending = 0;
  int unsigned max_reads_pending = 0;
  int unsigned read_errors_delivered = 0;
  int unsigned write_errors_delivered = 0;
  int unsigned write_data_first = 0;
  int unsigned write_address_first = 0;
  int unsigned write_pairs_together = 0;
  int unsigned unpaired_addresses = 0;
  int unsigned unpaired_data = 0;
  int unsigned responses_while_full = 0;
  int unsigned address_streak_best = 0;
  int unsigned data_streak_best = 0;

  function automatic bit tracing();
    return cycle >= trace_from;
  endfunction

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    failed = 1;
    $finish;
  endfunction

  // splitmix64
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [63:0] random64();
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state);
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    bit [63:0] value;
    if (bound == 0)
      return 0;
    value = random64();
    return int'(value[62:0] % 63'(bound));
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic context_t random_context();
    context_t value;
    value[63:0] = random64();
    value[127:64] = random64();
    value[191:128] = random64();
    value[223:192] = 32'(random64() >> 32);
    return value;
  endfunction

  function automatic request_t make_request(bit [1:0] op, id_t id, context_t data = '0, bit [6:0] mask = '0);
    request_t request;
    request.op = op;
    request.id = id;
    request.data = data;
    request.mask = mask;
    request.not_before = 0;
    request.gap = 0;
    request.expect_status = ANY_STATUS;
    request.expect_latency = -1;
    request.expect_cycle = -1;
    request.on_time = 0;
    request.accept_cycle = 0;
    return request;
  endfunction

  function automatic void send(int port, request_t request);
    send_queue[port].push_back(request);
  endfunction

  function automatic bit ports_idle();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 && !presenting[0] && !presenting[1]
      && outstanding[0].size() == 0 && outstanding[1].size() == 0;
  endfunction

  function automatic int unsigned pending_requests();
    return send_queue[0].size() + send_queue[1].size() + outstanding[0].size() + outstanding[1].size()
      + presenting[0] + presenting[1];
  endfunction

endpackage
