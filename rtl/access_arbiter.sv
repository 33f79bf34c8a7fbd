module access_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,
  input  logic         ports_held,
  input  logic         port0_valid,
  input  logic [1:0]   port0_op,
  input  logic [23:0]  port0_id,
  input  logic [223:0] port0_data,
  input  logic [6:0]   port0_wmask,
  output logic         port0_pop,
  input  logic         port1_valid,
  input  logic [1:0]   port1_op,
  input  logic [23:0]  port1_id,
  input  logic [223:0] port1_data,
  input  logic [6:0]   port1_wmask,
  output logic         port1_pop,
  input  logic         replay_valid,
  input  logic [1:0]   replay_op,
  input  logic         replay_port,
  input  logic [23:0]  replay_id,
  input  logic [223:0] replay_data,
  input  logic [6:0]   replay_wmask,
  input  logic [3:0]   replay_entry,
  input  logic         replay_fetched,
  input  logic         replay_force_error,
  input  logic         replay_epoch,
  input  logic         replay_active,
  output logic         replay_pick,
  input  logic         fill_valid,
  input  logic [23:0]  fill_id,
  input  logic [223:0] fill_data,
  input  logic [3:0]   fill_entry,
  input  logic         fill_error,
  input  logic [1:0]   fill_way,
  input  logic         fill_return,
  output logic         fill_pick,
  input  logic         hold_valid,
  input  logic [23:0]  hold_id,
  input  logic         tag_clear_request,
  input  logic [7:0]   tag_clear_set,
  input  logic [1:0]   tag_clear_way,
  input  logic         flush_valid,
  input  logic [7:0]   flush_set,
  input  logic [1:0]   flush_way,
  output logic         flush_pick,
  input  logic [7:0]   line_match0,
  input  logic [7:0]   line_match1,
  input  logic [7:0]   line_match_replay,
  output logic [7:0]   line_select,
  input  logic [223:0] line_data,
  input  logic [1:0]   line_way,
  input  logic [2:0]   stage_valid,
  input  logic [23:0]  stage_set,
  input  logic [71:0]  stage_id,
  input  logic [2:0]   stage_forward,
  input  logic [2:0]   stage_interlock,
  input  logic [2:0]   stage_write,
  input  logic [2:0]   stage_waiting,
  input  logic         array_write,
  input  logic [2:0]   cancel_valid,
  input  logic [23:0]  cancel_set,
  input  logic [1:0]   reserved_miss,
  input  logic [1:0]   reserved_pool,
  input  logic [1:0]   reserved_data,
  input  logic [1:0]   reserved_buffer,
  input  logic [3:0]   miss_room_above,
  input  logic [5:0]   pool_free,
  input  logic [5:0]   pool_data_free,
  input  logic [3:0]   buffer_room_above,
  output logic         pick_valid,
  output logic         pick_port_access,
  output logic         pick_clear,
  output logic [1:0]   pick_op,
  output logic         pick_port,
  output logic [23:0]  pick_id,
  output logic [3:0]   pick_source,
  output logic [1:0]   pick_way,
  output logic [223:0] pick_data,
  output logic         pick_wanted,
  output logic [6:0]   pick_wmask,
  output logic         pick_line_write,
  output logic         pick_forward,
  output logic [3:0]   pick_entry,
  output logic         pick_fetched,
  output logic         pick_force_error,
  output logic         pick_fill_error,
  output logic         pick_epoch,
  output logic         pick_reads,
  output logic         pick_interlock,
  output logic         pick_may_write,
  output logic         pick_reserve_miss,
  output logic         pick_reserve_pool,
  output logic         pick_reserve_data,
  output logic         pick_reserve_buffer
);

  localparam logic [1:0] LOOKUP = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] WBINV = 2'd2;
  localparam logic [1:0] BADOP = 2'd3;

  logic       last_port;
  logic [1:0] read_starve;
  logic       hold_write_only;
  logic       clear_pending;
  logic [7:0] clear_set;
  logic [1:0] clear_way;

  function automatic logic set_blocked(input logic [7:0] set);
    logic blocked;
    blocked = 1'b0;
    for (int s = 0; s < 3; s++) begin
      blocked = blocked | (stage_valid[s] & stage_interlock[s] & (stage_set[8*s +: 8] == set));
      blocked = blocked | (cancel_valid[s] & (cancel_set[8*s +: 8] == set));
    end
    return blocked;
  endfunction

  function automatic logic set_written(input logic [7:0] set);
    logic written;
    written = 1'b0;
    for (int s = 0; s < 3; s++) begin
      written = written | (stage_valid[s] & stage_write[s] & (stage_set[8*s +: 8] == set));
    end
    return written;
  endfunction

  // an update right behind a lookup or update of its id takes that access's line from the write history
  function automatic logic in_flight(input logic [23:0] id);
    logic found;
    found = 1'b0;
    for (int s = 0; s < 3; s++) begin
      found = found | (stage_valid[s] & stage_forward[s] & (stage_id[24*s +: 24] == id));
    end
    return found;
  endfunction

  // A port access is held while an access to its id that joins a miss entry is in P1 to P3. The entry
  // may drain before that access is on its list, and a later access must neither pass it nor join behind it.
  function automatic logic joining(input logic [23:0] id);
    logic found;
    found = 1'b0;
    for (int s = 0; s < 3; s++) begin
      found = found | (stage_waiting[s] & (stage_id[24*s +: 24] == id));
    end
    return found;
  endfunction

  // room in the tables beyond what the accesses in flight hold
  logic miss_room;
  logic pool_room;
  logic data_room;
  logic buffer_room;

  assign miss_room = miss_room_above[reserved_miss];
  assign pool_room = pool_free > {4'd0, reserved_pool};
  assign data_room = pool_data_free > {4'd0, reserved_data};
  assign buffer_room = buffer_room_above[reserved_buffer];

  // updates served from the line store, when no older write to the set is in flight
  logic port0_line;
  logic port1_line;
  logic replay_line;

  assign port0_line = (port0_op == UPDATE) & (|line_match0) & ~set_written(port0_id[7:0]);
  assign port1_line = (port1_op == UPDATE) & (|line_match1) & ~set_written(port1_id[7:0]);
  assign replay_line = (replay_op == UPDATE) & ~replay_force_error & (|line_match_replay) & ~set_written(replay_id[7:0]);

  logic port0_forward;
  logic port1_forward;
  logic replay_forward;

  assign port0_forward = (port0_op == UPDATE) & ~port0_line & in_flight(port0_id);
  assign port1_forward = (port1_op == UPDATE) & ~port1_line & in_flight(port1_id);
  assign replay_forward = (replay_op == UPDATE) & ~replay_force_error & ~replay_line & in_flight(replay_id);

  logic port0_reads;
  logic port1_reads;
  logic replay_reads;

  assign port0_reads = (port0_op != BADOP) & ~port0_line & ~port0_forward;
  assign port1_reads = (port1_op != BADOP) & ~port1_line & ~port1_forward;
  assign replay_reads = ~replay_force_error & ~replay_line & ~replay_forward;

  // eligibility
  logic port0_ok;
  logic port1_ok;
  logic replay_ok;
  logic fill_ok;
  logic clear_ok;
  logic flush_ok;

  assign replay_ok = replay_valid
                   & ~set_blocked(replay_id[7:0])
                   & ~(replay_reads & array_write)
                   & ~(~replay_reads & hold_write_only)
                   & ((replay_op != WBINV) | replay_force_error | buffer_room);

  // a return needs no entry, because its victim takes the entry that it leaves
  assign fill_ok = fill_valid
                 & ~replay_active
                 & ~set_blocked(fill_id[7:0])
                 & (fill_error | (~array_write & (buffer_room | fill_return)));

  assign clear_ok = clear_pending
                  & ~set_blocked(clear_set)
                  & ~hold_write_only;

  assign flush_ok = flush_valid
                  & ~set_blocked(flush_set)
                  & ~array_write
                  & buffer_room;

  // a context that leaves the victim buffer holds new accesses to it until it has gone
  assign port0_ok = port0_valid
                  & ~ports_held
                  & ~set_blocked(port0_id[7:0])
                  & ~joining(port0_id)
                  & ~(hold_valid & (port0_id == hold_id))
                  & ~(port0_reads & array_write)
                  & ~(~port0_reads & hold_write_only)
                  & miss_room
                  & pool_room
                  & ((port0_op != UPDATE) | data_room)
                  & ((port0_op != WBINV) | buffer_room);

  assign port1_ok = port1_valid
                  & ~ports_held
                  & ~set_blocked(port1_id[7:0])
                  & ~joining(port1_id)
                  & ~(hold_valid & (port1_id == hold_id))
                  & ~(port1_reads & array_write)
                  & ~(~port1_reads & hold_write_only)
                  & miss_room
                  & pool_room
                  & ((port1_op != UPDATE) | data_room)
                  & ((port1_op != WBINV) | buffer_room);

  // replay first, then fill, tag clear, flush step and the ports in turn
  logic take_port0;
  logic take_port1;

  always_comb begin
    replay_pick = 1'b0;
    fill_pick = 1'b0;
    flush_pick = 1'b0;
    pick_clear = 1'b0;
    take_port0 = 1'b0;
    take_port1 = 1'b0;
    if (!init_busy) begin
      if (replay_ok) begin
        replay_pick = 1'b1;
      end else if (fill_ok) begin
        fill_pick = 1'b1;
      end else if (clear_ok) begin
        pick_clear = 1'b1;
      end else if (flush_ok) begin
        flush_pick = 1'b1;
      end else if (port0_ok & (~port1_ok | last_port)) begin
        take_port0 = 1'b1;
      end else if (port1_ok) begin
        take_port1 = 1'b1;
      end
    end
  end

  // The candidate picked, for the table compares made ahead of the pick. A tag clear or a flush step
  // has no context ID there, and a reserved op has no effect, so none of them takes part.
  assign pick_source = {fill_pick, replay_pick, take_port1 & (port1_op != BADOP), take_port0 & (port0_op != BADOP)};

  assign port0_pop = take_port0;
  assign port1_pop = take_port1;
  assign pick_port_access = take_port0 | take_port1;
  assign pick_valid = replay_pick | fill_pick | pick_clear | flush_pick | take_port0 | take_port1;

  // P1 loads whenever a source waits, picked or not, so that its clock gate's enable comes from
  // registers; P1 is read only while p1_valid is set
  assign pick_wanted = ~init_busy & (replay_valid | fill_valid | clear_pending | flush_valid | port0_valid | port1_valid);

  // The pick's data is chosen as if the fill slot were not valid, and the slot's valid selects last.
  // The slot's valid arrives late, and this keeps it off the other selects of the wide data mux.
  logic         quiet_port0;
  logic         quiet_port1;
  logic [6:0]   quiet_wmask;
  logic         quiet_line;
  logic [223:0] quiet_data;

  assign quiet_port0 = ~init_busy & ~replay_ok & ~clear_ok & ~flush_ok & port0_ok & (~port1_ok | last_port);
  assign quiet_port1 = ~init_busy & ~replay_ok & ~clear_ok & ~flush_ok & port1_ok & ~(port0_ok & (~port1_ok | last_port));

  // the line store entry of an update that writes without a read
  always_comb begin
    line_select = '0;
    if (replay_pick & replay_line) begin
      line_select = line_match_replay;
    end else if (quiet_port0 & port0_line) begin
      line_select = line_match0;
    end else if (quiet_port1 & port1_line) begin
      line_select = line_match1;
    end
  end

  always_comb begin
    quiet_data = '0;
    quiet_wmask = '0;
    quiet_line = 1'b0;
    if (replay_pick) begin
      quiet_data = replay_data;
      quiet_wmask = replay_wmask;
      quiet_line = replay_line;
    end else if (quiet_port0 | quiet_port1) begin
      quiet_data = quiet_port0 ? port0_data : port1_data;
      quiet_wmask = quiet_port0 ? port0_wmask : port1_wmask;
      quiet_line = quiet_port0 ? port0_line : port1_line;
    end

    // an update from the line store carries its whole merged line
    if (quiet_line) begin
      for (int word = 0; word < 7; word++) begin
        if (!quiet_wmask[word]) begin
          quiet_data[32*word +: 32] = line_data[32*word +: 32];
        end
      end
    end
  end

  assign pick_data = fill_pick ? fill_data : quiet_data;

  // the picked access
  logic read_wanted;
  logic read_blocked;

  always_comb begin
    pick_op = LOOKUP;
    pick_port = 1'b0;
    pick_id = '0;
    pick_way = '0;
    pick_wmask = '0;
    pick_line_write = 1'b0;
    pick_forward = 1'b0;
    pick_entry = '0;
    pick_fetched = 1'b0;
    pick_force_error = 1'b0;
    pick_fill_error = 1'b0;
    pick_epoch = 1'b0;
    pick_reads = 1'b0;
    pick_interlock = 1'b0;
    pick_may_write = 1'b0;
    pick_reserve_miss = 1'b0;
    pick_reserve_pool = 1'b0;
    pick_reserve_data = 1'b0;
    pick_reserve_buffer = 1'b0;
    if (replay_pick) begin
      pick_op = replay_op;
      pick_port = replay_port;
      pick_id = replay_id;
      pick_wmask = replay_wmask;
      pick_line_write = replay_line;
      pick_forward = replay_forward;
      pick_entry = replay_entry;
      pick_fetched = replay_fetched;
      pick_force_error = replay_force_error;
      pick_epoch = replay_epoch;
      pick_reads = replay_reads;
      pick_interlock = (replay_op == WBINV) & ~replay_force_error;
      pick_may_write = ~replay_force_error & ((replay_op == UPDATE) | (replay_op == WBINV));
      pick_reserve_buffer = (replay_op == WBINV) & ~replay_force_error;
    end else if (fill_pick) begin
      // a returned context is installed dirty
      pick_op = fill_return ? UPDATE : LOOKUP;
      pick_id = fill_id;
      pick_way = fill_way;
      pick_wmask = 7'h7F;
      pick_entry = fill_entry;
      pick_fill_error = fill_error;
      pick_reads = ~fill_error;
      pick_interlock = ~fill_error;
      pick_may_write = ~fill_error;
      pick_reserve_buffer = ~fill_error & ~fill_return;
    end else if (pick_clear) begin
      pick_id = {16'd0, clear_set};
      pick_way = clear_way;
      pick_interlock = 1'b1;
      pick_may_write = 1'b1;
    end else if (flush_pick) begin
      pick_id = {16'd0, flush_set};
      pick_way = flush_way;
      pick_reads = 1'b1;
      pick_interlock = 1'b1;
      pick_may_write = 1'b1;
      pick_reserve_buffer = 1'b1;
    end else if (take_port0 | take_port1) begin
      pick_op = take_port0 ? port0_op : port1_op;
      pick_port = take_port1;
      pick_id = take_port0 ? port0_id : port1_id;
      pick_wmask = take_port0 ? port0_wmask : port1_wmask;
      pick_line_write = take_port0 ? port0_line : port1_line;
      pick_forward = take_port0 ? port0_forward : port1_forward;
      pick_reads = take_port0 ? port0_reads : port1_reads;
      pick_interlock = pick_op == WBINV;
      pick_may_write = (pick_op == UPDATE) | (pick_op == WBINV);
      pick_reserve_miss = 1'b1;
      pick_reserve_pool = 1'b1;
      pick_reserve_data = pick_op == UPDATE;
      pick_reserve_buffer = pick_op == WBINV;
    end
    if (pick_line_write) begin
      pick_way = line_way;
    end
  end

  // a read held back by writes in P3 stops write-only picks after a few cycles
  assign read_wanted = (replay_valid & replay_reads) | (fill_valid & ~fill_error & ~replay_active) | flush_valid
                     | (port0_valid & ~ports_held & port0_reads) | (port1_valid & ~ports_held & port1_reads);
  assign read_blocked = read_wanted & array_write;
  assign hold_write_only = read_starve == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 1'b1;
      read_starve <= '0;
      clear_pending <= 1'b0;
      clear_set <= '0;
      clear_way <= '0;
    end else begin
      if (take_port0 | take_port1) begin
        last_port <= take_port1;
      end
      if ((pick_valid & pick_reads) | ~read_blocked) begin
        read_starve <= '0;
      end else if (read_starve != 2'd3) begin
        read_starve <= read_starve + 2'd1;
      end
      if (tag_clear_request) begin
        clear_pending <= 1'b1;
        clear_set <= tag_clear_set;
        clear_way <= tag_clear_way;
      end else if (pick_clear) begin
        clear_pending <= 1'b0;
      end
    end
  end

endmodule
