`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic        scan_clk;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  // shift mode: scan_mode selects scan_clk at every clock_mux, the
  // functional clocks stand still
  salmon_gbx dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .cfg_clk        (1'b0),
    .cfg_rst_n      (1'b1),
    .phy0_rxclk     (1'b0),
    .phy0_rst_n     (1'b1),
    .phy0_rx_data   ('0),
    .phy0_rx_valid  (1'b0),
    .phy1_rxclk     (1'b0),
    .phy1_rst_n     (1'b1),
    .phy1_rx_data   ('0),
    .phy1_rx_valid  (1'b0),
    .phy2_rxclk     (1'b0),
    .phy2_rst_n     (1'b1),
    .phy2_rx_data   ('0),
    .phy2_rx_valid  (1'b0),
    .phy3_rxclk     (1'b0),
    .phy3_rst_n     (1'b1),
    .phy3_rx_data   ('0),
    .phy3_rx_valid  (1'b0),
    .retx_valid     (),
    .retx_seq       (),
    .dsp_block      (),
    .dsp_valid      (),
    .dsp_erasure    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_driver #(.CHAINS(48)) driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
