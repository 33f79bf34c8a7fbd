module flush_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush_request,
  input  logic       ports_idle,
  input  logic       tables_empty,
  input  logic       requests_in_flight,
  input  logic       steps_in_flight,
  input  logic       buffer_clean_empty,
  output logic       flush_busy,
  output logic       ports_held,
  output logic       step_valid,
  output logic [7:0] step_set,
  output logic [1:0] step_way,
  input  logic       step_pick,
  input  logic       step_retire,
  input  logic       step_cancel
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] WALK = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic [2:0]  phase;
  logic [10:0] index;
  logic        walk_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      index <= '0;
      walk_again <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (flush_request) begin
            phase <= DRAIN;
          end
        end
        // requests accepted before the flush are still picked
        DRAIN: begin
          if (ports_idle) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (tables_empty & ~requests_in_flight) begin
            phase <= WALK;
            index <= '0;
            walk_again <= 1'b0;
          end
        end
        // a step cancelled by a tag error is covered by walking again
        WALK: begin
          if (step_pick) begin
            index <= index + 11'd1;
          end
          if (step_retire & step_cancel) begin
            walk_again <= 1'b1;
          end
          if (index[10] & ~steps_in_flight) begin
            if (walk_again) begin
              index <= '0;
              walk_again <= 1'b0;
            end else begin
              phase <= FINISH;
            end
          end
        end
        FINISH: begin
          if (buffer_clean_empty) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign flush_busy = phase != IDLE;
  assign ports_held = (phase != IDLE) & (phase != DRAIN);
  assign step_valid = (phase == WALK) & ~index[10];
  assign step_set = index[7:0];
  assign step_way = index[9:8];

endmodule
