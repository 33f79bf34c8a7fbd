// lets the testbench flip stored bits, for error patterns that the ERRINJ register cannot write
package macro_backdoor;
  string key = "";
  bit [7:0] address = 8'd0;
  bit [127:0] flips = '0;
  int unsigned request = 0;
endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // a write replaces the word and a read returns the word held before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // every macro whose instance name holds the key takes the flips, between clock edges
  string name;
  int unsigned served = 0;

  initial name = $sformatf("%m");

  function automatic bit named(input string key);
    for (int i = 0; i + key.len() <= name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (macro_backdoor::request != served) begin
      served = macro_backdoor::request;
      if (macro_backdoor::key.len() > 0 && named(macro_backdoor::key))
        mem[macro_backdoor::address] = mem[macro_backdoor::address] ^ macro_backdoor::flips;
    end
  end

endmodule
