`timescale 1ns/1ps
module four_state_tb;

  localparam realtime CLK_PERIOD = 1.12;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_PHASE = 3.7;
  localparam realtime RESET_LENGTH = 50.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int READ_LATENCY = 24;
  localparam int WRITE_LATENCY = 12;
  localparam int CYCLE_LIMIT = 5000;
  localparam int REPORT_LIMIT = 20;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] BASE_LO = 12'h008;
  localparam bit [11:0] BASE_HI = 12'h00C;
  localparam bit [11:0] HIT_COUNT = 12'h010;
  localparam bit [11:0] MISS_COUNT = 12'h014;
  localparam bit [11:0] WRITEBACK_COUNT = 12'h018;

  localparam bit [1:0] LOOKUP = 2'd0;
  localparam bit [1:0] UPDATE = 2'd1;
  localparam bit [1:0] WBINV = 2'd2;
  localparam bit [1:0] RESERVED = 2'd3;
  localparam bit [1:0] ERROR = 2'd2;

  // clocks, resets, scan
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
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

  // idle values from time zero
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    {req0_valid, req0_op, req0_id, req0_data, req0_wmask} = '0;
    {req1_valid, req1_op, req1_id, req1_data, req1_wmask} = '0;
    {axi_awready, axi_wready, axi_arready} = '0;
    {axi_bid, axi_bresp, axi_bvalid} = '0;
    {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_rvalid} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot} = '0;
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // both resets, each released just after an edge of its own clock
  bit core_live = 0;
  bit apb_live = 0;

  initial begin
    #(RESET_LENGTH);
    @(posedge pclk);
    presetn <= #(DRIVE_DELAY) 1'b1;
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
  end

  always @(posedge rst_n)
    core_live = 1;

  always @(posedge presetn)
    apb_live = 1;

  int unsigned cycle = 0;

  always @(posedge clk)
    if (core_live)
      cycle++;

  // unknown outputs, sampled in the middle of every clk cycle after release
  int unsigned unknown_count = 0;
  int unsigned samples = 0;
  string first_unknown = "";

  task automatic expect_known(input string name, input logic [255:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (first_unknown == "")
        first_unknown = name;
      if (unknown_count <= REPORT_LIMIT)
        $display("FAIL four_state: %s is unknown in cycle %0d after release (%0h)", name, cycle, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_live) begin
      expect_known("req0_ready", req0_ready);
      expect_known("req1_ready", req1_ready);
      expect_known("rsp0_valid", rsp0_valid);
      expect_known("rsp1_valid", rsp1_valid);
      expect_known("axi_awvalid", axi_awvalid);
      expect_known("axi_wvalid", axi_wvalid);
      expect_known("axi_bready", axi_bready);
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready", axi_rready);
      expect_known("scan_out", scan_out);

      // payloads where their valid is high, and response data unless the status is an error
      if (rsp0_valid === 1'b1) begin
        expect_known("rsp0_op", rsp0_op);
        expect_known("rsp0_id", rsp0_id);
        expect_known("rsp0_status", rsp0_status);
        if (rsp0_status !== ERROR)
          expect_known("rsp0_data", rsp0_data);
      end
      if (rsp1_valid === 1'b1) begin
        expect_known("rsp1_op", rsp1_op);
        expect_known("rsp1_id", rsp1_id);
        expect_known("rsp1_status", rsp1_status);
        if (rsp1_status !== ERROR)
          expect_known("rsp1_data", rsp1_data);
      end
      if (axi_awvalid === 1'b1) begin
        expect_known("axi_awid", axi_awid);
        expect_known("axi_awaddr", axi_awaddr);
        expect_known("axi_aw attributes", {axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos});
      end
      if (axi_wvalid === 1'b1) begin
        expect_known("axi_wdata", axi_wdata);
        expect_known("axi_wstrb", axi_wstrb);
        expect_known("axi_wlast", axi_wlast);
      end
      if (axi_arvalid === 1'b1) begin
        expect_known("axi_arid", axi_arid);
        expect_known("axi_araddr", axi_araddr);
        expect_known("axi_ar attributes", {axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_arqos});
      end
    end
    if (apb_live) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
        expect_known("apb_prdata", apb_prdata);
    end
  end

  // responses
  int unsigned responses = 0;

  always @(posedge clk) begin
    if (core_live && rsp0_valid === 1'b1) begin
      responses++;
      $display("four_state: cycle %0d rsp0 op %0d id %06h status %0d", cycle, rsp0_op, rsp0_id, rsp0_status);
    end
    if (core_live && rsp1_valid === 1'b1) begin
      responses++;
      $display("four_state: cycle %0d rsp1 op %0d id %06h status %0d", cycle, rsp1_op, rsp1_id, rsp1_status);
    end
  end

  // host memory
  logic [4:0] read_ids[$];
  logic [39:0] read_addresses[$];
  int unsigned read_due[$];
  logic [4:0] write_ids[$];
  int unsigned write_due[$];
  int unsigned reads = 0;
  int unsigned read_beats = 0;
  int unsigned writes = 0;
  int unsigned write_beats = 0;
  int unsigned write_responses = 0;
  bit read_busy = 0;
  bit write_busy = 0;
  logic [39:0] read_address;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      read_ids.delete();
      read_addresses.delete();
      read_due.delete();
      write_ids.delete();
      write_due.delete();
      read_busy = 0;
      write_busy = 0;
      {axi_awready, axi_wready, axi_arready, axi_rvalid, axi_bvalid} <= #(DRIVE_DELAY) '0;
    end else begin

      // address and data handshakes
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        read_ids.push_back(axi_arid);
        read_addresses.push_back(axi_araddr);
        read_due.push_back(cycle + READ_LATENCY);
        reads++;
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        write_ids.push_back(axi_awid);
        write_due.push_back(cycle + WRITE_LATENCY);
        writes++;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        write_beats++;

      // read data
      if (read_busy && axi_rready === 1'b1) begin
        read_busy = 0;
        read_beats++;
      end
      if (!read_busy && read_ids.size() > 0 && read_due[0] <= cycle) begin
        read_busy = 1;
        read_address = read_addresses[0];
        axi_rid <= #(DRIVE_DELAY) read_ids[0];
        axi_rdata <= #(DRIVE_DELAY) {32'd0, {7{read_address[31:0]}}};
        axi_rresp <= #(DRIVE_DELAY) 2'd0;
        axi_rlast <= #(DRIVE_DELAY) 1'b1;
        void'(read_ids.pop_front());
        void'(read_addresses.pop_front());
        void'(read_due.pop_front());
      end else if (!read_busy) begin
        {axi_rid, axi_rdata, axi_rresp, axi_rlast} <= #(DRIVE_DELAY) '0;
      end

      // write responses, each after its data
      if (write_busy && axi_bready === 1'b1) begin
        write_busy = 0;
        write_responses++;
      end
      if (!write_busy && write_ids.size() > 0 && write_due[0] <= cycle && write_beats > write_responses) begin
        write_busy = 1;
        axi_bid <= #(DRIVE_DELAY) write_ids[0];
        axi_bresp <= #(DRIVE_DELAY) 2'd0;
        void'(write_ids.pop_front());
        void'(write_due.pop_front());
      end else if (!write_busy) begin
        {axi_bid, axi_bresp} <= #(DRIVE_DELAY) '0;
      end

      axi_rvalid <= #(DRIVE_DELAY) read_busy;
      axi_bvalid <= #(DRIVE_DELAY) write_busy;
      {axi_awready, axi_wready, axi_arready} <= #(DRIVE_DELAY) 3'b111;
    end
  end

  // APB transfers, back to idle values between them
  int unsigned apb_transfers = 0;
  int unsigned apb_errors = 0;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                              output bit [31:0] read_value);
    int unsigned waited;
    @(posedge pclk);
    apb_psel <= #(DRIVE_DELAY) 1'b1;
    apb_pwrite <= #(DRIVE_DELAY) write;
    apb_paddr <= #(DRIVE_DELAY) address;
    apb_pwdata <= #(DRIVE_DELAY) write ? value : 32'd0;
    apb_pstrb <= #(DRIVE_DELAY) write ? strobe : 4'd0;
    @(posedge pclk);
    apb_penable <= #(DRIVE_DELAY) 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 64)
        $fatal(1, "FAIL four_state: APB transfer to %03h not completed, pready %b", address, apb_pready);
    end while (apb_pready !== 1'b1);
    read_value = apb_prdata;
    apb_transfers++;
    if (apb_pslverr === 1'b1)
      apb_errors++;
    if (write)
      $display("four_state: APB write %03h %08h, pslverr %b", address, value, apb_pslverr);
    else
      $display("four_state: APB read %03h %08h, pslverr %b", address, read_value, apb_pslverr);
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb} <= #(DRIVE_DELAY) '0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe = 4'hF);
    bit [31:0] ignored;
    apb_transfer(1'b1, address, value, strobe, ignored);
  endtask

  task automatic apb_read(input bit [11:0] address);
    bit [31:0] ignored;
    apb_transfer(1'b0, address, 32'd0, 4'd0, ignored);
  endtask

  // requests, one at a time on each port
  int unsigned requests = 0;

  task automatic send(input bit port, input bit [1:0] op, input bit [23:0] id, input bit [6:0] mask);
    bit [223:0] data;
    data = {7{8'hC3, id}};
    @(posedge clk);
    if (port) begin
      {req1_op, req1_id, req1_data, req1_wmask} <= #(DRIVE_DELAY) {op, id, data, mask};
      req1_valid <= #(DRIVE_DELAY) 1'b1;
    end else begin
      {req0_op, req0_id, req0_data, req0_wmask} <= #(DRIVE_DELAY) {op, id, data, mask};
      req0_valid <= #(DRIVE_DELAY) 1'b1;
    end
    do
      @(posedge clk);
    while ((port ? req1_ready : req0_ready) !== 1'b1);
    if (port)
      {req1_valid, req1_op, req1_id, req1_data, req1_wmask} <= #(DRIVE_DELAY) '0;
    else
      {req0_valid, req0_op, req0_id, req0_data, req0_wmask} <= #(DRIVE_DELAY) '0;
    requests++;
    $display("four_state: cycle %0d req%0d op %0d id %06h accepted", cycle, port, op, id);
  endtask

  task automatic summary;
    $display("FIGURE four_state_cycles %0d", cycle);
    $display("FIGURE four_state_samples %0d", samples);
    $display("FIGURE four_state_unknown %0d", unknown_count);
    $display("four_state: %0d requests, %0d responses, %0d AXI reads, %0d writes, %0d APB transfers (%0d with pslverr)",
             requests, responses, read_beats, write_responses, apb_transfers, apb_errors);
    if (unknown_count > 0)
      $fatal(1, "FAIL four_state: %0d unknown samples, the first on %s", unknown_count, first_unknown);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      summary();
      $fatal(1, "FAIL four_state: no end after %0d cycles, %0d of %0d requests answered", CYCLE_LIMIT, responses, requests);
    end
  end

  // sequence
  initial begin
    wait (core_live && apb_live);

    // the pclk side answers with pslverr until about three pclk cycles after the core leaves reset
    repeat (4)
      @(posedge pclk);
    apb_write(BASE_LO, 32'h5C40_0000);
    apb_write(BASE_HI, 32'h0000_003A);
    apb_write(CTRL, 32'h0000_0001);
    apb_read(STATUS);
    apb_write(CTRL, 32'h0000_0001, 4'h3);

    // two misses, a request waiting on the first, then a hit, a dirty write-back and a reserved code
    fork
      begin
        send(1'b0, LOOKUP, 24'h001234, 7'h00);
        send(1'b0, LOOKUP, 24'h001234, 7'h00);
        wait (responses >= 4);
        send(1'b0, WBINV, 24'h005678, 7'h00);
      end
      begin
        send(1'b1, UPDATE, 24'h005678, 7'h05);
        wait (responses >= 3);
        send(1'b1, LOOKUP, 24'h005678, 7'h00);
        send(1'b1, RESERVED, 24'h000042, 7'h00);
      end
    join
    wait (responses == requests && write_responses >= 1);

    apb_read(HIT_COUNT);
    apb_read(MISS_COUNT);
    apb_read(WRITEBACK_COUNT);
    repeat (100)
      @(posedge clk);

    summary();
    if (responses != requests || reads < 2 || write_responses < 1 || apb_errors != 1)
      $fatal(1, "FAIL four_state: the traffic did not run as planned");
    $display("PASS four_state");
    $finish;
  end

endmodule
