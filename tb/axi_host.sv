`timescale 1ns/1ps
module axi_host (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [4:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import bench_pkg::*;
  import context_model::*;

  typedef struct {
    bit [4:0] axi_id;
    id_t id;
    context_t data;
    int unsigned due;
    bit error;
  } job_t;

  typedef struct {
    bit [4:0] axi_id;
    id_t id;
    int unsigned cycle;
  } address_t;

  job_t reads[$];
  job_t writes[$];
  address_t write_addresses[$];
  context_t write_data[$];
  int unsigned write_data_cycle[$];
  int unsigned written_rank[id_t];
  bit read_busy[32];
  bit write_busy[32];
  int unsigned id_reads[id_t];
  int unsigned id_writes[id_t];

  job_t read_current;
  job_t write_current;
  bit read_presenting = 0;
  bit write_presenting = 0;

  bit reset_seen = 0;
  bit ar_waiting = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;
  logic [69:0] ar_saved;
  logic [69:0] aw_saved;
  logic [288:0] w_saved;
  int unsigned address_stall_left = 0;
  int unsigned data_stall_left = 0;
  int unsigned address_streak = 0;
  int unsigned data_streak = 0;
  int unsigned last_address_accept = 0;
  int unsigned last_data_accept = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = 5'd0;
    bresp = 2'd0;
    rvalid = 1'b0;
    rid = 5'd0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
    ar_saved = '0;
    aw_saved = '0;
    w_saved = '0;
    foreach (read_busy[i]) read_busy[i] = 0;
    foreach (write_busy[i]) write_busy[i] = 0;
  end

  function automatic id_t decode(bit [39:0] address, string channel);
    bit [39:0] offset;
    offset = address - context_base;
    if (address[4:0] != 5'd0 || address < context_base || offset[39:29] != 11'd0)
      fail($sformatf("%s address %010h outside the context table", channel, address));
    return offset[28:5];
  endfunction

  function automatic void check_attributes(string channel, bit [7:0] len, bit [2:0] size, bit [1:0] burst,
                                           bit lock, bit [3:0] cache, bit [2:0] prot, bit [3:0] qos);
    if (len != 8'd0 || size != 3'b101 || burst != 2'b01 || lock != 1'b0 || cache != 4'b0010
        || prot != 3'b010 || qos != 4'd0)
      fail($sformatf("%s attributes len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                     channel, len, size, burst, lock, cache, prot, qos));
  endfunction

  function automatic int unsigned latency(int unsigned low, int unsigned high);
    int unsigned value;
    value = random_range(low, high);
    return value < 2 ? 1 : value - 1;
  endfunction

  function automatic void drop_all();
    reads.delete();
    writes.delete();
    write_addresses.delete();
    write_data.delete();
    write_data_cycle.delete();
    unpaired_addresses = 0;
    unpaired_data = 0;
    address_stall_left = 0;
    data_stall_left = 0;
    id_reads.delete();
    id_writes.delete();
    foreach (read_busy[i]) read_busy[i] = 0;
    foreach (write_busy[i]) write_busy[i] = 0;
    read_presenting = 0;
    write_presenting = 0;
    reads_pending = 0;
    writes_pending = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endfunction

  function automatic void accept_read();
    job_t job;
    check_attributes("AR", arlen, arsize, arburst, arlock, arcache, arprot, arqos);
    if (arid[4])
      fail($sformatf("ARID %0d beyond the miss table", arid));
    if (read_busy[arid])
      fail($sformatf("ARID %0d reused while outstanding", arid));
    job.axi_id = arid;
    job.id = decode(araddr, "AR");
    if (id_writes.exists(job.id))
      fail($sformatf("read of id %06h while its write-back is outstanding", job.id));
    if (id_reads.exists(job.id))
      fail($sformatf("second read of id %06h while one is outstanding", job.id));
    job.data = host_value(job.id);
    job.due = cycle + latency(read_latency_min, read_latency_max);
    job.error = 0;
    if (read_error_count.exists(job.id) && read_error_count[job.id] > 0) begin
      read_error_count[job.id]--;
      job.error = 1;
    end
    reads.push_back(job);
    read_busy[arid] = 1;
    id_reads[job.id] = 1;
    reads_pending++;
    if (reads_pending > max_reads_pending)
      max_reads_pending = reads_pending;
    if (reads_issued.exists(job.id))
      reads_issued[job.id]++;
    else
      reads_issued[job.id] = 1;
    read_total++;
    last_ar_cycle = cycle;
  endfunction

  function automatic void accept_write_address();
    address_t address;
    check_attributes("AW", awlen, awsize, awburst, awlock, awcache, awprot, awqos);
    if (write_busy[awid])
      fail($sformatf("AWID %0d reused while outstanding", awid));
    address.axi_id = awid;
    address.id = decode(awaddr, "AW");
    address.cycle = cycle;
    if (id_reads.exists(address.id))
      fail($sformatf("write-back of id %06h while its read is outstanding", address.id));
    if (id_writes.exists(address.id))
      fail($sformatf("second write-back of id %06h while one is outstanding", address.id));
    write_addresses.push_back(address);
    write_busy[awid] = 1;
    id_writes[address.id] = 1;
    writes_pending++;
    if (writes_pending > max_writes_pending)
      max_writes_pending = writes_pending;
    if (writes_issued.exists(address.id))
      writes_issued[address.id]++;
    else
      writes_issued[address.id] = 1;
    write_total++;
    last_aw_cycle = cycle;
  endfunction

  function automatic void accept_write_data();
    if (wstrb != 32'h0FFF_FFFF || wlast != 1'b1 || wdata[255:224] != 32'd0)
      fail($sformatf("W beat strobe %08h last %0d upper %08h", wstrb, wlast, wdata[255:224]));
    write_data.push_back(wdata[223:0]);
    write_data_cycle.push_back(cycle);
    last_w_cycle = cycle;
  endfunction

  // the two-entry write queue lets one channel run at most two beats ahead of the other
  function automatic void check_write_queue();
    unpaired_addresses = write_addresses.size();
    unpaired_data = write_data.size();
    if (unpaired_addresses > 2)
      fail($sformatf("%0d write addresses ahead of their data", unpaired_addresses));
    if (unpaired_data > 2)
      fail($sformatf("%0d write data beats ahead of their address", unpaired_data));
  endfunction

  // the data of each write must be a value that its context has taken, never older than its last write
  function automatic void check_write_data(address_t address, context_t data);
    int rank;
    if (error_mode(address.id) != 0)
      return;
    rank = rank_of(address.id, data);
    if (rank < 0)
      fail($sformatf("W data of AWID %0d is no value that id %06h has taken", address.axi_id, address.id));
    if (written_rank.exists(address.id) && rank < int'(written_rank[address.id]))
      fail($sformatf("write-back of id %06h older than its last one", address.id));
    written_rank[address.id] = rank;
  endfunction

  // a W beat may come before its AW; they pair in order
  function automatic void pair_writes();
    address_t address;
    job_t job;
    if (write_addresses.size() == 0 || write_data.size() == 0)
      return;
    address = write_addresses.pop_front();
    job.axi_id = address.axi_id;
    job.id = address.id;
    job.data = write_data.pop_front();
    check_write_data(address, job.data);
    if (address.cycle < write_data_cycle[0])
      write_address_first++;
    else if (address.cycle > write_data_cycle[0])
      write_data_first++;
    else
      write_pairs_together++;
    void'(write_data_cycle.pop_front());
    job.due = cycle + latency(write_latency_min, write_latency_max);
    job.error = 0;
    if (write_error_count.exists(job.id) && write_error_count[job.id] > 0) begin
      write_error_count[job.id]--;
      job.error = 1;
    end
    writes.push_back(job);
  endfunction

  function automatic int pick_due(ref job_t jobs[$]);
    int count;
    int choice;
    count = 0;
    foreach (jobs[i])
      if (jobs[i].due <= cycle)
        count++;
    if (count == 0)
      return -1;
    choice = random_below(count);
    foreach (jobs[i])
      if (jobs[i].due <= cycle) begin
        if (choice == 0)
          return i;
        choice--;
      end
    return -1;
  endfunction

  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      if (reset_seen && (arvalid || awvalid || wvalid))
        fail("AXI VALID during reset");
      reset_seen = 1;
      drop_all();
      awready <= #(DRIVE_DELAY) 1'b0;
      wready <= #(DRIVE_DELAY) 1'b0;
      arready <= #(DRIVE_DELAY) 1'b0;
      rvalid <= #(DRIVE_DELAY) 1'b0;
      bvalid <= #(DRIVE_DELAY) 1'b0;
    end else begin
      reset_seen = 0;

      // valid held until ready, payload stable
      if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos} != ar_saved))
        fail("AR changed before its handshake");
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos} != aw_saved))
        fail("AW changed before its handshake");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_saved))
        fail("W changed before its handshake");
      ar_waiting = arvalid && !arready;
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      ar_saved = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
      aw_saved = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      w_saved = {wdata, wstrb, wlast};

      // address and data handshakes
      if (tracing()) begin
        if (arvalid && arready)
          $display("%0d AR id %0d addr %010h", cycle, arid, araddr);
        if (awvalid && awready)
          $display("%0d AW id %0d addr %010h", cycle, awid, awaddr);
        if (wvalid && wready)
          $display("%0d W data %056h", cycle, wdata[223:0]);
        if (read_presenting && rready)
          $display("%0d R id %0d resp %0d data %056h", cycle, read_current.axi_id, rresp, read_current.data);
        if (write_presenting && bready)
          $display("%0d B id %0d resp %0d", cycle, write_current.axi_id, bresp);
        if (cycle % 500 == 0 && (read_presenting && !rready || write_presenting && !bready))
          $display("%0d RREADY %0d BREADY %0d", cycle, rready, bready);
        if (cycle % 500 == 0 && (arvalid && !arready || awvalid && !awready || wvalid && !wready))
          $display("%0d ARVALID %0d AWVALID %0d WVALID %0d", cycle, arvalid, awvalid, wvalid);
        if (cycle % 500 == 0 && reads.size() + writes.size() > 0)
          $display("%0d host holds %0d reads %0d write responses", cycle, reads.size(), writes.size());
      end
      if (arvalid && arready)
        accept_read();
      if (awvalid && awready) begin
        accept_write_address();
        address_streak = last_address_accept + 1 == cycle ? address_streak + 1 : 1;
        last_address_accept = cycle;
        if (address_streak > address_streak_best)
          address_streak_best = address_streak;
      end
      if (wvalid && wready) begin
        accept_write_data();
        data_streak = last_data_accept + 1 == cycle ? data_streak + 1 : 1;
        last_data_accept = cycle;
        if (data_streak > data_streak_best)
          data_streak_best = data_streak;
      end
      pair_writes();
      check_write_queue();

      // read data handshake
      if (read_presenting && rready) begin
        read_presenting = 0;
        last_r_cycle = cycle;
        if (!read_current.error)
          filled[read_current.id] = 1;
        read_busy[read_current.axi_id] = 0;
        id_reads.delete(read_current.id);
        reads_pending--;
        if (read_current.error)
          read_errors_delivered++;
      end

      // write response handshake; an error response still keeps the data
      if (write_presenting && bready) begin
        write_presenting = 0;
        if (unpaired_data == 2 || unpaired_addresses == 2)
          responses_while_full++;
        write_busy[write_current.axi_id] = 0;
        host_store[write_current.id] = write_current.data;
        id_writes.delete(write_current.id);
        writes_pending--;
        if (write_current.error)
          write_errors_delivered++;
        last_b_cycle = cycle;
      end

      // next read beat, out of order among due reads
      if (!read_presenting && !hold_read_data && !chance(r_stall)) begin
        index = pick_due(reads);
        if (index >= 0) begin
          read_current = reads[index];
          reads.delete(index);
          read_presenting = 1;
          rid <= #(DRIVE_DELAY) read_current.axi_id;
          rdata <= #(DRIVE_DELAY) {32'(random64()), read_current.error ? random_context() : read_current.data};
          rresp <= #(DRIVE_DELAY) read_current.error ? 2'b10 : 2'b00;
          rlast <= #(DRIVE_DELAY) 1'b1;
        end
      end
      rvalid <= #(DRIVE_DELAY) read_presenting;

      // next write response
      if (!write_presenting && !hold_write_response && !chance(b_stall)) begin
        index = pick_due(writes);
        if (index >= 0) begin
          write_current = writes[index];
          writes.delete(index);
          write_presenting = 1;
          bid <= #(DRIVE_DELAY) write_current.axi_id;
          bresp <= #(DRIVE_DELAY) write_current.error ? 2'b10 : 2'b00;
        end
      end
      bvalid <= #(DRIVE_DELAY) write_presenting;

      arready <= #(DRIVE_DELAY) !chance(ar_stall);
      // long stalls start at random on each channel and last 16 to 96 cycles
      if (address_stall_left > 0)
        address_stall_left--;
      else if (long_stall > 0 && chance(long_stall))
        address_stall_left = random_range(16, 96);
      if (data_stall_left > 0)
        data_stall_left--;
      else if (long_stall > 0 && chance(long_stall))
        data_stall_left = random_range(16, 96);
      awready <= #(DRIVE_DELAY) !hold_write_address && address_stall_left == 0 && !chance(aw_stall);
      wready <= #(DRIVE_DELAY) !hold_write_data && data_stall_left == 0 && !chance(w_stall);
    end
  end

endmodule
