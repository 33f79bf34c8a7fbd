`timescale 1ns/1ps
module ctx_cache_tb;
  import bench_pkg::*;
  import context_model::*;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] BASE_LO = 12'h008;
  localparam bit [11:0] BASE_HI = 12'h00C;
  localparam bit [11:0] HIT_COUNT = 12'h010;
  localparam bit [11:0] MISS_COUNT = 12'h014;
  localparam bit [11:0] WRITEBACK_COUNT = 12'h018;
  localparam bit [11:0] CORRECTED_COUNT = 12'h01C;
  localparam bit [11:0] UNCORRECTED_COUNT = 12'h020;
  localparam bit [11:0] POISON_COUNT = 12'h024;
  localparam bit [11:0] AXI_ERROR_COUNT = 12'h028;
  localparam bit [11:0] ERRINJ = 12'h030;
  localparam bit [11:0] ERRLOG = 12'h034;
  localparam bit [11:0] POISON_RELEASE = 12'h038;
  localparam bit [11:0] TAG_CLEAR = 12'h03C;
  localparam bit [11:0] TAGERR_LOG = 12'h040;

  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_PHASE = 3.7;
  localparam int INIT_CYCLES = 256;
  localparam bit [39:0] BASE = 40'h3A_5C40_0000;

  real period_ns = 1.12;
  string test_name = "random";
  int seed = 1;
  int unsigned cycle_limit = 60000;
  int unsigned stall_limit = 20000;

  // clocks, resets, scan
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // request and response ports
  logic req0_valid, req1_valid;
  logic req0_ready, req1_ready;
  logic [1:0] req0_op, req1_op;
  logic [23:0] req0_id, req1_id;
  logic [223:0] req0_data, req1_data;
  logic [6:0] req0_wmask, req1_wmask;
  logic rsp0_valid, rsp1_valid;
  logic [1:0] rsp0_op, rsp1_op;
  logic [23:0] rsp0_id, rsp1_id;
  logic [1:0] rsp0_status, rsp1_status;
  logic [223:0] rsp0_data, rsp1_data;

  // AXI
  logic [4:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [3:0] axi_awqos;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [4:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [4:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [3:0] axi_arqos;
  logic axi_arvalid;
  logic axi_arready;
  logic [4:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  // APB
  logic apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;

  ctx_cache dut (.*);

  port_agent port0 (
    .clk, .rst_n, .port_index(1'b0), .ready(req0_ready), .valid(req0_valid), .op(req0_op), .id(req0_id),
    .data(req0_data), .wmask(req0_wmask), .response_valid(rsp0_valid), .response_op(rsp0_op),
    .response_id(rsp0_id), .response_status(rsp0_status), .response_data(rsp0_data)
  );

  port_agent port1 (
    .clk, .rst_n, .port_index(1'b1), .ready(req1_ready), .valid(req1_valid), .op(req1_op), .id(req1_id),
    .data(req1_data), .wmask(req1_wmask), .response_valid(rsp1_valid), .response_op(rsp1_op),
    .response_id(rsp1_id), .response_status(rsp1_status), .response_data(rsp1_data)
  );

  axi_host host (
    .clk, .rst_n,
    .awid(axi_awid), .awaddr(axi_awaddr), .awlen(axi_awlen), .awsize(axi_awsize), .awburst(axi_awburst),
    .awlock(axi_awlock), .awcache(axi_awcache), .awprot(axi_awprot), .awqos(axi_awqos),
    .awvalid(axi_awvalid), .awready(axi_awready),
    .wdata(axi_wdata), .wstrb(axi_wstrb), .wlast(axi_wlast), .wvalid(axi_wvalid), .wready(axi_wready),
    .bid(axi_bid), .bresp(axi_bresp), .bvalid(axi_bvalid), .bready(axi_bready),
    .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen), .arsize(axi_arsize), .arburst(axi_arburst),
    .arlock(axi_arlock), .arcache(axi_arcache), .arprot(axi_arprot), .arqos(axi_arqos),
    .arvalid(axi_arvalid), .arready(axi_arready),
    .rid(axi_rid), .rdata(axi_rdata), .rresp(axi_rresp), .rlast(axi_rlast), .rvalid(axi_rvalid), .rready(axi_rready)
  );

  apb_driver apb (
    .pclk, .presetn, .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .paddr(apb_paddr),
    .pwdata(apb_pwdata), .pstrb(apb_pstrb), .pprot(apb_pprot), .prdata(apb_prdata), .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // core reset empties the cache
  always @(posedge clk)
    if (!rst_n)
      reset_core();

  // ready stays low in reset and through initialization
  int unsigned low_edges = 0;
  int unsigned since_release = 0;
  bit ready_seen = 0;
  realtime core_release_time = 0;
  realtime apb_release_time = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_edges > 0 && (req0_ready || req1_ready))
        fail("request port ready during reset");
      low_edges++;
      since_release = 0;
      ready_seen = 0;
    end else begin
      low_edges = 0;
      since_release++;
      if (since_release <= INIT_CYCLES && (req0_ready || req1_ready))
        fail("request port ready during initialization");
      if (req0_ready || req1_ready)
        ready_seen = 1;
    end
  end

  // watchdog
  int unsigned progress_cycle = 0;
  int unsigned progress_mark = 0;

  always @(posedge clk) begin
    if (cycle > cycle_limit)
      fail("watchdog: run too long");
    if (responses_total + accepted[0] + accepted[1] != progress_mark || pending_requests() == 0) begin
      progress_mark = responses_total + accepted[0] + accepted[1];
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > stall_limit) begin
      fail($sformatf("watchdog: no progress, %0d requests pending", pending_requests()));
    end
  end

  // time and resets

  realtime reset_assert_time = 0;

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int unsigned target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_pclk(int unsigned count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic realtime min_reset();
    realtime length;
    length = 4 * 2 * PCLK_HALF;
    if (8 * period_ns > length)
      length = 8 * period_ns;
    return length;
  endfunction

  // reset edges fall 0.3 ns after a clk edge, away from every clock edge
  task automatic pulse_reset(bit core, bit peripheral, realtime length);
    @(posedge clk);
    #0.3;
    reset_assert_time = $realtime;
    if (core)
      rst_n = 1'b0;
    if (peripheral)
      presetn = 1'b0;
    #(length);
    if (core) begin
      rst_n = 1'b1;
      core_release_time = $realtime;
    end
    if (peripheral) begin
      presetn = 1'b1;
      apb_release_time = $realtime;
    end
  endtask

  task automatic settle_after_reset();
    realtime latest;
    latest = core_release_time > apb_release_time ? core_release_time : apb_release_time;
    while ($realtime < latest + 100.0)
      @(posedge pclk);
  endtask

  task automatic wait_ready();
    int unsigned start;
    start = cycle;
    while (!ready_seen) begin
      @(negedge clk);
      if (cycle - start > 3000)
        fail("request ports never ready");
    end
  endtask

  task automatic configure();
    settle_after_reset();
    apb.write(BASE_LO, {context_base[31:5], 5'd0});
    apb.write(BASE_HI, {24'd0, context_base[39:32]});
    apb.write(CTRL, 32'd1);
    wait_ready();
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    core_release_time = $realtime;
    apb_release_time = $realtime;
    configure();
  endtask

  task automatic core_reset();
    pulse_reset(1'b1, 1'b0, min_reset());
    configure();
  endtask

  // requests

  function automatic id_t make_id(int unsigned tag, int unsigned set);
    return {tag[15:0], set[7:0]};
  endfunction

  function automatic bit [6:0] random_mask();
    bit [6:0] mask;
    mask = 7'(random64());
    if (mask == 7'd0)
      mask = 7'd1;
    return mask;
  endfunction

  function automatic void lookup(int port, id_t id, int expect_status = ANY_STATUS, int unsigned not_before = 0,
                                 int expect_latency = -1);
    request_t request;
    request = make_request(LOOKUP, id, random_context(), 7'(random64()));
    request.expect_status = expect_status;
    request.not_before = not_before;
    request.expect_latency = expect_latency;
    send(port, request);
  endfunction

  function automatic void update(int port, id_t id, context_t data, bit [6:0] mask, int expect_status = ANY_STATUS,
                                 int unsigned not_before = 0);
    request_t request;
    request = make_request(UPDATE, id, data, mask);
    request.expect_status = expect_status;
    request.not_before = not_before;
    send(port, request);
  endfunction

  function automatic void update_random(int port, id_t id, int expect_status = ANY_STATUS, int unsigned not_before = 0);
    update(port, id, random_context(), random_mask(), expect_status, not_before);
  endfunction

  function automatic void wbinv(int port, id_t id, int expect_status = ANY_STATUS, int unsigned not_before = 0);
    request_t request;
    request = make_request(WBINV, id, random_context(), 7'(random64()));
    request.expect_status = expect_status;
    request.not_before = not_before;
    send(port, request);
  endfunction

  function automatic void reserved(int port, id_t id, int unsigned not_before = 0);
    request_t request;
    request = make_request(RESERVED, id, random_context(), 7'(random64()));
    request.expect_status = BADOP;
    request.not_before = not_before;
    send(port, request);
  endfunction

  // a request that must be accepted at exactly its cycle, so that the case meets the pipeline as planned
  function automatic void planned(int port, bit [1:0] op, id_t id, int expect_status, int unsigned at,
                                  int expect_latency = -1);
    request_t request;
    request = make_request(op, id, random_context(), op == UPDATE ? random_mask() : 7'(random64()));
    request.expect_status = expect_status;
    request.not_before = at;
    request.expect_latency = expect_latency;
    request.on_time = 1;
    send(port, request);
  endfunction

  task automatic wait_idle(int unsigned limit = 20000);
    int unsigned start;
    start = cycle;
    while (!ports_idle()) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("requests not answered, %0d pending", pending_requests()));
    end
  endtask

  task automatic wait_port_idle(int port);
    int unsigned start;
    start = cycle;
    while (send_queue[port].size() != 0 || presenting[port] || outstanding[port].size() != 0) begin
      @(negedge clk);
      if (cycle - start > 5000)
        fail($sformatf("port %0d requests not answered", port));
    end
  endtask

  // host memory

  task automatic set_latency(int unsigned read_low, int unsigned read_high, int unsigned write_low, int unsigned write_high);
    read_latency_min = read_low;
    read_latency_max = read_high;
    write_latency_min = write_low;
    write_latency_max = write_high;
  endtask

  task automatic set_stalls(int unsigned percent);
    ar_stall = percent;
    aw_stall = percent;
    w_stall = percent;
    r_stall = percent;
    b_stall = percent;
  endtask

  function automatic int unsigned reads_of(id_t id);
    return reads_issued.exists(id) ? reads_issued[id] : 0;
  endfunction

  function automatic int unsigned writes_of(id_t id);
    return writes_issued.exists(id) ? writes_issued[id] : 0;
  endfunction

  // registers

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    apb.read(address, value);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    apb.check(address, expected, mask);
  endtask

  // wait until no miss or buffer entry is in use and the host has nothing pending
  task automatic wait_quiet(int unsigned limit = 20000);
    bit [31:0] status;
    int unsigned start;
    start = cycle;
    wait_idle(limit);
    forever begin
      read_register(STATUS, status);
      if (status[12:8] == 5'd0 && status[20:16] == 5'd0 && reads_pending == 0 && writes_pending == 0)
        break;
      if (cycle - start > limit)
        fail($sformatf("cache not quiet, status %08h", status));
      wait_cycles(20);
    end
  endtask

  task automatic flush(output int unsigned done_cycle, input int unsigned limit = 20000);
    bit [31:0] value;
    int unsigned start;
    int unsigned first_accepted[2];
    int unsigned poll_accepted[2];
    bit running;
    apb.write(CTRL, 32'd3);
    start = cycle;
    running = 0;
    forever begin
      // the flush ran from the end of the first poll that saw it to the start of each later one
      poll_accepted = accepted;
      read_register(CTRL, value);
      if (!value[1])
        break;
      if (!running) begin
        first_accepted = accepted;
        running = 1;
      end else if (poll_accepted[0] - first_accepted[0] > 2 || poll_accepted[1] - first_accepted[1] > 2) begin
        fail("requests accepted beyond the skid buffer during a flush");
      end
      if (cycle - start > limit)
        fail("flush never ends");
    end
    done_cycle = cycle;
    read_register(STATUS, value);
    if (value[1])
      fail("STATUS.FLUSH_BUSY after the flush ended");
  endtask

  // after a flush every update answered before it ended is in host memory
  task automatic flush_and_check(input int unsigned limit = 20000);
    int unsigned done_cycle;
    int unsigned stale;
    flush(done_cycle, limit);
    if (writes_pending != 0 || reads_pending != 0)
      fail($sformatf("flush ended with %0d writes and %0d reads outstanding", writes_pending, reads_pending));
    if (unpaired_addresses != 0 || unpaired_data != 0)
      fail($sformatf("flush ended with %0d write addresses and %0d data beats unpaired", unpaired_addresses,
                     unpaired_data));
    stale = stale_in_host(done_cycle);
    if (stale != 0)
      fail($sformatf("%0d contexts not written back by the flush", stale));
  endtask

  // bench tallies at the last counter clear
  int unsigned hits_at_clear = 0;
  int unsigned reads_at_clear = 0;
  int unsigned writes_at_clear = 0;

  task automatic clear_counters();
    apb.write(HIT_COUNT, 32'd0);
    apb.write(MISS_COUNT, 32'd0);
    apb.write(WRITEBACK_COUNT, 32'd0);
    apb.write(CORRECTED_COUNT, 32'd0);
    apb.write(UNCORRECTED_COUNT, 32'd0);
    apb.write(POISON_COUNT, 32'd0);
    apb.write(AXI_ERROR_COUNT, 32'd0);
    corrected_due = 0;
    uncorrected_due = 0;
    hits_at_clear = response_count[HIT];
    reads_at_clear = read_total;
    writes_at_clear = write_total;
  endtask

  function automatic void mark_reset_tallies();
    hits_at_clear = response_count[HIT];
    reads_at_clear = read_total;
    writes_at_clear = write_total;
  endfunction

  task automatic check_traffic_counters();
    expect_register(HIT_COUNT, response_count[HIT] - hits_at_clear);
    expect_register(MISS_COUNT, read_total - reads_at_clear);
    expect_register(WRITEBACK_COUNT, write_total - writes_at_clear);
  endtask

  // every listed context misses after a core reset and returns host memory
  task automatic check_all_miss(ref id_t ids[$]);
    foreach (ids[i])
      lookup(i % 2, ids[i], MISS);
    wait_idle();
  endtask

  // shared preparation

  id_t filler_ids[$];

  task automatic prepare(ref id_t ids[$], input bit dirty);
    foreach (ids[i]) begin
      lookup(i % 2, ids[i]);
      if (dirty)
        update_random(i % 2, ids[i]);
    end
    wait_idle();
  endtask

  task automatic prepare_one(id_t id, bit dirty);
    id_t ids[$];
    ids.push_back(id);
    prepare(ids, dirty);
  endtask

  // eight other hits push a line out of the line store
  task automatic prepare_filler();
    filler_ids.delete();
    for (int tag = 1; tag <= 4; tag++) begin
      filler_ids.push_back(make_id(tag, 253));
      filler_ids.push_back(make_id(tag, 254));
    end
    prepare(filler_ids, 1'b0);
  endtask

  task automatic push_out_of_line_store();
    foreach (filler_ids[i])
      lookup(0, filler_ids[i], HIT_OR_MISS);
    wait_idle();
    foreach (filler_ids[i])
      lookup(0, filler_ids[i], HIT);
    wait_idle();
  endtask

  task automatic expect_buffer_used(int unsigned expected);
    bit [31:0] status;
    read_register(STATUS, status);
    if (status[12:8] != 5'(expected))
      fail($sformatf("STATUS shows %0d buffer entries in use, %0d expected", status[12:8], expected));
  endtask

  task automatic wait_writes_settled(int unsigned quiet_cycles, int unsigned limit);
    int unsigned mark;
    int unsigned since;
    int unsigned start;
    start = cycle;
    mark = write_total;
    since = cycle;
    while (cycle - since < quiet_cycles) begin
      @(negedge clk);
      if (write_total != mark) begin
        mark = write_total;
        since = cycle;
      end
      if (cycle - start > limit)
        fail("write-backs never settle");
    end
  endtask

  function automatic int unsigned read_handshake_due();
    return last_ar_cycle + read_latency_max;
  endfunction

  task automatic wait_read_issued(id_t id, int unsigned count);
    int unsigned start;
    start = cycle;
    while (reads_of(id) < count) begin
      @(negedge clk);
      if (cycle - start > 2000)
        fail($sformatf("no AXI read of id %06h", id));
    end
  endtask

  // workload

  id_t hot_ids[$];
  int unsigned packet_index[2];
  int unsigned miss_packets = 0;
  bit feeding = 0;

  function automatic void push_packet(int port);
    id_t id;
    bit miss;
    miss = (packet_index[port] % 8) == (port == 0 ? 7 : 3);
    if (miss) begin
      // even misses land in sets of dirty lines, odd ones in sets of clean lines
      if (miss_packets % 2 == 0)
        id = make_id(64 + miss_packets, 16 + (miss_packets / 2) % 32);
      else
        id = make_id(64 + miss_packets, 48 + (miss_packets / 2) % 128);
      miss_packets++;
    end else begin
      id = hot_ids[random_below(hot_ids.size())];
    end
    lookup(port, id, miss ? MISS : HIT);
    update(port, id, random_context(), random_below(4) == 0 ? 7'h7F : 7'h03 | random_mask(), miss ? HIT_OR_MISS : HIT);
    packet_index[port]++;
  endfunction

  task automatic feed_lookups();
    while (feeding) begin
      for (int port = 0; port < 2; port++)
        while (send_queue[port].size() < 4)
          lookup(port, hot_ids[random_below(hot_ids.size())], HIT);
      @(negedge clk);
    end
  endtask

  task automatic feed_packets();
    while (feeding) begin
      for (int port = 0; port < 2; port++)
        while (send_queue[port].size() < 6)
          push_packet(port);
      @(negedge clk);
    end
  endtask

  task automatic run_workload();
    int unsigned worst;
    int unsigned start;
    int unsigned count;
    int unsigned access_rate;
    int unsigned packet_rate;
    int unsigned ramp;
    int unsigned window;
    int unsigned writes_before;

    cycle_limit = 40000;
    bring_up();

    // warm-up with a fast host
    set_latency(20, 40, 20, 40);
    for (int set = 0; set < 16; set++)
      for (int tag = 1; tag <= 4; tag++)
        hot_ids.push_back(make_id(tag, set));
    foreach (hot_ids[i]) begin
      lookup(i % 2, hot_ids[i], MISS);
      update_random(i % 2, hot_ids[i], HIT_OR_MISS);
    end
    for (int set = 16; set < 48; set++)
      for (int tag = 1; tag <= 4; tag++) begin
        lookup(set % 2, make_id(tag, set), MISS);
        update_random(set % 2, make_id(tag, set), HIT_OR_MISS);
      end
    for (int set = 48; set < 176; set++)
      for (int tag = 1; tag <= 4; tag++)
        lookup(tag % 2, make_id(tag, set), MISS);
    wait_idle();
    wait_cycles(50);

    // uncontended hit latency
    worst = 0;
    for (int probe = 0; probe < 8; probe++) begin
      lookup(probe % 2, hot_ids[probe * 7], HIT, 0, 5);
      wait_idle();
      if (last_latency > worst)
        worst = last_latency;
      wait_cycles(8);
    end

    // all-hit lookups on both ports
    feeding = 1;
    fork
      feed_lookups();
    join_none
    wait_cycles(300);
    start = accepted[0] + accepted[1];
    window = 2000;
    wait_cycles(window);
    count = accepted[0] + accepted[1] - start;
    access_rate = count * 1000 / window;
    feeding = 0;
    wait_idle();
    wait_cycles(20);

    // packets at the host round trip of 200 cycles
    set_latency(200, 200, 200, 200);
    packet_index[0] = 0;
    packet_index[1] = 0;
    writes_before = write_total;
    feeding = 1;
    fork
      feed_packets();
    join_none
    ramp = 1500;
    window = 4000;
    wait_cycles(ramp);
    start = accepted_updates;
    wait_cycles(window);
    count = accepted_updates - start;
    packet_rate = count * 1000 / window;
    feeding = 0;
    wait_idle();
    $display("packet phase: %0d misses, %0d write-backs, most reads pending %0d, most writes pending %0d",
             miss_packets, write_total - writes_before, max_reads_pending, max_writes_pending);

    $display("FIGURE hit_latency_cycles %0d", worst);
    $display("FIGURE access_rate_per_kcycle %0d", access_rate);
    $display("FIGURE packet_rate_per_kcycle %0d", packet_rate);
  endtask

  // random mixed traffic

  id_t pool[$];
  int unsigned hot_share = 50;
  int unsigned op_weight[4];
  bit traffic_on = 0;
  bit background_on = 0;
  bit background_done = 1;
  int unsigned flushes_in_background = 0;

  function automatic void make_pool(int unsigned sets, int unsigned tags, int unsigned first_set = 0,
                                    int unsigned first_tag = 1);
    pool.delete();
    for (int unsigned tag = 0; tag < tags; tag++)
      for (int unsigned set = 0; set < sets; set++)
        pool.push_back(make_id(first_tag + tag, first_set + set));
  endfunction

  function automatic id_t pick_id();
    int unsigned hot;
    hot = pool.size() / 5 + 1;
    if (chance(hot_share))
      return pool[random_below(hot)];
    return pool[random_below(pool.size())];
  endfunction

  function automatic bit [1:0] pick_op();
    int unsigned total;
    int unsigned draw;
    total = op_weight[0] + op_weight[1] + op_weight[2] + op_weight[3];
    draw = random_below(total);
    for (int op = 0; op < 4; op++) begin
      if (draw < op_weight[op])
        return 2'(op);
      draw -= op_weight[op];
    end
    return LOOKUP;
  endfunction

  function automatic request_t random_request();
    request_t request;
    int unsigned gap_draw;
    request = make_request(pick_op(), pick_id(), random_context(), 7'(random64()));
    gap_draw = random_below(100);
    request.gap = gap_draw < 65 ? 0 : (gap_draw < 90 ? random_range(1, 3) : random_range(4, 24));
    if (request.op == RESERVED)
      request.expect_status = BADOP;
    return request;
  endfunction

  // requests on both ports; some pairs hit one id on the same edge
  task automatic random_traffic(int unsigned count);
    request_t first;
    request_t second;
    int unsigned sent;
    sent = 0;
    while (sent < count && traffic_on) begin
      for (int port = 0; port < 2; port++)
        while (send_queue[port].size() < 3 && sent < count) begin
          if (chance(8) && send_queue[0].size() == send_queue[1].size()) begin
            first = random_request();
            second = random_request();
            second.id = first.id;
            first.gap = 0;
            second.gap = 0;
            first.not_before = cycle + 6;
            second.not_before = cycle + 6;
            send(0, first);
            send(1, second);
            sent += 2;
          end else begin
            send(port, random_request());
            sent++;
          end
        end
      @(negedge clk);
    end
  endtask

  task automatic check_status_fields();
    bit [31:0] status;
    read_register(STATUS, status);
    if (status[20:16] > 5'd16 || status[12:8] > 5'd24 || status[0])
      fail($sformatf("STATUS %08h out of range", status));
  endtask

  task automatic background_registers(int unsigned flush_at);
    bit [31:0] value;
    int unsigned done_cycle;
    background_done = 0;
    while (background_on) begin
      case (random_below(6))
        0: check_status_fields();
        1: read_register(HIT_COUNT, value);
        2: read_register(MISS_COUNT, value);
        3: read_register(ERRLOG, value);
        4: expect_register(BASE_LO, {context_base[31:5], 5'd0});
        default: expect_register(CTRL, 32'd1, 32'd1);
      endcase
      if (flush_at != 0 && cycle >= flush_at && flushes_in_background == 0) begin
        flush(done_cycle);
        flushes_in_background++;
      end
      wait_pclk(random_range(1, 8));
    end
    background_done = 1;
  endtask

  task automatic run_random();
    int unsigned count;
    cycle_limit = 50000;
    if (seed % 2 == 1) begin
      make_pool(12, 10);
      op_weight = '{40, 38, 14, 8};
      set_latency(8, 260, 8, 260);
      set_stalls(25);
      count = 2600;
    end else begin
      make_pool(48, 7, 100, 3);
      op_weight = '{45, 40, 10, 5};
      set_latency(30, 200, 30, 200);
      set_stalls(15);
      count = 3000;
    end
    bring_up();
    mark_reset_tallies();

    traffic_on = 1;
    background_on = 1;
    fork
      random_traffic(count);
      background_registers(cycle + 4000);
    join_none
    wait_cycles(200);
    while (send_queue[0].size() + send_queue[1].size() > 0)
      wait_cycles(50);
    background_on = 0;
    wait (background_done);
    wait_idle();

    set_stalls(0);
    flush_and_check();
    check_traffic_counters();
    wait_quiet();

    core_reset();
    mark_reset_tallies();
    expect_register(HIT_COUNT, 32'd0);
    expect_register(MISS_COUNT, 32'd0);
    check_all_miss(pool);
    check_traffic_counters();
  endtask

  // design review cases

  // an update after its line has left the line store reads the array
  task automatic review_line_store_fallback();
    id_t target;
    target = make_id(1, 200);
    prepare_one(target, 1'b0);
    lookup(0, target, HIT);
    wait_idle();
    push_out_of_line_store();
    update_random(0, target, HIT);
    lookup(1, target, HIT);
    wait_idle();

    // updates at every distance from their lookup
    for (int distance = 1; distance <= 8; distance++) begin
      int unsigned start;
      push_out_of_line_store();
      start = cycle + 4;
      lookup(0, target, HIT, start);
      update_random(0, target, HIT, start + distance);
      wait_idle();
    end
    lookup(1, target, HIT);
    wait_idle();
  endtask

  // accesses to a victim during its eviction read find it, never host memory
  task automatic review_eviction_window();
    id_t victims[$];
    id_t lines[$];
    id_t fresh;
    int unsigned start;
    int unsigned reads;
    int unsigned due;

    // write-back-and-invalidate followed by accesses 0 to 5 cycles later
    for (int offset = 0; offset <= 5; offset++)
      victims.push_back(make_id(2, 210 + offset));
    prepare(victims, 1'b1);
    foreach (victims[offset]) begin
      reads = reads_of(victims[offset]);
      start = cycle + 4;
      wbinv(0, victims[offset], HIT, start);
      lookup(1, victims[offset], HIT, start + offset);
      update_random(1, victims[offset], HIT, start + offset + 1);
      wait_idle();
      if (reads_of(victims[offset]) != reads)
        fail($sformatf("victim %06h read from host memory", victims[offset]));
    end

    // same port, back to back
    victims.delete();
    victims.push_back(make_id(3, 216));
    prepare(victims, 1'b1);
    reads = reads_of(victims[0]);
    wbinv(0, victims[0], HIT);
    lookup(0, victims[0], HIT);
    update_random(0, victims[0], HIT);
    wait_idle();
    if (reads_of(victims[0]) != reads)
      fail("victim read from host memory");

    // a fill evicting one of four dirty lines, accesses to all four around it
    for (int offset = 0; offset <= 8; offset++) begin
      lines.delete();
      for (int tag = 1; tag <= 4; tag++)
        lines.push_back(make_id(tag, 220 + offset));
      prepare(lines, 1'b1);
      reads = 0;
      foreach (lines[i])
        reads += reads_of(lines[i]);
      fresh = make_id(9, 220 + offset);
      lookup(0, fresh, MISS);
      wait_read_issued(fresh, 1);
      due = read_handshake_due();
      foreach (lines[i]) begin
        lookup(0, lines[i], HIT, due + offset - 2 + i);
        update_random(1, lines[3 - i], HIT, due + offset - 2 + i);
      end
      wait_idle();
      foreach (lines[i])
        reads -= reads_of(lines[i]);
      if (reads != 0)
        fail($sformatf("dirty line of set %0d read from host memory", 220 + offset));
      lookup(1, fresh, HIT);
      wait_idle();
    end

    // misses to one id on both ports on one edge, and on consecutive cycles
    for (int gap = 0; gap <= 2; gap++) begin
      fresh = make_id(10 + gap, 230);
      start = cycle + 4;
      lookup(0, fresh, MISS, start);
      update_random(1, fresh, MISS, start + gap);
      wait_idle();
      if (reads_of(fresh) != 1)
        fail($sformatf("%0d reads for one missing id", reads_of(fresh)));
    end
    // a write-back-and-invalidate between them drops the clean line, so the update may miss again
    fresh = make_id(13, 230);
    start = cycle + 4;
    lookup(0, fresh, MISS, start);
    update_random(0, fresh, MISS, start + 1);
    wbinv(1, fresh, HIT_OR_MISS, start + 1);
    wait_idle();
    if (reads_of(fresh) > 2)
      fail("third read for one missing id");
  endtask

  // updates to a buffered context around its write-data handshake and its write response
  task automatic buffer_update_trial(id_t target, bit around_response, int offset);
    int unsigned start;
    int unsigned handshake;
    int unsigned writes;
    writes = writes_of(target);
    if (around_response)
      hold_write_response = 1;
    else
      hold_write_data = 1;
    wbinv(0, target, HIT);
    start = cycle;
    while (writes_of(target) == writes || (!around_response && !axi_wvalid)
           || (around_response && last_w_cycle < last_aw_cycle)) begin
      @(negedge clk);
      if (cycle - start > 500)
        fail($sformatf("no write-back of %06h", target));
    end
    wait_cycles(2);
    handshake = cycle + 10;
    update_random(1, target, HIT_OR_MISS, handshake + offset);
    wait_until(handshake - 1);
    hold_write_data = 0;
    hold_write_response = 0;
    wait_until(handshake + 1);
    if (!around_response && last_w_cycle != handshake)
      fail($sformatf("W handshake at %0d, planned %0d", last_w_cycle, handshake));
    if (around_response && last_b_cycle != handshake)
      $display("note: B handshake at %0d, planned %0d", last_b_cycle, handshake);
    wait_idle();
    wait_cycles(4);
  endtask

  task automatic review_buffer_updates();
    id_t targets[$];
    for (int offset = -6; offset <= 6; offset++) begin
      targets.push_back(make_id(4, 128 + offset + 6));
      targets.push_back(make_id(4, 160 + offset + 6));
    end
    prepare(targets, 1'b1);
    set_latency(40, 40, 2, 2);
    for (int offset = -6; offset <= 6; offset++) begin
      buffer_update_trial(make_id(4, 128 + offset + 6), 1'b0, offset);
      buffer_update_trial(make_id(4, 160 + offset + 6), 1'b1, offset);
    end
    set_latency(40, 40, 60, 60);
    flush_and_check();
    foreach (targets[i])
      lookup(i % 2, targets[i], MISS);
    wait_idle();
  endtask

  // Two write-backs fill the write queue with their data held, and a third waits in the buffer. The
  // first W beat is accepted at a planned cycle, the third is loaded in the cycle after, and an update
  // of the third lands at each cycle around that load. An update merged after the load sends the context
  // back to the array, where a lookup then hits.
  task automatic queue_load_trial(id_t first, id_t second, id_t target, int offset, output int unsigned written,
                                  output bit returned);
    int unsigned start;
    int unsigned handshake;
    int unsigned writes;
    int unsigned reads;
    writes = writes_of(target);
    hold_write_data = 1;
    wbinv(0, first, HIT);
    wbinv(1, second, HIT);
    wbinv(0, target, HIT);
    start = cycle;
    while (unpaired_addresses < 2) begin
      @(negedge clk);
      if (cycle - start > 500)
        fail("write queue not filled");
    end
    wait_cycles(4);
    if (writes_of(target) != writes)
      fail($sformatf("write address of %06h accepted while the write queue was full", target));
    handshake = cycle + 10;
    update_random(1, target, HIT, handshake + offset);
    wait_until(handshake - 1);
    hold_write_data = 0;
    wait_until(handshake + 1);
    if (last_w_cycle != handshake)
      fail($sformatf("W handshake at %0d, planned %0d", last_w_cycle, handshake));
    wait_quiet();
    written = writes_of(target) - writes;
    reads = reads_of(target);
    lookup(1, target, HIT_OR_MISS);
    wait_idle();
    returned = reads_of(target) == reads;
  endtask

  task automatic review_queue_load();
    id_t contexts[$];
    int unsigned written;
    bit returned;
    int unsigned once;
    int unsigned back;
    once = 0;
    back = 0;
    for (int offset = -8; offset <= 4; offset++)
      for (int i = 0; i < 3; i++)
        contexts.push_back(make_id(7, 40 + 3 * (offset + 8) + i));
    prepare(contexts, 1'b1);
    set_latency(40, 40, 2, 2);
    for (int offset = -8; offset <= 4; offset++) begin
      queue_load_trial(contexts[3 * (offset + 8)], contexts[3 * (offset + 8) + 1], contexts[3 * (offset + 8) + 2],
                       offset, written, returned);
      if (written != 1)
        fail($sformatf("%0d write-backs of one context around its queue load", written));
      if (returned)
        back++;
      else
        once++;
    end
    // the sweep must cross the load, so that some updates go with the write and some return to the array
    if (once == 0 || back == 0)
      fail($sformatf("queue load sweep: %0d updates went with the write, %0d returned to the array", once, back));
    $display("queue load sweep: %0d updates went with the write, %0d returned to the array", once, back);
    set_latency(40, 40, 60, 60);
    flush_and_check();
    foreach (contexts[i])
      lookup(i % 2, contexts[i], MISS);
    wait_idle();
  endtask

  // a fill into a way that held another id; both read back
  task automatic review_way_reuse();
    id_t lines[$];
    for (int tag = 1; tag <= 6; tag++)
      lines.push_back(make_id(tag, 199));
    for (int round = 0; round < 3; round++) begin
      prepare(lines, round != 1);
      foreach (lines[i])
        lookup(i % 2, lines[i], HIT_OR_MISS);
      wait_idle();
    end
  endtask

  // an update merged from the line store beside an older update to the same line
  task automatic review_line_store_race();
    id_t target;
    id_t lines[$];
    id_t fresh;
    int unsigned start;
    int unsigned due;
    int trial;
    trial = 0;
    for (int first = 1; first <= 3; first++)
      for (int second = 1; second <= 4; second++)
        for (int arrangement = 0; arrangement < 4; arrangement++) begin
          target = make_id(5 + trial / 64, 64 + trial % 64);
          trial++;
          prepare_one(target, 1'b0);
          push_out_of_line_store();
          start = cycle + 4;
          lookup(arrangement / 2, target, HIT, start);
          update(arrangement / 2, target, random_context(), 7'h01, HIT, start + first);
          update(arrangement % 2, target, random_context(), 7'h02, HIT, start + first + second);
          lookup(1, target, HIT, start + first + second + 8);
          wait_idle();
        end

    // an update in the store's shadow of a fill that replaced its clean line
    for (int offset = 0; offset <= 8; offset++) begin
      lines.delete();
      for (int tag = 1; tag <= 4; tag++)
        lines.push_back(make_id(tag, 30 + offset));
      prepare(lines, 1'b0);
      foreach (lines[i])
        lookup(i % 2, lines[i], HIT);
      wait_idle();
      fresh = make_id(9, 30 + offset);
      lookup(0, fresh, MISS);
      wait_read_issued(fresh, 1);
      due = read_handshake_due();
      foreach (lines[i])
        update_random(i % 2, lines[i], HIT_OR_MISS, due + offset - 2 + i);
      wait_idle();
      lookup(0, fresh, HIT);
      foreach (lines[i])
        lookup(1, lines[i], HIT_OR_MISS);
      wait_idle();
    end
  endtask

  // answers at fixed latency that touch nothing, and a buffered id invalidated again
  task automatic review_fixed_answers();
    id_t target;
    request_t request;
    target = make_id(6, 201);
    request = make_request(WBINV, target);
    request.expect_status = MISS;
    request.expect_latency = 5;
    send(0, request);
    wait_idle();
    request = make_request(RESERVED, target, random_context(), 7'h7F);
    request.expect_status = BADOP;
    request.expect_latency = 5;
    send(1, request);
    wait_idle();
    if (reads_of(target) != 0)
      fail("host read for an absent id");
    prepare_one(target, 1'b1);
    reserved(0, target);
    lookup(0, target, HIT);
    wbinv(1, target, HIT);
    wbinv(1, target, HIT);
    lookup(0, target, HIT);
    reserved(1, target);
    wait_idle();
    if (reads_of(target) != 1)
      fail("buffered id read from host memory");
  endtask

  // Eight lines loaded into the line store, dropped, and loaded again. Updates of all eight, one per cycle
  // behind a forwarded stream to the first, fall into cycles in which the access in P3 writes, so each keeps
  // the hit latency only if the store still gives its line. Each trial starts the store's replacement order
  // one entry later.
  task automatic review_line_store_reload();
    id_t lines[$];
    int unsigned start;
    for (int trial = 0; trial < 3; trial++) begin
      lines.delete();
      for (int i = 0; i < 8; i++)
        lines.push_back(make_id(30 + trial, 240 + i));
      for (int i = 0; i <= trial; i++) begin
        lookup(0, make_id(40 + trial, 248 + i), MISS);
        wait_idle();
      end
      foreach (lines[i]) begin
        lookup(0, lines[i], MISS);
        wait_idle();
      end
      foreach (lines[i])
        wbinv(1, lines[i], HIT);
      wait_idle();
      foreach (lines[i]) begin
        lookup(0, lines[i], MISS);
        wait_idle();
      end

      start = cycle + 4;
      for (int i = 0; i < 3; i++)
        planned(0, UPDATE, lines[0], HIT, start + i, 5);
      for (int i = 1; i < 8; i++)
        planned(0, UPDATE, lines[i], HIT, start + 2 + i, 5);
      wait_idle();
    end
  endtask

  // Reserved ops to an id, one per cycle, while its fill retires and while its write response comes in.
  // They have no effect, so an update after them hits at fixed latency, and a lookup after the write
  // response misses and reads the context again.
  task automatic review_reserved_stream();
    id_t target;
    int unsigned mark;
    int unsigned data_cycle;
    int offsets[3] = '{20, 26, 32};
    set_latency(30, 30, 30, 30);
    foreach (offsets[trial]) begin
      target = make_id(16'h0C30 + trial, 120 + trial);
      mark = last_r_cycle;
      lookup(trial % 2, target, MISS);
      while (last_r_cycle == mark)
        @(negedge clk);
      data_cycle = last_r_cycle;
      for (int i = 2; i < offsets[trial]; i++)
        reserved(1 - trial % 2, target, data_cycle + i);
      planned(trial % 2, UPDATE, target, HIT, data_cycle + offsets[trial], 5);
      wait_idle();

      wait_quiet();
      mark = last_b_cycle;
      wbinv(trial % 2, target, HIT);
      while (last_b_cycle == mark || cycle + 1 < last_b_cycle + offsets[trial]) begin
        if (send_queue[1 - trial % 2].size() == 0)
          reserved(1 - trial % 2, target, cycle + 1);
        @(negedge clk);
      end
      mark = reads_of(target);
      planned(trial % 2, LOOKUP, target, MISS, last_b_cycle + offsets[trial]);
      wait_idle();
      if (reads_of(target) != mark + 1)
        fail($sformatf("lookup of %06h after its write response not read from host memory", target));
    end
    set_latency(40, 40, 60, 60);
  endtask

  // A tag clear of way 3 of a set meets the fill and replay of the id of tag 0 in that set. The clear
  // follows a register read whose setup phase times the lookup, which moves one cycle later in each
  // trial. The clear concerns no id, so an update sent once the lookup has been answered hits.
  task automatic review_clear_beside_fill();
    id_t target;
    bit [31:0] value;
    realtime begun;
    flush_and_check();
    set_latency(30, 30, 30, 30);
    for (int trial = 0; trial < 16; trial++) begin
      target = make_id(0, 64 + trial);
      begun = $realtime;
      fork
        begin
          read_register(STATUS, value);
          apb.write(TAG_CLEAR, {22'd0, 2'd3, 8'(64 + trial)});
        end
        begin
          while (!apb.busy || apb.setup_time < begun)
            @(negedge clk);
          lookup(0, target, MISS, apb.setup_cycle + 14 + trial);
          wait_port_idle(0);
          update_random(0, target, HIT);
        end
      join
      wait_idle();
    end
    set_latency(40, 40, 60, 60);
  endtask

  // Contexts kept busy on both ports through their own misses, with fresh misses beside them. The
  // answers to the busy ids are watched, and the read and the answer of each fresh id.

  // The 32 waiting requests that a fill can have are replayed at up to three cycles each. A fresh miss
  // takes about ten cycles from its read data to its answer (fill queue, fill, choice of the entry and
  // replay), and each of its two picks may wait up to five cycles behind writes in P3.
  localparam int unsigned BUSY_RECOVERY = 100;
  localparam int unsigned FRESH_MARGIN = 20;

  id_t busy_ids[$];
  id_t busy_fresh[$];
  int busy_status = HIT_OR_MISS;
  int unsigned busy_every = 0;
  int unsigned busy_next_fresh = 0;
  int unsigned busy_sent = 0;
  int unsigned busy_not_hit = 0;
  bit busy_feeding = 0;
  bit busy_paced = 0;
  int unsigned fresh_read[id_t];
  int unsigned fresh_answer[id_t];

  always @(posedge clk) begin
    id_t id;
    if (rsp0_valid || rsp1_valid) begin
      id = rsp0_valid ? rsp0_id : rsp1_id;
      foreach (busy_ids[i])
        if (busy_ids[i] == id && (rsp0_valid ? rsp0_status : rsp1_status) != HIT)
          busy_not_hit++;
      if (fresh_read.exists(id) && !fresh_answer.exists(id))
        fresh_answer[id] = cycle;
    end
    if (axi_arvalid && axi_arready) begin
      id = 24'((axi_araddr - context_base) >> 5);
      foreach (busy_fresh[i])
        if (busy_fresh[i] == id && !fresh_read.exists(id))
          fresh_read[id] = cycle;
    end
  end

  // Lookup and update packets on both ports back to back, the busy ids in turn. In the paced mode port 0
  // alone sends a packet every three cycles, which meets no contention, so each answer is due at the hit
  // latency. The first paced packet waits until the skid buffers have drained.
  task automatic feed_busy();
    int unsigned packet[2];
    id_t id;
    request_t request;
    bit first_paced;
    packet = '{0, 0};
    first_paced = 1;
    while (busy_feeding) begin
      if (busy_paced) begin
        if (send_queue[0].size() == 0 && send_queue[1].size() == 0 && !presenting[1]) begin
          request = make_request(LOOKUP, busy_ids[0]);
          request.expect_status = HIT;
          request.expect_latency = 5;
          request.gap = first_paced ? 8 : 1;
          send(0, request);
          request = make_request(UPDATE, busy_ids[0], random_context(), random_mask());
          request.expect_status = HIT;
          request.expect_latency = 5;
          send(0, request);
          first_paced = 0;
        end
      end else begin
        for (int port = 0; port < 2; port++)
          while (send_queue[port].size() < 4) begin
            if (busy_every != 0 && busy_sent >= busy_next_fresh) begin
              id = make_id(60 + busy_fresh.size(), 183 + busy_fresh.size() % 8);
              busy_fresh.push_back(id);
              lookup(port, id, MISS);
              busy_next_fresh += busy_every;
              busy_sent++;
            end else begin
              id = busy_ids[(packet[port] + port) % busy_ids.size()];
              lookup(port, id, busy_status);
              update(port, id, random_context(), random_mask(), busy_status);
              packet[port]++;
              busy_sent += 2;
            end
          end
      end
      @(negedge clk);
    end
  endtask

  task automatic start_busy();
    busy_feeding = 1;
    busy_paced = 0;
    fork
      feed_busy();
    join_none
  endtask

  // a window of the busy flow answered HIT, with no miss entry in use and at the packet rate of hits
  task automatic busy_window(string name);
    int unsigned start;
    int unsigned updates;
    int unsigned rate;
    bit [31:0] status;
    busy_not_hit = 0;
    start = cycle;
    updates = accepted_updates;
    read_register(STATUS, status);
    wait_until(start + 1000);
    rate = accepted_updates - updates;
    if (busy_not_hit != 0)
      fail($sformatf("%s: %0d answers other than HIT in a window of the busy flow", name, busy_not_hit));
    if (status[20:16] != 5'd0)
      fail($sformatf("%s: STATUS shows %0d miss entries in use in the busy flow", name, status[20:16]));
    if (rate < 333)
      fail($sformatf("%s: %0d packets per 1,000 cycles in the busy flow", name, rate));
    $display("%s: %0d packets per 1,000 cycles", name, rate);
  endtask

  // the flow slows to one packet every three cycles, each answered HIT at the hit latency
  task automatic busy_paced_end(int unsigned packets);
    int unsigned updates;
    updates = accepted_updates;
    busy_paced = 1;
    while (accepted_updates - updates < packets + 8)
      @(negedge clk);
    busy_feeding = 0;
    wait_idle();
  endtask

  // Both ports send packets of a context that is not held, from before its read to well after its fill.
  // Once the fill and the requests that waited for it have been replayed, the flow hits.
  task automatic review_busy_miss();
    id_t target;
    target = make_id(50, 180);
    busy_ids = '{target};
    busy_status = HIT_OR_MISS;
    busy_every = 0;
    set_latency(200, 200, 60, 60);
    start_busy();
    wait_read_issued(target, 1);
    while (reads_pending != 0)
      @(negedge clk);
    wait_cycles(BUSY_RECOVERY);
    busy_window("busy miss");
    busy_paced_end(60);
    set_latency(40, 40, 60, 60);
  endtask

  // Two busy contexts that are not held, and every 197th request a lookup of a fresh context. Each fresh
  // miss is answered within one read latency and FRESH_MARGIN cycles of its read, and no miss entry is
  // left in use after its answer.
  task automatic review_busy_fresh();
    id_t fresh;
    bit [31:0] status;
    int unsigned start;
    busy_ids = '{make_id(51, 181), make_id(51, 182)};
    busy_status = HIT_OR_MISS;
    busy_fresh.delete();
    busy_every = 0;
    set_latency(60, 60, 60, 60);
    start_busy();
    wait_cycles(300);
    busy_every = 197;
    busy_next_fresh = busy_sent + 196;
    for (int k = 0; k < 4; k++) begin
      start = cycle;
      while (busy_fresh.size() <= k || !fresh_read.exists(busy_fresh[k])) begin
        @(negedge clk);
        if (cycle > start + 2000)
          fail("busy fresh: no read of a fresh context");
      end
      fresh = busy_fresh[k];
      while (!fresh_answer.exists(fresh)) begin
        @(negedge clk);
        if (cycle > fresh_read[fresh] + read_latency_max + FRESH_MARGIN)
          fail($sformatf("busy fresh: %06h not answered %0d cycles after its read", fresh,
                         read_latency_max + FRESH_MARGIN));
      end
      $display("busy fresh: %06h answered %0d cycles after its read", fresh,
               fresh_answer[fresh] - fresh_read[fresh]);
      read_register(STATUS, status);
      if (status[20:16] != 5'd0)
        fail($sformatf("busy fresh: STATUS shows %0d miss entries in use after %06h", status[20:16], fresh));
    end
    busy_every = 0;
    busy_feeding = 0;
    wait_idle();
    set_latency(40, 40, 60, 60);
  endtask

  // A held context's busy flow pauses, a one-bit error is injected into the tag of another line of its
  // set, and the flow resumes. Its first access is cancelled and corrects the word, and the accesses that
  // waited on the cancel are replayed. The flow then hits again at its full rate.
  task automatic review_busy_tag_error();
    id_t target;
    id_t other;
    target = make_id(52, 191);
    other = make_id(53, 191);
    prepare_one(target, 1'b0);
    prepare_one(other, 1'b1);
    busy_ids = '{target};
    busy_status = HIT;
    busy_every = 0;
    start_busy();
    wait_cycles(300);
    busy_feeding = 0;
    wait_idle();
    clear_counters();
    write_with_error(other, 1'b1, 1'b0, 0, 5);
    start_busy();
    wait_cycles(BUSY_RECOVERY);
    busy_window("busy tag error");
    busy_paced_end(60);
    expect_register(CORRECTED_COUNT, 32'd1);
  endtask

  // A busy flow through a miss whose read is answered in error. The requests that waited for that fill
  // are answered ERROR, the next access reads the context again, and the flow then hits.
  task automatic review_busy_read_error();
    id_t target;
    target = make_id(54, 192);
    read_error_count[target] = 1;
    error_ids[target] = 1;
    busy_ids = '{target};
    busy_status = ANY_STATUS;
    busy_every = 0;
    start_busy();
    wait_read_issued(target, 2);
    while (reads_pending != 0)
      @(negedge clk);
    wait_cycles(BUSY_RECOVERY);
    busy_window("busy read error");
    busy_paced_end(60);
    error_ids.delete(target);
  endtask

  // A lookup misses and a second lookup waits for its fill. An update of another context writes in the
  // cycle in which the second replay is first offered, so an update of the missing context, forwarded from
  // the first replay, is picked ahead of the second replay and joins the list. The port's next lookup must
  // not pass that update, and the port's flow then hits at the hit latency. Each trial moves the other
  // update by one cycle against the fill.
  task automatic review_join_order();
    id_t target;
    id_t other;
    int unsigned due;
    int unsigned at;
    other = make_id(57, 197);
    prepare_one(other, 1'b1);
    for (int offset = 0; offset < 8; offset++) begin
      target = make_id(58 + offset, 193 + offset % 4);
      lookup(0, target, MISS);
      lookup(1, target, MISS, cycle + 8);
      wait_read_issued(target, 1);
      due = read_handshake_due();
      at = due + offset;
      planned(1, UPDATE, other, HIT, at);
      planned(0, UPDATE, target, HIT_OR_MISS, at + 3);
      planned(0, LOOKUP, target, HIT_OR_MISS, at + 4);
      for (int i = 0; i < 20; i++) begin
        planned(0, LOOKUP, target, HIT_OR_MISS, at + 12 + 3 * i);
        planned(0, UPDATE, target, HIT_OR_MISS, at + 13 + 3 * i);
      end
      for (int i = 0; i < 10; i++) begin
        planned(0, LOOKUP, target, HIT, at + 72 + 3 * i, 5);
        planned(0, UPDATE, target, HIT, at + 73 + 3 * i, 5);
      end
      wait_idle();
    end
  endtask

  // Updates from the line store, one per cycle on one port from cycle s, write the array in their P3 from
  // cycle s+3 on, so a lookup accepted on the other port at a >= s+3 is blocked in a, a+1 and a+2, and
  // write-only picks are held from a+3. The updates picked in a to a+2 still write in a+3 to a+5, so the
  // lookup is picked in a+6 and answered at a+11, and the updates behind it are picked one per cycle from
  // a+7 and answered from a+12. Each trial meets the stream at another distance from its first write.
  task automatic review_write_stream();
    id_t lines[$];
    id_t reader;
    request_t request;
    int unsigned start;
    int unsigned at;
    int stream;
    int offsets[3] = '{3, 5, 8};
    for (int i = 0; i < 4; i++)
      lines.push_back(make_id(70, 2 + i));
    reader = make_id(70, 6);
    lines.push_back(reader);
    wait_quiet();
    prepare(lines, 1'b0);
    foreach (lines[i])
      lookup(i % 2, lines[i], HIT);
    wait_idle();

    foreach (offsets[trial]) begin
      stream = trial % 2;
      start = cycle + 4;
      at = start + offsets[trial];
      for (int k = 0; k < offsets[trial] + 3; k++)
        planned(stream, UPDATE, lines[k % 4], HIT, start + k, 5);
      for (int k = 0; k < 4; k++) begin
        request = make_request(UPDATE, lines[(offsets[trial] + 3 + k) % 4], random_context(), random_mask());
        request.expect_status = HIT;
        request.not_before = at + 3 + k;
        request.expect_cycle = at + 12 + k;
        send(stream, request);
      end
      planned(1 - stream, LOOKUP, reader, HIT, at, 11);
      wait_idle();
    end
  endtask

  task automatic run_review();
    cycle_limit = 60000;
    bring_up();
    set_latency(40, 40, 60, 60);
    prepare_filler();
    review_line_store_fallback();
    review_eviction_window();
    review_buffer_updates();
    review_queue_load();
    review_way_reuse();
    review_fixed_answers();
    review_line_store_race();
    review_line_store_reload();
    review_reserved_stream();
    review_clear_beside_fill();
    review_busy_miss();
    review_busy_fresh();
    review_busy_tag_error();
    review_busy_read_error();
    review_join_order();
    review_write_stream();
    flush_and_check();
  endtask

  // full tables

  int unsigned measured_depth = 0;

  // the miss table at one free entry, then misses on both ports every cycle
  task automatic tables_miss_full();
    bit [31:0] status;
    hold_read_data = 1;
    for (int i = 0; i < 15; i++)
      lookup(i % 2, make_id(1, 10 + i), MISS);
    wait_cycles(150);
    read_register(STATUS, status);
    if (status[20:16] != 5'd15 || reads_pending != 15)
      fail($sformatf("15 misses outstanding, STATUS %08h, host %0d", status, reads_pending));
    for (int i = 0; i < 20; i++) begin
      lookup(0, make_id(2, 30 + i), MISS);
      lookup(1, make_id(3, 30 + i), MISS);
      if (i % 4 == 0)
        update_random(i % 8 == 0, make_id(1, 10), HIT_OR_MISS);
    end
    wait_cycles(300);
    read_register(STATUS, status);
    if (status[20:16] != 5'd16 || reads_pending != 16)
      fail($sformatf("miss table not full, STATUS %08h, host %0d", status, reads_pending));
    hold_read_data = 0;
    wait_idle();
    if (max_reads_pending > 16)
      fail("more than 16 reads outstanding");
  endtask

  // waiting pool and its update data entries
  task automatic tables_pool_full();
    hold_read_data = 1;
    for (int i = 0; i < 3; i++)
      lookup(i % 2, make_id(4, 60 + i), MISS);
    for (int round = 0; round < 10; round++)
      for (int i = 0; i < 3; i++)
        update_random((round + i) % 2, make_id(4, 60 + i), HIT_OR_MISS);
    wait_cycles(400);
    hold_read_data = 0;
    wait_idle();

    // sixteen waiting updates, then an update and lookups that miss elsewhere
    hold_read_data = 1;
    lookup(0, make_id(5, 64), MISS);
    for (int i = 0; i < 16; i++)
      update_random(i % 2, make_id(5, 64), HIT_OR_MISS);
    update_random(0, make_id(5, 65), HIT_OR_MISS);
    update_random(1, make_id(5, 66), HIT_OR_MISS);
    lookup(0, make_id(5, 67), HIT_OR_MISS);
    lookup(1, make_id(5, 67), HIT_OR_MISS);
    wait_cycles(400);
    hold_read_data = 0;
    wait_idle();
    lookup(0, make_id(5, 64), HIT);
    lookup(1, make_id(5, 65), HIT);
    lookup(0, make_id(5, 66), HIT);
    wait_idle();
  endtask

  task automatic dirty_sets(int unsigned first_set, int unsigned sets);
    id_t lines[$];
    for (int unsigned set = first_set; set < first_set + sets; set++)
      for (int tag = 1; tag <= 4; tag++)
        lines.push_back(make_id(tag, set));
    prepare(lines, 1'b1);
  endtask

  // write responses withheld: the buffer fills and shows its depth
  task automatic tables_buffer_full();
    bit [31:0] status;
    id_t extra;
    set_latency(30, 30, 30, 30);
    dirty_sets(100, 32);
    extra = make_id(1, 140);
    prepare_one(extra, 1'b1);
    wait_quiet();

    hold_write_response = 1;
    for (int i = 0; i < 30; i++)
      lookup(i % 2, make_id(20, 100 + i), MISS);
    wait_writes_settled(300, 4000);
    measured_depth = writes_pending;
    $display("victim buffer depth %0d (write-backs outstanding with responses withheld)", measured_depth);
    if (measured_depth < 12 || measured_depth > 24)
      fail($sformatf("victim buffer depth %0d outside 12 to 24", measured_depth));
    expect_buffer_used(measured_depth);

    // a write-back-and-invalidate with the buffer full waits for an entry
    wbinv(0, extra, HIT);
    wait_cycles(200);
    if (outstanding[0].size() == 0)
      fail("write-back-and-invalidate answered with the buffer full");
    if (writes_pending != measured_depth)
      fail("write-back issued beyond the buffer depth");
    hold_write_response = 0;
    wait_idle();
    wait_quiet();
    lookup(1, extra, MISS);
    for (int i = 0; i < 30; i++)
      lookup(i % 2, make_id(20, 100 + i), HIT_OR_MISS);
    wait_idle();
  endtask

  // back-to-back dirty evictions at the host round trip
  task automatic tables_eviction_burst(int unsigned count, int unsigned first_set, bit withhold);
    int unsigned start;
    int unsigned held;
    int unsigned longest;
    set_latency(30, 30, 30, 30);
    dirty_sets(first_set, count);
    wait_quiet();
    set_latency(200, 200, 200, 200);
    if (withhold)
      hold_write_response = 1;
    for (int i = 0; i < count; i++)
      lookup(i % 2, make_id(30, first_set + i), MISS);
    start = cycle;
    held = 0;
    longest = 0;
    while (!ports_idle()) begin
      @(negedge clk);
      if ((req0_valid && !req0_ready) || (req1_valid && !req1_ready))
        held++;
      else
        held = 0;
      if (held > longest)
        longest = held;
      if (withhold && cycle - start == 800)
        hold_write_response = 0;
      if (cycle - start > 6000)
        fail("eviction burst not answered");
    end
    hold_write_response = 0;
    $display("%0d dirty evictions%s: answered in %0d cycles, ports held off at most %0d cycles", count,
             withhold ? " with responses withheld" : "", cycle - start, longest);
    wait_quiet();
    for (int i = 0; i < count; i++)
      lookup(i % 2, make_id(30, first_set + i), HIT);
    wait_idle();
  endtask

  // a flush whose steps find the buffer full
  task automatic tables_flush_buffer_full();
    set_latency(30, 30, 30, 30);
    dirty_sets(200, 8);
    wait_quiet();
    hold_write_response = 1;
    for (int i = 0; i < 8; i++)
      wbinv(i % 2, make_id(1, 200 + i), HIT);
    for (int i = 0; i < 8; i++)
      wbinv(i % 2, make_id(2, 200 + i), HIT_OR_MISS);
    for (int i = 0; i < 8; i++)
      wbinv(i % 2, make_id(3, 200 + i), HIT_OR_MISS);
    wait_cycles(200);
    fork
      flush_and_check(8000);
      begin
        wait_cycles(1500);
        hold_write_response = 0;
      end
    join
    wait_idle();
  endtask

  // One miss-table entry free and a fill picked in a known cycle: a hit picked right behind the fill takes
  // that entry's reservation, since the fill reserves none.
  task automatic tables_last_entry();
    id_t hot;
    id_t waiting[$];
    int unsigned release_cycle;
    int unsigned fill_cycle;
    int latency[4] = '{5, 6, 5, 5};
    hot = make_id(9, 200);
    prepare_one(hot, 1'b0);
    hold_read_data = 1;
    for (int i = 0; i < 15; i++) begin
      waiting.push_back(make_id(9, 60 + i));
      lookup(1, waiting[i], MISS);
    end
    for (int offset = -1; offset <= 2; offset++) begin
      while (reads_pending != 15)
        @(negedge clk);
      wait_cycles(4);
      expect_register(STATUS, 32'd15 << 16, 32'h001F_0000);

      // the host offers one beat at the first edge after the release and the fill queue takes it at the next
      release_cycle = cycle + 6;
      fill_cycle = release_cycle + 1;
      planned(0, LOOKUP, hot, HIT, fill_cycle + offset, latency[offset + 1]);
      wait_until(release_cycle);
      hold_read_data = 0;
      @(negedge clk);
      hold_read_data = 1;
      wait_cycles(2);
      if (last_r_cycle != fill_cycle)
        fail($sformatf("read beat taken at cycle %0d, planned for %0d", last_r_cycle, fill_cycle));
      wait_port_idle(0);

      // a new miss brings the table back to one free entry
      waiting.push_back(make_id(10, 80 + offset + 1));
      lookup(1, waiting[waiting.size() - 1], MISS);
    end
    hold_read_data = 0;
    wait_idle();
  endtask

  // a lookup of an absent context, answered within 40 cycles of its read at a read latency of 30
  task automatic expect_miss_answered(id_t absent, int unsigned poisoned_count);
    int unsigned read_cycle;
    lookup(0, absent, MISS);
    wait_read_issued(absent, 1);
    read_cycle = last_ar_cycle;
    while (send_queue[0].size() != 0 || presenting[0] || outstanding[0].size() != 0) begin
      @(negedge clk);
      if (cycle - read_cycle > 30 + 40)
        fail($sformatf("lookup of an absent context not answered %0d cycles after its read, %0d poisoned victims",
                       cycle - read_cycle, poisoned_count));
    end
  endtask

  // A flush leaves the poisoned entries, the number given, and the poisoned contexts from first on still
  // answer ERROR.
  task automatic flush_poisoned(ref id_t poisoned[$], input int unsigned entries, input int unsigned first);
    flush_and_check(4000);
    expect_buffer_used(entries);
    for (int i = first; i < poisoned.size(); i++)
      lookup(i % 2, poisoned[i], ERROR);
    wait_idle();
  endtask

  // A release frees every poisoned entry, and the contexts given, first to last - 1, come back from host memory.
  task automatic release_poisoned(ref id_t poisoned[$], input int unsigned first, input int unsigned last);
    apb.write(POISON_RELEASE, 32'd1);
    wait_cycles(20);
    expect_buffer_used(0);
    for (int i = first; i < last; i++) begin
      error_ids.delete(poisoned[i]);
      context_value.delete(poisoned[i]);
      lookup(i % 2, poisoned[i], MISS);
    end
    wait_idle();
  endtask

  // The poisoned contexts still answer ERROR after a flush that leaves the first ones in the buffer, then
  // software releases them, flushes so that the lines left in their ways enter the buffer, and releases
  // again. No poisoned context ever reaches host memory.
  task automatic release_in_two(ref id_t poisoned[$], input int unsigned first);
    flush_poisoned(poisoned, first, 0);
    release_poisoned(poisoned, 0, first);
    flush_poisoned(poisoned, poisoned.size() - first, first);
    expect_register(POISON_COUNT, poisoned.size());
    release_poisoned(poisoned, first, poisoned.size());
    foreach (poisoned[i])
      if (writes_of(poisoned[i]) != 0)
        fail("poisoned context written to host memory");
    apb.write(ERRLOG, 32'd0);
  endtask

  // DEPTH poisoned victims: the buffer keeps DEPTH - 5 of them and the rest stay in their ways, so that a
  // miss is answered one read latency after its read, a flush ends and every one of them is answered ERROR.
  // Software then releases the entries, flushes so that the others enter the buffer, and releases again.
  task automatic tables_poisoned_full();
    id_t poisoned[$];
    id_t absent;
    int unsigned kept;
    set_latency(30, 30, 30, 30);
    wait_quiet();
    clear_counters();
    kept = measured_depth - 5;
    for (int i = 0; i < measured_depth; i++) begin
      poisoned.push_back(make_id(50, 236 + i));
      prepare_one(poisoned[i], 1'b1);
      write_with_error(poisoned[i], 1'b0, 1'b1, 1, 12);
      error_ids[poisoned[i]] = 2;
      wbinv(1, poisoned[i], ERROR);
      wait_idle();
    end

    absent = make_id(51, 236);
    expect_miss_answered(absent, measured_depth);
    expect_buffer_used(kept);
    expect_register(POISON_COUNT, kept);

    release_in_two(poisoned, kept);
  endtask

  // A dirty victim with an uncorrectable codeword that finds DEPTH - 5 poisoned entries in the victim buffer
  // stays in its way, valid and dirty, and is answered ERROR like the entries, while a miss of another
  // context is answered one read latency after its read, fills of its set take the other ways and a flush
  // ends. The release frees the entries; the context left in its way enters the buffer at the next flush.
  task automatic tables_poison_beyond_limit();
    id_t poisoned[$];
    id_t neighbours[$];
    id_t absent;
    int unsigned limit;
    limit = measured_depth - 5;
    clear_counters();
    apb.write(ERRLOG, 32'd0);
    for (int i = 0; i <= limit; i++) begin
      poisoned.push_back(make_id(60, 240 + i));
      prepare_one(poisoned[i], 1'b1);
      write_with_error(poisoned[i], 1'b0, 1'b1, i % 4, 5 + i);
      error_ids[poisoned[i]] = 2;
      wbinv(1, poisoned[i], ERROR);
      wait_idle();
    end
    expect_buffer_used(limit);
    expect_register(POISON_COUNT, limit);
    foreach (poisoned[i])
      lookup(i % 2, poisoned[i], ERROR);
    wait_idle();

    absent = make_id(61, 240);
    expect_miss_answered(absent, limit + 1);

    // six fills of the set of the context left in its way, which name that way at least once
    for (int tag = 0; tag < 6; tag++) begin
      neighbours.push_back(make_id(62 + tag, 240 + limit));
      lookup(tag % 2, neighbours[tag], MISS);
      wait_idle();
    end
    lookup(0, poisoned[limit], ERROR);
    wbinv(1, poisoned[limit], ERROR);
    wait_idle();

    flush_poisoned(poisoned, limit, 0);
    release_poisoned(poisoned, 0, limit);
    lookup(0, poisoned[limit], ERROR);
    wait_idle();
    flush_and_check(4000);
    expect_buffer_used(1);
    expect_register(POISON_COUNT, limit + 1);
    release_poisoned(poisoned, limit, limit + 1);
    foreach (poisoned[i])
      if (writes_of(poisoned[i]) != 0)
        fail("poisoned context written to host memory");
    apb.write(ERRLOG, 32'd0);
  endtask

  // An empty array, and DEPTH - 5 poisoned entries in the victim buffer, one context of a set of its own
  // each, sets from first_set on
  task automatic poison_entries(ref id_t poisoned[$], input int unsigned tag, input int unsigned first_set);
    int unsigned limit;
    limit = measured_depth - 5;
    set_latency(30, 30, 30, 30);
    flush_and_check(4000);
    clear_counters();
    apb.write(ERRLOG, 32'd0);
    for (int i = 0; i < limit; i++) begin
      poisoned.push_back(make_id(tag, first_set + i));
      prepare_one(poisoned[i], 1'b1);
      write_with_error(poisoned[i], 1'b0, 1'b1, i % 4, 5 + i);
      error_ids[poisoned[i]] = 2;
      wbinv(1, poisoned[i], ERROR);
      wait_idle();
    end
    expect_buffer_used(limit);
  endtask

  // four dirty contexts with a two-bit data error, one in each way of the set, which stay in their ways and
  // leave the number of buffer entries in use as it was
  task automatic poison_set_ways(ref id_t poisoned[$], input int unsigned tag, input int unsigned set,
                                 input int unsigned used);
    id_t line;
    for (int way = 0; way < 4; way++) begin
      line = make_id(tag + way, set);
      poisoned.push_back(line);
      prepare_one(line, 1'b1);
      write_with_error(line, 1'b0, 1'b1, way, 7 + way);
      error_ids[line] = 2;
      wbinv(1, line, ERROR);
      wait_idle();
    end
    expect_buffer_used(used);
  endtask


  // DEPTH - 5 poisoned entries, and a set whose four ways hold poisoned lines left in them. A fill of that
  // set is not installed: its line is answered from the victim buffer and written back, so the miss, a
  // miss of another set behind it, a later update of the same context and the flush all finish.
  task automatic tables_poisoned_set_fill();
    id_t poisoned[$];
    id_t absent;
    id_t other;
    poison_entries(poisoned, 110, 200);
    poison_set_ways(poisoned, 111, 230, measured_depth - 5);

    absent = make_id(116, 230);
    other = make_id(117, 231);
    expect_miss_answered(absent, measured_depth - 1);
    wait_cycles(40);
    lookup(1, other, MISS);
    wait_idle();
    wait_cycles(200);
    expect_buffer_used(measured_depth - 5);
    update_random(0, absent, MISS);
    wait_idle();
    wait_cycles(200);
    lookup(1, absent, MISS);
    wait_idle();
    release_in_two(poisoned, measured_depth - 5);
  endtask

  // A context written back, updated after its write data left and so offered for a return into a set whose
  // four ways hold poisoned lines left in them. The return is not installed and the entry is written back
  // again, so a later lookup of the context misses and is answered with its newest data.
  task automatic tables_poisoned_set_return();
    id_t poisoned[$];
    id_t target;
    id_t other;
    int unsigned writes;
    poison_entries(poisoned, 120, 200);

    target = make_id(126, 230);
    other = make_id(127, 231);
    prepare_one(target, 1'b1);
    writes = writes_of(target);
    hold_write_response = 1;
    wbinv(0, target, HIT);
    while (writes_of(target) == writes || last_w_cycle < last_aw_cycle)
      @(negedge clk);
    wait_idle();
    poison_set_ways(poisoned, 121, 230, measured_depth - 4);
    update_random(0, target, HIT);
    wait_idle();
    hold_write_response = 0;
    wait_cycles(200);
    if (writes_of(target) != writes + 2)
      fail($sformatf("%06h written %0d times, not sent to host memory again", target, writes_of(target) - writes));
    lookup(0, target, MISS);
    lookup(1, other, MISS);
    wait_idle();
    release_in_two(poisoned, measured_depth - 5);
  endtask

  // Contexts written back while port 0 updates each of them every 120 cycles, well inside the write round
  // trip of 200 cycles. They go back to the array, so a miss and the evictions around them still go on.
  task automatic tables_active_contexts();
    id_t active[$];
    id_t lines[$];
    id_t absent;
    int unsigned start;
    int unsigned read_cycle;
    int unsigned answered;
    set_latency(30, 30, 30, 30);
    for (int i = 0; i < measured_depth; i++) begin
      active.push_back(make_id(60, 80 + i));
      for (int tag = 61; tag <= 63; tag++)
        lines.push_back(make_id(tag, 80 + i));
    end
    prepare(active, 1'b1);
    prepare(lines, 1'b1);
    wait_quiet();

    set_latency(200, 200, 200, 200);
    start = cycle + 10;
    for (int k = 0; k < 20 * measured_depth; k++)
      update_random(0, active[k % measured_depth], HIT_OR_MISS, start + 120 * k / measured_depth);
    foreach (active[i])
      wbinv(1, active[i], HIT, start + i);

    // a miss 600 cycles later
    absent = make_id(64, 100);
    lookup(1, absent, MISS, start + 600);
    wait_read_issued(absent, 1);
    read_cycle = last_ar_cycle;
    while (send_queue[1].size() != 0 || presenting[1] || outstanding[1].size() != 0) begin
      @(negedge clk);
      if (cycle - read_cycle > 200 + 60)
        fail($sformatf("lookup of an absent context not answered %0d cycles after its read, %0d active contexts",
                       cycle - read_cycle, measured_depth));
    end
    answered = cycle - read_cycle;

    // fills that evict dirty lines of the same sets, one every 20 cycles
    longest_latency[1] = 0;
    start = cycle + 10;
    for (int i = 0; i < 2 * measured_depth; i++)
      lookup(1, make_id(65 + i / measured_depth, 80 + i % measured_depth), MISS, start + 20 * i);
    wait_port_idle(1);
    $display("active contexts: miss answered %0d cycles after its read, evicting fills answered in at most %0d cycles",
             answered, longest_latency[1]);
    if (longest_latency[1] > 200 + 200 + 60)
      fail($sformatf("a fill waited %0d cycles beside active contexts", longest_latency[1]));
    wait_idle();

    set_latency(30, 30, 30, 30);
    flush_and_check(8000);
    foreach (active[i])
      lookup(i % 2, active[i], MISS);
    wait_idle();
  endtask

  // A dirty context goes to the victim buffer with its write response held, and an update merges into
  // its entry after the write data has left, so that the entry is marked.
  // a set's logged tag error, answered ERROR and then cleared
  task automatic clear_tag_error(int unsigned set, bit [1:0] way, bit port, id_t probe, id_t other);
    expect_register(TAGERR_LOG, {1'b1, 21'd0, way, 8'(set)});
    lookup(port, probe, ERROR);
    wait_idle();
    apb.write(TAG_CLEAR, {22'd0, way, 8'(set)});
    wait_cycles(20);
    error_sets.delete(8'(set));
    context_value.delete(other);
    apb.write(TAGERR_LOG, 32'd0);
  endtask

  task automatic mark_in_buffer(id_t target, output int unsigned writes);
    writes = writes_of(target);
    hold_write_response = 1;
    wbinv(0, target, HIT);
    while (writes_of(target) == writes || last_w_cycle < last_aw_cycle)
      @(negedge clk);
    update_random(0, target, HIT);
  endtask

  // A context on its way back to the array meets a tag error in its set. A one-bit error cancels the return,
  // which goes again once the tag is corrected. A two-bit error leaves the set out of service, so the context
  // is written back to host memory instead.
  task automatic tables_return_tag_error(bit double, int unsigned set);
    id_t target;
    id_t other;
    int unsigned reads;
    int unsigned writes;
    target = make_id(70, set);
    other = make_id(71, set);
    set_latency(30, 30, 30, 30);
    prepare_one(target, 1'b1);
    prepare_one(other, 1'b1);
    wait_quiet();
    clear_counters();
    apb.write(TAGERR_LOG, 32'd0);
    mark_in_buffer(target, writes);
    wait_idle();
    inject(1'b1, double, 0, 5);
    update_random(1, other, HIT);
    wait_idle();
    wait_cycles(10);
    expect_register(ERRINJ, 32'd0, 32'd1);
    if (double)
      error_sets[8'(set)] = 2;
    reads = reads_of(target);
    hold_write_response = 0;
    wait_quiet();
    if (!double) begin
      lookup(1, target, HIT);
      lookup(0, other, HIT);
      wait_idle();
      if (reads_of(target) != reads || writes_of(target) != writes + 1)
        fail($sformatf("%06h read %0d and written %0d times on its way back to the array", target,
                       reads_of(target) - reads, writes_of(target) - writes));
      expect_at_least(CORRECTED_COUNT, 1);
    end else begin
      if (writes_of(target) != writes + 2)
        fail($sformatf("%06h written %0d times, not sent to host memory again", target, writes_of(target) - writes));
      clear_tag_error(set, 2'd1, 1'b1, target, other);
      lookup(0, target, MISS);
      lookup(1, other, MISS);
      wait_idle();
    end
  endtask

  // Every buffer entry holds a marked context of one set when that set gets an uncorrectable tag. None of
  // the returns is installed, so each context stays in its entry and answers accesses until its second
  // write-back, with the merged data, is done.
  task automatic tables_return_bad_set(int unsigned set);
    id_t targets[$];
    id_t group[$];
    id_t other;
    id_t poisoned;
    int unsigned writes[$];
    int unsigned written;
    int unsigned responses;
    int unsigned mark;
    int unsigned start;
    other = make_id(74, set);
    set_latency(30, 30, 30, 30);
    prepare_one(other, 1'b1);
    wait_quiet();
    apb.write(TAGERR_LOG, 32'd0);

    // a poisoned context holds entry 0 while the others fill, so that the last context marked
    // takes entry 0 and its write response comes in last
    poisoned = make_id(87, set + 1);
    prepare_one(poisoned, 1'b1);
    write_with_error(poisoned, 1'b0, 1'b1, 1, 12);
    error_ids[poisoned] = 2;
    wbinv(1, poisoned, ERROR);
    wait_idle();

    // three ways of the set at a time, each context marked in its entry
    for (int k = 0; k < measured_depth; k++)
      targets.push_back(make_id(75 + k, set));
    for (int k = 0; k < measured_depth; k += 3) begin
      if (k + 3 >= measured_depth) begin
        apb.write(POISON_RELEASE, 32'd1);
        wait_cycles(20);
        error_ids.delete(poisoned);
        context_value.delete(poisoned);
      end
      group.delete();
      for (int j = k; j < k + 3 && j < measured_depth; j++)
        group.push_back(targets[j]);
      prepare(group, 1'b1);
      foreach (group[j]) begin
        mark_in_buffer(group[j], written);
        writes.push_back(written);
      end
      wait_idle();
    end
    expect_buffer_used(measured_depth);
    inject(1'b1, 1'b1, 0, 5);
    update_random(1, other, HIT);
    wait_idle();
    wait_cycles(10);
    expect_register(ERRINJ, 32'd0, 32'd1);

    // first responses in, second ones held; the write addresses wait a while, so that the entries
    // whose return failed stay queued and must not be offered again
    responses = 0;
    mark = last_b_cycle;
    start = cycle;
    hold_write_address = 1;
    hold_write_response = 0;
    while (responses < measured_depth) begin
      @(negedge clk);
      if (last_b_cycle != mark)
        responses++;
      mark = last_b_cycle;
      if (cycle - start > 200)
        fail($sformatf("%0d of %0d write responses taken", responses, measured_depth));
    end
    hold_write_response = 1;
    wait_cycles(200);
    hold_write_address = 0;
    foreach (targets[k])
      while (writes_of(targets[k]) != writes[k] + 2 || last_w_cycle < last_aw_cycle) begin
        @(negedge clk);
        if (cycle - start > 1000)
          fail($sformatf("%06h written %0d times, not sent to host memory again", targets[k],
                         writes_of(targets[k]) - writes[k]));
      end
    expect_buffer_used(measured_depth);
    foreach (targets[k])
      lookup(k % 2, targets[k], HIT);
    wait_idle();

    error_sets[8'(set)] = 2;
    hold_write_response = 0;
    wait_quiet();
    expect_buffer_used(0);
    foreach (targets[k]) begin
      if (writes_of(targets[k]) != writes[k] + 2)
        fail($sformatf("%06h written %0d times", targets[k], writes_of(targets[k]) - writes[k]));
      if (host_value(targets[k]) != context_value[targets[k]])
        fail($sformatf("host memory lacks the merged update of %06h", targets[k]));
    end
    clear_tag_error(set, 2'd0, 1'b0, targets[0], other);
    foreach (targets[k])
      lookup(k % 2, targets[k], MISS);
    lookup(1, other, MISS);
    wait_idle();
  endtask

  // Sixteen contexts of one set, each updated every 120 cycles, keep its four ways dirty and every buffer
  // entry merged into before its write response. A miss elsewhere still gets its entry within two write
  // round trips of its read data.
  task automatic tables_busy_set();
    id_t active[$];
    id_t absent;
    int unsigned start;
    int unsigned read_cycle;
    set_latency(30, 30, 30, 30);
    for (int i = 0; i < 16; i++)
      active.push_back(make_id(80 + i, 195));
    prepare(active, 1'b1);
    wait_quiet();

    set_latency(200, 200, 200, 200);
    start = cycle + 10;
    for (int k = 0; k < 16 * 24; k++)
      update_random(0, active[k % 16], HIT_OR_MISS, start + 120 * k / 16);
    absent = make_id(96, 196);
    lookup(1, absent, MISS, start + 1500);
    wait_read_issued(absent, 1);
    read_cycle = last_ar_cycle;
    while (send_queue[1].size() != 0 || presenting[1] || outstanding[1].size() != 0) begin
      @(negedge clk);
      if (cycle - read_cycle > 200 + 2 * 200 + 60)
        fail($sformatf("lookup of an absent context not answered %0d cycles after its read, 16 active contexts in a set",
                       cycle - read_cycle));
    end
    $display("busy set: miss answered %0d cycles after its read", cycle - read_cycle);
    wait_idle();
    set_latency(30, 30, 30, 30);
    flush_and_check(8000);
  endtask

  // A context merged into after its write data left is accessed in every cycle when its write response
  // comes in. It still goes back to the array within a few cycles and frees its entry.
  task automatic tables_steady_return();
    id_t target;
    int unsigned writes;
    target = make_id(72, 197);
    set_latency(30, 30, 30, 30);
    prepare_one(target, 1'b1);
    wait_quiet();
    mark_in_buffer(target, writes);
    wait_idle();
    expect_buffer_used(1);

    for (int k = 0; k < 500; k++) begin
      lookup(0, target, HIT);
      update_random(0, target, HIT);
    end
    wait_cycles(20);
    hold_write_response = 0;
    wait_cycles(150);
    if (send_queue[0].size() == 0)
      fail("access stream ended before the check");
    expect_buffer_used(0);
    wait_idle();
    if (writes_of(target) != writes + 1)
      fail($sformatf("%06h written %0d times", target, writes_of(target) - writes));
    lookup(1, target, HIT);
    wait_idle();
  endtask

  // A WBINV of a context whose entry was merged into after its write data left sends the context to host
  // memory again and leaves it out of the cache.
  task automatic tables_wbinv_marked();
    id_t target;
    int unsigned writes;
    target = make_id(73, 198);
    set_latency(30, 30, 30, 30);
    prepare_one(target, 1'b1);
    wait_quiet();
    mark_in_buffer(target, writes);
    wbinv(0, target, HIT);
    wait_idle();
    wait_cycles(20);
    hold_write_response = 0;
    wait_quiet();
    if (writes_of(target) != writes + 2)
      fail($sformatf("%06h written %0d times after its WBINV", target, writes_of(target) - writes));
    lookup(1, target, MISS);
    wait_idle();
  endtask

  task automatic run_tables();
    cycle_limit = 60000;
    bring_up();
    set_latency(30, 30, 30, 30);
    tables_miss_full();
    tables_last_entry();
    tables_pool_full();
    tables_buffer_full();
    tables_eviction_burst(measured_depth + 1, 150, 1'b0);
    tables_eviction_burst(measured_depth + 2, 176, 1'b1);
    tables_flush_buffer_full();
    tables_poisoned_full();
    tables_poison_beyond_limit();
    tables_poisoned_set_fill();
    tables_poisoned_set_return();
    tables_active_contexts();
    tables_busy_set();
    tables_steady_return();
    tables_wbinv_marked();
    tables_return_tag_error(1'b0, 140);
    tables_return_tag_error(1'b1, 141);
    tables_return_bad_set(142);
  endtask

  // flush

  task automatic start_flush();
    apb.write(CTRL, 32'd3);
  endtask

  task automatic wait_flush_done(output int unsigned done_cycle, input int unsigned limit = 20000);
    bit [31:0] value;
    int unsigned start;
    start = cycle;
    forever begin
      read_register(CTRL, value);
      if (!value[1])
        break;
      if (cycle - start > limit)
        fail("flush never ends");
    end
    done_cycle = cycle;
  endtask

  // a flush with sixteen misses outstanding and updates waiting, reads slower than the walk
  task automatic flush_with_misses();
    id_t touched[$];
    int unsigned done_cycle;
    int unsigned stale;
    set_latency(30, 30, 30, 30);
    dirty_sets(0, 32);
    for (int set = 0; set < 32; set++)
      for (int tag = 1; tag <= 4; tag++)
        touched.push_back(make_id(tag, set));
    wait_quiet();

    set_latency(1600, 1700, 40, 40);
    for (int i = 0; i < 16; i++) begin
      touched.push_back(make_id(7, 40 + i));
      lookup(i % 2, make_id(7, 40 + i), MISS);
      if (i < 8)
        update_random(i % 2, make_id(7, 40 + i), MISS);
    end
    while (send_queue[0].size() + send_queue[1].size() + presenting[0] + presenting[1] > 0)
      @(negedge clk);
    wait_cycles(20);
    start_flush();
    wait_flush_done(done_cycle, 10000);
    if (outstanding[0].size() + outstanding[1].size() != 0)
      fail("flush ended with requests unanswered");
    stale = stale_in_host(done_cycle);
    if (stale != 0)
      fail($sformatf("%0d contexts not written back by the flush", stale));

    core_reset();
    set_latency(30, 30, 30, 30);
    check_all_miss(touched);
  endtask

  // an update that will miss, picked just before the flush starts
  task automatic flush_race();
    int unsigned delay;
    int unsigned done_cycle;
    int unsigned stale;
    id_t target;
    bit seen;
    realtime begun;
    set_latency(60, 60, 40, 40);

    // time from the APB setup phase to the ports going not ready
    begun = $realtime;
    fork
      start_flush();
      begin
        seen = 0;
        delay = 25;
        while (!apb.busy || apb.setup_time < begun)
          @(negedge clk);
        while (!seen && cycle - apb.setup_cycle < 300) begin
          @(negedge clk);
          if (!req0_ready) begin
            seen = 1;
            delay = cycle - apb.setup_cycle;
          end
        end
      end
    join
    wait_flush_done(done_cycle);
    $display("flush holds the ports %0d cycles after the APB setup phase", delay);

    for (int offset = -8; offset <= 3; offset++) begin
      target = make_id(8, 60 + offset + 8);
      begun = $realtime;
      fork
        start_flush();
        begin
          while (!apb.busy || apb.setup_time < begun)
            @(negedge clk);
          update_random(offset % 2 == 0, target, MISS, apb.setup_cycle + delay + offset);
        end
      join
      wait_flush_done(done_cycle);
      wait_idle();
      stale = stale_in_host(done_cycle);
      if (stale != 0)
        fail($sformatf("update to %06h lost by the flush", target));
    end
  endtask

  // a flush waits for the write response of every buffer entry, the ninth one last
  task automatic flush_waits_for_response();
    id_t lines[$];
    for (int i = 0; i < 9; i++)
      lines.push_back(make_id(1, 180 + i));
    set_latency(30, 30, 30, 30);
    prepare(lines, 1'b1);
    wait_quiet();
    hold_write_response = 1;
    for (int i = 0; i < 8; i++)
      wbinv(i % 2, lines[i], HIT);
    wait_idle();
    while (writes_pending < 8)
      @(negedge clk);
    set_latency(30, 30, 3000, 3000);
    wbinv(0, lines[8], HIT);
    wait_idle();
    while (writes_pending < 9)
      @(negedge clk);
    wait_cycles(4);
    set_latency(30, 30, 30, 30);
    hold_write_response = 0;
    flush_and_check();
    foreach (lines[i])
      lookup(i % 2, lines[i], MISS);
    wait_idle();
  endtask

  // A dirty context of tag 0 waits in the victim buffer for its write response while the walk evicts the
  // other dirty lines of its set. Each write-back must carry its own context, so host memory ends with
  // every context's latest line.
  task automatic flush_beside_buffered();
    id_t held;
    id_t lines[$];
    id_t order[$];
    int unsigned written[$];
    int unsigned held_written;
    int unsigned done_cycle;
    int unsigned start;
    bit waiting;
    set_latency(30, 30, 30, 30);
    for (int trial = 0; trial < 3; trial++) begin
      held = make_id(0, 158 + trial);
      lines.delete();
      case (trial)
        0: lines.push_back(make_id(16'hE609, 158));
        1: begin
          lines.push_back(make_id(16'h0001, 159));
          lines.push_back(make_id(16'h8000, 159));
          lines.push_back(make_id(16'h5A5A, 159));
        end
        default: begin
          lines.push_back(make_id(16'h0100, 160));
          lines.push_back(make_id(16'hFFFF, 160));
        end
      endcase

      // the held context takes way 0, 3 and 1 of its set in turn
      order = lines;
      if (trial == 0)
        order.push_front(held);
      else if (trial == 1)
        order.push_back(held);
      else
        order.insert(1, held);
      foreach (order[i])
        prepare_one(order[i], 1'b1);
      wait_quiet();

      hold_write_response = 1;
      written.delete();
      foreach (lines[i])
        written.push_back(writes_of(lines[i]));
      held_written = writes_of(held);
      wbinv(trial % 2, held, HIT);
      wait_idle();
      while (writes_of(held) == held_written)
        @(negedge clk);

      start_flush();
      start = cycle;
      waiting = 1;
      while (waiting) begin
        @(negedge clk);
        waiting = 0;
        foreach (lines[i])
          if (writes_of(lines[i]) == written[i])
            waiting = 1;
        if (cycle - start > 5000)
          fail("flush walk never wrote back the lines beside a buffered context");
      end
      hold_write_response = 0;
      wait_flush_done(done_cycle);
      wait_quiet();
      foreach (order[i])
        if (host_value(order[i]) != model_value(order[i]))
          fail($sformatf("host memory holds another line than the latest of %06h after the flush", order[i]));
      foreach (order[i])
        lookup(i % 2, order[i], MISS);
      wait_idle();
    end
  endtask

  task automatic run_flush();
    cycle_limit = 60000;
    bring_up();
    flush_with_misses();
    flush_race();
    flush_waits_for_response();
    flush_beside_buffered();
    set_latency(30, 30, 30, 30);
    dirty_sets(224, 32);
    wait_quiet();
    set_latency(30, 30, 300, 300);
    flush_and_check();
  endtask

  // error injection

  task automatic inject(bit tag, bit double, int unsigned codeword, int unsigned bit_index);
    apb.write(ERRINJ, {10'd0, 6'(bit_index), 6'd0, 2'(codeword), 5'd0, double, tag, 1'b1});
  endtask

  // the armed flip lands in this update's array write
  task automatic write_with_error(id_t target, bit tag, bit double, int unsigned codeword, int unsigned bit_index);
    inject(tag, double, codeword, bit_index);
    update_random(0, target, HIT);
    wait_port_idle(0);
    wait_cycles(10);
    expect_register(ERRINJ, 32'd0, 32'd1);
  endtask

  task automatic expect_log(bit [2:0] kind, id_t id, bit [2:0] other_kind = 3'd0);
    bit [31:0] value;
    read_register(ERRLOG, value);
    if (value != {1'b1, 4'd0, kind, id} && (other_kind == 3'd0 || value != {1'b1, 4'd0, other_kind, id}))
      fail($sformatf("ERRLOG reads %08h, kind %0d id %06h expected", value, kind, id));
    apb.write(ERRLOG, 32'd0);
    expect_register(ERRLOG, 32'd0, 32'h8000_0000);
  endtask

  task automatic expect_at_least(bit [11:0] address, int unsigned low);
    bit [31:0] value;
    read_register(address, value);
    if (value < low)
      fail($sformatf("register %03h reads %0d, at least %0d expected", address, value, low));
  endtask

  // every bit of every codeword, counted on the first of each codeword
  task automatic ecc_data_single();
    id_t target;
    for (int codeword = 0; codeword < 4; codeword++) begin
      target = make_id(1, 10 + codeword);
      prepare_one(target, 1'b0);
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (bit_index == 0)
          clear_counters();
        write_with_error(target, 1'b0, 1'b0, codeword, (bit_index * 37 + codeword) % 64);
        lookup(1, target, HIT);
        wait_idle();
        if (bit_index == 0) begin
          expect_register(CORRECTED_COUNT, 32'd1);
          lookup(0, target, HIT);
          wait_idle();
          expect_register(CORRECTED_COUNT, 32'd2);
          expect_register(UNCORRECTED_COUNT, 32'd0);
        end
      end
      expect_register(UNCORRECTED_COUNT, 32'd0);
    end
  endtask

  // design review DR-9: an uncorrectable codeword, then its poisoned write-back
  task automatic ecc_data_double();
    id_t target;
    id_t other;
    target = make_id(1, 20);
    prepare_one(target, 1'b1);
    clear_counters();
    apb.write(ERRLOG, 32'd0);
    write_with_error(target, 1'b0, 1'b1, 1, 12);
    push_out_of_line_store();
    error_ids[target] = 2;
    update(0, target, random_context(), 7'h01);
    wait_idle();
    lookup(1, target);
    wait_idle();
    expect_at_least(UNCORRECTED_COUNT, 1);
    expect_register(CORRECTED_COUNT, 32'd0);
    expect_log(3'd1, target);

    // its write-back is withheld, counted and logged
    wbinv(0, target);
    wait_idle();
    wait_cycles(300);
    if (writes_of(target) != 0)
      fail("poisoned context written to host memory");
    expect_register(POISON_COUNT, 32'd1);
    expect_log(3'd2, target, 3'd1);
    expect_buffer_used(1);
    lookup(1, target);
    update_random(0, target);
    wait_idle();

    // a flush leaves the poisoned entry and ends
    other = make_id(2, 20);
    prepare_one(other, 1'b1);
    flush_and_check();
    expect_buffer_used(1);

    // released, the context comes back from host memory
    apb.write(POISON_RELEASE, 32'd1);
    wait_cycles(20);
    expect_buffer_used(0);
    error_ids.delete(target);
    context_value.delete(target);
    lookup(0, target, MISS);
    wait_idle();

    // a poisoned victim of a flush step
    target = make_id(3, 21);
    prepare_one(target, 1'b1);
    clear_counters();
    write_with_error(target, 1'b0, 1'b1, 3, 63);
    error_ids[target] = 2;
    apb.write(ERRLOG, 32'd0);
    flush_and_check();
    expect_register(POISON_COUNT, 32'd1);
    expect_log(3'd2, target, 3'd1);
    expect_buffer_used(1);
    if (writes_of(target) != 0)
      fail("poisoned context written to host memory");
    lookup(0, target);
    wait_idle();
    apb.write(POISON_RELEASE, 32'd1);
    wait_cycles(20);
    expect_buffer_used(0);
    error_ids.delete(target);
    context_value.delete(target);
    lookup(1, target, MISS);
    wait_idle();
    apb.write(ERRLOG, 32'd0);
  endtask

  // design review DR-10: a one-bit tag error is corrected and the access replayed
  // every tag bit; the replay takes a different miss entry each time
  task automatic ecc_tag_single();
    id_t target;
    int unsigned reads;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      target = make_id(1, 40 + bit_index);
      prepare_one(target, 1'b1);
      clear_counters();
      write_with_error(target, 1'b1, 1'b0, 0, bit_index);
      push_out_of_line_store();
      reads = reads_of(target);
      hold_read_data = 1;
      for (int i = 0; i < bit_index % 16; i++)
        lookup(1, make_id(2 + bit_index, 150 + i), MISS);
      while (reads_pending < bit_index % 16)
        @(negedge clk);
      lookup(0, target, HIT);
      wait_port_idle(0);
      hold_read_data = 0;
      wait_idle();
      update_random(0, target, HIT);
      lookup(1, target, HIT);
      wait_idle();
      if (reads_of(target) != reads)
        fail($sformatf("tag error on %06h read host memory", target));
      expect_at_least(CORRECTED_COUNT, 1);
      expect_register(UNCORRECTED_COUNT, 32'd0);
    end
  endtask

  // an uncorrectable tag answers ERROR for its set until TAG_CLEAR
  task automatic ecc_tag_double();
    id_t target;
    id_t waiting;
    id_t neighbour;
    target = make_id(1, 50);
    waiting = make_id(2, 50);
    neighbour = make_id(3, 50);
    prepare_one(target, 1'b1);
    clear_counters();
    apb.write(TAGERR_LOG, 32'd0);
    hold_read_data = 1;
    lookup(1, waiting);
    wait_read_issued(waiting, 1);
    write_with_error(target, 1'b1, 1'b1, 0, 5);
    error_sets[8'd50] = 2;
    hold_read_data = 0;
    wait_idle();
    lookup(0, target);
    update_random(1, target);
    lookup(0, neighbour);
    foreach (filler_ids[i])
      lookup(i % 2, filler_ids[i], HIT_OR_MISS);
    wait_idle();
    expect_register(TAGERR_LOG, {1'b1, 21'd0, 2'd0, 8'd50});
    expect_at_least(UNCORRECTED_COUNT, 1);
    wait_cycles(100);
    lookup(1, target);
    wait_idle();

    // cleared, the set works again and the dirty context is gone
    apb.write(TAG_CLEAR, {22'd0, 2'd0, 8'd50});
    wait_cycles(20);
    error_sets.delete(8'd50);
    context_value.delete(target);
    apb.write(TAGERR_LOG, 32'd0);
    expect_register(TAGERR_LOG, 32'd0, 32'h8000_0000);
    lookup(0, target, MISS);
    lookup(1, waiting, MISS);
    lookup(0, neighbour, MISS);
    wait_idle();
    update_random(1, target, HIT);
    wait_idle();
  endtask

  // a poisoned victim that lands beside busy entries keeps its poison while others come and go
  task automatic ecc_poison_slots(int unsigned busy, int unsigned set);
    id_t target;
    id_t lines[$];
    target = make_id(1, set);
    for (int i = 0; i < 16; i++)
      lines.push_back(make_id(2 + i, set + 1 + i / 4));
    prepare(lines, 1'b1);
    prepare_one(target, 1'b1);
    clear_counters();
    write_with_error(target, 1'b0, 1'b1, 2, 7);
    error_ids[target] = 2;
    hold_write_response = 1;
    for (int i = 0; i < busy; i++)
      wbinv(0, lines[i], HIT);
    wait_port_idle(0);
    wbinv(1, target);
    wait_port_idle(1);
    for (int i = busy; i < busy + 2; i++)
      wbinv(0, lines[i], HIT);
    wait_cycles(50);
    hold_write_response = 0;
    wait_idle();
    wait_writes_settled(300, 4000);
    for (int i = 0; i < busy + 2; i++)
      wbinv(1, lines[i], MISS);
    wait_idle();
    wait_cycles(100);
    if (writes_of(target) != 0)
      fail("poisoned context written to host memory");
    expect_register(POISON_COUNT, 32'd1);
    expect_buffer_used(1);
    lookup(0, target);
    wait_idle();
    apb.write(POISON_RELEASE, 32'd1);
    wait_cycles(20);
    expect_buffer_used(0);
    error_ids.delete(target);
    context_value.delete(target);
    lookup(1, target, MISS);
    wait_idle();
  endtask

  // protocol model MC-1: reads on both ports right behind a lookup cancelled for a one-bit tag error
  task automatic ecc_tag_write_slot();
    id_t target;
    id_t lines[$];
    int unsigned start;
    for (int offset = 0; offset < 6; offset++) begin
      target = make_id(1, 70 + offset);
      lines.delete();
      lines.push_back(make_id(2, 70 + offset));
      lines.push_back(make_id(1, 76 + offset % 2));
      lines.push_back(make_id(3, 70 + offset));
      lines.push_back(make_id(2, 76 + offset % 2));
      prepare(lines, 1'b1);
      prepare_one(target, 1'b1);
      write_with_error(target, 1'b1, 1'b0, 0, offset * 4 + 1);
      start = cycle + 4;
      lookup(0, target, HIT, start);
      for (int i = 0; i < 8; i++) begin
        lookup(1, lines[i % 4], HIT, start + offset / 2 + i);
        if (i < 4)
          lookup(0, lines[(i + 1) % 4], HIT, start + 1 + i);
      end
      lookup(1, target, HIT, start + 3);
      wait_idle();
      foreach (lines[i])
        lookup(i % 2, lines[i], HIT);
      lookup(0, target, HIT);
      wait_idle();
    end
  endtask

  // protocol model MC-2: an update picked while the cancelled lookup of its context is in P3
  task automatic ecc_cancel_order();
    id_t target;
    id_t other;
    int unsigned start;
    for (int gap = 1; gap <= 6; gap++)
      for (int own_way = 0; own_way < 2; own_way++) begin
        target = make_id(1 + own_way, 80 + gap);
        other = make_id(3 + own_way, 80 + gap);
        prepare_one(target, 1'b1);
        prepare_one(other, 1'b1);
        lookup(gap % 2, target, HIT);
        wait_idle();
        write_with_error(own_way ? target : other, 1'b1, 1'b0, 0, gap * 3 + own_way);
        start = cycle + 4;
        lookup(gap % 2, target, HIT, start);
        update_random(gap % 2, target, HIT, start + gap);
        lookup(gap % 2, target, HIT, start + gap + 1);
        wait_idle();
        lookup(1 - gap % 2, target, HIT);
        lookup(gap % 2, other, HIT);
        wait_idle();
      end
  endtask

  // A tag error in each way, corrected from the array, or met by the clean word of a write that the read
  // missed. Every request of the case is accepted at its planned cycle, and the hits at fixed latency show
  // that they were picked there.
  task automatic ecc_tag_bypass();
    id_t ahead;
    id_t lines[$];
    id_t target;
    int unsigned reads;
    int unsigned start;
    ahead = make_id(1, 183);
    prepare_one(ahead, 1'b0);
    clear_counters();
    apb.write(TAGERR_LOG, 32'd0);
    for (int way = 0; way < 4; way++) begin
      lines.delete();
      for (int tag = 1; tag <= 4; tag++) begin
        lines.push_back(make_id(tag, 184 + way));
        prepare_one(lines[tag - 1], 1'b1);
      end
      target = lines[way];
      reads = reads_of(target);

      // one-bit error, read right behind a hit in another set
      write_with_error(target, 1'b1, 1'b0, 0, 6 * way + 2);
      start = cycle + 4;
      planned(way % 2, LOOKUP, ahead, HIT, start, 5);
      planned(way % 2, LOOKUP, target, HIT, start + 1);
      void'(tag_check(1));
      wait_idle();

      // The first update writes a two-bit error into the tag word. The second is picked while the first is
      // in P3 and writes the clean word without a read. The lookup one cycle later reads the bad word while
      // the clean one is in P3, and one cycle later still while it was written in the cycle before.
      for (int behind = 0; behind < 2; behind++) begin
        inject(1'b1, 1'b1, 0, 4 * way + 1 + 2 * behind);
        start = cycle + 4;
        planned(way % 2, UPDATE, target, HIT, start, 5);
        planned(way % 2, UPDATE, target, HIT, start + 3, 5);
        planned(way % 2, LOOKUP, target, HIT, start + 4 + behind);
        void'(tag_check(2, 1'b1, 0));
        wait_idle();
        expect_register(ERRINJ, 32'd0, 32'd1);
        expect_register(CORRECTED_COUNT, corrected_due);
      end

      foreach (lines[i])
        lookup(i % 2, lines[i], HIT);
      wait_idle();
      if (reads_of(target) != reads)
        fail($sformatf("tag error on %06h read host memory", target));
    end
    expect_register(CORRECTED_COUNT, corrected_due);
    expect_register(UNCORRECTED_COUNT, uncorrected_due);
    expect_register(TAGERR_LOG, 32'd0, 32'h8000_0000);
  endtask

  // Two-bit data errors written straight into the macros, in pairs that ERRINJ's adjacent flips cannot make.
  // Each pair's syndrome is one bit away from a data column, so a decoder that took it for that column would
  // answer a corrected HIT.
  int unsigned error_pairs[8][3] = '{'{0, 0, 23}, '{1, 9, 27}, '{2, 22, 59}, '{3, 40, 51},
                                     '{0, 3, 62}, '{1, 12, 33}, '{2, 37, 53}, '{3, 24, 58}};

  task automatic ecc_data_pairs();
    id_t target;
    int unsigned codeword;
    clear_counters();
    apb.write(ERRLOG, 32'd0);
    foreach (error_pairs[pair]) begin
      target = make_id(1, 230 + pair);
      codeword = error_pairs[pair][0];
      lookup(0, target, MISS);
      wait_idle();

      // every way of the set, since only the way that holds the line is read
      macro_backdoor::key = codeword < 2 ? "].low." : "].high.";
      macro_backdoor::address = target[7:0];
      macro_backdoor::flips = ((128'd1 << error_pairs[pair][1]) | (128'd1 << error_pairs[pair][2])) << (64 * (codeword % 2));
      macro_backdoor::request++;
      wait_cycles(2);

      error_ids[target] = 2;
      lookup(1, target, ERROR);
      void'(data_check(2));
      wait_idle();
      if (pair == 0)
        expect_log(3'd1, target);

      // the clean line is dropped, and host memory has it
      wbinv(0, target, ERROR);
      void'(data_check(2));
      wait_idle();
      error_ids.delete(target);
      lookup(1, target, MISS);
      wait_idle();
    end
    expect_register(UNCORRECTED_COUNT, uncorrected_due);
    expect_register(CORRECTED_COUNT, corrected_due);
    expect_register(POISON_COUNT, 32'd0);
    apb.write(ERRLOG, 32'd0);
  endtask

  // A flush beside an uncorrectable tag, with the bad word in a different way of each of four sets. The
  // steps of the other ways write their lines back and invalidate them, and the bad word stays.
  task automatic ecc_flush_tag_double();
    id_t lines[4][4];
    int unsigned writes[4][4];
    bit [7:0] set;
    apb.write(TAGERR_LOG, 32'd0);
    for (int bad = 0; bad < 4; bad++) begin
      set = 8'(120 + bad);
      for (int way = 0; way < 4; way++) begin
        lines[bad][way] = make_id(1 + way, set);
        update(way % 2, lines[bad][way], random_context(), 7'h7F, MISS);
        wait_idle();
      end
      write_with_error(lines[bad][bad], 1'b1, 1'b1, 0, 3 + 5 * bad);
      error_sets[set] = 2;
      lookup(1, lines[bad][(bad + 1) % 4], ERROR);
      wait_idle();
      if (bad == 0)
        expect_register(TAGERR_LOG, {1'b1, 21'd0, 2'd0, set});
      for (int way = 0; way < 4; way++)
        writes[bad][way] = writes_of(lines[bad][way]);
    end

    flush_and_check();
    for (int bad = 0; bad < 4; bad++)
      for (int way = 0; way < 4; way++) begin
        if (writes_of(lines[bad][way]) != writes[bad][way] + (way == bad ? 0 : 1))
          fail($sformatf("flush wrote back %06h of way %0d %0d times beside a bad tag in way %0d", lines[bad][way], way,
                         writes_of(lines[bad][way]) - writes[bad][way], bad));
        if (way != bad && host_value(lines[bad][way]) != context_value[lines[bad][way]])
          fail($sformatf("flush wrote back %06h with stale data", lines[bad][way]));
      end

    // the bad word is still there, and once it is cleared every way misses
    for (int bad = 0; bad < 4; bad++) begin
      set = 8'(120 + bad);
      apb.write(TAGERR_LOG, 32'd0);
      lookup(0, make_id(9, set), ERROR);
      wait_idle();
      expect_register(TAGERR_LOG, {1'b1, 21'd0, 2'(bad), set});
      apb.write(TAG_CLEAR, {22'd0, 2'(bad), set});
      wait_cycles(20);
      error_sets.delete(set);
      context_value.delete(lines[bad][bad]);
      for (int way = 0; way < 4; way++)
        lookup(way % 2, lines[bad][way], MISS);
      wait_idle();
    end
    apb.write(TAGERR_LOG, 32'd0);
  endtask

  // A flush of a set with a one-bit error in the tag word of way 2 and a two-bit error in that of way 1,
  // all four lines dirty. The update of C puts the one-bit flip into way 2. The lookup of B right behind it
  // takes that word from the bypass, where the flip does not show, and loads B into the line store after
  // the write has dropped the set. The update of B from the store then reads no tag word and writes the
  // two-bit flip into way 1. The flush writes back the lines of ways 0, 2 and 3, the last two with the
  // tag of way 2 as corrected, and leaves way 1.
  task automatic ecc_flush_tag_beside();
    id_t lines[4];
    int unsigned writes[4];
    int unsigned start;
    bit [7:0] set;
    set = 8'd140;
    for (int way = 0; way < 4; way++) begin
      lines[way] = make_id(1 + way, set);
      update(way % 2, lines[way], random_context(), 7'h7F, MISS);
      wait_idle();
    end

    inject(1'b1, 1'b0, 0, 5);
    start = cycle + 4;
    planned(0, UPDATE, lines[2], HIT, start, 5);
    planned(1, LOOKUP, lines[1], HIT, start + 1, 5);
    wait_idle();
    expect_register(ERRINJ, 32'd0, 32'd1);
    inject(1'b1, 1'b1, 0, 9);
    update_random(0, lines[1], HIT);
    wait_idle();
    expect_register(ERRINJ, 32'd0, 32'd1);
    error_sets[set] = 2;
    foreach (lines[way])
      writes[way] = writes_of(lines[way]);

    flush_and_check();
    foreach (lines[way]) begin
      if (writes_of(lines[way]) != writes[way] + (way == 1 ? 0 : 1))
        fail($sformatf("flush wrote back %06h of way %0d %0d times beside a bad tag in way 1", lines[way], way,
                       writes_of(lines[way]) - writes[way]));
      if (way != 1 && host_value(lines[way]) != context_value[lines[way]])
        fail($sformatf("flush wrote back %06h with stale data", lines[way]));
    end

    // only way 1 is left, and once it is cleared every way misses
    apb.write(TAGERR_LOG, 32'd0);
    lookup(0, make_id(9, set), ERROR);
    wait_idle();
    expect_register(TAGERR_LOG, {1'b1, 21'd0, 2'd1, set});
    apb.write(TAG_CLEAR, {22'd0, 2'd1, set});
    wait_cycles(20);
    error_sets.delete(set);
    context_value.delete(lines[1]);
    foreach (lines[way])
      lookup(way % 2, lines[way], MISS);
    wait_idle();
    apb.write(TAGERR_LOG, 32'd0);
  endtask

  // Updates that take their line from the line store or from an access in flight, picked after the write
  // that puts a two-bit error into a tag word of their set. Line A is in way 1 and X in way 2. The write is
  // an update of A, with three updates of X d cycles behind it. Neither they nor a later update of X are
  // merged, and every ERROR is counted. When the write is an update of X itself, the next update of X
  // writes the clean word over the bad one and the set stays in service.
  task automatic ecc_tag_double_no_read();
    id_t lines[4];
    int unsigned delays[3] = '{10, 40, 70};
    int unsigned start;
    int unsigned errors;
    bit [31:0] count_start;
    bit [31:0] count_end;
    for (int way = 0; way < 4; way++) begin
      lines[way] = make_id(1 + way, 130);
      prepare_one(lines[way], 1'b0);
    end
    apb.write(TAGERR_LOG, 32'd0);
    for (int d = 0; d < 5; d++)
      foreach (delays[later]) begin
        read_register(UNCORRECTED_COUNT, count_start);
        errors = response_count[ERROR];
        inject(1'b1, 1'b1, 0, 7);
        start = cycle + 4;
        planned(0, LOOKUP, lines[2], HIT, start);
        planned(1, UPDATE, lines[1], HIT, start + 1);
        for (int i = 0; i < 3; i++)
          update_random(0, lines[2], ERROR, start + 1 + d + i);
        update_random(0, lines[2], ERROR, start + 3 + d + delays[later]);
        wait_port_idle(0);
        lookup(1, lines[3], ERROR);
        wait_idle();
        read_register(UNCORRECTED_COUNT, count_end);
        if (count_end - count_start != response_count[ERROR] - errors)
          fail($sformatf("UNCORRECTED_COUNT rose by %0d for %0d ERROR answers", count_end - count_start,
                         response_count[ERROR] - errors));
        expect_register(TAGERR_LOG, {1'b1, 21'd0, 2'd1, 8'd130});
        apb.write(TAGERR_LOG, 32'd0);

        // cleared, A is gone and X holds none of the updates
        apb.write(TAG_CLEAR, {22'd0, 2'd1, 8'd130});
        wait_cycles(20);
        context_value.delete(lines[1]);
        lookup(0, lines[2], HIT);
        lookup(1, lines[1], MISS);
        wait_idle();
      end

    for (int gap = 1; gap <= 3; gap++) begin
      inject(1'b1, 1'b1, 0, 7);
      start = cycle + 4;
      planned(0, UPDATE, lines[2], HIT, start);
      planned(0, UPDATE, lines[2], HIT, start + gap, 5);
      update_random(0, lines[2], HIT, start + gap + delays[0]);
      wait_port_idle(0);
      lookup(1, lines[3], HIT);
      wait_idle();
      expect_register(TAGERR_LOG, 32'd0, 32'h8000_0000);
    end
  endtask

  // An update of X writes a two-bit error into its own tag word, a lookup of another line of the set reads
  // that word from the bypass, and a second update of X follows, which would write the clean word over it.
  // The lookup is answered ERROR and holds the set, so the second update is cancelled with it and then
  // answered ERROR too, and the set stays in error until TAG_CLEAR.
  task automatic ecc_tag_double_read_between();
    id_t lines[4];
    int unsigned start;
    for (int way = 0; way < 4; way++) begin
      lines[way] = make_id(1 + way, 132);
      prepare_one(lines[way], 1'b0);
    end
    apb.write(TAGERR_LOG, 32'd0);
    inject(1'b1, 1'b1, 0, 7);
    start = cycle + 4;
    planned(0, UPDATE, lines[2], HIT, start, 5);
    planned(1, LOOKUP, lines[3], ERROR, start + 1);
    planned(0, UPDATE, lines[2], ERROR, start + 2);
    wait_idle();
    expect_register(ERRINJ, 32'd0, 32'd1);
    error_sets[8'd132] = 2;
    lookup(1, lines[0], ERROR);
    update_random(0, lines[2], ERROR);
    wait_idle();
    expect_register(TAGERR_LOG, {1'b1, 21'd0, 2'd2, 8'd132});

    apb.write(TAG_CLEAR, {22'd0, 2'd2, 8'd132});
    wait_cycles(20);
    error_sets.delete(8'd132);
    context_value.delete(lines[2]);
    apb.write(TAGERR_LOG, 32'd0);
    foreach (lines[way])
      lookup(way % 2, lines[way], way == 2 ? MISS : HIT);
    wait_idle();
  endtask

  // A lookup of X picked one to eight cycles after an update of X that misses, with a write that puts a
  // two-bit error into a tag word of the set between them. The lookup joins the miss and is answered after
  // the update.
  task automatic ecc_tag_double_order();
    id_t lines[3];
    id_t target;
    int unsigned reads;
    int unsigned start;
    set_latency(20, 20, 20, 20);
    for (int gap = 1; gap <= 8; gap++) begin
      for (int way = 0; way < 3; way++) begin
        lines[way] = make_id(1 + way, 170 + gap);
        prepare_one(lines[way], 1'b0);
      end
      target = make_id(7, 170 + gap);
      reads = reads_of(target);
      inject(1'b1, 1'b1, 0, 4);
      start = cycle + 4;
      planned(0, UPDATE, target, ERROR, start);
      planned(1, UPDATE, lines[1], HIT, start + 1);
      planned(0, LOOKUP, target, ERROR, start + 1 + gap);
      wait_idle();
      if (reads_of(target) != reads + 1)
        fail($sformatf("%0d reads of %06h where the lookup joins the update's miss", reads_of(target) - reads, target));

      apb.write(TAG_CLEAR, {22'd0, 2'd1, 8'(170 + gap)});
      wait_cycles(20);
      context_value.delete(lines[1]);
      lookup(0, target, MISS);
      lookup(1, lines[1], MISS);
      wait_idle();
    end
    set_latency(30, 30, 30, 30);
    apb.write(TAGERR_LOG, 32'd0);
  endtask

  // A flush step, and a fill, that move a line with a one-bit error in a codeword to the victim buffer
  // correct it on the way and count one in CORRECTED_COUNT. The line is not read again before.
  task automatic ecc_corrected_eviction();
    id_t lines[4];
    id_t fresh;
    int unsigned writes;
    for (int variant = 0; variant < 2; variant++) begin
      for (int way = 0; way < 4; way++) begin
        lines[way] = make_id(70 + way, 248 + variant);
        prepare_one(lines[way], 1'b1);
      end
      write_with_error(lines[2], 1'b0, 1'b0, 1 + variant, 17 + variant);
      wait_idle();
      clear_counters();
      writes = writes_of(lines[2]);
      if (variant == 0) begin
        flush_and_check();
      end else begin
        for (int tag = 0; writes_of(lines[2]) == writes; tag++) begin
          if (tag == 8)
            fail("eight fills of a full set did not write back one of its dirty lines");
          fresh = make_id(80 + tag, 248 + variant);
          lookup(tag % 2, fresh, MISS);
          wait_idle();
          wait_cycles(100);
        end
      end
      if (writes_of(lines[2]) != writes + 1)
        fail($sformatf("%06h written %0d times by its eviction", lines[2], writes_of(lines[2]) - writes));
      expect_register(CORRECTED_COUNT, 32'd1);
      expect_register(UNCORRECTED_COUNT, 32'd0);
    end
  endtask

  task automatic run_ecc();
    cycle_limit = 110000;
    bring_up();
    set_latency(30, 30, 30, 30);
    prepare_filler();
    ecc_corrected_eviction();
    ecc_data_single();
    ecc_data_double();
    ecc_poison_slots(6, 100);
    ecc_poison_slots(11, 110);
    ecc_tag_single();
    ecc_tag_write_slot();
    ecc_cancel_order();
    ecc_tag_bypass();
    ecc_data_pairs();
    ecc_tag_double();
    ecc_flush_tag_double();
    ecc_flush_tag_beside();
    ecc_tag_double_no_read();
    ecc_tag_double_read_between();
    ecc_tag_double_order();
    flush_and_check();
  endtask

  // AXI error responses

  // a failed fill is no tag error
  task automatic expect_no_tag_error();
    expect_register(TAGERR_LOG, 32'd0, 32'h8000_0000);
    expect_register(UNCORRECTED_COUNT, 32'd0);
  endtask

  // One channel held while write-backs queue up: the other channel's two beats go ahead and fill the
  // write queue, and the responses to the early writes arrive while it is full. After the release the
  // queued write-backs leave on consecutive cycles.
  task automatic write_channel_held(bit hold_address, int unsigned first_set);
    id_t early[$];
    id_t late[$];
    int unsigned start;
    int unsigned released;
    int unsigned held;
    string channel;
    channel = "data";
    if (hold_address)
      channel = "address";
    for (int i = 0; i < 4; i++)
      early.push_back(make_id(40, first_set + i));
    for (int i = 0; i < 8; i++)
      late.push_back(make_id(40, first_set + 4 + i));
    prepare(early, 1'b1);
    prepare(late, 1'b1);
    wait_quiet();
    clear_counters();

    start = write_total;
    foreach (early[i])
      wbinv(i % 2, early[i], HIT);
    while (write_total < start + early.size())
      wait_cycles(1);
    hold_write_address = hold_address;
    hold_write_data = !hold_address;
    responses_while_full = 0;
    foreach (late[i])
      wbinv(i % 2, late[i], HIT);
    wait_idle();
    wait_cycles(80);
    held = hold_address ? unpaired_data : unpaired_addresses;
    if (held != 2)
      fail($sformatf("%0d beats went ahead of a held write %s channel", held, channel));
    if (responses_while_full == 0)
      fail("no write response while the write queue was full");

    address_streak_best = 0;
    data_streak_best = 0;
    released = write_total;
    hold_write_address = 0;
    hold_write_data = 0;
    wait_quiet();
    if (write_total - released != late.size() - (hold_address ? 0 : 2))
      fail($sformatf("%0d write addresses after the release", write_total - released));
    if ((hold_address ? address_streak_best : data_streak_best) < late.size()
        || (hold_address ? data_streak_best : address_streak_best) < late.size() - 2)
      fail($sformatf("write-backs not back to back after the release, AW %0d W %0d in a row", address_streak_best,
                     data_streak_best));
    $display("write %s held: %0d responses while the queue was full, then AW %0d and W %0d in a row", channel,
             responses_while_full, address_streak_best, data_streak_best);
    check_traffic_counters();
    foreach (late[i])
      lookup(i % 2, late[i], MISS);
    wait_idle();
  endtask

  task automatic run_axi_errors();
    id_t target;
    int unsigned errors_at_clear;
    cycle_limit = 40000;
    bring_up();

    // write channel handshakes
    set_latency(30, 30, 40, 40);
    write_channel_held(1'b1, 60);
    write_channel_held(1'b0, 80);

    set_latency(30, 30, 30, 30);
    clear_counters();
    apb.write(ERRLOG, 32'd0);

    // a fill with RRESP SLVERR answers its waiting requests with ERROR
    target = make_id(1, 5);
    read_error_count[target] = 1;
    error_ids[target] = 2;
    read_error_count[make_id(3, 5)] = 1;
    error_ids[make_id(3, 5)] = 2;
    lookup(0, target);
    update_random(1, target);
    lookup(0, make_id(2, 5), MISS);
    wait_idle();
    lookup(1, make_id(3, 5));
    wait_idle();
    error_ids.delete(target);
    error_ids.delete(make_id(3, 5));
    expect_register(AXI_ERROR_COUNT, 32'd2);
    expect_log(3'd3, target);
    expect_no_tag_error();
    lookup(1, target, MISS);
    update_random(1, target, MISS);
    wait_idle();

    // a write-back with BRESP SLVERR is counted, logged and freed
    write_error_count[target] = 1;
    wbinv(0, target, HIT);
    wait_idle();
    wait_quiet();
    expect_register(AXI_ERROR_COUNT, 32'd3);
    expect_log(3'd4, target);
    expect_buffer_used(0);
    lookup(1, target, MISS);
    wait_idle();

    // random traffic with error responses on a few contexts
    make_pool(16, 8);
    op_weight = '{40, 40, 15, 5};
    for (int i = 0; i < 6; i++) begin
      read_error_count[pool[i * 7]] = 2;
      write_error_count[pool[i * 7 + 3]] = 2;
      error_ids[pool[i * 7]] = 1;
    end
    set_latency(10, 150, 10, 150);
    set_stalls(20);
    long_stall = 2;
    clear_counters();
    errors_at_clear = read_errors_delivered + write_errors_delivered;
    traffic_on = 1;
    random_traffic(1600);
    wait_idle();
    set_stalls(0);
    long_stall = 0;
    flush_and_check();
    if (write_address_first == 0 || write_data_first == 0 || write_pairs_together == 0)
      fail($sformatf("write pairs: %0d address first, %0d data first, %0d together", write_address_first,
                     write_data_first, write_pairs_together));
    expect_register(AXI_ERROR_COUNT, read_errors_delivered + write_errors_delivered - errors_at_clear);
    expect_no_tag_error();
    check_traffic_counters();
  endtask

  // resets


  // a request and an APB read in the first cycle after a reset ends
  task automatic reset_and_access(bit core, bit peripheral, id_t probe);
    bit [31:0] value;
    int result;
    bit [31:0] expected;
    expected = core ? 32'd0 : {context_base[31:5], 5'd0};
    pulse_reset(core, peripheral, min_reset());
    if (core)
      mark_reset_tallies();
    lookup(0, probe, core ? MISS : HIT_OR_MISS);
    apb.transfer(1'b0, BASE_LO, 32'd0, 4'h0, value, result);
    if (result == apb.OKAY && value != expected)
      fail($sformatf("first read after reset returns %08h, %08h expected", value, expected));
    if (result == apb.ABORTED || (result == apb.SLVERR && !core))
      fail($sformatf("first APB read after reset ended with %0d", result));
    if (core) begin
      configure();
      expect_register(HIT_COUNT, response_count[HIT] - hits_at_clear);
    end
    wait_idle();
  endtask

  // ENABLE low keeps the ports not ready after initialization
  task automatic check_enable_gate();
    int unsigned start;
    pulse_reset(1'b1, 1'b0, min_reset());
    mark_reset_tallies();
    settle_after_reset();
    expect_register(STATUS, 32'd1, 32'd3);
    start = cycle;
    while (cycle - start < 400) begin
      @(negedge clk);
      if (req0_ready || req1_ready)
        fail("request port ready while ENABLE is 0");
    end
    expect_register(STATUS, 32'd0, 32'h001F_1F03);
    expect_register(CTRL, 32'd0);
    expect_register(BASE_LO, 32'd0);
    expect_register(BASE_HI, 32'd0);
    expect_register(HIT_COUNT, 32'd0);
    expect_register(MISS_COUNT, 32'd0);
    expect_register(WRITEBACK_COUNT, 32'd0);
    expect_register(ERRINJ, 32'd0);
    expect_register(ERRLOG, 32'd0);
    expect_register(TAGERR_LOG, 32'd0);
    configure();
  endtask

  // design review DR-6: a core reset in each phase of a fill and of a write-back
  task automatic fill_phase_trial(int unsigned offset);
    int unsigned start;
    id_t target;
    target = make_id(1, 80);
    start = cycle + 3;
    lookup(0, target, MISS, start);
    update_random(1, target, MISS, start + 1);
    wait_until(start + offset);
    pulse_reset(1'b1, 1'b0, min_reset());
    mark_reset_tallies();
    configure();
    lookup(0, make_id(2, 81), MISS);
    lookup(1, target, MISS);
    update_random(0, target, MISS);
    wait_idle();
    wbinv(1, target, HIT);
    wait_quiet();
  endtask

  task automatic writeback_phase_trial(int unsigned offset);
    int unsigned start;
    id_t target;
    target = make_id(3, 82);
    prepare_one(target, 1'b1);
    start = cycle + 3;
    wbinv(0, target, HIT, start);
    lookup(1, make_id(4, 82), HIT_OR_MISS, start + 1);
    wait_until(start + offset);
    pulse_reset(1'b1, 1'b0, min_reset());
    mark_reset_tallies();
    configure();
    lookup(0, target, MISS);
    update_random(0, target, MISS);
    wait_idle();
    wbinv(1, target, HIT);
    wait_quiet();
  endtask

  // random traffic with resets at random cycles
  task automatic traffic_with_resets(bit core, bit peripheral, int unsigned count, int unsigned resets);
    traffic_on = 1;
    fork
      random_traffic(count);
    join_none
    for (int i = 0; i < resets; i++) begin
      wait_cycles(random_range(300, 1200));
      pulse_reset(core, peripheral, min_reset());
      if (core) begin
        mark_reset_tallies();
        configure();
      end
    end
    while (send_queue[0].size() + send_queue[1].size() > 0)
      wait_cycles(50);
    wait_idle();
  endtask

  // traffic stopped at a random cycle, then a reset
  task automatic reset_from_random_state(bit core, bit peripheral);
    traffic_on = 1;
    fork
      random_traffic(100000);
    join_none
    wait_cycles(random_range(200, 2500));
    traffic_on = 0;
    send_queue[0].delete();
    send_queue[1].delete();
    pulse_reset(core, peripheral, min_reset());
    if (core) begin
      mark_reset_tallies();
      configure();
      check_all_miss(pool);
    end
    wait_idle();
    if (core)
      check_traffic_counters();
  endtask

  // a core reset empties the line store and the waiting pool
  task automatic reset_clears_tables();
    id_t target;
    id_t waiting;
    target = make_id(6, 86);
    waiting = make_id(7, 87);
    prepare_one(target, 1'b1);
    update_random(0, target, HIT);
    hold_read_data = 1;
    lookup(1, waiting, MISS);
    update_random(1, waiting, MISS);
    wait_read_issued(waiting, 1);
    wait_cycles(10);
    pulse_reset(1'b1, 1'b0, min_reset());
    hold_read_data = 0;
    mark_reset_tallies();
    configure();

    // the dirty line held before the reset is gone, host memory answers
    update_random(0, target, MISS);
    lookup(0, waiting, MISS);
    update_random(0, waiting, MISS);
    lookup(1, make_id(8, 87), MISS);
    wait_idle();
    lookup(1, target, HIT);
    wait_idle();
  endtask

  // updates on port 1 right behind a lookup of their context write without reading
  task automatic forward_stream(int lookup_port);
    id_t target;
    request_t request;
    int unsigned start;
    target = make_id(9, 88 + lookup_port);
    prepare_one(target, 1'b1);
    wait_cycles(10);
    start = cycle + 4;
    lookup(lookup_port, target, HIT, start, 5);
    for (int i = 1; i <= 6; i++) begin
      request = make_request(UPDATE, target, random_context(), random_mask());
      request.expect_status = HIT;
      request.expect_latency = 5;
      request.not_before = start + i;
      send(1, request);
    end
    wait_idle();
  endtask

  // an update on port 1 one to three cycles behind an access of its context, with a write landing at its pick
  task automatic forward_after(int distance, int first_port, bit first_update);
    id_t target;
    id_t other;
    request_t request;
    int unsigned start;
    target = make_id(10 + distance, 90 + first_port * 2 + first_update);
    other = make_id(10 + distance, 96 + first_port * 2 + first_update);
    prepare_one(target, 1'b1);
    prepare_one(other, 1'b1);
    wait_cycles(10);
    start = cycle + 6;
    if (distance < 3)
      update_random(1, other, HIT, start + distance - 3);
    if (first_update)
      update_random(first_port, target, HIT, start);
    else
      lookup(first_port, target, HIT, start);
    request = make_request(UPDATE, target, random_context(), random_mask());
    request.expect_status = HIT;
    request.expect_latency = 5;
    request.not_before = start + distance;
    send(1, request);
    wait_idle();
  endtask

  task automatic run_resets_core();
    cycle_limit = 60000;
    make_pool(8, 6, 120);
    op_weight = '{40, 40, 12, 8};
    bring_up();
    mark_reset_tallies();
    apb.write(ERRINJ, 32'h003F_0306);
    lookup(0, make_id(9, 84), MISS);
    wait_idle();
    check_enable_gate();
    set_latency(12, 12, 12, 12);
    for (int offset = 0; offset < 26; offset++)
      fill_phase_trial(offset);
    for (int offset = 0; offset < 26; offset++)
      writeback_phase_trial(offset);
    reset_and_access(1'b1, 1'b0, make_id(5, 83));
    reset_clears_tables();
    forward_stream(0);
    forward_stream(1);
    for (int distance = 1; distance <= 3; distance++)
      for (int first = 0; first < 4; first++)
        if (distance < 3 || first % 2 == 1)
          forward_after(distance, first / 2, first % 2);
    set_latency(10, 120, 10, 120);
    set_stalls(20);
    traffic_with_resets(1'b1, 1'b0, 2400, 3);
    reset_from_random_state(1'b1, 1'b0);
    set_stalls(0);
    flush_and_check();
  endtask

  // APB transfers that a reset may cut short
  bit apb_background_on = 0;
  bit apb_background_done = 1;

  task automatic tolerant_register_reads();
    bit [31:0] value;
    int result;
    apb_background_done = 0;
    while (apb_background_on) begin
      apb.transfer(1'b0, BASE_LO, 32'd0, 4'h0, value, result);
      if (result == apb.OKAY && value != {context_base[31:5], 5'd0})
        fail($sformatf("BASE_LO reads %08h", value));
      if (result == apb.SLVERR)
        fail("PSLVERR on a register read with the core out of reset");
      wait_pclk(random_range(0, 3));
    end
    apb_background_done = 1;
  endtask

  // register map: read-back masks, unmapped addresses, partial strobes
  task automatic check_register_map();
    bit [31:0] value;
    int result;
    apb.write(BASE_HI, 32'hFFFF_FFFF);
    expect_register(BASE_HI, 32'h0000_00FF);
    apb.write(BASE_LO, 32'hFFFF_FFFF);
    expect_register(BASE_LO, 32'hFFFF_FFE0);
    apb.write(ERRINJ, 32'hFFFF_FFFE);
    expect_register(ERRINJ, 32'h003F_0306);
    apb.write(ERRINJ, 32'd0);
    expect_register(ERRINJ, 32'd0);
    apb.transfer(1'b1, BASE_HI, 32'h0000_0011, 4'h1, value, result);
    if (result != apb.SLVERR)
      fail("partial-strobe write without PSLVERR");
    expect_register(BASE_HI, 32'h0000_00FF);
    apb.transfer(1'b1, CTRL, 32'd0, 4'h7, value, result);
    if (result != apb.SLVERR)
      fail("partial-strobe write without PSLVERR");
    expect_register(CTRL, 32'd1);
    foreach (unmapped_addresses[i]) begin
      apb.transfer(1'b1, unmapped_addresses[i], 32'd0, 4'hF, value, result);
      if (result != apb.SLVERR)
        fail($sformatf("write to unmapped %03h without PSLVERR", unmapped_addresses[i]));
      apb.transfer(1'b0, unmapped_addresses[i], 32'd0, 4'h0, value, result);
      if (result != apb.SLVERR)
        fail($sformatf("read of unmapped %03h without PSLVERR", unmapped_addresses[i]));
    end
    apb.write(HIT_COUNT, 32'h1234_5678);
    expect_register(HIT_COUNT, 32'd0);
    apb.write(BASE_LO, {context_base[31:5], 5'd0});
    apb.write(BASE_HI, {24'd0, context_base[39:32]});
    hits_at_clear = response_count[HIT];
  endtask

  bit [11:0] unmapped_addresses[$] = '{12'h02C, 12'h044, 12'h048, 12'h100, 12'h7FC, 12'hFFC};

  task automatic run_resets_apb();
    cycle_limit = 40000;
    make_pool(8, 6, 120);
    op_weight = '{40, 40, 12, 8};
    bring_up();
    mark_reset_tallies();
    check_register_map();
    set_latency(10, 120, 10, 120);
    set_stalls(20);

    // presetn alone in mid-traffic, with APB reads running
    apb_background_on = 1;
    fork
      tolerant_register_reads();
    join_none
    traffic_with_resets(1'b0, 1'b1, 2400, 6);
    apb_background_on = 0;
    wait (apb_background_done);
    reset_and_access(1'b0, 1'b1, make_id(1, 120));
    reset_from_random_state(1'b0, 1'b1);
    expect_register(CTRL, 32'd1);
    set_stalls(0);
    flush_and_check();
    check_traffic_counters();
  endtask

  task automatic run_resets_both();
    cycle_limit = 40000;
    make_pool(8, 6, 120);
    op_weight = '{40, 40, 12, 8};
    bring_up();
    mark_reset_tallies();
    set_latency(10, 120, 10, 120);
    set_stalls(20);
    traffic_with_resets(1'b1, 1'b1, 1600, 2);
    reset_and_access(1'b1, 1'b1, make_id(1, 121));
    reset_from_random_state(1'b1, 1'b1);

    // overlapping resets, one released before the other
    fork
      pulse_reset(1'b1, 1'b0, min_reset() * 2);
      begin
        #(min_reset() / 2);
        pulse_reset(1'b0, 1'b1, min_reset());
      end
    join
    mark_reset_tallies();
    configure();
    fork
      pulse_reset(1'b0, 1'b1, min_reset() * 2);
      begin
        #(min_reset() / 2);
        pulse_reset(1'b1, 1'b0, min_reset());
      end
    join
    mark_reset_tallies();
    configure();
    set_stalls(0);
    check_all_miss(pool);
    flush_and_check();
    check_traffic_counters();
  endtask

  // design review DR-7: a reset in each clk cycle of an APB write
  int unsigned sweep_value = 32'h1000_0000;

  function automatic bit [31:0] next_base();
    sweep_value += 32'h0000_0120;
    return sweep_value & 32'hFFFF_FFE0;
  endfunction

  task automatic sweep_trial(bit core, bit peripheral, int unsigned offset, bit extra);
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] value;
    bit [31:0] ignored;
    bit [31:0] follow;
    int result;
    int read_result;
    realtime asserted;
    realtime ended;
    realtime begun;

    previous = next_base();
    apb.write(BASE_LO, previous);
    if (extra)
      apb.write(BASE_HI, 32'h0000_0012);
    written = next_base();
    // setup_cycle names the last transfer until this one reaches its setup phase
    begun = $realtime;
    fork
      apb.transfer(1'b1, BASE_LO, written, 4'hF, ignored, result);
      begin
        while (!apb.busy || apb.setup_time < begun)
          @(negedge clk);
        wait_until(apb.setup_cycle + offset);
        pulse_reset(core, peripheral, min_reset());
      end
    join
    asserted = reset_assert_time;
    ended = apb.end_time;

    // a transfer that meets the core in reset ends by the third pclk edge after the reset or the edge
    // before its setup phase, whichever is later
    if (core && result == apb.SLVERR && ended - (asserted > apb.setup_time ? asserted : apb.setup_time) > 6 * PCLK_HALF + 0.1)
      fail($sformatf("PSLVERR %0.1f ns after the core reset (offset %0d)", ended - asserted, offset));
    settle_after_reset();
    wait_pclk(4);
    apb.transfer(1'b0, BASE_LO, 32'd0, 4'h0, value, read_result);
    if (read_result != apb.OKAY)
      fail($sformatf("read after reset ended with %0d", read_result));

    if (core) begin
      if (result == apb.OKAY && ended < asserted && value != 32'd0)
        fail($sformatf("write completed before the core reset landed after it (offset %0d)", offset));
      if (result != apb.OKAY && value != 32'd0)
        fail($sformatf("write ended with %0d yet landed (offset %0d)", result, offset));
      if (result == apb.OKAY && ended >= asserted && value != 32'd0 && value != written)
        fail($sformatf("BASE_LO %08h after reset (offset %0d)", value, offset));
    end else begin
      if (result == apb.OKAY && value != written)
        fail($sformatf("OKAY write lost, BASE_LO %08h (offset %0d)", value, offset));
      if (result == apb.SLVERR)
        fail($sformatf("PSLVERR with the core out of reset (offset %0d)", offset));
      if (result == apb.ABORTED && value != written && value != previous)
        fail($sformatf("BASE_LO %08h after an aborted write (offset %0d)", value, offset));
    end

    // the handshake is still in phase
    follow = next_base();
    apb.write(BASE_LO, follow);
    wait_pclk(6);
    expect_register(BASE_LO, follow);
    if (extra && !core)
      expect_register(BASE_HI, 32'h0000_0012);
  endtask

  task automatic run_reset_sweep();
    int unsigned length;
    bit [31:0] ignored;
    int result;
    cycle_limit = 90000;
    bring_up();

    // length of one write in clk cycles
    apb.transfer(1'b1, BASE_LO, next_base(), 4'hF, ignored, result);
    length = int'((apb.end_time - apb.setup_time) / period_ns) + 6;
    $display("APB write takes %0d clk cycles", length - 6);
    for (int offset = 0; offset < length; offset++)
      sweep_trial(1'b1, 1'b0, offset, offset % 2 == 1);
    for (int offset = 0; offset < length; offset++)
      sweep_trial(1'b0, 1'b1, offset, offset % 2 == 1);
    for (int offset = 0; offset < length; offset += 2)
      sweep_trial(1'b1, 1'b1, offset, offset % 4 == 0);

    configure();
    lookup(0, make_id(1, 1), MISS);
    update_random(1, make_id(1, 1), MISS);
    wait_idle();
  endtask

  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("trace_from=%d", value))
      trace_from = value;
    random_state = mix64(64'(seed) ^ 64'h5EED_0000_0000_0000);
    memory_seed = mix64(64'(seed) + 64'h00C0_FFEE);
    context_base = BASE;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "review": run_review();
      "tables": run_tables();
      "flush": run_flush();
      "ecc": run_ecc();
      "axi_errors": run_axi_errors();
      "resets_core": run_resets_core();
      "resets_apb": run_resets_apb();
      "resets_both": run_resets_both();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!ports_idle())
      fail($sformatf("%0d requests left unanswered", pending_requests()));
    if (!failed) begin
      $display("cycles %0d responses %0d hit %0d miss %0d error %0d badop %0d reads %0d writes %0d",
               cycle, responses_total, response_count[HIT], response_count[MISS], response_count[ERROR],
               response_count[BADOP], read_total, write_total);
      $display("write pairs: %0d address first, %0d data first, %0d together", write_address_first,
               write_data_first, write_pairs_together);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
