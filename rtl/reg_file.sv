module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_strobe,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        ctrl_enable,
  output logic        flush_request,
  output logic [39:5] ctx_base,
  output logic        errinj_arm,
  output logic        errinj_target,
  output logic        errinj_double,
  output logic [1:0]  errinj_codeword,
  output logic [5:0]  errinj_bit,
  output logic        poison_release,
  output logic        tag_clear_request,
  output logic [7:0]  tag_clear_set,
  output logic [1:0]  tag_clear_way,
  input  logic        errinj_consumed,
  input  logic        init_busy,
  input  logic        flush_busy,
  input  logic [4:0]  buffer_used,
  input  logic [4:0]  miss_used,
  input  logic        count_hit,
  input  logic        count_miss,
  input  logic        count_writeback,
  input  logic        count_corrected,
  input  logic        count_uncorrected,
  input  logic        count_poison,
  input  logic        count_axi_error,
  input  logic        errlog_event,
  input  logic [2:0]  errlog_kind,
  input  logic [23:0] errlog_id,
  input  logic        tagerr_event,
  input  logic [7:0]  tagerr_set,
  input  logic [1:0]  tagerr_way
);

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BASE_LO = 12'h008;
  localparam logic [11:0] BASE_HI = 12'h00C;
  localparam logic [11:0] HIT_COUNT = 12'h010;
  localparam logic [11:0] MISS_COUNT = 12'h014;
  localparam logic [11:0] WRITEBACK_COUNT = 12'h018;
  localparam logic [11:0] CORRECTED_COUNT = 12'h01C;
  localparam logic [11:0] UNCORRECTED_COUNT = 12'h020;
  localparam logic [11:0] POISON_COUNT = 12'h024;
  localparam logic [11:0] AXI_ERROR_COUNT = 12'h028;
  localparam logic [11:0] ERRINJ = 12'h030;
  localparam logic [11:0] ERRLOG = 12'h034;
  localparam logic [11:0] POISON_RELEASE = 12'h038;
  localparam logic [11:0] TAG_CLEAR = 12'h03C;
  localparam logic [11:0] TAGERR_LOG = 12'h040;

  logic        mapped;
  logic        write;
  logic [6:0]  count_event;
  logic [6:0]  count_clear;
  logic [6:0]  count_pending;
  logic [31:0] counter [7];
  logic [31:0] count_value [7];
  logic [23:0] errlog_id_value;
  logic [2:0]  errlog_kind_value;
  logic        errlog_valid;
  logic        errlog_pending;
  logic        errlog_pending_clear;
  logic [2:0]  errlog_pending_kind;
  logic        errlog_take;
  logic        errlog_valid_now;
  logic [2:0]  errlog_kind_now;
  logic [23:0] errlog_id_now;
  logic [7:0]  tagerr_set_value;
  logic [1:0]  tagerr_way_value;
  logic        tagerr_valid;

  // decode
  always_comb begin
    case (reg_address)
      CTRL, STATUS, BASE_LO, BASE_HI: mapped = 1'b1;
      HIT_COUNT, MISS_COUNT, WRITEBACK_COUNT, CORRECTED_COUNT: mapped = 1'b1;
      UNCORRECTED_COUNT, POISON_COUNT, AXI_ERROR_COUNT: mapped = 1'b1;
      ERRINJ, ERRLOG, POISON_RELEASE, TAG_CLEAR, TAGERR_LOG: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign reg_error = ~mapped | (reg_write & (reg_strobe != 4'hF));
  assign write = reg_request & reg_write & ~reg_error;

  // read data
  always_comb begin
    reg_rdata = '0;
    case (reg_address)
      CTRL: reg_rdata = {30'b0, flush_busy, ctrl_enable};
      STATUS: reg_rdata = {11'b0, miss_used, 3'b0, buffer_used, 6'b0, flush_busy, init_busy};
      BASE_LO: reg_rdata = {ctx_base[31:5], 5'b0};
      BASE_HI: reg_rdata = {24'b0, ctx_base[39:32]};
      HIT_COUNT: reg_rdata = count_value[0];
      MISS_COUNT: reg_rdata = count_value[1];
      WRITEBACK_COUNT: reg_rdata = count_value[2];
      CORRECTED_COUNT: reg_rdata = count_value[3];
      UNCORRECTED_COUNT: reg_rdata = count_value[4];
      POISON_COUNT: reg_rdata = count_value[5];
      AXI_ERROR_COUNT: reg_rdata = count_value[6];
      ERRINJ: reg_rdata = {10'b0, errinj_bit, 6'b0, errinj_codeword, 5'b0, errinj_double, errinj_target, errinj_arm};
      ERRLOG: reg_rdata = {errlog_valid_now, 4'b0, errlog_kind_now, errlog_id_now};
      TAGERR_LOG: reg_rdata = {tagerr_valid, 21'b0, tagerr_way_value, tagerr_set_value};
      default: reg_rdata = '0;
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctx_base <= '0;
      tag_clear_set <= '0;
      tag_clear_way <= '0;
    end else begin
      if (write && reg_address == CTRL) begin
        ctrl_enable <= reg_wdata[0];
      end
      if (write && reg_address == BASE_LO) begin
        ctx_base[31:5] <= reg_wdata[31:5];
      end
      if (write && reg_address == BASE_HI) begin
        ctx_base[39:32] <= reg_wdata[7:0];
      end
      if (write && reg_address == TAG_CLEAR) begin
        tag_clear_set <= reg_wdata[7:0];
        tag_clear_way <= reg_wdata[9:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      poison_release <= 1'b0;
      tag_clear_request <= 1'b0;
    end else begin
      flush_request <= write & (reg_address == CTRL) & reg_wdata[1];
      poison_release <= write & (reg_address == POISON_RELEASE) & reg_wdata[0];
      tag_clear_request <= write & (reg_address == TAG_CLEAR);
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errinj_arm <= 1'b0;
      errinj_target <= 1'b0;
      errinj_double <= 1'b0;
      errinj_codeword <= '0;
      errinj_bit <= '0;
    end else if (write && reg_address == ERRINJ) begin
      errinj_arm <= reg_wdata[0];
      errinj_target <= reg_wdata[1];
      errinj_double <= reg_wdata[2];
      errinj_codeword <= reg_wdata[9:8];
      errinj_bit <= reg_wdata[21:16];
    end else if (errinj_consumed) begin
      errinj_arm <= 1'b0;
    end
  end

  // event counters
  assign count_event = {count_axi_error, count_poison, count_uncorrected, count_corrected, count_writeback, count_miss, count_hit};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      count_clear[i] = write && reg_address == HIT_COUNT + 12'(4 * i);
    end
  end

  // Events are registered before the increment, because some come straight from the AXI inputs.
  // A read adds the event still pending, so a counter reads as if it had counted at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= '0;
    end else begin
      count_pending <= count_event & ~count_clear;
    end
  end

  for (genvar i = 0; i < 7; i++) begin : counters
    logic        low_full;
    logic [15:0] low_next;
    logic [15:0] high_next;

    // split increment, the high half taking the carry of a full low half
    assign low_full = &counter[i][15:0];
    assign low_next = counter[i][15:0] + 16'd1;
    assign high_next = counter[i][31:16] + 16'd1;

    always_ff @(posedge clk) begin
      if (!rst_n || count_clear[i]) begin
        counter[i] <= '0;
      end else if (count_pending[i]) begin
        counter[i][15:0] <= low_next;
        if (low_full) begin
          counter[i][31:16] <= high_next;
        end
      end
    end

    assign count_value[i] = counter[i] + 32'(count_pending[i]);
  end

  // logs keep the first event, and an event in the cycle of the clearing write is kept.
  // The error log takes its event a cycle late, like the counters, and reads as if it had not.
  // Its id arrives with that delay, a cycle after the event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errlog_pending <= 1'b0;
      errlog_pending_clear <= 1'b0;
    end else begin
      errlog_pending <= errlog_event;
      errlog_pending_clear <= write && reg_address == ERRLOG;
    end
  end

  always_ff @(posedge clk) begin
    errlog_pending_kind <= errlog_kind;
  end

  assign errlog_take = errlog_pending & (~errlog_valid | errlog_pending_clear);
  assign errlog_valid_now = errlog_take | (errlog_valid & ~errlog_pending_clear);
  assign errlog_kind_now = errlog_take ? errlog_pending_kind : errlog_kind_value;
  assign errlog_id_now = errlog_take ? errlog_id : errlog_id_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errlog_valid <= 1'b0;
      errlog_id_value <= '0;
      errlog_kind_value <= '0;
    end else begin
      errlog_valid <= errlog_valid_now;
      errlog_id_value <= errlog_id_now;
      errlog_kind_value <= errlog_kind_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagerr_valid <= 1'b0;
      tagerr_set_value <= '0;
      tagerr_way_value <= '0;
    end else if (tagerr_event && (!tagerr_valid || (write && reg_address == TAGERR_LOG))) begin
      tagerr_valid <= 1'b1;
      tagerr_set_value <= tagerr_set;
      tagerr_way_value <= tagerr_way;
    end else if (write && reg_address == TAGERR_LOG) begin
      tagerr_valid <= 1'b0;
    end
  end

endmodule
