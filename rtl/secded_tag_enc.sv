module secded_tag_enc (
  input  logic [17:0] data,
  output logic [5:0]  check
);

  // weight-3 codes of 6 bits without the complementary pair 000111 and 111000, so every row has 9 ones
  function automatic logic [107:0] column_table();
    int index;
    int ones;
    index = 0;
    column_table = '0;
    for (int code = 0; code < 64; code++) begin
      ones = 0;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        ones = ones + ((code >> bit_index) & 1);
      end
      if (ones == 3 && code != 7 && code != 56) begin
        column_table[6*index +: 6] = code[5:0];
        index = index + 1;
      end
    end
  endfunction

  localparam logic [107:0] COLUMNS = column_table();

  always_comb begin
    check = '0;
    for (int i = 0; i < 18; i++) begin
      check = check ^ ({6{data[i]}} & COLUMNS[6*i +: 6]);
    end
  end

endmodule
