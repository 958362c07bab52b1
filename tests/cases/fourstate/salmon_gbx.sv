module salmon_gbx (
  // core and configuration clocks
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // PHY receive, module 0
  input  logic         phy0_rxclk,
  input  logic         phy0_rst_n,
  input  logic [255:0] phy0_rx_data,
  input  logic         phy0_rx_valid,

  // PHY receive, module 1
  input  logic         phy1_rxclk,
  input  logic         phy1_rst_n,
  input  logic [255:0] phy1_rx_data,
  input  logic         phy1_rx_valid,

  // PHY receive, module 2
  input  logic         phy2_rxclk,
  input  logic         phy2_rst_n,
  input  logic [255:0] phy2_rx_data,
  input  logic         phy2_rx_valid,

  // PHY receive, module 3
  input  logic         phy3_rxclk,
  input  logic         phy3_rst_n,
  input  logic [255:0] phy3_rx_data,
  input  logic         phy3_rx_valid,

  // retransmit sideband
  output logic         retx_valid,
  output logic [11:0]  retx_seq,

  // DSP output
  output logic [927:0] dsp_block,
  output logic         dsp_valid,
  output logic         dsp_erasure,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // the retransmit valid flop has no reset, so it stays unknown
  always_ff @(posedge core_clk) begin
    retx_valid <= retx_valid;
  end

  assign retx_seq = 12'd0;
  assign dsp_block = '0;
  assign dsp_valid = 1'b0;
  assign dsp_erasure = 1'b0;
  assign scan_out = '0;

  assign s_axil_awready = 1'b1;
  assign s_axil_wready = 1'b1;
  assign s_axil_arready = 1'b1;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = 32'd0;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= (s_axil_awvalid && s_axil_wvalid) || (s_axil_bvalid && !s_axil_bready);
      s_axil_rvalid <= s_axil_arvalid || (s_axil_rvalid && !s_axil_rready);
    end
  end

endmodule
