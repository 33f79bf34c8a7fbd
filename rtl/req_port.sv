module req_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_op,
  input  logic [23:0]  in_id,
  input  logic [223:0] in_data,
  input  logic [6:0]   in_wmask,
  output logic         head_valid,
  output logic [1:0]   head_op,
  output logic [23:0]  head_id,
  output logic [223:0] head_data,
  output logic [6:0]   head_wmask,
  input  logic         head_pop
);

  localparam int WIDTH = 2 + 24 + 224 + 7;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] spare_entry;
  logic             head_full;
  logic             spare_full;
  logic             push;
  logic             pop;
  logic             spare_load;
  logic             head_full_next;
  logic             spare_full_next;

  assign incoming = {in_op, in_id, in_data, in_wmask};
  assign push = in_valid & in_ready;
  assign pop = head_pop & head_full;

  // the spare entry moves up on a pop, an arrival goes to the first free place
  // ready is low whenever both entries are full, so no arrival meets a full spare entry
  assign spare_load = push & head_full & ~pop;
  assign head_full_next = head_full ? (~pop | spare_full | push) : push;
  assign spare_full_next = spare_full ? ~pop : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_full <= head_full_next;
      spare_full <= spare_full_next;
      in_ready <= accept_enable & ~(head_full_next & spare_full_next);
    end
  end

  // The pop arrives late from the pick, so it is the last select in front of the entries. Each side of
  // it holds what the entries take for that value of pop.
  logic [WIDTH-1:0] head_if_pop;
  logic [WIDTH-1:0] head_if_kept;
  logic [WIDTH-1:0] spare_if_kept;

  assign head_if_pop = (spare_full | push) ? (spare_full ? spare_entry : incoming) : head_entry;
  assign head_if_kept = (push & ~head_full) ? (spare_full ? spare_entry : incoming) : head_entry;
  assign spare_if_kept = (push & head_full) ? incoming : spare_entry;

  always_ff @(posedge clk) begin
    head_entry <= pop ? head_if_pop : head_if_kept;
    spare_entry <= pop ? spare_entry : spare_if_kept;
  end

  assign head_valid = head_full;
  assign {head_op, head_id, head_data, head_wmask} = head_entry;

endmodule
