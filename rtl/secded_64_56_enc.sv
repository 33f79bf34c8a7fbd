module secded_64_56_enc (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // hsiao columns: all 56 weight-3 codes of 8 bits, so every row has 21 ones
  function automatic logic [447:0] column_table();
    int index;
    int ones;
    index = 0;
    column_table = '0;
    for (int code = 0; code < 256; code++) begin
      ones = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ones = ones + ((code >> bit_index) & 1);
      end
      if (ones == 3) begin
        column_table[8*index +: 8] = code[7:0];
        index = index + 1;
      end
    end
  endfunction

  localparam logic [447:0] COLUMNS = column_table();

  always_comb begin
    check = '0;
    for (int i = 0; i < 56; i++) begin
      check = check ^ ({8{data[i]}} & COLUMNS[8*i +: 8]);
    end
  end

endmodule
