module fill_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic [255:0] axi_rdata,
  input  logic [23:0]  beat_id,
  output logic         head_valid,
  output logic [3:0]   head_entry,
  output logic [23:0]  head_id,
  output logic         head_error,
  output logic [223:0] head_data,
  input  logic         head_pick,
  input  logic         retire_valid,
  input  logic         retire_done
);

  logic [1:0]   occupied;
  logic         write_pointer;
  logic         read_pointer;
  logic         in_flight;
  logic         push;
  logic         pop;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0][3:0]   entry_id;
  logic [1:0][23:0]  entry_line_id;
  logic [1:0]        entry_error;
  logic [1:0][223:0] entry_data;

  assign push = axi_rvalid & axi_rready;
  assign pop = retire_valid & retire_done;
  assign count = {1'b0, occupied[0]} + {1'b0, occupied[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_flight <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (push) begin
        occupied[write_pointer] <= 1'b1;
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        occupied[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
      if (head_pick) begin
        in_flight <= 1'b1;
      end else if (retire_valid) begin
        in_flight <= 1'b0;
      end
      axi_rready <= count_next != 2'd2;
    end
  end

  // beat storage
  for (genvar i = 0; i < 2; i++) begin : slots
    logic         gated_clk;
    logic [3:0]   id;
    logic [23:0]  line_id;
    logic         error;
    logic [223:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id <= axi_rid[3:0];
      line_id <= beat_id;
      error <= |axi_rresp;
      data <= axi_rdata[223:0];
    end

    assign entry_id[i] = id;
    assign entry_line_id[i] = line_id;
    assign entry_error[i] = error;
    assign entry_data[i] = data;
  end

  assign head_valid = occupied[read_pointer] & ~in_flight;
  assign head_entry = entry_id[read_pointer];
  assign head_id = entry_line_id[read_pointer];
  assign head_error = entry_error[read_pointer];
  assign head_data = entry_data[read_pointer];

endmodule
