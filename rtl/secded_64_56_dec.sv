module secded_64_56_dec (
  input  logic [63:0] codeword,
  output logic [55:0] data,
  output logic        single_error,
  output logic        double_error
);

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

  logic [7:0]  expected_check;
  logic [7:0]  syndrome;
  logic [55:0] data_flip;
  logic [7:0]  check_flip;

  secded_64_56_enc encoder (
    .data  (codeword[55:0]),
    .check (expected_check)
  );

  assign syndrome = expected_check ^ codeword[63:56];

  // one-hot match of the syndrome against every column
  always_comb begin
    for (int i = 0; i < 56; i++) begin
      data_flip[i] = syndrome == COLUMNS[8*i +: 8];
    end
    for (int r = 0; r < 8; r++) begin
      check_flip[r] = syndrome == (8'b1 << r);
    end
  end

  assign data = codeword[55:0] ^ data_flip;
  assign single_error = |{data_flip, check_flip};
  assign double_error = (|syndrome) & ~single_error;

endmodule
