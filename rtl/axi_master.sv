module axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [39:5]  ctx_base,
  input  logic         fetch_valid,
  input  logic [3:0]   fetch_entry,
  input  logic [23:0]  fetch_id,
  output logic         fetch_load,
  input  logic         writeback_valid,
  input  logic [4:0]   writeback_index,
  input  logic [23:0]  writeback_id,
  input  logic [223:0] writeback_data,
  output logic         writeback_load,
  output logic         response_valid,
  output logic [4:0]   response_index,
  output logic         response_error,
  output logic         count_writeback,
  output logic [4:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready
);

  logic         address_free;
  logic [34:0]  fetch_line;
  logic [34:0]  writeback_line;

  // one beat of 32 bytes, normal non-cacheable
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b010;
  assign axi_arqos = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0010;
  assign axi_awprot = 3'b010;
  assign axi_awqos = 4'd0;
  assign axi_wstrb = 32'h0FFF_FFFF;
  assign axi_wlast = 1'b1;

  assign fetch_line = ctx_base + {11'd0, fetch_id};
  assign writeback_line = ctx_base + {11'd0, writeback_id};

  // read address channel
  assign address_free = ~axi_arvalid | axi_arready;
  assign fetch_load = fetch_valid & address_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
      axi_araddr <= '0;
    end else if (address_free) begin
      axi_arvalid <= fetch_valid;
      if (fetch_valid) begin
        axi_arid <= {1'b0, fetch_entry};
        axi_araddr <= {fetch_line, 5'd0};
      end
    end
  end

  // Write-backs wait in a two-entry queue, and AW and W leave from it on their own handshakes. The
  // queue's state is registered and the load depends on it alone, so that axi_awready and axi_wready
  // reach only register inputs and no clock gate enable.
  logic [1:0]         address_pending;
  logic [1:0]         data_pending;
  logic               load_slot;
  logic               address_slot;
  logic               data_slot;
  logic [1:0][4:0]    entry_awid;
  logic [1:0][34:0]   entry_line;
  logic [1:0][223:0]  entry_data;
  logic               address_accept;
  logic               data_accept;

  assign writeback_load = writeback_valid & ~(address_pending[load_slot] | data_pending[load_slot]);
  assign axi_awvalid = address_pending[address_slot];
  assign axi_wvalid = data_pending[data_slot];
  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept = axi_wvalid & axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_pending <= '0;
      data_pending <= '0;
      load_slot <= 1'b0;
      address_slot <= 1'b0;
      data_slot <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      for (int e = 0; e < 2; e++) begin
        if (writeback_load && load_slot == 1'(e)) begin
          address_pending[e] <= 1'b1;
          data_pending[e] <= 1'b1;
        end else begin
          if (address_accept && address_slot == 1'(e)) begin
            address_pending[e] <= 1'b0;
          end
          if (data_accept && data_slot == 1'(e)) begin
            data_pending[e] <= 1'b0;
          end
        end
      end
      if (writeback_load) begin
        load_slot <= ~load_slot;
      end
      if (address_accept) begin
        address_slot <= ~address_slot;
      end
      if (data_accept) begin
        data_slot <= ~data_slot;
      end
    end
  end

  // queue entries
  for (genvar e = 0; e < 2; e++) begin : write_entries
    logic         entry_load;
    logic [4:0]   awid;
    logic [34:0]  line;
    logic [223:0] data;

    assign entry_load = writeback_load & (load_slot == 1'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        awid <= '0;
        line <= '0;
      end else if (entry_load) begin
        awid <= writeback_index;
        line <= writeback_line;
      end
    end

    // one clock gate per word, so that each gated tree stays shallow
    for (genvar w = 0; w < 7; w++) begin : words
      logic gated_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (entry_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          data[32*w +: 32] <= '0;
        end else begin
          data[32*w +: 32] <= writeback_data[32*w +: 32];
        end
      end
    end

    assign entry_awid[e] = awid;
    assign entry_line[e] = line;
    assign entry_data[e] = data;
  end

  assign axi_awid = entry_awid[address_slot];
  assign axi_awaddr = {entry_line[address_slot], 5'd0};
  assign axi_wdata = {32'd0, entry_data[data_slot]};

  assign count_writeback = address_accept;

  // The write response is registered before it reaches the victim buffer, so that axi_bvalid, axi_bid and
  // axi_bresp load only registers. An entry is then freed a cycle later, which the buffer's rules allow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_index <= axi_bid;
    response_error <= |axi_bresp;
  end

endmodule
