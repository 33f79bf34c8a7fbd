module lookup_pipe #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pick_valid,
  input  logic             pick_wanted,
  input  logic             pick_port_access,
  input  logic             pick_replay,
  input  logic             pick_fill,
  input  logic             pick_flush,
  input  logic             pick_clear,
  input  logic [1:0]       pick_op,
  input  logic             pick_port,
  input  logic [23:0]      pick_id,
  input  logic [1:0]       pick_way,
  input  logic [223:0]     pick_data,
  input  logic [6:0]       pick_wmask,
  input  logic             pick_line_write,
  input  logic             pick_forward,
  input  logic [3:0]       pick_entry,
  input  logic             pick_fetched,
  input  logic             pick_force_error,
  input  logic             pick_fill_error,
  input  logic             pick_epoch,
  input  logic             pick_reads,
  input  logic             pick_interlock,
  input  logic             pick_may_write,
  input  logic             pick_reserve_miss,
  input  logic             pick_reserve_pool,
  input  logic             pick_reserve_data,
  input  logic             pick_reserve_buffer,
  input  logic             pick_return,
  input  logic [DEPTH-1:0] pick_buffer_match,
  input  logic [15:0]      pick_miss_match,
  input  logic             enqueue_match,
  input  logic [95:0]      tag_read_words,
  input  logic [1023:0]    data_read,
  output logic [3:0]       tag_write_enable,
  output logic [95:0]      tag_write_words,
  output logic [3:0]       data_write_enable,
  output logic [255:0]     data_write_data,
  output logic [7:0]       write_set,
  output logic [DEPTH-1:0] buffer_select,
  input  logic [223:0]     buffer_select_data,
  input  logic             buffer_select_poison,
  input  logic             buffer_poison_full,
  input  logic             errinj_arm,
  input  logic             errinj_target,
  input  logic             errinj_double,
  input  logic [1:0]       errinj_codeword,
  input  logic [5:0]       errinj_bit,
  output logic             errinj_consumed,
  input  logic             replay_active,
  input  logic             replay_epoch,
  output logic [2:0]       stage_valid,
  output logic [23:0]      stage_set,
  output logic [71:0]      stage_id,
  output logic [2:0]       stage_forward,
  output logic [2:0]       stage_interlock,
  output logic [2:0]       stage_write,
  output logic [2:0]       stage_waiting,
  output logic             array_write,
  output logic [2:0]       cancel_valid,
  output logic [23:0]      cancel_set,
  output logic [1:0]       reserved_miss,
  output logic [1:0]       reserved_pool,
  output logic [1:0]       reserved_data,
  output logic [1:0]       reserved_buffer,
  output logic [1:0]       fill_way,
  output logic             requests_in_flight,
  output logic             steps_in_flight,
  output logic [15:0]      miss_pinned,
  output logic [DEPTH-1:0] buffer_pinned,
  output logic [DEPTH-1:0] buffer_held,
  output logic [DEPTH-1:0] buffer_held_next,
  output logic             rsp0_valid,
  output logic             rsp1_valid,
  output logic [1:0]       rsp_op,
  output logic [23:0]      rsp_id,
  output logic [1:0]       rsp_status,
  output logic [223:0]     rsp_data,
  output logic             buffer_merge_valid,
  output logic [DEPTH-1:0] buffer_merge_select,
  output logic [223:0]     buffer_merge_data,
  output logic             buffer_wbinv_valid,
  output logic             buffer_alloc_valid,
  output logic [23:0]      buffer_alloc_id,
  output logic [223:0]     buffer_alloc_data,
  output logic             buffer_alloc_poison,
  output logic             enqueue_valid,
  output logic             enqueue_offer,
  output logic             enqueue_ready,
  output logic             enqueue_waiting,
  output logic [23:0]      enqueue_id,
  output logic [1:0]       enqueue_op,
  output logic             enqueue_port,
  output logic [6:0]       enqueue_wmask,
  output logic [223:0]     enqueue_data,
  output logic             retire_valid,
  output logic [1:0]       retire_outcome,
  output logic             fill_done_valid,
  output logic [3:0]       fill_done_entry,
  output logic             fill_done_ok,
  output logic             fill_retire_valid,
  output logic             fill_retire_done,
  output logic             return_retire,
  output logic             line_load_valid,
  output logic [23:0]      line_load_id,
  output logic [1:0]       line_load_way,
  output logic [223:0]     line_load_line,
  output logic             line_drop_valid,
  output logic [7:0]       line_drop_set,
  output logic [3:0]       line_drop_ways,
  output logic             flush_retire,
  output logic             flush_cancel,
  output logic             count_hit,
  output logic             count_corrected,
  output logic             count_uncorrected,
  output logic             count_poison,
  output logic             count_read_error,
  output logic             log_valid,
  output logic [2:0]       log_kind,
  output logic [23:0]      log_id,
  output logic             tagerr_valid,
  output logic [7:0]       tagerr_set,
  output logic [1:0]       tagerr_way
);

  localparam logic [1:0] LOOKUP = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] WBINV = 2'd2;
  localparam logic [1:0] BADOP = 2'd3;

  localparam logic [1:0] HIT = 2'd0;
  localparam logic [1:0] MISS = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;
  localparam logic [1:0] BAD = 2'd3;

  localparam logic [1:0] RETIRE_POP = 2'd0;
  localparam logic [1:0] RETIRE_RETRY = 2'd1;
  localparam logic [1:0] RETIRE_REARM = 2'd2;

  localparam logic [1:0] RESPOND_ZERO = 2'd0;
  localparam logic [1:0] RESPOND_OLD = 2'd1;
  localparam logic [1:0] RESPOND_NEW = 2'd2;

  // access fields carried through P1 to P3
  localparam int CONTROL_WIDTH = 5 + 2 + 1 + 24 + 2 + 7 + 1 + 1 + 4 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 4 + 1;

  logic [CONTROL_WIDTH-1:0] pick_control;
  logic [CONTROL_WIDTH-1:0] p1_control;
  logic [CONTROL_WIDTH-1:0] p2_control;
  logic [CONTROL_WIDTH-1:0] p3_control;

  assign pick_control = {pick_port_access, pick_replay, pick_fill, pick_flush, pick_clear,
                         pick_op, pick_port, pick_id, pick_way, pick_wmask, pick_line_write, pick_forward, pick_entry,
                         pick_fetched, pick_force_error, pick_fill_error, pick_epoch, pick_reads,
                         pick_interlock, pick_may_write,
                         pick_reserve_miss, pick_reserve_pool, pick_reserve_data, pick_reserve_buffer, pick_return};

  logic             p1_valid;
  logic             p2_valid;
  logic             p3_valid;
  logic [223:0]     p1_data;
  logic [223:0]     p2_data;
  logic [223:0]     p3_data;
  logic [DEPTH-1:0] p1_buffer_match;
  logic [DEPTH-1:0] p2_buffer_match;
  logic [DEPTH-1:0] p3_buffer_match;
  logic [15:0]      p1_miss_match;
  logic [15:0]      p2_miss_match;
  logic [15:0]      p3_miss_match;

  logic p2_port_access;
  logic p2_replay;
  logic p2_fill;
  logic p2_flush;
  logic p2_clear;
  logic [1:0] p2_op;
  logic p2_port;
  logic [23:0] p2_id;
  logic [1:0] p2_way;
  logic [6:0] p2_wmask;
  logic p2_line_write;
  logic p2_forward;
  logic [3:0] p2_entry;
  logic p2_fetched;
  logic p2_force_error;
  logic p2_fill_error;
  logic p2_epoch;
  logic p2_reads;
  logic p2_interlock;
  logic p2_may_write;
  logic [3:0] p2_reserve;
  logic p2_return;

  logic p1_port_access;
  logic p1_replay;
  logic p1_fill;
  logic p1_flush;
  logic p1_clear;
  logic [1:0] p1_op;
  logic p1_port;
  logic [23:0] p1_id;
  logic [1:0] p1_way;
  logic [6:0] p1_wmask;
  logic p1_line_write;
  logic p1_forward;
  logic [3:0] p1_entry;
  logic p1_fetched;
  logic p1_force_error;
  logic p1_fill_error;
  logic p1_epoch;
  logic p1_reads;
  logic p1_interlock;
  logic p1_may_write;
  logic [3:0] p1_reserve;
  logic p1_return;

  logic p3_port_access;
  logic p3_replay;
  logic p3_fill;
  logic p3_flush;
  logic p3_clear;
  logic [1:0] p3_op;
  logic p3_port;
  logic [23:0] p3_id;
  logic [1:0] p3_way;
  logic [6:0] p3_wmask;
  logic p3_line_write;
  logic p3_forward;
  logic [3:0] p3_entry;
  logic p3_fetched;
  logic p3_force_error;
  logic p3_fill_error;
  logic p3_epoch;
  logic p3_reads;
  logic p3_interlock;
  logic p3_may_write;
  logic [3:0] p3_reserve;
  logic p3_return;

  assign {p1_port_access, p1_replay, p1_fill, p1_flush, p1_clear,
          p1_op, p1_port, p1_id, p1_way, p1_wmask, p1_line_write, p1_forward, p1_entry,
          p1_fetched, p1_force_error, p1_fill_error, p1_epoch, p1_reads,
          p1_interlock, p1_may_write, p1_reserve, p1_return} = p1_control;
  assign {p2_port_access, p2_replay, p2_fill, p2_flush, p2_clear,
          p2_op, p2_port, p2_id, p2_way, p2_wmask, p2_line_write, p2_forward, p2_entry,
          p2_fetched, p2_force_error, p2_fill_error, p2_epoch, p2_reads,
          p2_interlock, p2_may_write, p2_reserve, p2_return} = p2_control;
  assign {p3_port_access, p3_replay, p3_fill, p3_flush, p3_clear,
          p3_op, p3_port, p3_id, p3_way, p3_wmask, p3_line_write, p3_forward, p3_entry,
          p3_fetched, p3_force_error, p3_fill_error, p3_epoch, p3_reads,
          p3_interlock, p3_may_write, p3_reserve, p3_return} = p3_control;

  // stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= pick_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // a replay is not held back by its own entry
  always_ff @(posedge clk) begin
    p1_buffer_match <= pick_valid ? pick_buffer_match : '0;
    p2_buffer_match <= p1_buffer_match;
    p3_buffer_match <= p2_buffer_match;
    p1_miss_match <= pick_valid ? (pick_miss_match & ~({15'd0, pick_replay} << pick_entry)) : '0;
    p2_miss_match <= p1_miss_match;
    p3_miss_match <= p2_miss_match;
  end

  logic p1_clk;
  logic p2_clk;
  logic p3_clk;

  clock_gate p1_gate (
    .clk         (clk),
    .enable      (pick_wanted),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  clock_gate p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  clock_gate p3_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_control <= pick_control;
    p1_data <= pick_data;
  end

  // a return takes its line from its buffer entry, read in P1
  always_ff @(posedge p2_clk) begin
    p2_control <= p1_control;
    p2_data <= p1_return ? buffer_select_data : p1_data;
  end

  // P2 compares against the stages ahead of it, made one cycle early from the registers that will hold them
  logic        p2_set_ahead;
  logic        p2_set_behind;
  logic [2:0]  p2_id_history;
  logic [2:0]  p2_set_history;
  logic [23:0] p3_line_id;
  logic [23:0] history0_id;
  logic [23:0] history1_id;

  always_ff @(posedge p2_clk) begin
    p2_set_ahead <= p1_id[7:0] == p2_id[7:0];
    p2_set_behind <= p1_id[7:0] == p3_id[7:0];
    p2_id_history <= {p1_id == history0_id, p1_id == p3_line_id, p1_id == p2_id};
    p2_set_history <= {p1_id[7:0] == history0_id[7:0], p1_id[7:0] == p3_line_id[7:0], p1_id[7:0] == p2_id[7:0]};
  end

  always_ff @(posedge p3_clk) begin
    p3_control <= p2_control;
    p3_data <= p2_data;
  end

  // P1 raw tag compare, way select and buffer pre-select
  logic [3:0]   p1_hit;
  logic [3:0]   p1_select;
  logic [255:0] p1_array_line;
  logic [255:0] p1_read;
  logic         p1_from_buffer;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      p1_hit[way] = tag_read_words[24*way + 16] & (tag_read_words[24*way +: 16] == p1_id[23:8]);
      p1_select[way] = (p1_fill | p1_flush) ? (p1_way == 2'(way)) : p1_hit[way];
    end
    p1_array_line = '0;
    for (int way = 0; way < 4; way++) begin
      p1_array_line = p1_array_line | ({256{p1_select[way]}} & data_read[256*way +: 256]);
    end
  end

  assign buffer_select = p1_buffer_match;
  assign p1_from_buffer = (|p1_buffer_match) & ~p1_return;

  always_comb begin
    p1_read = p1_array_line;
    if (p1_from_buffer) begin
      for (int word = 0; word < 4; word++) begin
        p1_read[64*word +: 64] = {8'd0, buffer_select_data[56*word +: 56]};
      end
    end
  end

  logic [255:0] p2_read;
  logic [95:0]  p2_tag_raw;
  logic [3:0]   p2_hit;
  logic         p2_from_buffer;
  logic         p2_buffer_poison;

  always_ff @(posedge p2_clk) begin
    p2_read <= p1_read;
    p2_tag_raw <= tag_read_words;
    p2_hit <= p1_hit;
    p2_from_buffer <= p1_from_buffer;
    p2_buffer_poison <= buffer_select_poison;
  end

  // P3 state used by P2 bypass
  logic             p3_effective;
  logic [3:0]       p3_tag_we;
  logic [95:0]      p3_tag_word;
  logic             p3_cancel;
  logic             p3_uncorrectable;
  logic             p3_hold_set;
  logic             p3_line_we;
  logic             p3_write_uncorrectable;
  logic             p3_write_corrected;
  logic             p3_inject_tag;
  logic             p3_inject_data;

  // the lines written or returned by the last three accesses, and last cycle's tag write
  logic [1:0]   p3_line_way;
  logic         history0_valid;
  logic [1:0]   history0_way;
  logic [223:0] history0_line;
  logic         history0_uncorrectable;
  logic         history0_corrected;
  logic         history1_valid;
  logic [1:0]   history1_way;
  logic [223:0] history1_line;
  logic         history1_uncorrectable;
  logic         history1_corrected;
  logic [223:0] history2_line;
  logic [3:0]   tag_history_we;
  logic [7:0]   tag_history_set;
  logic [95:0]  tag_history_word;
  logic [1:0]   cancel_history_valid;
  logic [15:0]  cancel_history_set;

  // P2 tag check, with bypass of the writes not yet in the macros.
  // The bypassed words are kept as encoded, and their injected flips are noted beside them. State and
  // tag bits are taken undecoded, which is exact because any raw error cancels the access or fails it.
  // An update without a read has no word from the array and judges the bypassed words alone. A bad word
  // in its own way is not an error, because its write replaces that word with a clean one.
  logic [7:0]  p2_set;
  logic [3:0]  raw_single;
  logic [3:0]  raw_double;
  logic [71:0] effective_data;
  logic [3:0]  effective_double;
  logic [3:0]  effective_valid;
  logic [3:0]  effective_dirty;
  logic [23:0] fix_word [4];
  logic [3:0]  p3_flip_ways;
  logic        p3_flip_double;
  logic [3:0]  tag_history_double;
  logic [3:0]  tag_own_way;

  assign p2_set = p2_id[7:0];

  for (genvar way = 0; way < 4; way++) begin : tag_check
    logic [17:0] raw_data;
    logic [5:0]  raw_check;
    logic        from_ahead;
    logic        from_behind;

    secded_tag_dec raw_decoder (
      .word         (p2_tag_raw[24*way +: 24]),
      .data         (raw_data),
      .single_error (raw_single[way]),
      .double_error (raw_double[way])
    );

    secded_tag_enc raw_encoder (
      .data  (raw_data),
      .check (raw_check)
    );

    assign from_ahead = p3_effective & p3_tag_we[way] & p2_set_ahead;
    assign from_behind = tag_history_we[way] & p2_set_behind;

    always_comb begin
      if (from_ahead) begin
        effective_data[18*way +: 18] = p3_tag_word[24*way +: 18];
        effective_double[way] = p3_flip_ways[way] & p3_flip_double;
        fix_word[way] = p3_tag_word[24*way +: 24];
      end else if (from_behind) begin
        effective_data[18*way +: 18] = tag_history_word[24*way +: 18];
        effective_double[way] = tag_history_double[way];
        fix_word[way] = tag_history_word[24*way +: 24];
      end else begin
        effective_data[18*way +: 18] = p2_tag_raw[24*way +: 18];
        effective_double[way] = p2_reads & raw_double[way];
        fix_word[way] = {raw_check, raw_data};
      end
    end

    assign effective_valid[way] = effective_data[18*way + 16];
    assign effective_dirty[way] = effective_data[18*way + 17];
  end

  // P2 data correction
  logic [223:0] decoded_line;
  logic [3:0]   data_single;
  logic [3:0]   data_double;
  logic [223:0] p2_read_line;
  logic         read_uncorrectable;
  logic         read_corrected;

  for (genvar word = 0; word < 4; word++) begin : data_check
    secded_64_56_dec decoder (
      .codeword     (p2_read[64*word +: 64]),
      .data         (decoded_line[56*word +: 56]),
      .single_error (data_single[word]),
      .double_error (data_double[word])
    );
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      p2_read_line[56*word +: 56] = p2_from_buffer ? p2_read[64*word +: 56] : decoded_line[56*word +: 56];
    end
  end

  assign read_uncorrectable = p2_from_buffer ? p2_buffer_poison : (p2_reads & (|data_double));
  assign read_corrected = ~p2_from_buffer & p2_reads & (|data_single);

  // P2 outcome
  logic        request;
  logic        miss_pending;
  logic        buffer_hit;
  logic        uses_array;
  logic        tag_checked;
  logic        kill;
  logic        raw_error;
  logic        tag_uncorrectable;
  logic        cancel;
  logic        fix;
  logic        hit_any;
  logic [1:0]  hit_way;
  logic        all_valid;
  logic [1:0]  first_invalid;
  logic [1:0]  install_way;
  logic [1:0]  evict_way;
  logic        evict_live;
  logic        evict_dirty;
  logic [15:0] victim_tag;
  logic [17:0] step_word;
  logic [23:0] victim_id;
  logic        select_history0;
  logic        select_history1;
  logic        select_history2;
  logic        forward_hit;
  logic [1:0]  forward_way;
  logic        forward_fail;
  logic        line_uncorrectable;
  logic        line_corrected;
  logic [1:0]  tag_error_way;
  logic [17:0] new_tag_data;
  logic [5:0]  new_tag_check;

  assign request = p2_port_access | p2_replay;
  assign miss_pending = |p2_miss_match;
  assign buffer_hit = |p2_buffer_match;
  assign uses_array = (request & ~p2_force_error & (p2_op != BADOP) & ~miss_pending & ~buffer_hit)
                    | (p2_fill & ~p2_fill_error)
                    | p2_flush;
  assign tag_checked = uses_array & p2_reads;

  // an access younger than a cancelled one to its set is cancelled too, to keep the order of one id
  assign kill = uses_array & ((p3_hold_set & p2_set_ahead)
                            | (cancel_history_valid[0] & p2_set_behind));
  assign raw_error = tag_checked & (|(raw_single | raw_double));
  assign tag_uncorrectable = uses_array & (|(effective_double & ~tag_own_way));
  assign cancel = kill | forward_fail | (raw_error & ~tag_uncorrectable);
  assign fix = ~kill & raw_error & ~tag_uncorrectable;

  always_comb begin
    hit_way = '0;
    first_invalid = '0;
    tag_error_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (p2_hit[way]) begin
        hit_way = 2'(way);
      end
      if (!effective_valid[way]) begin
        first_invalid = 2'(way);
      end
      if (effective_double[way]) begin
        tag_error_way = 2'(way);
      end
    end
    if (p2_line_write) begin
      hit_way = p2_way;
    end else if (p2_forward) begin
      hit_way = forward_way;
    end
  end

  assign hit_any = p2_line_write | (p2_forward ? forward_hit : (|p2_hit));
  assign tag_own_way = p2_reads ? 4'b0000 : (4'b0001 << hit_way);
  assign all_valid = &effective_valid;
  assign install_way = all_valid ? p2_way : first_invalid;
  assign evict_way = (p2_fill | p2_flush | p2_clear) ? p2_way : hit_way;
  // A fill or flush step names its way by index, so its victim is taken from the corrected word. The
  // history compare keeps the raw tag, which differs from it only when a raw error cancels the fill, or
  // for a step beside an uncorrectable word, and the walk writes no line for a step to take.
  assign step_word = fix_word[p2_way][17:0];
  assign evict_live = p2_fill ? all_valid : (p2_flush ? step_word[16] : hit_any);
  assign evict_dirty = p2_flush ? step_word[17] : effective_dirty[evict_way];
  assign victim_tag = effective_data[18*p2_way +: 16];
  assign victim_id = (p2_fill | p2_flush) ? {step_word[15:0], p2_set} : p2_id;

  // newest write of the line wins over the buffer and the array
  logic [2:0]  key_history;
  logic        p3_kept;
  logic        p3_alloc_own;

  assign key_history = (p2_fill | p2_flush)
                     ? (p2_set_history & {victim_tag == history1_id[23:8], victim_tag == history0_id[23:8], victim_tag == p3_line_id[23:8]})
                     : p2_id_history;
  assign select_history0 = p3_effective & p3_line_we & ~p3_kept & key_history[0];
  assign select_history1 = ~select_history0 & history0_valid & key_history[1];
  assign select_history2 = ~select_history0 & ~select_history1 & history1_valid & key_history[2];
  assign line_uncorrectable = select_history0 ? p3_write_uncorrectable
                            : (select_history1 ? history0_uncorrectable
                            : (select_history2 ? history1_uncorrectable : read_uncorrectable));
  assign line_corrected = select_history0 ? p3_write_corrected
                        : (select_history1 ? history0_corrected
                        : (select_history2 ? history1_corrected : read_corrected));

  // an update that skipped its read must find its line in the history, else it is cancelled
  assign forward_hit = select_history0 | select_history1 | select_history2;
  assign forward_way = select_history0 ? p3_line_way : (select_history1 ? history0_way : history1_way);
  assign forward_fail = uses_array & p2_forward & ~forward_hit;

  assign new_tag_data = {p2_op == UPDATE, 1'b1, p2_id[23:8]};

  secded_tag_enc new_tag_encoder (
    .data  (new_tag_data),
    .check (new_tag_check)
  );

  logic         n_respond;
  logic [1:0]   n_status;
  logic [1:0]   n_respond_select;
  logic [3:0]   n_tag_we;
  logic [95:0]  n_tag_word;
  logic         n_data_we;
  logic [1:0]   n_data_way;
  logic [6:0]   n_mask;
  logic         n_line_we;
  logic         n_buffer_merge;
  logic         n_buffer_wbinv;
  logic         n_buffer_alloc;
  logic         n_victim_poison;
  logic         n_enqueue;
  logic         n_enqueue_ready;
  logic         n_join_pending;
  logic         n_retire;
  logic [1:0]   n_retire_outcome;
  logic         n_fill_done;
  logic         n_fill_ok;
  logic         n_line_load;
  logic [1:0]   n_line_way;
  logic         n_line_drop;
  logic [3:0]   n_line_drop_ways;
  logic         n_count_corrected;
  logic         n_count_uncorrected;
  logic         n_count_victim;
  logic         n_data_log;
  logic         n_tagerr;
  logic         n_advance;
  logic         n_inject_tag;
  logic         n_inject_data;
  logic [23:0]  tag_flip;

  always_comb begin
    n_respond = 1'b0;
    n_status = HIT;
    n_respond_select = RESPOND_ZERO;
    n_tag_we = '0;
    n_tag_word = '0;
    n_data_we = 1'b0;
    n_data_way = hit_way;
    n_mask = (p2_fill | p2_line_write) ? 7'h7F : ((p2_op == UPDATE) ? p2_wmask : 7'h00);
    n_line_we = 1'b0;
    n_buffer_merge = 1'b0;
    n_buffer_wbinv = 1'b0;
    n_buffer_alloc = 1'b0;
    n_victim_poison = line_uncorrectable;
    n_enqueue = 1'b0;
    n_enqueue_ready = 1'b0;
    n_join_pending = 1'b0;
    n_retire = p2_replay;
    n_retire_outcome = RETIRE_POP;
    n_fill_done = 1'b0;
    n_fill_ok = 1'b0;
    n_line_load = 1'b0;
    n_line_way = hit_way;
    n_line_drop = 1'b0;
    n_line_drop_ways = 4'b0001 << evict_way;
    n_count_corrected = 1'b0;
    n_count_uncorrected = 1'b0;
    n_count_victim = 1'b0;
    n_data_log = 1'b0;
    n_tagerr = 1'b0;
    n_advance = 1'b0;

    if (request) begin
      if (p2_op == BADOP) begin
        n_respond = 1'b1;
        n_status = BAD;
      end else if (p2_force_error) begin
        n_respond = 1'b1;
        n_status = ERROR;
      end else if (cancel) begin
        n_enqueue = p2_port_access;
        n_enqueue_ready = 1'b1;
        n_retire_outcome = RETIRE_RETRY;
      end else if (miss_pending) begin
        n_enqueue = p2_port_access;
      end else if (buffer_hit) begin
        n_respond = 1'b1;
        if (line_uncorrectable) begin
          n_status = ERROR;
        end else begin
          n_status = p2_fetched ? MISS : HIT;
          n_respond_select = (p2_op == UPDATE) ? RESPOND_NEW : RESPOND_OLD;
          n_buffer_merge = p2_op == UPDATE;
          n_buffer_wbinv = p2_op == WBINV;
          n_line_we = p2_op == UPDATE;
        end
      end else if (tag_uncorrectable) begin
        n_respond = 1'b1;
        n_status = ERROR;
        n_enqueue = p2_port_access;
        n_join_pending = 1'b1;
        n_count_uncorrected = 1'b1;
        n_tagerr = 1'b1;
      end else if (hit_any) begin
        n_respond = 1'b1;
        if (line_uncorrectable) begin
          n_status = ERROR;
          n_count_uncorrected = 1'b1;
          n_data_log = 1'b1;
        end else begin
          n_status = p2_fetched ? MISS : HIT;
          n_respond_select = (p2_op == UPDATE) ? RESPOND_NEW : RESPOND_OLD;
          n_count_corrected = line_corrected;
        end
        if (p2_op == WBINV) begin
          n_tag_we[hit_way] = 1'b1;
          n_buffer_alloc = evict_dirty;
          n_line_drop = 1'b1;
        end else if (!line_uncorrectable) begin
          n_line_load = 1'b1;
          n_line_we = 1'b1;
          if (p2_op == UPDATE) begin
            n_tag_we[hit_way] = 1'b1;
            // constant slices only, because Yosys turns a variable slice into a
            // negative-offset part-select that Verilator reads wrongly
            for (int way = 0; way < 4; way++) begin
              if (hit_way == 2'(way)) begin
                n_tag_word[24*way +: 24] = {new_tag_check, new_tag_data};
              end
            end
            n_data_we = 1'b1;
          end
        end
      end else if (p2_op == WBINV) begin
        n_respond = 1'b1;
        n_status = MISS;
        n_enqueue = p2_port_access;
        n_join_pending = 1'b1;
      end else begin
        n_enqueue = p2_port_access;
        n_retire_outcome = RETIRE_REARM;
      end
    end

    if (p2_fill) begin
      if (p2_fill_error) begin
        n_fill_done = 1'b1;
      end else if (cancel) begin
        n_fill_done = 1'b0;
      end else if (tag_uncorrectable) begin
        n_fill_done = 1'b1;
        n_count_uncorrected = 1'b1;
        n_tagerr = 1'b1;
      end else begin
        n_fill_done = 1'b1;
        n_fill_ok = 1'b1;
        n_tag_we[install_way] = 1'b1;
        for (int way = 0; way < 4; way++) begin
          if (install_way == 2'(way)) begin
            n_tag_word[24*way +: 24] = {new_tag_check, new_tag_data};
          end
        end
        n_data_we = 1'b1;
        n_data_way = install_way;
        n_line_way = install_way;
        n_line_we = 1'b1;
        n_line_drop = 1'b1;
        n_line_drop_ways = 4'b0001 << install_way;
        n_advance = all_valid;
        n_buffer_alloc = all_valid & evict_dirty;
        n_count_corrected = all_valid & evict_dirty & line_corrected;
      end
    end

    // a step acts on its own way alone, and leaves it only when that word is uncorrectable
    if (p2_flush & ~cancel) begin
      if (tag_uncorrectable) begin
        n_count_uncorrected = 1'b1;
        n_tagerr = 1'b1;
      end
      if (evict_live & ~effective_double[p2_way]) begin
        n_tag_we[p2_way] = 1'b1;
        n_line_drop = 1'b1;
        n_buffer_alloc = evict_dirty;
        n_count_corrected = evict_dirty & line_corrected;
      end
    end

    if (p2_clear) begin
      n_tag_we[p2_way] = 1'b1;
      n_line_drop = 1'b1;
    end

    // a dirty victim with an uncorrectable codeword is counted once, as it enters the buffer
    n_count_victim = n_buffer_alloc & line_uncorrectable & ~(request & (p2_op == WBINV));

    // corrected tag words go back at the end of P3
    if (fix) begin
      for (int way = 0; way < 4; way++) begin
        if (raw_single[way] | raw_double[way]) begin
          n_tag_we[way] = 1'b1;
          n_tag_word[24*way +: 24] = fix_word[way];
        end
      end
      n_count_corrected = 1'b1;
    end

    if (!p2_valid) begin
      n_respond = 1'b0;
      n_tag_we = '0;
      n_data_we = 1'b0;
      n_line_we = 1'b0;
      n_buffer_merge = 1'b0;
      n_buffer_wbinv = 1'b0;
      n_buffer_alloc = 1'b0;
      n_enqueue = 1'b0;
      n_retire = 1'b0;
      n_fill_done = 1'b0;
      n_line_load = 1'b0;
      n_line_drop = 1'b0;
      n_count_corrected = 1'b0;
      n_count_uncorrected = 1'b0;
      n_count_victim = 1'b0;
      n_data_log = 1'b0;
      n_tagerr = 1'b0;
      n_advance = 1'b0;
    end
  end

  // error injection into the next array write
  logic inject_pending;

  assign inject_pending = p3_valid & (p3_inject_tag | p3_inject_data);
  assign n_inject_tag = errinj_arm & errinj_target & (|n_tag_we) & ~inject_pending;
  assign n_inject_data = errinj_arm & ~errinj_target & n_data_we & ~inject_pending;

  always_comb begin
    tag_flip = 24'd1 << errinj_bit;
    if (errinj_double) begin
      tag_flip = tag_flip | ((errinj_bit == 6'd23) ? 24'd1 : (24'd2 << errinj_bit));
    end
  end

  // P3 registers
  logic         p3_respond;
  logic [1:0]   p3_status;
  logic [1:0]   p3_respond_select;
  logic         p3_data_we;
  logic [1:0]   p3_data_way;
  logic [6:0]   p3_mask;
  logic         p3_select_history0;
  logic         p3_select_history1;
  logic         p3_select_history2;
  logic         p3_buffer_merge;
  logic         p3_buffer_wbinv;
  logic         p3_buffer_alloc;
  logic         p3_count_victim;
  logic         p3_victim_poison;
  logic [23:0]  p3_victim_id;
  logic         p3_enqueue;
  logic         p3_enqueue_ready;
  logic         p3_join_pending;
  logic         p3_retire;
  logic [1:0]   p3_retire_outcome;
  logic         p3_fill_done;
  logic         p3_fill_ok;
  logic         p3_line_load;
  logic         p3_line_drop;
  logic [3:0]   p3_line_drop_ways;
  logic         p3_count_corrected;
  logic         p3_count_uncorrected;
  logic         p3_data_log;
  logic         p3_tagerr;
  logic [1:0]   p3_tagerr_way;
  logic         p3_advance;
  logic         p3_write;
  logic [223:0] p3_read_line;
  logic [23:0]  p3_tag_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_respond <= 1'b0;
      p3_tag_we <= '0;
      p3_data_we <= 1'b0;
      p3_line_we <= 1'b0;
      p3_buffer_merge <= 1'b0;
      p3_buffer_wbinv <= 1'b0;
      p3_buffer_alloc <= 1'b0;
      p3_enqueue <= 1'b0;
      p3_retire <= 1'b0;
      p3_fill_done <= 1'b0;
      p3_line_load <= 1'b0;
      p3_line_drop <= 1'b0;
      p3_count_corrected <= 1'b0;
      p3_count_uncorrected <= 1'b0;
      p3_count_victim <= 1'b0;
      p3_data_log <= 1'b0;
      p3_tagerr <= 1'b0;
      p3_advance <= 1'b0;
      p3_cancel <= 1'b0;
      p3_uncorrectable <= 1'b0;
      p3_write <= 1'b0;
      p3_inject_tag <= 1'b0;
      p3_inject_data <= 1'b0;
    end else begin
      p3_respond <= n_respond;
      p3_tag_we <= n_tag_we;
      p3_data_we <= n_data_we;
      p3_line_we <= n_line_we;
      p3_buffer_merge <= n_buffer_merge;
      p3_buffer_wbinv <= n_buffer_wbinv;
      p3_buffer_alloc <= n_buffer_alloc;
      p3_enqueue <= n_enqueue;
      p3_retire <= n_retire;
      p3_fill_done <= n_fill_done;
      p3_line_load <= n_line_load & ~n_inject_tag & ~n_inject_data;
      p3_line_drop <= n_line_drop | n_inject_tag | n_inject_data;
      p3_count_corrected <= n_count_corrected;
      p3_count_uncorrected <= n_count_uncorrected;
      p3_count_victim <= n_count_victim;
      p3_data_log <= n_data_log;
      p3_tagerr <= n_tagerr;
      p3_advance <= n_advance;
      p3_cancel <= p2_valid & cancel & (request | p2_fill | p2_flush);
      p3_uncorrectable <= p2_valid & tag_uncorrectable;
      p3_write <= (|n_tag_we) | n_data_we;
      p3_inject_tag <= n_inject_tag;
      p3_inject_data <= n_inject_data;
    end
  end

  always_ff @(posedge clk) begin
    p3_status <= n_status;
    p3_respond_select <= n_respond_select;
    p3_tag_word <= n_tag_word;
    p3_tag_flip <= tag_flip;
    p3_flip_double <= errinj_double & (errinj_bit < 6'd24);
    p3_data_way <= n_data_way;
    p3_mask <= n_mask;
    p3_select_history0 <= select_history0;
    p3_select_history1 <= select_history1;
    p3_select_history2 <= select_history2;
    p3_victim_poison <= n_victim_poison;
    p3_victim_id <= victim_id;
    p3_enqueue_ready <= n_enqueue_ready;
    p3_join_pending <= n_join_pending;
    p3_retire_outcome <= n_retire_outcome;
    p3_fill_ok <= n_fill_ok;
    p3_line_way <= n_line_way;
    p3_line_drop_ways <= (n_inject_tag | n_inject_data) ? 4'b1111 : n_line_drop_ways;
    p3_tagerr_way <= tag_error_way;
    p3_line_id <= p2_id;
    p3_write_uncorrectable <= n_inject_data & errinj_double;
    p3_write_corrected <= n_inject_data & ~errinj_double;
  end

  always_ff @(posedge p3_clk) begin
    p3_read_line <= p2_read_line;
  end

  // P3 merge and encode
  logic [223:0] old_line;
  logic [223:0] new_line;
  logic [255:0] encoded_line;
  logic [255:0] data_flip;
  logic [223:0] respond_line;

  assign p3_effective = p3_valid & (~p3_replay | (replay_active & (p3_epoch == replay_epoch)));

  // An access that met an uncorrectable tag holds its set like a cancelled one and drops the set's lines
  // from the line store, which may hold a line read before the word went bad. The younger accesses of
  // the set are cancelled with it, so that none of them takes a line from the store before the drop.
  assign p3_hold_set = (p3_valid & p3_cancel) | p3_uncorrectable;

  assign old_line = p3_select_history0 ? history0_line
                  : (p3_select_history1 ? history1_line
                  : (p3_select_history2 ? history2_line : p3_read_line));

  always_comb begin
    for (int word = 0; word < 7; word++) begin
      new_line[32*word +: 32] = p3_mask[word] ? p3_data[32*word +: 32] : old_line[32*word +: 32];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : data_encode
    logic [7:0] check;

    secded_64_56_enc encoder (
      .data  (new_line[56*word +: 56]),
      .check (check)
    );

    assign encoded_line[64*word +: 64] = {check, new_line[56*word +: 56]};
  end

  always_comb begin
    data_flip = '0;
    if (p3_inject_data) begin
      data_flip[{errinj_codeword, errinj_bit}] = 1'b1;
      if (errinj_double) begin
        data_flip[{errinj_codeword, errinj_bit + 6'd1}] = 1'b1;
      end
    end
  end

  assign data_write_data = encoded_line ^ data_flip;
  assign data_write_enable = (p3_effective & p3_data_we & ~p3_kept) ? (4'b0001 << p3_data_way) : 4'b0000;
  assign tag_write_enable = (p3_effective & ~p3_kept) ? p3_tag_we : 4'b0000;
  // the injected flip goes into the lowest way written, on the way to the macro only
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      p3_flip_ways[way] = p3_inject_tag & p3_tag_we[way] & ~(|(p3_tag_we & ((4'd1 << way) - 4'd1)));
      tag_write_words[24*way +: 24] = p3_tag_word[24*way +: 24] ^ (p3_flip_ways[way] ? p3_tag_flip : 24'd0);
    end
  end

  assign write_set = p3_id[7:0];
  assign errinj_consumed = p3_effective & ~p3_kept & (p3_inject_tag | p3_inject_data);

  always_comb begin
    case (p3_respond_select)
      RESPOND_OLD: respond_line = old_line;
      RESPOND_NEW: respond_line = new_line;
      default: respond_line = '0;
    endcase
  end

  // response registers
  logic respond;
  logic response_clk;

  // an access answered without a line (a write-back-and-invalidate that found nothing, or an uncorrectable
  // tag) still queues behind a miss of its id allocated just ahead of it
  assign respond = p3_effective & p3_respond & ~(p3_join_pending & p3_enqueue & enqueue_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
    end else begin
      rsp0_valid <= respond & ~p3_port;
      rsp1_valid <= respond & p3_port;
    end
  end

  clock_gate response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_op <= p3_op;
    rsp_id <= p3_id;
    rsp_status <= p3_status;
    rsp_data <= respond_line;
  end

  // write history
  logic history0_clk;
  logic history1_clk;
  logic history2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history0_valid <= 1'b0;
      history1_valid <= 1'b0;
      tag_history_we <= '0;
      cancel_history_valid <= '0;
    end else begin
      history0_valid <= p3_effective & p3_line_we & ~p3_kept;
      history1_valid <= history0_valid;
      tag_history_we <= tag_write_enable;
      cancel_history_valid <= {cancel_history_valid[0], p3_hold_set};
    end
  end

  always_ff @(posedge clk) begin
    history0_id <= p3_line_id;
    history0_way <= p3_line_way;
    history0_uncorrectable <= p3_write_uncorrectable;
    history0_corrected <= p3_write_corrected;
    history1_id <= history0_id;
    history1_way <= history0_way;
    history1_uncorrectable <= history0_uncorrectable;
    history1_corrected <= history0_corrected;
    tag_history_set <= p3_id[7:0];
    tag_history_word <= p3_tag_word;
    tag_history_double <= p3_flip_ways & {4{p3_flip_double}};
    cancel_history_set <= {cancel_history_set[7:0], p3_id[7:0]};
  end

  clock_gate history0_gate (
    .clk         (clk),
    .enable      (p3_effective & p3_line_we & ~p3_kept),
    .test_enable (scan_en),
    .gated_clk   (history0_clk)
  );

  clock_gate history1_gate (
    .clk         (clk),
    .enable      (history0_valid),
    .test_enable (scan_en),
    .gated_clk   (history1_clk)
  );

  always_ff @(posedge history0_clk) begin
    history0_line <= new_line;
  end

  always_ff @(posedge history1_clk) begin
    history1_line <= history0_line;
  end

  clock_gate history2_gate (
    .clk         (clk),
    .enable      (history1_valid),
    .test_enable (scan_en),
    .gated_clk   (history2_clk)
  );

  always_ff @(posedge history2_clk) begin
    history2_line <= history1_line;
  end

  // victim replacement pointer
  logic [1:0] replace_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_way <= '0;
    end else if (p3_effective & p3_advance) begin
      replace_way <= replace_way + 2'd1;
    end
  end

  assign fill_way = replace_way;

  // victim buffer
  assign buffer_merge_valid = p3_effective & p3_buffer_merge;
  assign buffer_merge_select = p3_buffer_match;
  assign buffer_merge_data = new_line;
  assign buffer_wbinv_valid = p3_effective & p3_buffer_wbinv;
  assign buffer_alloc_valid = p3_effective & p3_buffer_alloc & (~p3_kept | p3_alloc_own);
  assign buffer_alloc_id = p3_alloc_own ? p3_id : p3_victim_id;
  assign buffer_alloc_data = p3_alloc_own ? p3_data : old_line;
  assign buffer_alloc_poison = p3_victim_poison & ~p3_alloc_own;

  // A dirty victim with an uncorrectable codeword stays in its way, valid and dirty, once the victim
  // buffer holds its limit of poisoned entries, which the registered limit already counts for the access
  // ahead. The decision is made in P3, off the path from the data decoders to the write enables: the
  // access's array writes are dropped, and every access to the line then finds the codeword and is
  // answered ERROR. A fill or return whose victim stays is not installed and still advances the
  // replacement counter. The fill's line takes the victim-buffer entry that the fill reserved, so that
  // its waiting requests are answered from the buffer, and a return's entry is written back again.
  assign p3_kept = p3_buffer_alloc & p3_victim_poison & buffer_poison_full;
  assign p3_alloc_own = p3_kept & p3_fill & ~p3_return;

  // miss table
  assign enqueue_valid = p3_effective & p3_enqueue & (~p3_join_pending | enqueue_match);
  assign enqueue_offer = p3_effective & p3_enqueue;
  assign enqueue_ready = p3_enqueue_ready;
  assign enqueue_waiting = |p3_miss_match;
  assign enqueue_id = p3_id;
  assign enqueue_op = p3_op;
  assign enqueue_port = p3_port;
  assign enqueue_wmask = p3_wmask;
  assign enqueue_data = p3_data;
  assign retire_valid = p3_effective & p3_retire;
  assign retire_outcome = p3_retire_outcome;
  assign fill_done_valid = p3_effective & p3_fill_done & ~p3_return;
  assign fill_done_entry = p3_entry;
  assign fill_done_ok = p3_fill_ok & ~(p3_kept & p3_return);

  // fill queue and flush engine
  assign fill_retire_valid = p3_valid & p3_fill & ~p3_return;
  assign fill_retire_done = ~p3_cancel;
  assign return_retire = p3_valid & p3_return;
  assign flush_retire = p3_valid & p3_flush;
  assign flush_cancel = p3_cancel;

  // line store
  assign line_load_valid = p3_effective & p3_line_load;
  assign line_load_id = p3_id;
  assign line_load_way = p3_line_way;
  assign line_load_line = respond_line;
  assign line_drop_valid = (p3_effective & p3_line_drop) | p3_uncorrectable;
  assign line_drop_set = p3_id[7:0];
  assign line_drop_ways = p3_line_drop_ways | {4{p3_uncorrectable}};

  // events
  assign count_hit = respond & (p3_status == HIT);
  assign count_corrected = p3_effective & p3_count_corrected & ~p3_kept;
  assign count_uncorrected = p3_effective & (p3_count_uncorrected | (p3_count_victim & ~p3_kept));
  assign count_poison = buffer_alloc_valid & buffer_alloc_poison;
  assign count_read_error = p3_effective & p3_fill & p3_fill_error;
  assign tagerr_valid = p3_effective & p3_tagerr;
  assign tagerr_set = p3_id[7:0];
  assign tagerr_way = p3_tagerr_way;

  always_comb begin
    log_valid = 1'b0;
    log_kind = 3'd0;
    log_id = p3_id;
    if (p3_effective & (p3_data_log | (p3_count_victim & ~p3_kept))) begin
      log_valid = 1'b1;
      log_kind = 3'd1;
      log_id = (p3_fill | p3_flush) ? p3_victim_id : p3_id;
    end else if (count_poison) begin
      log_valid = 1'b1;
      log_kind = 3'd2;
      log_id = p3_victim_id;
    end else if (count_read_error) begin
      log_valid = 1'b1;
      log_kind = 3'd3;
    end
  end

  // state seen by the arbiter
  logic p1_forwardable;
  logic p2_forwardable;
  logic p3_forwardable;

  assign p1_forwardable = (p1_port_access | p1_replay) & ~p1_force_error & ((p1_op == LOOKUP) | (p1_op == UPDATE));
  assign p2_forwardable = (p2_port_access | p2_replay) & ~p2_force_error & ((p2_op == LOOKUP) | (p2_op == UPDATE));
  assign p3_forwardable = (p3_port_access | p3_replay) & ~p3_force_error & ((p3_op == LOOKUP) | (p3_op == UPDATE));

  assign stage_valid = {p3_valid, p2_valid, p1_valid};
  assign stage_set = {p3_id[7:0], p2_id[7:0], p1_id[7:0]};
  assign stage_id = {p3_id, p2_id, p1_id};
  assign stage_forward = {p3_forwardable, p2_forwardable, p1_forwardable};
  assign stage_interlock = {p3_interlock, p2_interlock, p1_interlock};
  assign stage_write = {p3_write, p2_may_write, p1_may_write};
  assign stage_waiting = {enqueue_waiting, |p2_miss_match, |p1_miss_match};
  assign array_write = p3_valid & p3_write;
  assign cancel_valid = {cancel_history_valid[1], cancel_history_valid[0], p3_hold_set};
  assign cancel_set = {cancel_history_set[15:8], cancel_history_set[7:0], p3_id[7:0]};

  always_comb begin
    reserved_miss = 2'(p1_valid & p1_reserve[3]) + 2'(p2_valid & p2_reserve[3]) + 2'(p3_valid & p3_reserve[3]);
    reserved_pool = 2'(p1_valid & p1_reserve[2]) + 2'(p2_valid & p2_reserve[2]) + 2'(p3_valid & p3_reserve[2]);
    reserved_data = 2'(p1_valid & p1_reserve[1]) + 2'(p2_valid & p2_reserve[1]) + 2'(p3_valid & p3_reserve[1]);
    reserved_buffer = 2'(p1_valid & p1_reserve[0]) + 2'(p2_valid & p2_reserve[0]) + 2'(p3_valid & p3_reserve[0]);
  end

  assign requests_in_flight = (p1_valid & (p1_port_access | p1_replay))
                            | (p2_valid & (p2_port_access | p2_replay))
                            | (p3_valid & (p3_port_access | p3_replay));
  assign steps_in_flight = (p1_valid & p1_flush) | (p2_valid & p2_flush) | (p3_valid & p3_flush);

  // entries matched by an access in flight are held
  assign miss_pinned = (pick_valid ? pick_miss_match : 16'd0) | p1_miss_match | p2_miss_match | p3_miss_match;
  assign buffer_pinned = (pick_valid ? pick_buffer_match : '0) | p1_buffer_match | p2_buffer_match | p3_buffer_match;
  assign buffer_held = p1_buffer_match | p2_buffer_match | p3_buffer_match;
  assign buffer_held_next = (pick_valid ? pick_buffer_match : '0) | p1_buffer_match | p2_buffer_match;

endmodule
