`timescale 1ns/1ps
module reg_file_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0]  reg_strobe = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        ctrl_enable;
  logic        flush_request;
  logic [39:5] ctx_base;
  logic        errinj_arm;
  logic        errinj_target;
  logic        errinj_double;
  logic [1:0]  errinj_codeword;
  logic [5:0]  errinj_bit;
  logic        poison_release;
  logic        tag_clear_request;
  logic [7:0]  tag_clear_set;
  logic [1:0]  tag_clear_way;
  logic        errinj_consumed = 1'b0;
  logic        init_busy = 1'b1;
  logic        flush_busy = 1'b0;
  logic [4:0]  buffer_used = 5'd19;
  logic [4:0]  miss_used = 5'd7;
  logic        count_hit = 1'b0;
  logic        count_miss = 1'b0;
  logic        count_writeback = 1'b0;
  logic        count_corrected = 1'b0;
  logic        count_uncorrected = 1'b0;
  logic        count_poison = 1'b0;
  logic        count_axi_error = 1'b0;
  logic        errlog_event = 1'b0;
  logic [2:0]  errlog_kind = '0;
  logic [23:0] errlog_id = '0;
  logic        tagerr_event = 1'b0;
  logic [7:0]  tagerr_set = '0;
  logic [1:0]  tagerr_way = '0;

  reg_file dut (.*);

  always #0.56 clk = ~clk;

  int failures = 0;
  int pulses_flush = 0;
  int pulses_poison = 0;
  int pulses_tag = 0;

  always @(posedge clk) begin
    pulses_flush += int'(flush_request);
    pulses_poison += int'(poison_release);
    pulses_tag += int'(tag_clear_request);
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                        output logic [31:0] rdata, output logic error);
    @(posedge clk);
    #0.1;
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = wdata;
    reg_strobe = strobe;
    #0.3;
    rdata = reg_rdata;
    error = reg_error;
    @(posedge clk);
    #0.1;
    reg_request = 1'b0;
  endtask

  logic [31:0] value;
  logic        error;

  task automatic write_word(input logic [11:0] address, input logic [31:0] wdata);
    access(1'b1, address, wdata, 4'hF, value, error);
    check(!error, $sformatf("write to %h flagged", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    access(1'b0, address, 32'h0, 4'h0, value, error);
    check(!error && value === expected, $sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic pulse(ref logic signal_value);
    @(posedge clk);
    #0.1;
    signal_value = 1'b1;
    @(posedge clk);
    #0.1;
    signal_value = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // reset values and read-only fields
    read_expect(12'h000, 32'h0);
    read_expect(12'h004, {11'b0, 5'd7, 3'b0, 5'd19, 6'b0, 1'b0, 1'b1});
    flush_busy = 1'b1;
    read_expect(12'h000, 32'h2);
    flush_busy = 1'b0;

    // control and base
    write_word(12'h000, 32'h3);
    @(posedge clk);
    #0.2;
    check(ctrl_enable, "ENABLE not set");
    check(pulses_flush == 1, "FLUSH write gave no single pulse");
    write_word(12'h008, 32'hFFFF_FFFF);
    write_word(12'h00C, 32'hFFFF_FFA5);
    read_expect(12'h008, 32'hFFFF_FFE0);
    read_expect(12'h00C, 32'h0000_00A5);
    check(ctx_base == 35'h5_2FFF_FFFF, "ctx_base wrong");
    write_word(12'h004, 32'hFFFF_FFFF);
    read_expect(12'h004, {11'b0, 5'd7, 3'b0, 5'd19, 6'b0, 1'b0, 1'b1});

    // errors
    access(1'b1, 12'h008, 32'h0, 4'h7, value, error);
    check(error, "partial write not flagged");
    read_expect(12'h008, 32'hFFFF_FFE0);
    access(1'b0, 12'h02C, 32'h0, 4'h0, value, error);
    check(error, "read of the gap not flagged");
    access(1'b1, 12'h044, 32'h0, 4'hF, value, error);
    check(error, "write past the map not flagged");
    access(1'b0, 12'h009, 32'h0, 4'h0, value, error);
    check(error, "unaligned read not flagged");

    // counters count, wrap and clear
    for (int i = 0; i < 7; i++) begin
      repeat (i + 1) begin
        case (i)
          0: pulse(count_hit);
          1: pulse(count_miss);
          2: pulse(count_writeback);
          3: pulse(count_corrected);
          4: pulse(count_uncorrected);
          5: pulse(count_poison);
          default: pulse(count_axi_error);
        endcase
      end
    end
    for (int i = 0; i < 7; i++) read_expect(12'h010 + 12'(4 * i), 32'(i + 1));
    write_word(12'h014, 32'h0);
    read_expect(12'h014, 32'h0);
    read_expect(12'h010, 32'h1);
    dut.counter[0] = 32'hFFFF_FFFF;
    pulse(count_hit);
    read_expect(12'h010, 32'h0);

    // error injection
    write_word(12'h030, 32'h002A_0307);
    read_expect(12'h030, 32'h002A_0307);
    check(errinj_arm && errinj_target && errinj_double && errinj_codeword == 2'd3 && errinj_bit == 6'd42, "ERRINJ outputs");
    pulse(errinj_consumed);
    read_expect(12'h030, 32'h002A_0306);

    // logs keep the first event
    errlog_id = 24'hABCDEF;
    errlog_kind = 3'd2;
    pulse(errlog_event);
    @(posedge clk);
    #0.1;
    errlog_id = 24'h123456;
    errlog_kind = 3'd4;
    pulse(errlog_event);
    read_expect(12'h034, 32'h82AB_CDEF);
    write_word(12'h034, 32'h0);
    read_expect(12'h034, 32'h02AB_CDEF);
    pulse(errlog_event);
    read_expect(12'h034, 32'h8412_3456);
    tagerr_set = 8'h5A;
    tagerr_way = 2'd3;
    pulse(tagerr_event);
    tagerr_set = 8'h11;
    pulse(tagerr_event);
    read_expect(12'h040, 32'h8000_035A);
    write_word(12'h040, 32'h0);
    read_expect(12'h040, 32'h0000_035A);

    // write-only registers
    write_word(12'h038, 32'h0);
    @(posedge clk);
    #0.2;
    check(pulses_poison == 0, "POISON_RELEASE without bit 0 pulsed");
    write_word(12'h038, 32'h1);
    @(posedge clk);
    #0.2;
    #0.2;
    check(pulses_poison == 1, "POISON_RELEASE did not pulse once");
    write_word(12'h03C, 32'h0000_02C3);
    @(posedge clk);
    #0.2;
    #0.2;
    check(pulses_tag == 1 && tag_clear_set == 8'hC3 && tag_clear_way == 2'd2, "TAG_CLEAR");
    read_expect(12'h03C, 32'h0);
    read_expect(12'h038, 32'h0);

    // a core reset clears every register
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    read_expect(12'h000, 32'h0);
    read_expect(12'h008, 32'h0);
    read_expect(12'h010, 32'h0);
    read_expect(12'h030, 32'h0);
    check(pulses_flush == 1, "FLUSH pulsed again");

    $display("reg_file: %0d failures", failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
