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
  logic         write_free;
  logic [223:0] write_data;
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

  // write address and data leave together, one entry at a time
  assign write_free = (~axi_awvalid | axi_awready) & (~axi_wvalid | axi_wready);
  assign writeback_load = writeback_valid & write_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      if (writeback_load) begin
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
        axi_awid <= writeback_index;
        axi_awaddr <= {writeback_line, 5'd0};
      end else begin
        if (axi_awready) begin
          axi_awvalid <= 1'b0;
        end
        if (axi_wready) begin
          axi_wvalid <= 1'b0;
        end
      end
    end
  end

  // one clock gate per word, so that each gated tree stays shallow
  for (genvar w = 0; w < 7; w++) begin : write_words
    logic gated_clk;

    clock_gate gate (
      .clk         (clk),
      .enable      (writeback_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        write_data[32*w +: 32] <= '0;
      end else begin
        write_data[32*w +: 32] <= writeback_data[32*w +: 32];
      end
    end
  end

  assign axi_wdata = {32'd0, write_data};

  assign count_writeback = axi_awvalid & axi_awready;

  // write responses
  assign response_valid = axi_bvalid & axi_bready;
  assign response_index = axi_bid;
  assign response_error = |axi_bresp;

endmodule
