// deliberate test fault: a tag macro that ORs each write into the old word, as the kit's
// behavioural model does, so that the words start unknown and the initialization pass leaves them so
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

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | mem[addr_in];
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
