`timescale 1ns/1ps
module req_port_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         accept_enable = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_op = '0;
  logic [23:0]  in_id = '0;
  logic [223:0] in_data = '0;
  logic [6:0]   in_wmask = '0;
  logic         head_valid;
  logic [1:0]   head_op;
  logic [23:0]  head_id;
  logic [223:0] head_data;
  logic [6:0]   head_wmask;
  logic         head_pop = 1'b0;

  req_port dut (.*);

  always #0.56 clk = ~clk;

  logic [256:0] expected [$];
  logic         enable_before = 1'b0;
  int           pushes = 0;
  int           pops = 0;
  int           failures = 0;
  int           serial = 0;
  int           full_rate_cycles = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 10) $display("FAIL %s at %0t", what, $time);
  endtask

  // scoreboard at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        expected.push_back({in_op, in_id, in_data, in_wmask});
        pushes++;
      end
      if (head_valid && head_pop) begin
        if (expected.size() == 0) fail("pop with nothing stored");
        else if ({head_op, head_id, head_data, head_wmask} !== expected.pop_front()) fail("head differs from the oldest transfer");
        pops++;
      end
      if (in_ready && !enable_before) fail("ready high one cycle after accept_enable was low");
      if (head_valid !== (expected.size() != 0) && !(in_valid && in_ready) && !(head_valid && head_pop)) fail("head_valid disagrees with the stored count");
    end else begin
      expected.delete();
    end
    enable_before <= accept_enable && rst_n;
  end

  task automatic drive(input int valid_percent, input int pop_percent, input int enable_percent);
    @(posedge clk);
    #0.1;
    if (!in_valid || in_ready || ($urandom % 8 == 0)) begin
      in_valid = ($urandom % 100) < valid_percent;
      serial++;
      in_op = 2'($urandom);
      in_id = 24'(serial);
      in_data = {7{$urandom()}};
      in_wmask = 7'($urandom);
    end
    head_pop = head_valid && (($urandom % 100) < pop_percent);
    accept_enable = ($urandom % 100) < enable_percent;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int i = 0; i < 20000; i++) drive(70, 60, 90);
    for (int i = 0; i < 5000; i++) drive(90, 20, 60);
    for (int i = 0; i < 5000; i++) drive(40, 95, 97);

    // full rate with a pop in every cycle
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      #0.1;
      in_valid = 1'b1;
      serial++;
      in_id = 24'(serial);
      head_pop = head_valid;
      accept_enable = 1'b1;
      if (i > 4 && in_ready) full_rate_cycles++;
    end
    if (full_rate_cycles < 195) fail("ready does not stay high at one transfer per cycle");

    // reset in the middle of traffic
    for (int i = 0; i < 2000; i++) begin
      drive(80, 50, 95);
      if (i % 300 == 150) begin
        rst_n = 1'b0;
        repeat (2) drive(80, 50, 95);
        if (in_ready) fail("ready high during reset");
        rst_n = 1'b1;
      end
    end

    // drain
    in_valid = 1'b0;
    accept_enable = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      head_pop = head_valid;
    end
    @(posedge clk);
    if (expected.size() != 0 || head_valid) fail("transfers left after the drain");

    $display("req_port: %0d pushes, %0d pops, %0d failures", pushes, pops, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
