module victim_buffer #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][23:0] lookup_ids,
  input  logic [3:0]       lookup_select,
  output logic [DEPTH-1:0] lookup_match,
  input  logic [DEPTH-1:0] select,
  output logic [223:0]     select_data,
  output logic             select_poison,
  input  logic             merge_valid,
  input  logic [DEPTH-1:0] merge_select,
  input  logic [223:0]     merge_data,
  input  logic             wbinv_valid,
  input  logic             alloc_valid,
  input  logic [23:0]      alloc_id,
  input  logic [223:0]     alloc_data,
  input  logic             alloc_poison,
  input  logic [DEPTH-1:0] pinned,
  input  logic [DEPTH-1:0] held,
  input  logic [DEPTH-1:0] held_next,
  input  logic             poison_release,
  output logic             poison_full,
  output logic             writeback_valid,
  output logic [4:0]       writeback_index,
  output logic [23:0]      writeback_id,
  output logic [223:0]     writeback_data,
  input  logic             writeback_load,
  input  logic             response_valid,
  input  logic [4:0]       response_index,
  output logic [23:0]      response_id,
  input  logic             eviction_waiting,
  output logic             hold_valid,
  output logic             return_offered,
  output logic             return_valid,
  output logic [23:0]      return_id,
  input  logic             return_pick,
  input  logic             return_retire,
  input  logic             return_done,
  input  logic             return_installed,
  output logic [3:0]       free_room,
  output logic [4:0]       used_count,
  output logic             clean_empty,
  output logic             settled
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // Poisoned entries are never written back, so they leave only on POISON_RELEASE. They are kept to
  // DEPTH - 5, because the workload's dirty evictions need five entries across the write round trip. The
  // pipe sends no poisoned victim once the limit is reached (poison_full, which counts the victim taken
  // at its last edge): such a victim stays in its way.
  localparam int POISON_LIMIT = DEPTH - 5;

  localparam logic [1:0] QUEUED = 2'd0;
  localparam logic [1:0] SENDING = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam logic [1:0] TO_ARRAY = 2'd3;

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       poison;
  logic [DEPTH-1:0]       rewrite;
  logic [DEPTH-1:0]       again;
  logic [DEPTH-1:0]       release_pending;
  logic [1:0]             state [DEPTH];
  logic [DEPTH-1:0][23:0]  entry_id;
  logic [DEPTH-1:0][223:0] entry_data;
  logic [INDEX_WIDTH-1:0] queue [DEPTH];
  logic [INDEX_WIDTH-1:0] queue_head;
  logic [INDEX_WIDTH-1:0] queue_tail;
  logic [INDEX_WIDTH:0]   queue_count;
  logic [DEPTH-1:0]       alloc_target;
  logic [INDEX_WIDTH-1:0] free_index;
  logic [INDEX_WIDTH-1:0] alloc_index;
  logic                   alloc_take;
  logic [INDEX_WIDTH-1:0] queue_head_next;
  logic [INDEX_WIDTH:0]   queue_count_next;
  logic                   send_valid;
  logic [INDEX_WIDTH-1:0] send_index;
  logic                   queue_push;
  logic [INDEX_WIDTH-1:0] push_index;
  logic                   queue_pop;
  logic [DEPTH-1:0]       load_target;
  logic [DEPTH-1:0]       response_target;
  logic [DEPTH-1:0]       retire_target;
  logic [DEPTH-1:0]       write_target;
  logic                   return_busy;
  logic [INDEX_WIDTH-1:0] return_index;
  logic [DEPTH-1:0]       offer;
  logic [INDEX_WIDTH-1:0] offer_index;
  logic                   offer_return;
  logic                   writing_again;
  logic                   rewrite_take;
  logic                   requeue;

  // id compare for the access in P0, made for every candidate and selected by the pick
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lookup_match[i] = (valid[i] & (|(lookup_select & {entry_id[i] == lookup_ids[3], entry_id[i] == lookup_ids[2],
                                                        entry_id[i] == lookup_ids[1], entry_id[i] == lookup_ids[0]})))
                      | (return_pick & offer[i]);
    end
  end

  // pre-select for P1
  always_comb begin
    select_data = '0;
    select_poison = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      select_data = select_data | ({224{select[i]}} & entry_data[i]);
      select_poison = select_poison | (select[i] & poison[i]);
    end
  end

  // poisoned entries in use
  // They are counted on each entry's next state and the limit is held in a register, so that the
  // count is not on the path to the entries' write enables. An entry is poisoned and valid after the
  // edge if it takes a poisoned victim, or if it is so now and is not released.
  logic [DEPTH-1:0] poisoned_next;
  logic             poison_full_next;

  always_comb begin
    logic [4:0] poisoned;
    poisoned = '0;
    for (int i = 0; i < DEPTH; i++) begin
      poisoned_next[i] = alloc_target[i] ? alloc_poison : (valid[i] & poison[i] & ~(release_pending[i] & ~pinned[i]));
      poisoned = poisoned + 5'(poisoned_next[i]);
    end
    poison_full_next = poisoned >= 5'(POISON_LIMIT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_full <= 1'b0;
    end else begin
      poison_full <= poison_full_next;
    end
  end

  // The lowest free entry takes the next victim. The victim of a return takes the returning entry,
  // which is freed on the same edge.
  always_comb begin
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_index = INDEX_WIDTH'(i);
      end
    end
    alloc_index = return_retire ? return_index : free_index;
    alloc_take = alloc_valid;
    for (int i = 0; i < DEPTH; i++) begin
      alloc_target[i] = alloc_take & (alloc_index == INDEX_WIDTH'(i));
    end
  end

  assign writeback_valid = send_valid;
  assign writeback_index = 5'(send_index);
  assign writeback_id = entry_id[send_index];
  assign writeback_data = entry_data[send_index];
  // the id of last cycle's write response, for the error log
  logic [INDEX_WIDTH-1:0] response_held;

  always_ff @(posedge clk) begin
    response_held <= response_index[INDEX_WIDTH-1:0];
  end

  assign response_id = entry_id[response_held];

  // a return that found an uncorrectable tag in its set is written back instead
  assign requeue = return_retire & return_done & ~return_installed;
  assign queue_push = (alloc_take & ~alloc_poison) | requeue | rewrite_take;
  assign push_index = requeue ? return_index : (rewrite_take ? offer_index : alloc_index);
  assign queue_pop = writeback_load;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_target[i] = writeback_load & (send_index == INDEX_WIDTH'(i));
      response_target[i] = response_valid & (response_index == 5'(i));
      retire_target[i] = return_retire & (return_index == INDEX_WIDTH'(i));
      write_target[i] = alloc_target[i] | (merge_valid & merge_select[i]);
    end
  end

  // write-back order queue
  // The reset is applied last, so that it is no enable of the queue words, which keep no reset.
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= push_index;
      queue_tail <= (queue_tail == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
    end
    queue_head <= queue_head_next;
    queue_count <= queue_count_next;

    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
  end

  assign queue_head_next = !queue_pop ? queue_head : ((queue_head == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_head + 1'b1);
  assign queue_count_next = queue_count + (INDEX_WIDTH+1)'(queue_push) - (INDEX_WIDTH+1)'(queue_pop);

  // The next entry to send is chosen a cycle ahead and held in a register, to keep the pick off the data
  // mux. It is worked out from the registers for both outcomes of the write handshake.
  localparam int CHOICE_WIDTH = INDEX_WIDTH + 1;

  logic [1:0][CHOICE_WIDTH-1:0] choice;
  logic [1:0][CHOICE_WIDTH-1:0] choice_held;
  logic [1:0]                   choice_taken;

  for (genvar load = 0; load < 2; load++) begin : next_send
    logic                   pop;
    logic [INDEX_WIDTH-1:0] head;
    logic [INDEX_WIDTH:0]   count;

    assign pop = load == 1;
    assign head = !pop ? queue_head : ((queue_head == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_head + 1'b1);
    assign count = queue_count + (INDEX_WIDTH+1)'(queue_push) - (INDEX_WIDTH+1)'(pop);
    assign choice[load] = {count != '0, (queue_push && queue_tail == head) ? push_index : queue[head]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_taken <= '0;
    end else begin
      choice_taken <= {writeback_load, ~writeback_load};
    end
  end

  always_ff @(posedge clk) begin
    choice_held <= choice;
  end

  assign {send_valid, send_index} = ({CHOICE_WIDTH{choice_taken[1]}} & choice_held[1])
                                  | ({CHOICE_WIDTH{choice_taken[0]}} & choice_held[0]);

  // A context merged after its write data left goes back to the array once its write response is in,
  // through the fill slot, so that an active context does not hold its entry. One entry is offered at a
  // time, chosen a cycle ahead, and new port accesses to its ID are held while it is offered, so that the
  // accesses in P1 to P3 drain. An entry whose response is in and that accesses still pin is offered the
  // same way, so that it is freed.
  //
  // While an eviction read finds no free entry, a return would only hand its entry to a dirty victim. The
  // offered context is written back again instead, and its offer stays, holding accesses to it until its
  // response frees the entry. A WBINV of a marked entry also sends it again rather than back to the array.
  logic [DEPTH-1:0]       returnable;
  logic [DEPTH-1:0]       candidates;
  logic [INDEX_WIDTH:0]   first_candidate;
  logic [23:0]            offer_id;
  logic                   offer_free;
  logic                   offer_short;
  logic                   offer_again;

  always_comb begin
    first_candidate = '0;
    for (int i = 0; i < DEPTH; i++) begin
      returnable[i] = valid[i] & ~poison[i] & (state[i] == TO_ARRAY);
      candidates[i] = valid[i] & ~poison[i] & ((state[i] == TO_ARRAY) | ((state[i] == DONE) & held[i]))
                    & ~(return_busy & (return_index == INDEX_WIDTH'(i)));
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        first_candidate = {1'b1, INDEX_WIDTH'(i)};
      end
    end
  end

  // next state of the offer
  logic                   hold_valid_next;
  logic                   offer_return_next;
  logic [INDEX_WIDTH-1:0] offer_index_next;
  logic                   offer_held;

  always_comb begin
    hold_valid_next = hold_valid;
    offer_return_next = offer_return;
    offer_index_next = offer_index;
    if (writing_again) begin
      if (~valid[offer_index] | (state[offer_index] == TO_ARRAY)) begin
        hold_valid_next = 1'b0;
      end
    end else if (rewrite_take) begin
      offer_return_next = 1'b0;
    end else begin
      hold_valid_next = first_candidate[INDEX_WIDTH] & ~return_pick & ~(return_busy & ~return_retire);
      offer_return_next = returnable[first_candidate[INDEX_WIDTH-1:0]];
      offer_index_next = first_candidate[INDEX_WIDTH-1:0];
    end
  end

  // Whether accesses in P1 to P3 still hold the offered entry is registered a cycle ahead, from the
  // offer's next state and the matches that those stages will hold, so that the fill slot's valid
  // comes from a register and not through the pipe's match registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      offer_return <= 1'b0;
      offer_held <= 1'b0;
      writing_again <= 1'b0;
      return_busy <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      offer_return <= offer_return_next;
      offer_held <= hold_valid_next & offer_return_next & held_next[offer_index_next];
      if (writing_again) begin
        if (~valid[offer_index] | (state[offer_index] == TO_ARRAY)) begin
          writing_again <= 1'b0;
        end
      end else if (rewrite_take) begin
        writing_again <= offer_short;
      end
      if (return_pick) begin
        return_busy <= 1'b1;
      end else if (return_retire) begin
        return_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= offer_index_next;
    if (!writing_again & !rewrite_take) begin
      offer_id <= entry_id[first_candidate[INDEX_WIDTH-1:0]];
    end
    if (return_pick) begin
      return_index <= offer_index;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      offer[i] = return_offered & (offer_index == INDEX_WIDTH'(i));
    end
  end

  assign return_offered = hold_valid & offer_return;
  assign offer_free = ~offer_held;
  assign offer_short = eviction_waiting & ~free_room[0];
  assign offer_again = offer_short | again[offer_index];
  assign return_valid = return_offered & offer_free & ~offer_again;
  assign rewrite_take = return_offered & offer_free & offer_again & ~alloc_valid;
  assign return_id = offer_id;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      poison <= '0;
      rewrite <= '0;
      again <= '0;
      release_pending <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        state[i] <= QUEUED;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        logic merged;
        logic rewrite_next;
        merged = merge_valid & merge_select[i];
        rewrite_next = rewrite[i] | (merged & ((state[i] == SENDING) | load_target[i]));
        if (alloc_target[i]) begin
          valid[i] <= 1'b1;
          poison[i] <= alloc_poison;
          state[i] <= QUEUED;
          rewrite[i] <= 1'b0;
          again[i] <= 1'b0;
          release_pending[i] <= 1'b0;
        end else if (valid[i] & poison[i]) begin
          if (poison_release) begin
            release_pending[i] <= 1'b1;
          end
          if (release_pending[i] & ~pinned[i]) begin
            valid[i] <= 1'b0;
          end
        end else if (valid[i]) begin
          if (wbinv_valid & merge_select[i] & (rewrite[i] | (state[i] == TO_ARRAY))) begin
            again[i] <= 1'b1;
          end
          if (load_target[i]) begin
            state[i] <= SENDING;
            rewrite[i] <= rewrite_next;
          end else if (response_target[i]) begin
            state[i] <= rewrite_next ? TO_ARRAY : DONE;
            rewrite[i] <= 1'b0;
          end else if (retire_target[i]) begin
            if (return_done & return_installed) begin
              valid[i] <= 1'b0;
            end else if (return_done) begin
              state[i] <= QUEUED;
            end
          end else if (state[i] == DONE) begin
            if (merged) begin
              state[i] <= TO_ARRAY;
            end else if (!pinned[i]) begin
              valid[i] <= 1'b0;
            end
          end else if (rewrite_take & (offer_index == INDEX_WIDTH'(i))) begin
            state[i] <= QUEUED;
            again[i] <= 1'b0;
          end else begin
            rewrite[i] <= rewrite_next;
          end
        end
      end
    end
  end

  // one clock gate per data word and one for the ID, so that each gated tree stays shallow
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic         id_clk;
    logic [23:0]  id;
    logic [223:0] data;

    clock_gate id_gate (
      .clk         (clk),
      .enable      (write_target[i]),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      if (alloc_target[i]) begin
        id <= alloc_id;
      end
    end

    for (genvar w = 0; w < 7; w++) begin : words
      logic gated_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (write_target[i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (alloc_target[i]) begin
          data[32*w +: 32] <= alloc_data[32*w +: 32];
        end else begin
          data[32*w +: 32] <= merge_data[32*w +: 32];
        end
      end
    end

    assign entry_id[i] = id;
    assign entry_data[i] = data;
  end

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

  logic [DEPTH-1:0] entry_free;

  assign entry_free = ~valid;
  assign free_room = room_of(32'(entry_free));

  // occupancy, and whether any context still has to go back to the array
  always_comb begin
    used_count = '0;
    clean_empty = 1'b1;
    settled = ~return_busy;
    for (int i = 0; i < DEPTH; i++) begin
      used_count = used_count + 5'(valid[i]);
      clean_empty = clean_empty & ~(valid[i] & ~poison[i]);
      settled = settled & ~(valid[i] & ~poison[i] & (rewrite[i] | (state[i] == TO_ARRAY)));
    end
  end

endmodule
