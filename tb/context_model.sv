`timescale 1ns/1ps
package context_model;
  import bench_pkg::*;

  context_t host_store[id_t];
  context_t context_value[id_t];
  int unsigned last_update_cycle[id_t];

  // every value that a context has taken, ranked in order per context; rank 0 is the initial value
  int unsigned value_rank[bit [247:0]];
  int unsigned value_count[id_t];

  // set by a fill from host memory, cleared by a HIT: every MISS needs one
  bit filled[id_t];

  // 1 allows ERROR, 2 requires it
  byte error_ids[id_t];
  byte error_sets[bit [7:0]];

  // error counts that the specification gives for the cases that place their errors exactly
  int unsigned corrected_due = 0;
  int unsigned uncorrected_due = 0;

  localparam int CHECK_CLEAN = 0;
  localparam int CHECK_REPLAYED = 1;
  localparam int CHECK_FAILED = 2;

  // One access's tag check, from the flipped bits of the tag word read from the array and of the word
  // that a write not yet in the macros bypasses to it. The bypassed word decides when there is one, so a
  // raw error of one or two bits under a clean bypassed word is corrected like a one-bit error.
  function automatic int tag_check(int unsigned raw_flips, bit bypassed = 0, int unsigned bypass_flips = 0);
    int unsigned flips;
    flips = bypassed ? bypass_flips : raw_flips;
    if (flips >= 2) begin
      uncorrected_due++;
      return CHECK_FAILED;
    end
    if (raw_flips != 0) begin
      corrected_due++;
      return CHECK_REPLAYED;
    end
    return CHECK_CLEAN;
  endfunction

  // one access's data check over the codewords it reads
  function automatic int data_check(int unsigned worst_flips);
    if (worst_flips >= 2) begin
      uncorrected_due++;
      return CHECK_FAILED;
    end
    if (worst_flips == 1) begin
      corrected_due++;
      return CHECK_REPLAYED;
    end
    return CHECK_CLEAN;
  endfunction

  function automatic context_t initial_value(id_t id);
    context_t value;
    bit [63:0] key;
    key = memory_seed ^ {40'd0, id};
    value[63:0] = mix64(key);
    value[127:64] = mix64(key + 64'd1);
    value[191:128] = mix64(key + 64'd2);
    value[223:192] = 32'(mix64(key + 64'd3) >> 32);
    return value;
  endfunction

  function automatic void note_value(id_t id, context_t value);
    if (!value_count.exists(id))
      value_count[id] = 0;
    value_count[id]++;
    value_rank[{id, value}] = value_count[id];
  endfunction

  // rank of a value that the context has taken, or -1
  function automatic int rank_of(id_t id, context_t value);
    if (value_rank.exists({id, value}))
      return int'(value_rank[{id, value}]);
    if (value == initial_value(id))
      return 0;
    return -1;
  endfunction

  function automatic context_t host_value(id_t id);
    if (host_store.exists(id))
      return host_store[id];
    return initial_value(id);
  endfunction

  function automatic context_t model_value(id_t id);
    if (context_value.exists(id))
      return context_value[id];
    return host_value(id);
  endfunction

  function automatic context_t merge(context_t old, context_t data, bit [6:0] mask);
    context_t value;
    value = old;
    for (int word = 0; word < 7; word++)
      if (mask[word])
        value[word*32 +: 32] = data[word*32 +: 32];
    return value;
  endfunction

  // a core reset drops every cached context, so each one is what host memory holds
  function automatic void reset_core();
    context_value.delete();
    filled.delete();
  endfunction

  function automatic int error_mode(id_t id);
    int mode;
    mode = 0;
    if (error_ids.exists(id))
      mode = int'(error_ids[id]);
    if (error_sets.exists(id[7:0]) && int'(error_sets[id[7:0]]) > mode)
      mode = int'(error_sets[id[7:0]]);
    return mode;
  endfunction

  function automatic string describe(int port, bit [1:0] op, id_t id);
    return $sformatf("port %0d op %0d id %06h", port, op, id);
  endfunction

  function automatic void check_response(int port, bit [1:0] op, id_t id, bit [1:0] status, context_t data);
    request_t request;
    int index;
    int mode;
    int unsigned latency;
    context_t expected;

    if (last_response_cycle == cycle)
      fail($sformatf("two responses in one cycle, %s", describe(port, op, id)));
    last_response_cycle = cycle;

    // a reserved opcode has no effect, so its answer may pass older requests to its id
    index = -1;
    foreach (outstanding[port][i])
      if (index < 0 && outstanding[port][i].id == id && (outstanding[port][i].op == RESERVED) == (op == RESERVED))
        index = i;
    if (index < 0)
      fail($sformatf("response without request, %s", describe(port, op, id)));
    request = outstanding[port][index];
    if (request.op != op)
      fail($sformatf("response out of order for its id, %s, oldest op %0d", describe(port, op, id), request.op));
    outstanding[port].delete(index);
    latency = cycle - request.accept_cycle;
    last_latency = latency;
    if (latency > longest_latency[port])
      longest_latency[port] = latency;

    if ((op == RESERVED) != (status == BADOP))
      fail($sformatf("status %0d for %s", status, describe(port, op, id)));
    mode = error_mode(id);
    if (status == ERROR && mode == 0 && request.expect_status != ERROR)
      fail($sformatf("unexpected ERROR, %s", describe(port, op, id)));
    if (op != RESERVED && mode == 2 && status != ERROR)
      fail($sformatf("status %0d where ERROR is due, %s", status, describe(port, op, id)));
    if (request.expect_status == HIT_OR_MISS && status > MISS)
      fail($sformatf("status %0d where HIT or MISS is due, %s", status, describe(port, op, id)));
    if (request.expect_status >= 0 && request.expect_status < 4 && status != request.expect_status)
      fail($sformatf("status %0d where %0d is due, %s", status, request.expect_status, describe(port, op, id)));
    if (request.expect_latency >= 0 && latency != request.expect_latency)
      fail($sformatf("latency %0d where %0d is due, %s", latency, request.expect_latency, describe(port, op, id)));
    if (request.expect_cycle >= 0 && cycle != request.expect_cycle)
      fail($sformatf("answered at cycle %0d where %0d is due, %s", cycle, request.expect_cycle, describe(port, op, id)));

    if (status == HIT)
      filled.delete(id);
    if (status == MISS && !filled.exists(id) && !(op == WBINV && data == '0))
      fail($sformatf("MISS without a fill since the last HIT, %s", describe(port, op, id)));

    if (status == HIT || status == MISS) begin
      expected = model_value(id);
      case (op)
        LOOKUP: begin
          if (data != expected) begin
            $display("expected %056h\nreceived %056h", expected, data);
            fail($sformatf("data mismatch, %s status %0d", describe(port, op, id), status));
          end
        end
        UPDATE: begin
          expected = merge(expected, request.data, request.mask);
          if (data != expected)
            fail($sformatf("data mismatch, %s status %0d", describe(port, op, id), status));
          if (expected != model_value(id))
            note_value(id, expected);
          context_value[id] = expected;
          last_update_cycle[id] = cycle;
        end
        WBINV: begin
          if (data != expected && !(status == MISS && data == '0))
            fail($sformatf("data mismatch, %s status %0d", describe(port, op, id), status));
        end
        default: ;
      endcase
    end
    response_count[status]++;
    responses_total++;
  endfunction

  // every context touched since the last core reset, compared with host memory
  function automatic int unsigned stale_in_host(int unsigned before_cycle);
    int unsigned stale;
    stale = 0;
    foreach (context_value[id])
      if (error_mode(id) == 0 && host_value(id) != context_value[id]) begin
        if (!last_update_cycle.exists(id) || last_update_cycle[id] < before_cycle) begin
          if (stale == 0)
            $display("host memory stale for id %06h", id);
          stale++;
        end
      end
    return stale;
  endfunction

endpackage
