module secded_tb;

  logic [55:0] data;
  logic [7:0]  check;
  logic [63:0] codeword;
  logic [55:0] corrected;
  logic        single_error;
  logic        double_error;

  logic [17:0] tag;
  logic [5:0]  tag_check;
  logic [23:0] tag_word;
  logic [17:0] tag_corrected;
  logic        tag_single;
  logic        tag_double;

  int failures = 0;
  int cases = 0;

  secded_64_56_enc encoder (.data(data), .check(check));
  secded_64_56_dec decoder (.codeword(codeword), .data(corrected), .single_error(single_error), .double_error(double_error));
  secded_tag_enc tag_encoder (.data(tag), .check(tag_check));
  secded_tag_dec tag_decoder (.word(tag_word), .data(tag_corrected), .single_error(tag_single), .double_error(tag_double));

  task automatic expect_data(input logic [55:0] want, input logic want_single, input logic want_double, input string what);
    #1;
    cases++;
    if (corrected !== want || single_error !== want_single || double_error !== want_double) begin
      failures++;
      if (failures < 10) $display("FAIL data %s: word %h got %h single %b double %b", what, codeword, corrected, single_error, double_error);
    end
  endtask

  task automatic expect_tag(input logic [17:0] want, input logic want_single, input logic want_double, input string what);
    #1;
    cases++;
    if (tag_corrected !== want || tag_single !== want_single || tag_double !== want_double) begin
      failures++;
      if (failures < 10) $display("FAIL tag %s: word %h got %h single %b double %b", what, tag_word, tag_corrected, tag_single, tag_double);
    end
  endtask

  initial begin
    logic [63:0] clean;
    logic [23:0] tag_clean;
    for (int w = 0; w < 24; w++) begin
      if (w == 0) data = '0;
      else if (w == 1) data = '1;
      else data = 56'({$urandom(), $urandom()});
      #1;
      clean = {check, data};
      codeword = clean;
      expect_data(data, 1'b0, 1'b0, "clean");
      for (int i = 0; i < 64; i++) begin
        codeword = clean ^ (64'b1 << i);
        expect_data(data, 1'b1, 1'b0, "single");
        for (int j = i + 1; j < 64; j++) begin
          codeword = clean ^ (64'b1 << i) ^ (64'b1 << j);
          #1;
          cases++;
          if (single_error !== 1'b0 || double_error !== 1'b1) begin
            failures++;
            if (failures < 10) $display("FAIL data double %0d %0d: single %b double %b", i, j, single_error, double_error);
          end
        end
      end
    end

    // the tag code is small enough for every data word
    for (int w = 0; w < (1 << 18); w++) begin
      tag = w[17:0];
      #1;
      tag_clean = {tag_check, tag};
      tag_word = tag_clean;
      expect_tag(tag, 1'b0, 1'b0, "clean");
      if (w % 1024 == 0 || w < 16) begin
        for (int i = 0; i < 24; i++) begin
          tag_word = tag_clean ^ (24'b1 << i);
          expect_tag(tag, 1'b1, 1'b0, "single");
          for (int j = i + 1; j < 24; j++) begin
            tag_word = tag_clean ^ (24'b1 << i) ^ (24'b1 << j);
            #1;
            cases++;
            if (tag_single !== 1'b0 || tag_double !== 1'b1) begin
              failures++;
              if (failures < 10) $display("FAIL tag double %0d %0d", i, j);
            end
          end
        end
      end
    end

    tag = '0;
    #1;
    if (tag_check !== 6'b0) begin
      failures++;
      $display("FAIL the all-zero tag word is not a codeword");
    end

    $display("secded: %0d cases, %0d failures", cases, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
