module miss_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0][23:0] lookup_ids,
  input  logic [3:0]   lookup_select,
  output logic [15:0]  lookup_match,
  input  logic [15:0]  pinned,
  output logic         replay_valid,
  output logic [1:0]   replay_op,
  output logic         replay_port,
  output logic [23:0]  replay_id,
  output logic [223:0] replay_data,
  output logic [6:0]   replay_wmask,
  output logic [3:0]   replay_entry,
  output logic         replay_fetched,
  output logic         replay_force_error,
  output logic         replay_epoch,
  input  logic         replay_pick,
  output logic         replay_active,
  input  logic [3:0]   beat_entry,
  output logic [23:0]  beat_id,
  output logic         fetch_valid,
  output logic [3:0]   fetch_entry,
  output logic [23:0]  fetch_id,
  input  logic         fetch_load,
  input  logic         enqueue_valid,
  input  logic         enqueue_offer,
  input  logic         enqueue_ready,
  input  logic         enqueue_waiting,
  input  logic [23:0]  enqueue_id,
  output logic         enqueue_found,
  input  logic [1:0]   enqueue_op,
  input  logic         enqueue_port,
  input  logic [6:0]   enqueue_wmask,
  input  logic [223:0] enqueue_data,
  input  logic         retire_valid,
  input  logic [1:0]   retire_outcome,
  input  logic         fill_done_valid,
  input  logic [3:0]   fill_done_entry,
  input  logic         fill_done_ok,
  output logic [3:0]   miss_room,
  output logic [4:0]   miss_used,
  output logic [5:0]   pool_free,
  output logic [5:0]   pool_data_free,
  output logic         table_empty,
  output logic         pool_empty,
  output logic         count_miss
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FETCH = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] FILLED = 3'd3;
  localparam logic [2:0] FAILED = 3'd4;
  localparam logic [2:0] READY = 3'd5;

  localparam logic [1:0] RETIRE_POP = 2'd0;
  localparam logic [1:0] RETIRE_RETRY = 2'd1;
  localparam logic [1:0] RETIRE_REARM = 2'd2;

  localparam logic [1:0] UPDATE = 2'd1;

  // only the first POOL_DATA slots of the waiting pool hold update data
  localparam int POOL = 32;
  localparam int POOL_DATA = 16;
  localparam int SLOT_BITS = $clog2(POOL);

  logic [2:0]   state [16];
  logic [23:0]  entry_id [16];
  logic [SLOT_BITS-1:0] head [16];
  logic [SLOT_BITS-1:0] tail [16];
  logic [15:0]  list_empty;
  logic [POOL-1:0] pool_valid;
  logic [1:0]   pool_op [POOL];
  logic         pool_port [POOL];
  logic [6:0]   pool_wmask [POOL];
  logic [SLOT_BITS-1:0] pool_next [POOL];
  logic [POOL_DATA-1:0][223:0] pool_data;

  logic         current_valid;
  logic [3:0]   current;
  logic [SLOT_BITS-1:0] pointer;
  logic         pointer_valid;

  logic [15:0]  replayable;
  logic [15:0]  drained;
  logic [15:0]  enqueue_match;
  logic [3:0]   enqueue_entry;
  logic         enqueue_new;
  logic [3:0]   free_entry;
  logic [SLOT_BITS-1:0] data_slot;
  logic [SLOT_BITS-1:0] plain_slot;
  logic         plain_slot_found;
  logic [SLOT_BITS-1:0] slot;
  logic [15:0]  select_candidates;
  logic [3:0]   select_entry;
  logic         retire_live;
  logic         enqueue_current;
  logic         pick_last;

  // An entry whose waiting requests have all been picked for replay is drained. The accesses picked
  // after them no longer match it and take effect at their own P3 behind the replays. Only an access
  // that matched the entry at its pick still joins it in P3.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      replayable[i] = (state[i] == FILLED) | (state[i] == FAILED) | (state[i] == READY);
      drained[i] = replayable[i] & ((current_valid & (current == 4'(i))) ? ~pointer_valid : list_empty[i]);
      lookup_match[i] = (state[i] != FREE) & ~drained[i] & (|(lookup_select & {entry_id[i] == lookup_ids[3], entry_id[i] == lookup_ids[2],
                                                                              entry_id[i] == lookup_ids[1], entry_id[i] == lookup_ids[0]}));
      enqueue_match[i] = (state[i] != FREE) & (~drained[i] | enqueue_waiting) & (entry_id[i] == enqueue_id);
      select_candidates[i] = replayable[i] & ~list_empty[i];
    end
  end

  // allocation choices
  always_comb begin
    free_entry = '0;
    fetch_entry = '0;
    fetch_valid = 1'b0;
    select_entry = '0;
    enqueue_entry = '0;
    for (int i = 15; i >= 0; i--) begin
      if (state[i] == FREE) begin
        free_entry = 4'(i);
      end
      if (state[i] == FETCH) begin
        fetch_entry = 4'(i);
        fetch_valid = 1'b1;
      end
      if (select_candidates[i]) begin
        select_entry = 4'(i);
      end
      if (enqueue_match[i]) begin
        enqueue_entry = 4'(i);
      end
    end
    enqueue_found = |enqueue_match;
    enqueue_new = ~enqueue_found;
    if (enqueue_new) begin
      enqueue_entry = free_entry;
    end
  end

  always_comb begin
    data_slot = '0;
    plain_slot = '0;
    plain_slot_found = 1'b0;
    for (int i = POOL_DATA - 1; i >= 0; i--) begin
      if (!pool_valid[i]) begin
        data_slot = SLOT_BITS'(i);
      end
    end
    for (int i = POOL - 1; i >= POOL_DATA; i--) begin
      if (!pool_valid[i]) begin
        plain_slot = SLOT_BITS'(i);
        plain_slot_found = 1'b1;
      end
    end
    // only updates need a data slot, the others take one when no plain slot is left
    slot = ((enqueue_op == UPDATE) | ~plain_slot_found) ? data_slot : plain_slot;
  end

  assign fetch_id = entry_id[fetch_entry];
  assign beat_id = entry_id[beat_entry];

  // replay candidate
  assign replay_valid = current_valid & pointer_valid;
  assign replay_active = current_valid;
  assign replay_op = pool_op[pointer];
  assign replay_port = pool_port[pointer];
  assign replay_wmask = pool_wmask[pointer];
  assign replay_data = (pointer >= SLOT_BITS'(POOL_DATA)) ? '0 : pool_data[pointer[$clog2(POOL_DATA)-1:0]];
  assign replay_entry = current;

  assign retire_live = retire_valid & current_valid;
  assign enqueue_current = enqueue_valid & current_valid & (enqueue_entry == current) & ~enqueue_new;
  assign pick_last = pointer == tail[current];

  // replay engine
  // The current entry's ID and state are copied when it is chosen, so that the arbiter's compares
  // start from flip-flops. Neither changes while the entry is current.
  always_ff @(posedge clk) begin
    if (!current_valid) begin
      replay_id <= entry_id[select_entry];
      replay_fetched <= state[select_entry] == FILLED;
      replay_force_error <= state[select_entry] == FAILED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current <= '0;
      pointer <= '0;
      pointer_valid <= 1'b0;
      replay_epoch <= 1'b0;
    end else if (current_valid) begin
      if (retire_live & (retire_outcome == RETIRE_REARM)) begin
        current_valid <= 1'b0;
        replay_epoch <= ~replay_epoch;
      end else if (retire_live & (retire_outcome == RETIRE_RETRY)) begin
        pointer <= head[current];
        pointer_valid <= 1'b1;
        replay_epoch <= ~replay_epoch;
      end else if (list_empty[current] & ~enqueue_current) begin
        current_valid <= 1'b0;
      end else if (enqueue_current & (~pointer_valid | (replay_pick & pick_last))) begin
        pointer <= slot;
        pointer_valid <= 1'b1;
      end else if (replay_pick) begin
        pointer <= pool_next[pointer];
        pointer_valid <= ~pick_last;
      end
    end else if (|select_candidates) begin
      current_valid <= 1'b1;
      current <= select_entry;
      pointer <= head[select_entry];
      pointer_valid <= 1'b1;
    end
  end

  // entries and waiting lists
  // The reset is applied last and only to the registers it clears, so that it is no enable of the
  // waiting lists and IDs, which keep no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      logic enqueue_here;
      logic retire_here;
      enqueue_here = enqueue_valid & (enqueue_entry == 4'(i));
      retire_here = retire_live & (current == 4'(i));

      if (enqueue_here) begin
        list_empty[i] <= 1'b0;
        tail[i] <= slot;
        if (list_empty[i]) begin
          head[i] <= slot;
        end
      end else if (retire_here & (retire_outcome == RETIRE_POP)) begin
        if (head[i] == tail[i]) begin
          list_empty[i] <= 1'b1;
        end else begin
          head[i] <= pool_next[head[i]];
        end
      end

      if (enqueue_here & enqueue_new) begin
        state[i] <= enqueue_ready ? READY : FETCH;
        entry_id[i] <= enqueue_id;
      end else if (retire_here & (retire_outcome == RETIRE_REARM)) begin
        state[i] <= FETCH;
      end else if (fill_done_valid & (fill_done_entry == 4'(i))) begin
        state[i] <= fill_done_ok ? FILLED : FAILED;
      end else if (fetch_load & (fetch_entry == 4'(i))) begin
        state[i] <= WAIT;
      end else if (replayable[i] & list_empty[i] & ~pinned[i] & ~enqueue_here & ~(current_valid & (current == 4'(i)))) begin
        state[i] <= FREE;
      end
    end

    if (enqueue_valid) begin
      pool_valid[slot] <= 1'b1;
      pool_op[slot] <= enqueue_op;
      pool_port[slot] <= enqueue_port;
      pool_wmask[slot] <= enqueue_wmask;
      if (!enqueue_new & !list_empty[enqueue_entry]) begin
        pool_next[tail[enqueue_entry]] <= slot;
      end
    end
    if (retire_live & (retire_outcome == RETIRE_POP)) begin
      pool_valid[head[current]] <= 1'b0;
    end

    if (!rst_n) begin
      list_empty <= '1;
      pool_valid <= '0;
      for (int i = 0; i < 16; i++) begin
        state[i] <= FREE;
      end
    end
  end

  // update data of waiting requests, one clock gate per word so that each gated tree stays shallow
  // A free slot takes the data of every access in P3 that may join a list (enqueue_offer), before the
  // second ID compare decides whether it joins, so that the compare is not on the path to the clock
  // gates; the data of a free slot is never read.
  for (genvar i = 0; i < POOL_DATA; i++) begin : data_slots
    logic [223:0] data;

    for (genvar w = 0; w < 7; w++) begin : words
      logic gated_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (enqueue_offer & ~pool_valid[i] & (slot == SLOT_BITS'(i))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data[32*w +: 32] <= enqueue_data[32*w +: 32];
      end
    end

    assign pool_data[i] = data;
  end

  assign count_miss = (enqueue_valid & enqueue_new & ~enqueue_ready)
                    | (retire_live & (retire_outcome == RETIRE_REARM));

  // Free entries are counted only as far as the arbiter asks (more than 0 to 3), by a tree of
  // saturating sums in thermometer code, which is shallower than a full count.
  function automatic logic [4:0] room_sum(input logic [4:0] a, input logic [4:0] b);
    for (int k = 0; k < 5; k++) begin
      room_sum[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        room_sum[k] = room_sum[k] | (a[i] & b[k-i]);
      end
    end
  endfunction

  function automatic logic [3:0] room_of(input logic [31:0] free);
    logic [4:0] level [32];
    for (int i = 0; i < 32; i++) begin
      level[i] = {3'b000, free[i], 1'b1};
    end
    for (int step = 1; step < 32; step = step * 2) begin
      for (int i = 0; i < 32; i = i + 2 * step) begin
        level[i] = room_sum(level[i], level[i+step]);
      end
    end
    return level[0][4:1];
  endfunction

  logic [15:0] entry_free;
  logic [4:0]  miss_free;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_free[i] = state[i] == FREE;
    end
  end

  assign miss_room = room_of(32'(entry_free));

  // occupancy
  always_comb begin
    miss_free = '0;
    for (int i = 0; i < 16; i++) begin
      miss_free = miss_free + 5'(state[i] == FREE);
    end
    miss_used = 5'd16 - miss_free;
    table_empty = miss_free == 5'd16;
    pool_empty = pool_free == 6'(POOL);
  end

  // The free pool slots are counted as they are taken and released, because a count over the
  // valid bits was on the arbiter's path. A slot counts only when its valid bit really changes.
  logic [SLOT_BITS-1:0] release_slot;
  logic                 taken;
  logic                 released;

  assign release_slot = head[current];
  assign released = retire_live & (retire_outcome == RETIRE_POP) & pool_valid[release_slot];
  assign taken = enqueue_valid & ~pool_valid[slot] & ~(retire_live & (retire_outcome == RETIRE_POP) & (release_slot == slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_free <= 6'(POOL);
      pool_data_free <= 6'(POOL_DATA);
    end else begin
      pool_free <= pool_free - 6'(taken) + 6'(released);
      pool_data_free <= pool_data_free - 6'(taken & (slot < SLOT_BITS'(POOL_DATA))) + 6'(released & (release_slot < SLOT_BITS'(POOL_DATA)));
    end
  end

endmodule
