module apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strobe,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [2:0] IDLE = 3'b011;
  localparam logic [2:0] WAIT = 3'b101;
  localparam logic [2:0] DONE_OKAY = 3'b110;
  localparam logic [2:0] DONE_ERROR = 3'b111;

  logic [2:0]  state;
  logic        core_running;
  logic        core_released;
  logic        apb_released;
  logic        request_toggle;
  logic        acknowledge_seen;
  logic        pending;
  logic        start;
  logic        write_hold;
  logic [11:0] address_hold;
  logic [31:0] wdata_hold;
  logic [3:0]  strobe_hold;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // core reset as seen in pclk
  reset_sync core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_running)
  );

  sync_2ff acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // The reset synchronizers assert at once, asynchronously to pclk. The transfer logic takes each
  // reset from a register, so that the toggle and the held transfer see an assertion at one edge.
  always_ff @(posedge pclk) begin
    apb_released <= apb_rst_n;
    core_released <= core_running;
  end

  assign pending = request_toggle ^ acknowledge_seen;
  assign start = apb_released & (state == IDLE) & apb_psel & core_released & ~pending;

  // Core reset clears the acknowledge toggle, so the request toggle is cleared while the core is
  // seen in reset. A transfer cut off there can then never be taken again after the reset.
  // pclk reset leaves the toggle alone, so a transfer already sent is served exactly once.
  always_ff @(posedge pclk) begin
    if (!core_released) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      write_hold <= apb_pwrite;
      address_hold <= apb_paddr;
      wdata_hold <= apb_pwdata;
      strobe_hold <= apb_pstrb;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel & ~core_released) begin
            state <= DONE_ERROR;
          end else if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_released) begin
            state <= DONE_ERROR;
          end else if (!pending) begin
            state <= error_hold ? DONE_ERROR : DONE_OKAY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (state == WAIT && !pending) begin
      apb_prdata <= rdata_hold;
    end
  end

  assign apb_pready = state[2] & state[1];
  assign apb_pslverr = &state;

  // register side
  sync_2ff request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign reg_request = request_seen ^ acknowledge_toggle;
  assign reg_write = write_hold;
  assign reg_address = address_hold;
  assign reg_wdata = wdata_hold;
  assign reg_strobe = strobe_hold;

  // The pclk side sees a core reset up to a pclk cycle after these registers are cleared. The reset
  // sets the error, so that a transfer completed in that cycle ends with an error.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
      rdata_hold <= '0;
      error_hold <= 1'b1;
    end else if (reg_request) begin
      acknowledge_toggle <= request_seen;
      rdata_hold <= reg_rdata;
      error_hold <= reg_error;
    end
  end

endmodule
