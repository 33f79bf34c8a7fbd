`timescale 1ns/1ps
module apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import bench_pkg::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 1;
  localparam int ABORTED = 2;

  int unsigned timeout_cycles = 64;
  realtime setup_time = 0;
  int unsigned setup_cycle = 0;
  realtime end_time = 0;
  bit busy = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    pstrb = 4'd0;
    pprot = 3'd0;
  end

  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                          output bit [31:0] read_value, output int result);
    int unsigned waited;
    read_value = 32'd0;
    busy = 1;
    @(posedge pclk);
    if (!presetn) begin
      result = ABORTED;
      busy = 0;
      return;
    end

    // setup phase
    setup_time = $realtime;
    setup_cycle = cycle;
    psel <= #(DRIVE_DELAY) 1'b1;
    penable <= #(DRIVE_DELAY) 1'b0;
    pwrite <= #(DRIVE_DELAY) write;
    paddr <= #(DRIVE_DELAY) address;
    pwdata <= #(DRIVE_DELAY) write ? value : 32'(random64());
    pstrb <= #(DRIVE_DELAY) write ? strobe : 4'd0;
    pprot <= #(DRIVE_DELAY) 3'(random64());
    @(posedge pclk);
    if (!presetn) begin
      psel <= #(DRIVE_DELAY) 1'b0;
      result = ABORTED;
      busy = 0;
      return;
    end

    // access phase
    penable <= #(DRIVE_DELAY) 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        psel <= #(DRIVE_DELAY) 1'b0;
        penable <= #(DRIVE_DELAY) 1'b0;
        result = ABORTED;
        busy = 0;
        return;
      end
      if (pready)
        break;
      waited++;
      if (waited > timeout_cycles)
        fail($sformatf("APB transfer to %03h not completed", address));
    end
    read_value = prdata;
    result = pslverr ? SLVERR : OKAY;
    end_time = $realtime;
    psel <= #(DRIVE_DELAY) 1'b0;
    penable <= #(DRIVE_DELAY) 1'b0;
    busy = 0;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    int result;
    transfer(1'b1, address, value, 4'hF, ignored, result);
    if (result != OKAY)
      fail($sformatf("APB write to %03h ended with %0d", address, result));
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] value);
    int result;
    transfer(1'b0, address, 32'd0, 4'h0, value, result);
    if (result != OKAY)
      fail($sformatf("APB read of %03h ended with %0d", address, result));
  endtask

  task automatic check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %03h reads %08h, %08h expected", address, value, expected));
  endtask

endmodule
