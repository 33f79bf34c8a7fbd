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
  input  logic             alloc_valid,
  input  logic [23:0]      alloc_id,
  input  logic [223:0]     alloc_data,
  input  logic             alloc_poison,
  input  logic [DEPTH-1:0] pinned,
  input  logic             poison_release,
  output logic             writeback_valid,
  output logic [4:0]       writeback_index,
  output logic [23:0]      writeback_id,
  output logic [223:0]     writeback_data,
  input  logic             writeback_load,
  input  logic             response_valid,
  input  logic [4:0]       response_index,
  output logic [23:0]      response_id,
  output logic [3:0]       free_room,
  output logic [4:0]       used_count,
  output logic             clean_empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // Poisoned entries are never written back, so they leave only on POISON_RELEASE. They are kept to
  // DEPTH - 4, which leaves an entry for each eviction read that P0 to P3 can hold at once.
  localparam int POISON_LIMIT = DEPTH - 4;

  localparam logic [1:0] QUEUED = 2'd0;
  localparam logic [1:0] SENDING = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       poison;
  logic [DEPTH-1:0]       rewrite;
  logic [DEPTH-1:0]       resend;
  logic [DEPTH-1:0]       release_pending;
  logic [1:0]             state [DEPTH];
  logic [DEPTH-1:0][23:0]  entry_id;
  logic [DEPTH-1:0][223:0] entry_data;
  logic [INDEX_WIDTH-1:0] queue [DEPTH];
  logic [INDEX_WIDTH-1:0] queue_head;
  logic [INDEX_WIDTH-1:0] queue_tail;
  logic [INDEX_WIDTH:0]   queue_count;
  logic [DEPTH-1:0]       alloc_target;
  logic [INDEX_WIDTH-1:0] alloc_index;
  logic                   alloc_take;
  logic                   poison_full;
  logic [INDEX_WIDTH-1:0] queue_head_next;
  logic [INDEX_WIDTH:0]   queue_count_next;
  logic                   send_valid;
  logic [INDEX_WIDTH-1:0] send_index;
  logic                   send_resend;
  logic                   queue_push;
  logic                   queue_pop;
  logic [DEPTH-1:0]       load_target;
  logic [DEPTH-1:0]       response_target;
  logic [DEPTH-1:0]       write_target;
  logic [DEPTH-1:0]       send_select;
  logic [DEPTH-1:0]       resend_open;
  logic [DEPTH-1:0]       resend_kept;
  logic [DEPTH-1:0]       resend_answered;
  logic                   response_here;
  logic [INDEX_WIDTH-1:0] response_entry;

  // id compare for the access in P0, made for every candidate and selected by the pick
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lookup_match[i] = valid[i] & (|(lookup_select & {entry_id[i] == lookup_ids[3], entry_id[i] == lookup_ids[2],
                                                       entry_id[i] == lookup_ids[1], entry_id[i] == lookup_ids[0]}));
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
  always_comb begin
    logic [4:0] poisoned;
    poisoned = '0;
    for (int i = 0; i < DEPTH; i++) begin
      poisoned = poisoned + 5'(valid[i] & poison[i]);
    end
    poison_full = poisoned >= 5'(POISON_LIMIT);
  end

  // lowest free entry takes the next victim, and a poisoned victim beyond the limit is dropped
  always_comb begin
    alloc_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        alloc_index = INDEX_WIDTH'(i);
      end
    end
    alloc_take = alloc_valid & ~(alloc_poison & poison_full);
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

  assign queue_push = alloc_take & ~alloc_poison;
  assign queue_pop = writeback_load & ~send_resend;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_target[i] = writeback_load & send_select[i];
      response_target[i] = response_valid & (response_index == 5'(i));
      write_target[i] = alloc_target[i] | (merge_valid & merge_select[i]);
    end
  end

  // write-back order queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_tail] <= alloc_index;
        queue_tail <= (queue_tail == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_head <= queue_head_next;
      queue_count <= queue_count_next;
    end
  end

  // Entries marked for another write-back go ahead of the queue. The next entry to send is chosen a
  // cycle ahead and held in a register, to keep the pick off the data mux. The pick is worked out from
  // the registers for both outcomes of the write handshake, and the responded entry is put in last.
  function automatic logic [INDEX_WIDTH:0] lowest(input logic [DEPTH-1:0] marks);
    lowest = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (marks[i]) begin
        lowest = {1'b1, INDEX_WIDTH'(i)};
      end
    end
  endfunction

  assign response_here = response_valid & (response_index < 5'(DEPTH));
  assign response_entry = response_index[INDEX_WIDTH-1:0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic merged;
      merged = merge_valid & merge_select[i];
      send_select[i] = send_index == INDEX_WIDTH'(i);
      resend_open[i] = rst_n & valid[i] & ~poison[i] & ~alloc_target[i];
      resend_answered[i] = resend[i] | rewrite[i] | (merged & (state[i] == SENDING));
      if (!rst_n || alloc_target[i]) begin
        resend_kept[i] = 1'b0;
      end else if (resend_open[i] & (state[i] == DONE)) begin
        resend_kept[i] = resend[i] | merged;
      end else begin
        resend_kept[i] = resend[i];
      end
    end
  end

  // One candidate for each outcome of this cycle's write handshake and write response, registered
  // with a one-hot selection made from those two signals.
  localparam int CHOICES = 2 * (DEPTH + 1);
  localparam int CHOICE_WIDTH = INDEX_WIDTH + 2;

  logic [CHOICES-1:0][CHOICE_WIDTH-1:0] choice;
  logic [CHOICES-1:0][CHOICE_WIDTH-1:0] choice_held;
  logic [CHOICES-1:0]                   choice_select;
  logic [CHOICES-1:0]                   choice_taken;
  logic [CHOICE_WIDTH-1:0]              send;

  for (genvar load = 0; load < 2; load++) begin : next_pick
    logic [DEPTH-1:0]       marks;
    logic [DEPTH-1:0]       open;
    logic [INDEX_WIDTH:0]   first;
    logic [INDEX_WIDTH:0]   second;
    logic                   pop;
    logic [INDEX_WIDTH-1:0] head;
    logic [INDEX_WIDTH:0]   count;
    logic [INDEX_WIDTH-1:0] queued;

    assign open = resend_open & ~((load == 1) ? send_select : '0);
    assign marks = resend_kept & ~(((load == 1) ? send_select : '0) & resend_open);
    assign first = lowest(marks);
    assign second = lowest(marks & ~(DEPTH'(first[INDEX_WIDTH]) << first[INDEX_WIDTH-1:0]));

    assign pop = (load == 1) & ~send_resend;
    assign head = !pop ? queue_head : ((queue_head == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_head + 1'b1);
    assign count = queue_count + (INDEX_WIDTH+1)'(queue_push) - (INDEX_WIDTH+1)'(pop);
    assign queued = (queue_push && queue_tail == head) ? alloc_index : queue[head];

    // each choice holds {valid, resend, index} of the next entry to send
    assign choice[(DEPTH + 1) * load] = {first[INDEX_WIDTH] | (count != '0), first[INDEX_WIDTH],
                                         first[INDEX_WIDTH] ? first[INDEX_WIDTH-1:0] : queued};

    // a write response to entry j puts that entry's new mark in place of its old one
    for (genvar j = 0; j < DEPTH; j++) begin : answers
      logic [INDEX_WIDTH:0] others;
      logic                 answered;
      logic [INDEX_WIDTH:0] pick;

      assign others = (first[INDEX_WIDTH] & (first[INDEX_WIDTH-1:0] == INDEX_WIDTH'(j))) ? second : first;
      assign answered = open[j] ? resend_answered[j] : marks[j];
      assign pick = (answered & (~others[INDEX_WIDTH] | (INDEX_WIDTH'(j) < others[INDEX_WIDTH-1:0])))
                  ? {1'b1, INDEX_WIDTH'(j)} : others;
      assign choice[(DEPTH + 1) * load + j + 1] = {pick[INDEX_WIDTH] | (count != '0), pick[INDEX_WIDTH],
                                                   pick[INDEX_WIDTH] ? pick[INDEX_WIDTH-1:0] : queued};
    end

    for (genvar j = 0; j <= DEPTH; j++) begin : selects
      if (j == 0) begin : idle
        assign choice_select[(DEPTH + 1) * load] = (writeback_load == 1'(load)) & ~response_here;
      end else begin : answer
        assign choice_select[(DEPTH + 1) * load + j] = (writeback_load == 1'(load)) & response_here
                                                     & (response_entry == INDEX_WIDTH'(j - 1));
      end
    end
  end

  assign queue_head_next = !queue_pop ? queue_head : ((queue_head == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_head + 1'b1);
  assign queue_count_next = queue_count + (INDEX_WIDTH+1)'(queue_push) - (INDEX_WIDTH+1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_taken <= '0;
    end else begin
      choice_taken <= choice_select;
    end
  end

  always_ff @(posedge clk) begin
    choice_held <= choice;
  end

  always_comb begin
    send = '0;
    for (int k = 0; k < CHOICES; k++) begin
      send = send | ({CHOICE_WIDTH{choice_taken[k]}} & choice_held[k]);
    end
  end

  assign {send_valid, send_resend, send_index} = send;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      poison <= '0;
      rewrite <= '0;
      resend <= '0;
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
          resend[i] <= 1'b0;
          release_pending[i] <= 1'b0;
        end else if (valid[i] & poison[i]) begin
          if (poison_release) begin
            release_pending[i] <= 1'b1;
          end
          if (release_pending[i] & ~pinned[i]) begin
            valid[i] <= 1'b0;
          end
        end else if (valid[i]) begin
          if (load_target[i]) begin
            state[i] <= SENDING;
            resend[i] <= 1'b0;
            rewrite[i] <= rewrite_next;
          end else if (response_target[i]) begin
            if (rewrite_next) begin
              state[i] <= QUEUED;
              resend[i] <= 1'b1;
              rewrite[i] <= 1'b0;
            end else begin
              state[i] <= DONE;
            end
          end else if (state[i] == DONE) begin
            if (merged) begin
              state[i] <= QUEUED;
              resend[i] <= 1'b1;
            end else if (!pinned[i]) begin
              valid[i] <= 1'b0;
            end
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

  // occupancy
  always_comb begin
    used_count = '0;
    clean_empty = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      used_count = used_count + 5'(valid[i]);
      clean_empty = clean_empty & ~(valid[i] & ~poison[i]);
    end
  end

endmodule
