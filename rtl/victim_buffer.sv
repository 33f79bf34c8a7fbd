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
  output logic [4:0]       free_count,
  output logic [4:0]       used_count,
  output logic             clean_empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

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
  logic                   resend_any;
  logic [INDEX_WIDTH-1:0] resend_index;
  logic [INDEX_WIDTH-1:0] send_index;
  logic                   queue_push;
  logic                   queue_pop;
  logic [DEPTH-1:0]       load_target;
  logic [DEPTH-1:0]       response_target;
  logic [DEPTH-1:0]       write_target;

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

  // lowest free entry takes the next victim
  always_comb begin
    alloc_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        alloc_index = INDEX_WIDTH'(i);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      alloc_target[i] = alloc_valid & (alloc_index == INDEX_WIDTH'(i));
    end
  end

  // entries marked for another write-back go ahead of the queue
  always_comb begin
    resend_any = |resend;
    resend_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (resend[i]) begin
        resend_index = INDEX_WIDTH'(i);
      end
    end
  end

  assign send_index = resend_any ? resend_index : queue[queue_head];
  assign writeback_valid = resend_any | (queue_count != '0);
  assign writeback_index = 5'(send_index);
  assign writeback_id = entry_id[send_index];
  assign writeback_data = entry_data[send_index];
  assign response_id = entry_id[response_index[INDEX_WIDTH-1:0]];

  assign queue_push = alloc_valid & ~alloc_poison;
  assign queue_pop = writeback_load & ~resend_any;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_target[i] = writeback_load & (send_index == INDEX_WIDTH'(i));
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
      if (queue_pop) begin
        queue_head <= (queue_head == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (INDEX_WIDTH+1)'(queue_push) - (INDEX_WIDTH+1)'(queue_pop);
    end
  end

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

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic         gated_clk;
    logic [23:0]  id;
    logic [223:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      (write_target[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (alloc_target[i]) begin
        id <= alloc_id;
        data <= alloc_data;
      end else begin
        data <= merge_data;
      end
    end

    assign entry_id[i] = id;
    assign entry_data[i] = data;
  end

  // occupancy
  always_comb begin
    used_count = '0;
    clean_empty = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      used_count = used_count + 5'(valid[i]);
      clean_empty = clean_empty & ~(valid[i] & ~poison[i]);
    end
    free_count = 5'(DEPTH) - used_count;
  end

endmodule
