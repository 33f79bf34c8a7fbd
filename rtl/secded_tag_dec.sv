module secded_tag_dec (
  input  logic [23:0] word,
  output logic [17:0] data,
  output logic        single_error,
  output logic        double_error
);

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

  logic [5:0]  expected_check;
  logic [5:0]  syndrome;
  logic [17:0] data_flip;
  logic [5:0]  check_flip;

  secded_tag_enc encoder (
    .data  (word[17:0]),
    .check (expected_check)
  );

  assign syndrome = expected_check ^ word[23:18];

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      data_flip[i] = syndrome == COLUMNS[6*i +: 6];
    end
    for (int r = 0; r < 6; r++) begin
      check_flip[r] = syndrome == (6'b1 << r);
    end
  end

  assign data = word[17:0] ^ data_flip;
  assign single_error = |{data_flip, check_flip};
  assign double_error = (|syndrome) & ~single_error;

endmodule
