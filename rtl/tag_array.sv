module tag_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [7:0]  read_set,
  input  logic [3:0]  write_enable,
  input  logic [7:0]  write_set,
  input  logic [95:0] write_words,
  output logic [95:0] read_words,
  output logic        init_busy
);

  logic [8:0] init_count;
  logic [7:0] address;
  logic       any_write;

  // initialization pass writes an invalid tag into every set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_busy) begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_busy = ~init_count[8];
  assign any_write = |write_enable;

  // a write never meets a read in the same cycle, so one address serves both
  assign address = init_busy ? init_count[7:0] : (any_write ? write_set : read_set);

  for (genvar way = 0; way < 4; way++) begin : ways
    logic [33:0] word_out;

    sram_256x34 macro (
      .clk     (clk),
      .ce_in   (init_busy | read_enable | write_enable[way]),
      .we_in   (init_busy | write_enable[way]),
      .addr_in (address),
      .wd_in   (init_busy ? 34'd0 : {10'd0, write_words[24*way +: 24]}),
      .rd_out  (word_out)
    );

    assign read_words[24*way +: 24] = word_out[23:0];
  end

endmodule
