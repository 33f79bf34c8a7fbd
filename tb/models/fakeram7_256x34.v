module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [33:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [33:0] wd_in;
  input             clk;
  input             ce_in;

  reg [33:0] mem [0:255];

  // a write replaces the word and a read returns the word held before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
