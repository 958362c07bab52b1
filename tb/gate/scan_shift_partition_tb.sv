`timescale 1ns / 1ps

module scan_shift_partition_tb;

  logic       scan_clk;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  // shift mode as the top sets it: scan_clk on both clock pins
  module_receiver dut (
    .rxclk          (scan_clk),
    .rx_rst_n       (1'b1),
    .rx_data        ('0),
    .rx_valid       (1'b0),
    .core_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .lane_enable    ('1),
    .hf_valid       (),
    .hf_data        (),
    .hf_second      (),
    .hf_lane_error  (),
    .status_aligned (),
    .event_realign  (),
    .event_overflow (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_driver #(.CHAINS(10)) driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
