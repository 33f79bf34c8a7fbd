`timescale 1ns/1ps
module models_tb;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         test_enable = 1'b0;
  logic         gated_clk;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;
  logic [33:0]  tag_rdata;
  int           gated_edges = 0;
  int           failures = 0;
  logic         unknown = 1'bx;

  clock_gate gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));
  sram_256x128 data_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(address), .wd_in(wdata), .rd_out(rdata));
  sram_256x34 tag_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(address), .wd_in(wdata[33:0]), .rd_out(tag_rdata));

  always #0.56 clk = ~clk;
  always @(posedge gated_clk) gated_edges++;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic cycle(input logic chip_enable, input logic write_enable, input logic [7:0] where, input logic [127:0] value);
    @(negedge clk);
    ce = chip_enable;
    we = write_enable;
    address = where;
    wdata = value;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    // clock gate: enable sampled while the clock is low, test enable overrides
    repeat (2) @(posedge clk);
    gated_edges = 0;
    @(negedge clk);
    enable = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    enable = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    test_enable = 1'b0;
    #0.1;
    check(gated_edges == 8, $sformatf("gated clock gave %0d edges, expected 8", gated_edges));

    // macros: a write replaces the word and the read shows the old word
    cycle(1'b1, 1'b1, 8'd5, {4{32'hFFFF_0000}});
    cycle(1'b1, 1'b1, 8'd5, {4{32'h1234_5678}});
    check(rdata === {4{32'hFFFF_0000}}, "read during write does not give the old word");
    cycle(1'b1, 1'b0, 8'd5, '0);
    check(rdata === {4{32'h1234_5678}}, "write does not replace the word");
    check(tag_rdata === 34'h0_1234_5678, "tag macro does not replace the word");
    // unknown values only exist in a four-state simulator
    cycle(1'b0, 1'b0, 8'd5, '0);
    check(unknown !== 1'bx || rdata === {128{1'bx}}, "read data not unknown after a cycle without chip enable");
    cycle(1'b1, 1'b0, 8'd6, '0);
    check(unknown !== 1'bx || rdata === {128{1'bx}}, "memory not unknown at start");

    $display("models: %0d failures", failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
