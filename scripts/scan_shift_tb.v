`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer APB_CHAIN = 15;
  localparam integer HISTORY = 8192;
  localparam integer REPORTED = 5;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // functional inputs stay unconnected, so an X from any of them that reaches a chain fails the run
  ctx_cache dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  reg [31:0] state [0:CHAINS-1];
  reg [HISTORY-1:0] sent [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_failure [0:CHAINS-1];
  integer cycles;
  integer errors = 0;
  reg core_done = 1'b0;
  reg apb_done = 1'b0;

  function [31:0] next_state(input [31:0] value);
    reg [31:0] x;
    begin
      x = value;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      next_state = x;
    end
  endfunction

  // compare what left the chain, then drive the next pattern bit
  task step(input integer chain, input integer cycle);
    reg observed;
    reg expected;
    begin
      observed = scan_out[chain];
      if (cycle >= length[chain]) begin
        expected = sent[chain][length[chain]-1];
        compared[chain] = compared[chain] + 1;
        if (observed !== expected) begin
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
          end
          if (mismatches[chain] == 0) begin
            first_failure[chain] = cycle;
          end
          if (mismatches[chain] < REPORTED) begin
            $display("ERROR chain %0d cycle %0d: scan_out[%0d] is %b, expected %b (scan_in[%0d] of cycle %0d)",
                     chain, cycle, chain, observed, expected, chain, cycle - length[chain]);
          end
          mismatches[chain] = mismatches[chain] + 1;
        end
      end
      state[chain] = next_state(state[chain]);
      sent[chain] = {sent[chain][HISTORY-2:0], state[chain][31]};
      scan_in[chain] = state[chain][31];
    end
  endtask

  // chain lengths
  integer file;
  integer chain;
  integer index;
  integer value;
  integer longest;
  reg [8*256-1:0] lengths_path;
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_path)) begin
      $display("ERROR no +lengths file given");
      $finish;
    end
    file = $fopen(lengths_path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", lengths_path);
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($fscanf(file, "%d %d", index, value) != 2 || index != chain || value < 1 || value >= HISTORY) begin
        $display("ERROR %0s: bad entry for chain %0d", lengths_path, chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest) begin
        longest = value;
      end
      state[chain] = 32'h6a09_e667 ^ (chain * 32'h9e37_79b9);
      sent[chain] = {HISTORY{1'bx}};
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_failure[chain] = -1;
    end
    $fclose(file);

    // every chain sees its own length of pattern again after the flush
    cycles = 2 * longest + 64;

    // scan_out is gated by scan_en even while every flip-flop is unknown
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("ERROR chain %0d: scan_out[%0d] is %b with scan_en low", chain, chain, scan_out[chain]);
        errors = errors + 1;
      end
    end

    scan_en = 1'b1;
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      step(chain, 0);
    end
    $display("shift %0d cycles, longest chain %0d", cycles, longest);
  end

  // 100 MHz shift clocks, pclk offset so that no edges coincide
  initial begin
    #5;
    forever #5 clk = ~clk;
  end
  initial begin
    #8;
    forever #5 pclk = ~pclk;
  end

  integer core_cycle;
  integer core_chain;
  initial begin
    #3;
    for (core_cycle = 1; core_cycle <= cycles; core_cycle = core_cycle + 1) begin
      @(negedge clk);
      for (core_chain = 0; core_chain < CHAINS; core_chain = core_chain + 1) begin
        if (core_chain != APB_CHAIN) begin
          step(core_chain, core_cycle);
        end
      end
    end
    core_done = 1'b1;
  end

  integer apb_cycle;
  initial begin
    #3;
    for (apb_cycle = 1; apb_cycle <= cycles; apb_cycle = apb_cycle + 1) begin
      @(negedge pclk);
      step(APB_CHAIN, apb_cycle);
    end
    apb_done = 1'b1;
  end

  // a chain clock that stops must not leave the run waiting
  initial begin
    #2;
    #((cycles + 100) * 10);
    $display("ERROR shift stopped before cycle %0d (clk %0d, pclk %0d)", cycles, core_cycle, apb_cycle);
    $finish;
  end

  // summary
  initial begin
    wait (core_done && apb_done);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (compared[chain] <= length[chain]) begin
        $display("ERROR chain %0d: only %0d bits compared", chain, compared[chain]);
        errors = errors + 1;
      end
      if (mismatches[chain] == 0) begin
        $display("chain %2d length %4d compared %4d PASS", chain, length[chain], compared[chain]);
      end else begin
        $display("chain %2d length %4d compared %4d FAIL mismatches %0d unknown %0d first at cycle %0d",
                 chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first_failure[chain]);
        errors = errors + 1;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
