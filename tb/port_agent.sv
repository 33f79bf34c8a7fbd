`timescale 1ns/1ps
module port_agent (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_index,
  input  logic         ready,
  output logic         valid,
  output logic [1:0]   op,
  output logic [23:0]  id,
  output logic [223:0] data,
  output logic [6:0]   wmask,
  input  logic         response_valid,
  input  logic [1:0]   response_op,
  input  logic [23:0]  response_id,
  input  logic [1:0]   response_status,
  input  logic [223:0] response_data
);
  import bench_pkg::*;
  import context_model::*;

  request_t current;
  int unsigned idle_cycles = 0;
  bit reset_seen = 0;

  initial begin
    valid = 1'b0;
    op = 2'd0;
    id = 24'd0;
    data = '0;
    wmask = 7'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && response_valid)
        fail($sformatf("response on port %0d during reset", port_index));
      reset_seen = 1;
      presenting[port_index] = 0;
      outstanding[port_index].delete();
      idle_cycles = 0;
      valid <= #(DRIVE_DELAY) 1'b0;
    end else begin
      reset_seen = 0;

      // responses
      if (response_valid && tracing())
        $display("%0d rsp%0d op %0d id %06h status %0d data %056h", cycle, port_index, response_op, response_id,
                 response_status, response_data);
      if (response_valid)
        check_response(int'(port_index), response_op, response_id, response_status, response_data);

      // handshake
      if (presenting[port_index] && ready) begin
        current.accept_cycle = cycle;
        if (current.on_time && cycle != current.not_before)
          fail($sformatf("port %0d request to %06h accepted at cycle %0d, planned for %0d", port_index, current.id,
                         cycle, current.not_before));
        if (tracing())
          $display("%0d req%0d op %0d id %06h mask %02h data %056h", cycle, port_index, current.op, current.id,
                   current.mask, current.data);
        outstanding[port_index].push_back(current);
        accepted[port_index]++;
        if (current.op == UPDATE)
          accepted_updates++;
        presenting[port_index] = 0;
        idle_cycles = 0;
      end

      // next request
      if (!presenting[port_index] && send_queue[port_index].size() > 0) begin
        if (idle_cycles >= send_queue[port_index][0].gap && cycle + 1 >= send_queue[port_index][0].not_before) begin
          current = send_queue[port_index].pop_front();
          presenting[port_index] = 1;
          op <= #(DRIVE_DELAY) current.op;
          id <= #(DRIVE_DELAY) current.id;
          data <= #(DRIVE_DELAY) current.data;
          wmask <= #(DRIVE_DELAY) current.mask;
        end else begin
          idle_cycles++;
        end
      end else if (!presenting[port_index]) begin
        idle_cycles++;
      end
      valid <= #(DRIVE_DELAY) presenting[port_index];
    end
  end

endmodule
