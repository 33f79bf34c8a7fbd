module line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  port0_id,
  input  logic [23:0]  port1_id,
  input  logic [23:0]  replay_id,
  output logic [7:0]   port0_match,
  output logic [7:0]   port1_match,
  output logic [7:0]   replay_match,
  input  logic [7:0]   select,
  output logic [223:0] select_line,
  output logic [1:0]   select_way,
  input  logic         load_valid,
  input  logic [23:0]  load_id,
  input  logic [1:0]   load_way,
  input  logic [223:0] load_line,
  input  logic         drop_valid,
  input  logic [7:0]   drop_set,
  input  logic [3:0]   drop_ways
);

  logic         entry_valid [8];
  logic [7:0][23:0]  entry_id;
  logic [7:0][1:0]   entry_way;
  logic [7:0][223:0] entry_line;
  logic [2:0]   replace_pointer;
  logic [7:0]   load_match;
  logic [7:0]   load_target;
  logic [7:0]   drop_hit;

  // candidate compares
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      port0_match[i] = entry_valid[i] & (entry_id[i] == port0_id);
      port1_match[i] = entry_valid[i] & (entry_id[i] == port1_id);
      replay_match[i] = entry_valid[i] & (entry_id[i] == replay_id);
      load_match[i] = entry_valid[i] & (entry_id[i] == load_id);
    end
  end

  always_comb begin
    select_line = '0;
    select_way = '0;
    for (int i = 0; i < 8; i++) begin
      select_line = select_line | ({224{select[i]}} & entry_line[i]);
      select_way = select_way | ({2{select[i]}} & entry_way[i]);
    end
  end

  // a line already held is refreshed in place, a new one replaces the oldest
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load_target[i] = load_valid & ((|load_match) ? load_match[i] : (replace_pointer == 3'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_pointer <= '0;
      for (int i = 0; i < 8; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      if (load_valid & ~(|load_match)) begin
        replace_pointer <= replace_pointer + 3'd1;
      end
      for (int i = 0; i < 8; i++) begin
        if (load_target[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (drop_hit[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : entries
    logic         gated_clk;
    logic [23:0]  id;
    logic [1:0]   way;
    logic [223:0] line;

    clock_gate gate (
      .clk         (clk),
      .enable      (load_target[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id <= load_id;
      way <= load_way;
      line <= load_line;
    end

    assign entry_id[i] = id;
    assign entry_way[i] = way;
    assign entry_line[i] = line;
    assign drop_hit[i] = drop_valid & (id[7:0] == drop_set) & drop_ways[way];
  end

endmodule
