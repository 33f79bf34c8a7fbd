`timescale 1ps/1ps
module apb_crossing_tb;

  localparam int CLK_HALF = 560;
  localparam int PCLK_HALF = 5000;
  localparam int TRANSFERS = 6000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strobe;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [39:5] ctx_base;

  int rst_low_ps = 40000;
  int preset_low_ps = 40000;

  reset_sync core_reset (.clk(clk), .rst_n_in(rst_n), .scan_mode(1'b0), .rst_n_out(core_rst_n));
  reset_sync apb_reset (.clk(pclk), .rst_n_in(presetn), .scan_mode(1'b0), .rst_n_out(apb_rst_n));

  apb_slave bridge (
    .pclk(pclk), .apb_rst_n(apb_rst_n), .clk(clk), .core_rst_n(core_rst_n),
    .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_paddr(paddr),
    .apb_pwdata(pwdata), .apb_pstrb(pstrb), .apb_pprot(3'b0),
    .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
    .reg_request(reg_request), .reg_write(reg_write), .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_strobe(reg_strobe), .reg_rdata(reg_rdata), .reg_error(reg_error)
  );

  reg_file registers (
    .clk(clk), .rst_n(core_rst_n), .reg_request(reg_request), .reg_write(reg_write),
    .reg_address(reg_address), .reg_wdata(reg_wdata), .reg_strobe(reg_strobe),
    .reg_rdata(reg_rdata), .reg_error(reg_error),
    .ctrl_enable(), .flush_request(), .ctx_base(ctx_base), .errinj_arm(), .errinj_target(),
    .errinj_double(), .errinj_codeword(), .errinj_bit(), .poison_release(),
    .tag_clear_request(), .tag_clear_set(), .tag_clear_way(),
    .errinj_consumed(1'b0), .init_busy(1'b0), .flush_busy(1'b0), .buffer_used(5'd0), .miss_used(5'd0),
    .count_hit(1'b0), .count_miss(1'b0), .count_writeback(1'b0), .count_corrected(1'b0),
    .count_uncorrected(1'b0), .count_poison(1'b0), .count_axi_error(1'b0),
    .errlog_event(1'b0), .errlog_kind(3'd0), .errlog_id(24'd0),
    .tagerr_event(1'b0), .tagerr_set(8'd0), .tagerr_way(2'd0)
  );

  // clocks with a random phase and a slightly random clk period
  int clk_half;
  initial begin
    clk_half = CLK_HALF - 20 + int'($urandom % 41);
    #($urandom % 1000);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #($urandom % 10000);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int     failures = 0;
  int     executed [TRANSFERS + 2];
  time    executed_at [TRANSFERS + 2];
  logic [31:0] read_value [TRANSFERS + 2];
  int     last_executed = 0;
  logic [26:0] shadow_low = '0;
  time    core_reset_fall = 0;
  time    core_reset_rise = 0;
  logic   request_before = 1'b0;
  int     okay_count = 0;
  int     error_count = 0;
  int     abandoned = 0;
  int     executions = 0;
  int     core_resets = 0;
  int     apb_resets = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 12) $display("FAIL %s at %0t", what, $time);
  endtask

  always @(negedge rst_n) core_reset_fall = $time;
  always @(posedge rst_n) core_reset_rise = $time;

  // register side: every execution carries the transfer's number in pwdata[31:5]
  always @(posedge clk) begin
    if (core_rst_n && reg_request) begin
      int number;
      number = int'(reg_wdata[31:5]);
      executions++;
      if (request_before) fail("reg_request longer than one cycle");
      if (number < 1 || number > TRANSFERS) begin
        fail($sformatf("execution of unknown transfer %0d", number));
      end else begin
        if (executed[number] != 0) fail($sformatf("transfer %0d executed twice", number));
        if (number <= last_executed) fail($sformatf("transfer %0d executed after %0d", number, last_executed));
        executed[number]++;
        executed_at[number] = $time;
        last_executed = number;
        if (!reg_write && reg_address == 12'h008) begin
          if (reg_rdata !== {shadow_low, 5'b0}) fail("BASE_LO does not hold the last landed write");
          read_value[number] = reg_rdata;
        end
        if (reg_write && !reg_error && reg_address == 12'h008) shadow_low = reg_wdata[31:5];
      end
    end
    if (!core_rst_n) shadow_low = '0;
    request_before <= core_rst_n && reg_request;
  end

  // APB master
  typedef enum int {WRITE_LOW, READ_LOW, WRITE_HIGH, BAD_STROBE, UNMAPPED} kind_t;
  int     number = 0;
  kind_t  kind;
  time    started;
  int     waits;
  logic   at_once;
  logic   in_reset_at_start;
  logic   active = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (active) abandoned++;
      active <= 1'b0;
      psel <= 1'b0;
      penable <= 1'b0;
    end else if (!active) begin
      if (number < TRANSFERS && ($urandom % 4) != 0) begin
        number = number + 1;
        kind = kind_t'($urandom % 5);
        active <= 1'b1;
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= kind == WRITE_LOW || kind == WRITE_HIGH || kind == BAD_STROBE;
        paddr <= kind == UNMAPPED ? 12'h02C : (kind == WRITE_HIGH ? 12'h00C : 12'h008);
        pwdata <= {27'(number), 5'b0};
        pstrb <= kind == BAD_STROBE ? 4'(1 + $urandom % 14) : (kind == WRITE_LOW || kind == WRITE_HIGH ? 4'hF : 4'h0);
        started = $time;
        waits = 0;
        in_reset_at_start = !rst_n;
      end
    end else if (!penable) begin
      penable <= 1'b1;
      at_once = !bridge.core_released && apb_rst_n;
    end else if (!pready) begin
      waits++;
      if (waits > 50) fail("transfer does not complete");
    end else begin
      active <= 1'b0;
      psel <= 1'b0;
      penable <= 1'b0;
      if (pslverr) error_count++;
      else okay_count++;
      if (at_once && (waits != 0 || !pslverr)) fail("transfer in core reset did not end at once with an error");
      if (kind == BAD_STROBE || kind == UNMAPPED) begin
        if (!pslverr) fail("bad transfer answered OKAY");
      end else if (!pslverr) begin
        if (executed[number] != 1) fail($sformatf("OKAY transfer %0d executed %0d times", number, executed[number]));
        if (kind == READ_LOW && prdata !== read_value[number]) fail("read data differs from the register at execution");
      end else begin
        if (!in_reset_at_start && core_reset_rise + 50000 < started && core_reset_fall < started) fail($sformatf("error without a core reset on transfer %0d", number));
        if (executed[number] != 0 && kind != READ_LOW && core_reset_fall < executed_at[number]) fail("failed write landed and was not wiped by a reset");
      end
    end
  end

  // resets of either side, or both, at random points
  initial begin
    if ($test$plusargs("short")) begin
      rst_low_ps = 22500;
      preset_low_ps = 10500;
    end
    if ($value$plusargs("rst_low_ps=%d", rst_low_ps))
      $display("core reset low for %0d ps", rst_low_ps);
    fork
      begin
        #($urandom % 20000);
        presetn = 1'b1;
      end
      begin
        #($urandom % 20000 + 40000);
        rst_n = 1'b1;
      end
    join
    while (number < TRANSFERS) begin
      int choice;
      #(1000 + $urandom % 400000);
      choice = $test$plusargs("core_only") ? 0 : $urandom % 3;
      if (choice != 1) begin
        core_resets++;
        rst_n = 1'b0;
      end
      if (choice != 0) begin
        apb_resets++;
        if (choice == 2) #($urandom % 30000);
        presetn = 1'b0;
      end
      fork
        if (choice != 1) begin
          #(rst_low_ps + (($urandom % 3) == 0 && !$test$plusargs("exact_length") ? $urandom % 100000 : 0));
          rst_n = 1'b1;
        end
        if (choice != 0) begin
          #(preset_low_ps + (($urandom % 3) == 0 ? $urandom % 100000 : 0));
          presetn = 1'b1;
        end
      join
    end
    #200000;
    $display("crossing: %0d transfers, %0d okay, %0d error, %0d abandoned, %0d executions, %0d core resets, %0d apb resets, %0d failures",
             number, okay_count, error_count, abandoned, executions, core_resets, apb_resets, failures);
    if (failures == 0 && okay_count > TRANSFERS / 4) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
