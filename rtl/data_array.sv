module data_array (
  input  logic          clk,
  input  logic          read_enable,
  input  logic [7:0]    read_set,
  input  logic [3:0]    write_enable,
  input  logic [7:0]    write_set,
  input  logic [255:0]  write_data,
  output logic [1023:0] read_data
);

  logic [7:0] address;

  assign address = (|write_enable) ? write_set : read_set;

  // the low macro of a way holds codewords 0 and 1, the high macro codewords 2 and 3
  for (genvar way = 0; way < 4; way++) begin : ways
    sram_256x128 low (
      .clk     (clk),
      .ce_in   (read_enable | write_enable[way]),
      .we_in   (write_enable[way]),
      .addr_in (address),
      .wd_in   (write_data[127:0]),
      .rd_out  (read_data[256*way +: 128])
    );

    sram_256x128 high (
      .clk     (clk),
      .ce_in   (read_enable | write_enable[way]),
      .we_in   (write_enable[way]),
      .addr_in (address),
      .wd_in   (write_data[255:128]),
      .rd_out  (read_data[256*way+128 +: 128])
    );
  end

endmodule
