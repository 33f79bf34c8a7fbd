module ctx_cache #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [1:0]   req0_op,
  input  logic [23:0]  req0_id,
  input  logic [223:0] req0_data,
  input  logic [6:0]   req0_wmask,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [1:0]   req1_op,
  input  logic [23:0]  req1_id,
  input  logic [223:0] req1_data,
  input  logic [6:0]   req1_wmask,
  output logic         rsp0_valid,
  output logic [1:0]   rsp0_op,
  output logic [23:0]  rsp0_id,
  output logic [1:0]   rsp0_status,
  output logic [223:0] rsp0_data,
  output logic         rsp1_valid,
  output logic [1:0]   rsp1_op,
  output logic [23:0]  rsp1_id,
  output logic [1:0]   rsp1_status,
  output logic [223:0] rsp1_data,
  output logic [4:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // the flow stitches the chains
  assign scan_out = '0;

  // registers
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strobe;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        ctrl_enable;
  logic        flush_request;
  logic [39:5] ctx_base;
  logic        errinj_arm;
  logic        errinj_target;
  logic        errinj_double;
  logic [1:0]  errinj_codeword;
  logic [5:0]  errinj_bit;
  logic        errinj_consumed;
  logic        poison_release;
  logic        tag_clear_request;
  logic [7:0]  tag_clear_set;
  logic [1:0]  tag_clear_way;
  logic        init_busy;
  logic        flush_busy;
  logic [4:0]  buffer_used;
  logic [4:0]  miss_used;
  logic        count_hit;
  logic        count_miss;
  logic        count_writeback;
  logic        count_corrected;
  logic        count_uncorrected;
  logic        count_poison;
  logic        count_axi_error;
  logic        errlog_event;
  logic [2:0]  errlog_kind;
  logic [23:0] errlog_id;
  logic        tagerr_event;
  logic [7:0]  tagerr_set;
  logic [1:0]  tagerr_way;

  apb_slave apb (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_strobe  (reg_strobe),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  reg_file registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_strobe        (reg_strobe),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .ctrl_enable       (ctrl_enable),
    .flush_request     (flush_request),
    .ctx_base          (ctx_base),
    .errinj_arm        (errinj_arm),
    .errinj_target     (errinj_target),
    .errinj_double     (errinj_double),
    .errinj_codeword   (errinj_codeword),
    .errinj_bit        (errinj_bit),
    .poison_release    (poison_release),
    .tag_clear_request (tag_clear_request),
    .tag_clear_set     (tag_clear_set),
    .tag_clear_way     (tag_clear_way),
    .errinj_consumed   (errinj_consumed),
    .init_busy         (init_busy),
    .flush_busy        (flush_busy),
    .buffer_used       (buffer_used),
    .miss_used         (miss_used),
    .count_hit         (count_hit),
    .count_miss        (count_miss),
    .count_writeback   (count_writeback),
    .count_corrected   (count_corrected),
    .count_uncorrected (count_uncorrected),
    .count_poison      (count_poison),
    .count_axi_error   (count_axi_error),
    .errlog_event      (errlog_event),
    .errlog_kind       (errlog_kind),
    .errlog_id         (errlog_id),
    .tagerr_event      (tagerr_event),
    .tagerr_set        (tagerr_set),
    .tagerr_way        (tagerr_way)
  );

  // request ports
  logic         accept_enable;
  logic         ports_held;
  logic         head0_valid;
  logic [1:0]   head0_op;
  logic [23:0]  head0_id;
  logic [223:0] head0_data;
  logic [6:0]   head0_wmask;
  logic         head0_pop;
  logic         head1_valid;
  logic [1:0]   head1_op;
  logic [23:0]  head1_id;
  logic [223:0] head1_data;
  logic [6:0]   head1_wmask;
  logic         head1_pop;

  assign accept_enable = ctrl_enable & ~init_busy & ~flush_busy;

  req_port port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .accept_enable (accept_enable),
    .in_valid      (req0_valid),
    .in_ready      (req0_ready),
    .in_op         (req0_op),
    .in_id         (req0_id),
    .in_data       (req0_data),
    .in_wmask      (req0_wmask),
    .head_valid    (head0_valid),
    .head_op       (head0_op),
    .head_id       (head0_id),
    .head_data     (head0_data),
    .head_wmask    (head0_wmask),
    .head_pop      (head0_pop)
  );

  req_port port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .accept_enable (accept_enable),
    .in_valid      (req1_valid),
    .in_ready      (req1_ready),
    .in_op         (req1_op),
    .in_id         (req1_id),
    .in_data       (req1_data),
    .in_wmask      (req1_wmask),
    .head_valid    (head1_valid),
    .head_op       (head1_op),
    .head_id       (head1_id),
    .head_data     (head1_data),
    .head_wmask    (head1_wmask),
    .head_pop      (head1_pop)
  );

  // fill queue and miss table
  logic         fill_valid;
  logic [3:0]   fill_entry;
  logic         fill_error;
  logic [223:0] fill_data;
  logic         fill_pick;
  logic         slot_pick;
  logic         fill_retire_valid;
  logic         fill_retire_done;
  logic [1:0]   fill_way;

  logic         replay_valid;
  logic [1:0]   replay_op;
  logic         replay_port;
  logic [23:0]  replay_id;
  logic [223:0] replay_data;
  logic [6:0]   replay_wmask;
  logic [3:0]   replay_entry;
  logic         replay_fetched;
  logic         replay_force_error;
  logic         replay_epoch;
  logic         replay_pick;
  logic         replay_active;
  logic [23:0]  fill_id;
  logic [23:0]  beat_id;
  logic         fetch_valid;
  logic [3:0]   fetch_entry;
  logic [23:0]  fetch_id;
  logic         fetch_load;
  logic [15:0]  miss_match;
  logic [15:0]  miss_pinned;
  logic         enqueue_valid;
  logic         enqueue_offer;
  logic         enqueue_ready;
  logic         enqueue_waiting;
  logic [23:0]  enqueue_id;
  logic         enqueue_found;
  logic [1:0]   enqueue_op;
  logic         enqueue_port;
  logic [6:0]   enqueue_wmask;
  logic [223:0] enqueue_data;
  logic         retire_valid;
  logic [1:0]   retire_outcome;
  logic         fill_done_valid;
  logic [3:0]   fill_done_entry;
  logic         fill_done_ok;
  logic [3:0]   miss_room;
  logic [5:0]   pool_free;
  logic [5:0]   pool_data_free;
  logic         table_empty;
  logic         pool_empty;

  // picked access
  logic         pick_valid;
  logic         pick_wanted;
  logic         pick_port_access;
  logic         pick_clear;
  logic [1:0]   pick_op;
  logic         pick_port;
  logic [23:0]  pick_id;
  logic [3:0]   pick_source;
  logic [3:0][23:0] candidate_ids;
  logic [1:0]   pick_way;
  logic [223:0] pick_data;
  logic [6:0]   pick_wmask;
  logic         pick_line_write;
  logic         pick_forward;
  logic [3:0]   pick_entry;
  logic         pick_fetched;
  logic         pick_force_error;
  logic         pick_fill_error;
  logic         pick_epoch;
  logic         pick_reads;
  logic         pick_interlock;
  logic         pick_may_write;
  logic         pick_reserve_miss;
  logic         pick_reserve_pool;
  logic         pick_reserve_data;
  logic         pick_reserve_buffer;

  miss_table misses (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lookup_ids         (candidate_ids),
    .lookup_select      (pick_source),
    .lookup_match       (miss_match),
    .pinned             (miss_pinned),
    .replay_valid       (replay_valid),
    .replay_op          (replay_op),
    .replay_port        (replay_port),
    .replay_id          (replay_id),
    .replay_data        (replay_data),
    .replay_wmask       (replay_wmask),
    .replay_entry       (replay_entry),
    .replay_fetched     (replay_fetched),
    .replay_force_error (replay_force_error),
    .replay_epoch       (replay_epoch),
    .replay_pick        (replay_pick),
    .replay_active      (replay_active),
    .beat_entry         (axi_rid[3:0]),
    .beat_id            (beat_id),
    .fetch_valid        (fetch_valid),
    .fetch_entry        (fetch_entry),
    .fetch_id           (fetch_id),
    .fetch_load         (fetch_load),
    .enqueue_valid      (enqueue_valid),
    .enqueue_offer      (enqueue_offer),
    .enqueue_ready      (enqueue_ready),
    .enqueue_waiting    (enqueue_waiting),
    .enqueue_id         (enqueue_id),
    .enqueue_found      (enqueue_found),
    .enqueue_op         (enqueue_op),
    .enqueue_port       (enqueue_port),
    .enqueue_wmask      (enqueue_wmask),
    .enqueue_data       (enqueue_data),
    .retire_valid       (retire_valid),
    .retire_outcome     (retire_outcome),
    .fill_done_valid    (fill_done_valid),
    .fill_done_entry    (fill_done_entry),
    .fill_done_ok       (fill_done_ok),
    .miss_room          (miss_room),
    .miss_used          (miss_used),
    .pool_free          (pool_free),
    .pool_data_free     (pool_data_free),
    .table_empty        (table_empty),
    .pool_empty         (pool_empty),
    .count_miss         (count_miss)
  );

  // fills
  fill_queue fills (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rdata    (axi_rdata),
    .beat_id      (beat_id),
    .head_valid   (fill_valid),
    .head_entry   (fill_entry),
    .head_id      (fill_id),
    .head_error   (fill_error),
    .head_data    (fill_data),
    .head_pick    (fill_pick),
    .retire_valid (fill_retire_valid),
    .retire_done  (fill_retire_done)
  );

  // victim buffer
  logic [DEPTH-1:0] buffer_match;
  logic [DEPTH-1:0] buffer_pinned;
  logic [DEPTH-1:0] buffer_select;
  logic [223:0]     buffer_select_data;
  logic             buffer_select_poison;
  logic             buffer_poison_full;
  logic             buffer_merge_valid;
  logic [DEPTH-1:0] buffer_merge_select;
  logic [223:0]     buffer_merge_data;
  logic             buffer_wbinv_valid;
  logic             buffer_alloc_valid;
  logic [23:0]      buffer_alloc_id;
  logic [223:0]     buffer_alloc_data;
  logic             buffer_alloc_poison;
  logic             writeback_valid;
  logic [4:0]       writeback_index;
  logic [23:0]      writeback_id;
  logic [223:0]     writeback_data;
  logic             writeback_load;
  logic             response_valid;
  logic [4:0]       response_index;
  logic             response_error;
  logic [23:0]      response_id;
  logic [3:0]       buffer_room;
  logic             buffer_clean_empty;
  logic [DEPTH-1:0] buffer_held;
  logic [DEPTH-1:0] buffer_held_next;
  logic             buffer_hold;
  logic             eviction_waiting;
  logic             return_offered;
  logic             return_valid;
  logic [23:0]      return_id;
  logic             return_pick;
  logic             return_retire;
  logic             buffer_settled;

  victim_buffer #(
    .DEPTH (DEPTH)
  ) victims (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lookup_ids      (candidate_ids),
    .lookup_select   (pick_source),
    .lookup_match    (buffer_match),
    .select          (buffer_select),
    .select_data     (buffer_select_data),
    .select_poison   (buffer_select_poison),
    .merge_valid     (buffer_merge_valid),
    .merge_select    (buffer_merge_select),
    .merge_data      (buffer_merge_data),
    .wbinv_valid     (buffer_wbinv_valid),
    .alloc_valid     (buffer_alloc_valid),
    .alloc_id        (buffer_alloc_id),
    .alloc_data      (buffer_alloc_data),
    .alloc_poison    (buffer_alloc_poison),
    .pinned          (buffer_pinned),
    .held            (buffer_held),
    .held_next       (buffer_held_next),
    .poison_release  (poison_release),
    .poison_full     (buffer_poison_full),
    .writeback_valid (writeback_valid),
    .writeback_index (writeback_index),
    .writeback_id    (writeback_id),
    .writeback_data  (writeback_data),
    .writeback_load  (writeback_load),
    .response_valid  (response_valid),
    .response_index  (response_index),
    .response_id     (response_id),
    .eviction_waiting (eviction_waiting),
    .hold_valid      (buffer_hold),
    .return_offered  (return_offered),
    .return_valid    (return_valid),
    .return_id       (return_id),
    .return_pick     (return_pick),
    .return_retire   (return_retire),
    .return_done     (fill_retire_done),
    .return_installed (fill_done_ok),
    .free_room       (buffer_room),
    .used_count      (buffer_used),
    .clean_empty     (buffer_clean_empty),
    .settled         (buffer_settled)
  );

  // a context that goes back to the array takes the fill slot ahead of the read beats
  logic         slot_valid;
  logic [23:0]  slot_id;
  logic         slot_error;

  assign slot_valid = return_offered ? return_valid : fill_valid;
  assign slot_id = return_offered ? return_id : fill_id;
  assign slot_error = ~return_offered & fill_error;
  assign return_pick = slot_pick & return_offered;
  assign fill_pick = slot_pick & ~return_offered;

  // line store
  logic [7:0]   line_match0;
  logic [7:0]   line_match1;
  logic [7:0]   line_match_replay;
  logic [7:0]   line_select;
  logic [223:0] line_data;
  logic [1:0]   line_way;
  logic         line_load_valid;
  logic [23:0]  line_load_id;
  logic [1:0]   line_load_way;
  logic [223:0] line_load_line;
  logic         line_drop_valid;
  logic [7:0]   line_drop_set;
  logic [3:0]   line_drop_ways;

  line_store lines (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port0_id     (head0_id),
    .port1_id     (head1_id),
    .replay_id    (replay_id),
    .port0_match  (line_match0),
    .port1_match  (line_match1),
    .replay_match (line_match_replay),
    .select       (line_select),
    .select_line  (line_data),
    .select_way   (line_way),
    .load_valid   (line_load_valid),
    .load_id      (line_load_id),
    .load_way     (line_load_way),
    .load_line    (line_load_line),
    .drop_valid   (line_drop_valid),
    .drop_set     (line_drop_set),
    .drop_ways    (line_drop_ways)
  );

  // flush
  logic       flush_valid;
  logic       flush_pick;
  logic [7:0] flush_set;
  logic [1:0] flush_way;
  logic       flush_retire;
  logic       flush_cancel;
  logic       requests_in_flight;
  logic       steps_in_flight;

  flush_engine flush (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .flush_request      (flush_request),
    .ports_idle         (~req0_ready & ~req1_ready & ~head0_valid & ~head1_valid),
    .tables_empty       (table_empty & pool_empty & buffer_settled),
    .requests_in_flight (requests_in_flight | pick_port_access | replay_pick),
    .steps_in_flight    (steps_in_flight),
    .buffer_clean_empty (buffer_clean_empty),
    .flush_busy         (flush_busy),
    .ports_held         (ports_held),
    .step_valid         (flush_valid),
    .step_set           (flush_set),
    .step_way           (flush_way),
    .step_pick          (flush_pick),
    .step_retire        (flush_retire),
    .step_cancel        (flush_cancel)
  );

  // arbiter
  logic [2:0]  stage_valid;
  logic [23:0] stage_set;
  logic [71:0] stage_id;
  logic [2:0]  stage_forward;
  logic [2:0]  stage_interlock;
  logic [2:0]  stage_write;
  logic [2:0]  stage_waiting;
  logic        array_write;
  logic [2:0]  cancel_valid;
  logic [23:0] cancel_set;
  logic [1:0]  reserved_miss;
  logic [1:0]  reserved_pool;
  logic [1:0]  reserved_data;
  logic [1:0]  reserved_buffer;

  assign candidate_ids = {slot_id, replay_id, head1_id, head0_id};

  access_arbiter arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .init_busy           (init_busy),
    .ports_held          (ports_held),
    .port0_valid         (head0_valid),
    .port0_op            (head0_op),
    .port0_id            (head0_id),
    .port0_data          (head0_data),
    .port0_wmask         (head0_wmask),
    .port0_pop           (head0_pop),
    .port1_valid         (head1_valid),
    .port1_op            (head1_op),
    .port1_id            (head1_id),
    .port1_data          (head1_data),
    .port1_wmask         (head1_wmask),
    .port1_pop           (head1_pop),
    .replay_valid        (replay_valid),
    .replay_op           (replay_op),
    .replay_port         (replay_port),
    .replay_id           (replay_id),
    .replay_data         (replay_data),
    .replay_wmask        (replay_wmask),
    .replay_entry        (replay_entry),
    .replay_fetched      (replay_fetched),
    .replay_force_error  (replay_force_error),
    .replay_epoch        (replay_epoch),
    .replay_active       (replay_active),
    .replay_pick         (replay_pick),
    .fill_valid          (slot_valid),
    .fill_id             (slot_id),
    .fill_data           (fill_data),
    .fill_entry          (fill_entry),
    .fill_error          (slot_error),
    .fill_way            (fill_way),
    .fill_return         (return_offered),
    .fill_pick           (slot_pick),
    .hold_valid          (buffer_hold),
    .hold_id             (return_id),
    .tag_clear_request   (tag_clear_request),
    .tag_clear_set       (tag_clear_set),
    .tag_clear_way       (tag_clear_way),
    .flush_valid         (flush_valid),
    .flush_set           (flush_set),
    .flush_way           (flush_way),
    .flush_pick          (flush_pick),
    .line_match0         (line_match0),
    .line_match1         (line_match1),
    .line_match_replay   (line_match_replay),
    .line_select         (line_select),
    .line_data           (line_data),
    .line_way            (line_way),
    .stage_valid         (stage_valid),
    .stage_set           (stage_set),
    .stage_id            (stage_id),
    .stage_forward       (stage_forward),
    .stage_interlock     (stage_interlock),
    .stage_write         (stage_write),
    .stage_waiting       (stage_waiting),
    .array_write         (array_write),
    .cancel_valid        (cancel_valid),
    .cancel_set          (cancel_set),
    .reserved_miss       (reserved_miss),
    .reserved_pool       (reserved_pool),
    .reserved_data       (reserved_data),
    .reserved_buffer     (reserved_buffer),
    .miss_room_above     (miss_room),
    .pool_free           (pool_free),
    .pool_data_free      (pool_data_free),
    .buffer_room_above   (buffer_room),
    .pick_valid          (pick_valid),
    .pick_port_access    (pick_port_access),
    .pick_clear          (pick_clear),
    .pick_op             (pick_op),
    .pick_port           (pick_port),
    .pick_id             (pick_id),
    .pick_source         (pick_source),
    .pick_way            (pick_way),
    .pick_data           (pick_data),
    .pick_wanted         (pick_wanted),
    .pick_wmask          (pick_wmask),
    .pick_line_write     (pick_line_write),
    .pick_forward        (pick_forward),
    .pick_entry          (pick_entry),
    .pick_fetched        (pick_fetched),
    .pick_force_error    (pick_force_error),
    .pick_fill_error     (pick_fill_error),
    .pick_epoch          (pick_epoch),
    .pick_reads          (pick_reads),
    .pick_interlock      (pick_interlock),
    .pick_may_write      (pick_may_write),
    .pick_reserve_miss   (pick_reserve_miss),
    .pick_reserve_pool   (pick_reserve_pool),
    .pick_reserve_data   (pick_reserve_data),
    .pick_reserve_buffer (pick_reserve_buffer)
  );

  // an eviction read that finds no room in the victim buffer, a cycle late
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eviction_waiting <= 1'b0;
    end else begin
      eviction_waiting <= ~buffer_room[reserved_buffer]
                        & ((fill_valid & ~fill_error) | flush_valid
                           | (head0_valid & (head0_op == 2'd2)) | (head1_valid & (head1_op == 2'd2))
                           | (replay_valid & (replay_op == 2'd2) & ~replay_force_error));
    end
  end

  // arrays
  logic [95:0]   tag_read_words;
  logic [3:0]    tag_write_enable;
  logic [95:0]   tag_write_words;
  logic [1023:0] data_read;
  logic [3:0]    data_write_enable;
  logic [255:0]  data_write_data;
  logic [7:0]    write_set;

  tag_array tags (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_enable  (pick_valid & pick_reads),
    .read_set     (pick_id[7:0]),
    .write_enable (tag_write_enable),
    .write_set    (write_set),
    .write_words  (tag_write_words),
    .read_words   (tag_read_words),
    .init_busy    (init_busy)
  );

  data_array data (
    .clk          (clk),
    .read_enable  (pick_valid & pick_reads),
    .read_set     (pick_id[7:0]),
    .write_enable (data_write_enable),
    .write_set    (write_set),
    .write_data   (data_write_data),
    .read_data    (data_read)
  );

  // lookup pipeline
  logic         rsp_valid0;
  logic         rsp_valid1;
  logic [1:0]   rsp_op;
  logic [23:0]  rsp_id;
  logic [1:0]   rsp_status;
  logic [223:0] rsp_data;
  logic         count_read_error;
  logic         log_valid;
  logic [2:0]   log_kind;
  logic [23:0]  log_id;

  lookup_pipe #(
    .DEPTH (DEPTH)
  ) pipe (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pick_valid           (pick_valid),
    .pick_wanted          (pick_wanted),
    .pick_port_access     (pick_port_access),
    .pick_replay          (replay_pick),
    .pick_fill            (slot_pick),
    .pick_flush           (flush_pick),
    .pick_clear           (pick_clear),
    .pick_op              (pick_op),
    .pick_port            (pick_port),
    .pick_id              (pick_id),
    .pick_way             (pick_way),
    .pick_data            (pick_data),
    .pick_wmask           (pick_wmask),
    .pick_line_write      (pick_line_write),
    .pick_forward         (pick_forward),
    .pick_entry           (pick_entry),
    .pick_fetched         (pick_fetched),
    .pick_force_error     (pick_force_error),
    .pick_fill_error      (pick_fill_error),
    .pick_epoch           (pick_epoch),
    .pick_reads           (pick_reads),
    .pick_interlock       (pick_interlock),
    .pick_may_write       (pick_may_write),
    .pick_reserve_miss    (pick_reserve_miss),
    .pick_reserve_pool    (pick_reserve_pool),
    .pick_reserve_data    (pick_reserve_data),
    .pick_reserve_buffer  (pick_reserve_buffer),
    .pick_return          (return_pick),
    .pick_buffer_match    (buffer_match),
    .pick_miss_match      (miss_match),
    .enqueue_match        (enqueue_found),
    .tag_read_words       (tag_read_words),
    .data_read            (data_read),
    .tag_write_enable     (tag_write_enable),
    .tag_write_words      (tag_write_words),
    .data_write_enable    (data_write_enable),
    .data_write_data      (data_write_data),
    .write_set            (write_set),
    .buffer_select        (buffer_select),
    .buffer_select_data   (buffer_select_data),
    .buffer_select_poison (buffer_select_poison),
    .buffer_poison_full   (buffer_poison_full),
    .errinj_arm           (errinj_arm),
    .errinj_target        (errinj_target),
    .errinj_double        (errinj_double),
    .errinj_codeword      (errinj_codeword),
    .errinj_bit           (errinj_bit),
    .errinj_consumed      (errinj_consumed),
    .replay_active        (replay_active),
    .replay_epoch         (replay_epoch),
    .stage_valid          (stage_valid),
    .stage_set            (stage_set),
    .stage_id             (stage_id),
    .stage_forward        (stage_forward),
    .stage_interlock      (stage_interlock),
    .stage_write          (stage_write),
    .stage_waiting        (stage_waiting),
    .array_write          (array_write),
    .cancel_valid         (cancel_valid),
    .cancel_set           (cancel_set),
    .reserved_miss        (reserved_miss),
    .reserved_pool        (reserved_pool),
    .reserved_data        (reserved_data),
    .reserved_buffer      (reserved_buffer),
    .fill_way             (fill_way),
    .requests_in_flight   (requests_in_flight),
    .steps_in_flight      (steps_in_flight),
    .miss_pinned          (miss_pinned),
    .buffer_pinned        (buffer_pinned),
    .buffer_held          (buffer_held),
    .buffer_held_next     (buffer_held_next),
    .rsp0_valid           (rsp_valid0),
    .rsp1_valid           (rsp_valid1),
    .rsp_op               (rsp_op),
    .rsp_id               (rsp_id),
    .rsp_status           (rsp_status),
    .rsp_data             (rsp_data),
    .buffer_merge_valid   (buffer_merge_valid),
    .buffer_merge_select  (buffer_merge_select),
    .buffer_merge_data    (buffer_merge_data),
    .buffer_wbinv_valid   (buffer_wbinv_valid),
    .buffer_alloc_valid   (buffer_alloc_valid),
    .buffer_alloc_id      (buffer_alloc_id),
    .buffer_alloc_data    (buffer_alloc_data),
    .buffer_alloc_poison  (buffer_alloc_poison),
    .enqueue_valid        (enqueue_valid),
    .enqueue_offer        (enqueue_offer),
    .enqueue_ready        (enqueue_ready),
    .enqueue_waiting      (enqueue_waiting),
    .enqueue_id           (enqueue_id),
    .enqueue_op           (enqueue_op),
    .enqueue_port         (enqueue_port),
    .enqueue_wmask        (enqueue_wmask),
    .enqueue_data         (enqueue_data),
    .retire_valid         (retire_valid),
    .retire_outcome       (retire_outcome),
    .fill_done_valid      (fill_done_valid),
    .fill_done_entry      (fill_done_entry),
    .fill_done_ok         (fill_done_ok),
    .fill_retire_valid    (fill_retire_valid),
    .fill_retire_done     (fill_retire_done),
    .return_retire        (return_retire),
    .line_load_valid      (line_load_valid),
    .line_load_id         (line_load_id),
    .line_load_way        (line_load_way),
    .line_load_line       (line_load_line),
    .line_drop_valid      (line_drop_valid),
    .line_drop_set        (line_drop_set),
    .line_drop_ways       (line_drop_ways),
    .flush_retire         (flush_retire),
    .flush_cancel         (flush_cancel),
    .count_hit            (count_hit),
    .count_corrected      (count_corrected),
    .count_uncorrected    (count_uncorrected),
    .count_poison         (count_poison),
    .count_read_error     (count_read_error),
    .log_valid            (log_valid),
    .log_kind             (log_kind),
    .log_id               (log_id),
    .tagerr_valid         (tagerr_event),
    .tagerr_set           (tagerr_set),
    .tagerr_way           (tagerr_way)
  );

  // one response register set serves both ports, since at most one response leaves per cycle
  assign rsp0_valid = rsp_valid0;
  assign rsp0_op = rsp_op;
  assign rsp0_id = rsp_id;
  assign rsp0_status = rsp_status;
  assign rsp0_data = rsp_data;
  assign rsp1_valid = rsp_valid1;
  assign rsp1_op = rsp_op;
  assign rsp1_id = rsp_id;
  assign rsp1_status = rsp_status;
  assign rsp1_data = rsp_data;

  // axi master
  axi_master axi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctx_base        (ctx_base),
    .fetch_valid     (fetch_valid),
    .fetch_entry     (fetch_entry),
    .fetch_id        (fetch_id),
    .fetch_load      (fetch_load),
    .writeback_valid (writeback_valid),
    .writeback_index (writeback_index),
    .writeback_id    (writeback_id),
    .writeback_data  (writeback_data),
    .writeback_load  (writeback_load),
    .response_valid  (response_valid),
    .response_index  (response_index),
    .response_error  (response_error),
    .count_writeback (count_writeback),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awlock      (axi_awlock),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awqos       (axi_awqos),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arlock      (axi_arlock),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arqos       (axi_arqos),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready)
  );

  // read and write errors can land in one cycle, so the second one is counted a cycle later
  logic [1:0] axi_error_pending;
  logic       write_error;

  assign write_error = response_valid & response_error;
  assign count_axi_error = (axi_error_pending != 2'd0) | count_read_error | write_error;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      axi_error_pending <= '0;
    end else begin
      axi_error_pending <= axi_error_pending + 2'(count_read_error) + 2'(write_error) - 2'(count_axi_error);
    end
  end

  // error log
  always_comb begin
    errlog_event = log_valid | write_error;
    errlog_kind = log_valid ? log_kind : 3'd4;
  end

  // The logged id follows its event by a cycle, so that a write response's entry is read from a register.
  logic        log_held;
  logic [23:0] log_id_held;

  always_ff @(posedge clk) begin
    log_held <= log_valid;
    log_id_held <= log_id;
  end

  assign errlog_id = log_held ? log_id_held : response_id;

endmodule
