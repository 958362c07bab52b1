module module_receiver (rxclk, rx_rst_n, rx_data, rx_valid, core_clk, core_rst_n, lane_enable,
    hf_valid, hf_data, hf_second, hf_lane_error, status_aligned, event_realign, event_overflow,
    scan_en, scan_in, scan_out);
 input rxclk;
 input rx_rst_n;
 input [255:0] rx_data;
 input rx_valid;
 input core_clk;
 input core_rst_n;
 input [7:0] lane_enable;
 output hf_valid;
 output [511:0] hf_data;
 output hf_second;
 output [7:0] hf_lane_error;
 output status_aligned;
 output event_realign;
 output event_overflow;
 input scan_en;
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire [9:0] head_qn;
 wire [9:0] tail_qn;

 assign hf_valid = 1'b0;
 assign hf_data = 512'd0;
 assign hf_second = 1'b0;
 assign hf_lane_error = 8'd0;
 assign status_aligned = 1'b0;
 assign event_realign = 1'b0;
 assign event_overflow = 1'b0;
 assign scan_out = tail_qn;

 SDFLx1_ASAP7_75t_L chain0_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain0_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[0]),
    .SE(scan_en),
    .SI(head_qn[0]));

 SDFLx1_ASAP7_75t_L chain1_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[1]),
    .SE(scan_en),
    .SI(head_qn[1]));

 SDFLx1_ASAP7_75t_L chain2_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R chain2_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[2]),
    .SE(scan_en),
    .SI(head_qn[2]));

 SDFLx1_ASAP7_75t_L chain3_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[3]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R chain3_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[3]),
    .SE(scan_en),
    .SI(head_qn[3]));

 SDFLx1_ASAP7_75t_L chain4_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[4]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R chain4_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[4]),
    .SE(scan_en),
    .SI(head_qn[4]));

 SDFLx1_ASAP7_75t_L chain5_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[5]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R chain5_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[5]),
    .SE(scan_en),
    .SI(head_qn[5]));

 SDFLx1_ASAP7_75t_L chain6_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[6]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R chain6_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[6]),
    .SE(scan_en),
    .SI(head_qn[6]));

 SDFLx1_ASAP7_75t_L chain7_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R chain7_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[7]),
    .SE(scan_en),
    .SI(head_qn[7]));

 SDFLx1_ASAP7_75t_L chain8_head (.CLK(rxclk),
    .D(1'b0),
    .QN(head_qn[8]),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R chain8_tail (.CLK(rxclk),
    .D(1'b0),
    .QN(tail_qn[8]),
    .SE(scan_en),
    .SI(head_qn[8]));

 SDFHx1_ASAP7_75t_L chain9_head (.CLK(core_clk),
    .D(1'b0),
    .QN(head_qn[9]),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R chain9_tail (.CLK(core_clk),
    .D(1'b0),
    .QN(tail_qn[9]),
    .SE(scan_en),
    .SI(head_qn[9]));
endmodule
