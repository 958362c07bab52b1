`timescale 1ns / 1ps

module fourstate_tb;

  // core_clk a little slower than 1.125 GHz, so that the minimum reset
  // lengths see no more clock edges than at speed
  localparam realtime CORE_HALF_PERIOD = 0.445;
  localparam realtime RX_HALF_PERIOD = 0.5;

  localparam realtime CORE_RESET_LENGTH = 8.0;
  localparam realtime PHY_RESET_LENGTH = 8.0;
  localparam realtime CFG_RESET_LENGTH = 12.0;
  localparam realtime RUN_LENGTH = 1400.0;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [3:0]   rxclk = '0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [3:0]   phy_rst_n = '0;
  logic [255:0] rx_data [4];
  logic [3:0]   rx_valid;

  logic         retx_valid;
  logic [11:0]  retx_seq;
  logic [927:0] dsp_block;
  logic         dsp_valid;
  logic         dsp_erasure;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [7:0]   awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bvalid;
  logic         bready = 1'b1;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [7:0]   araddr = '0;
  logic         rvalid;
  logic         rready = 1'b1;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  logic [47:0]  scan_out;

  salmon_gbx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .phy0_rxclk     (rxclk[0]),
    .phy0_rst_n     (phy_rst_n[0]),
    .phy0_rx_data   (rx_data[0]),
    .phy0_rx_valid  (rx_valid[0]),
    .phy1_rxclk     (rxclk[1]),
    .phy1_rst_n     (phy_rst_n[1]),
    .phy1_rx_data   (rx_data[1]),
    .phy1_rx_valid  (rx_valid[1]),
    .phy2_rxclk     (rxclk[2]),
    .phy2_rst_n     (phy_rst_n[2]),
    .phy2_rx_data   (rx_data[2]),
    .phy2_rx_valid  (rx_valid[2]),
    .phy3_rxclk     (rxclk[3]),
    .phy3_rst_n     (phy_rst_n[3]),
    .phy3_rx_data   (rx_data[3]),
    .phy3_rx_valid  (rx_valid[3]),
    .retx_valid     (retx_valid),
    .retx_seq       (retx_seq),
    .dsp_block      (dsp_block),
    .dsp_valid      (dsp_valid),
    .dsp_erasure    (dsp_erasure),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clocks
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
  end

  for (genvar m = 0; m < 4; m++) begin : g_rxclk
    initial begin
      #(0.13 + 0.19 * m);
      forever #(RX_HALF_PERIOD) rxclk[m] = ~rxclk[m];
    end
  end

  // flits
  function automatic logic [31:0] marker(int word);
    case (word)
      0: return 32'hB7C31A5E;
      1: return 32'h48E2D39C;
      2: return 32'h6D15A7F0;
      default: return 32'h932C4B25;
    endcase
  endfunction

  function automatic logic [7:0] crc8(logic [119:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 119; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // A marker on every 32nd slot and data flits in the others, numbered by
  // module so that the four modules together count up. One flit of module 1
  // carries a bad CRC on lane 5, which draws retransmit requests.
  for (genvar m = 0; m < 4; m++) begin : g_phy
    logic [31:0] words [8][4];
    int          slot = 0;
    int          word = 3;
    int          data_flits = 0;

    always @(posedge rxclk[m]) begin
      if (word == 3) begin
        word = 0;
        for (int l = 0; l < 8; l++) begin
          for (int w = 0; w < 4; w++) begin
            words[l][w] = (slot % 32 == 0) ? marker(w) : $urandom;
          end
          if (slot % 32 != 0) begin
            if (l == 0) begin
              words[l][0] = {2'b01, 18'd0, 12'(4 * data_flits + m)};
            end
            words[l][3][7:0] = crc8({words[l][0], words[l][1], words[l][2], words[l][3][31:8]});
            if (m == 1 && l == 5 && data_flits == 100) begin
              words[l][3][7:0] = ~words[l][3][7:0];
            end
          end
        end
        if (slot % 32 != 0) begin
          data_flits++;
        end
        slot++;
      end else begin
        word++;
      end
      for (int l = 0; l < 8; l++) begin
        rx_data[m][32*l +: 32] <= words[l][word];
      end
      rx_valid[m] <= 1'b1;
    end
  end

  initial begin
    for (int m = 0; m < 4; m++) begin
      rx_data[m] = '0;
    end
    rx_valid = '0;
  end

  // checks
  int failures = 0;
  int core_edges = 0;
  int cfg_edges = 0;
  int blocks = 0;
  int erasures = 0;
  int requests = 0;
  logic sequence_done = 1'b0;

  // values are zero-extended to 64 bits
  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("fourstate: FAIL at %0.3f ns %s is %h", $realtime, name, value);
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
  end

  // Every reset is asserted at time zero and has acted by the fourth edge
  // of each clock, so outputs are checked from there, between the edges.
  realtime core_unknown_until = 0.0;
  realtime cfg_unknown_until = 0.0;

  always @(negedge core_clk) begin
    if ($isunknown(dsp_valid) || $isunknown(dsp_erasure) || $isunknown(retx_valid)) begin
      core_unknown_until = $realtime;
    end
    if (core_edges >= 4) begin
      expect_known("dsp_valid", 64'(dsp_valid));
      expect_known("dsp_erasure", 64'(dsp_erasure));
      expect_known("retx_valid", 64'(retx_valid));
      expect_known("scan_out", 64'(scan_out));
      if (dsp_valid === 1'b1) begin
        blocks++;
        erasures += dsp_erasure;
        for (int k = 0; k < 928; k += 58) begin
          expect_known("dsp_block", 64'(dsp_block[k +: 58]));
        end
      end
      if (retx_valid === 1'b1) begin
        requests++;
        expect_known("retx_seq", 64'(retx_seq));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if ($isunknown(awready) || $isunknown(wready) || $isunknown(bvalid) || $isunknown(arready)
        || $isunknown(rvalid)) begin
      cfg_unknown_until = $realtime;
    end
    if (cfg_edges >= 4) begin
      expect_known("s_axil_awready", 64'(awready));
      expect_known("s_axil_wready", 64'(wready));
      expect_known("s_axil_bvalid", 64'(bvalid));
      expect_known("s_axil_bresp", 64'(bresp));
      expect_known("s_axil_arready", 64'(arready));
      expect_known("s_axil_rvalid", 64'(rvalid));
      expect_known("s_axil_rresp", 64'(rresp));
      if (rvalid === 1'b1) begin
        expect_known("s_axil_rdata", 64'(rdata));
      end
    end
  end

  // AXI4-Lite accesses, with each ready sampled between the clock edges
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    arvalid = 1'b1;
    araddr = address;
    while (arready !== 1'b1) @(negedge cfg_clk);
    @(posedge cfg_clk);
    #0.1 arvalid = 1'b0;
    while (rvalid !== 1'b1) @(negedge cfg_clk);
    data = rdata;
    @(posedge cfg_clk);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(negedge cfg_clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    while (awvalid || wvalid) begin
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      @(posedge cfg_clk);
      #0.1;
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
      if (awvalid || wvalid) @(negedge cfg_clk);
    end
    while (bvalid !== 1'b1) @(negedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  task automatic show_register(input logic [7:0] address, input string name);
    logic [31:0] value;
    axil_read(address, value);
    $display("fourstate: at %0.3f ns %s reads %h", $realtime, name, value);
  endtask

  // resets
  initial begin
    fork
      #(CORE_RESET_LENGTH) core_rst_n = 1'b1;
      #(PHY_RESET_LENGTH) phy_rst_n = '1;
      #(CFG_RESET_LENGTH) cfg_rst_n = 1'b1;
    join
    $display("fourstate: all resets asserted at 0 ns, released at %0.1f, %0.1f and %0.1f ns (core, phy, cfg)",
             CORE_RESET_LENGTH, PHY_RESET_LENGTH, CFG_RESET_LENGTH);

    #20;
    show_register(8'h00, "ID");
    axil_write(8'h04, 32'hFFFF_FFFF);
    show_register(8'h04, "LANE_ENABLE");

    // each reset alone at its minimum length, in mid-traffic
    #600;
    show_register(8'h08, "STATUS");
    phy_rst_n[2] = 1'b0;
    #(PHY_RESET_LENGTH) phy_rst_n[2] = 1'b1;
    #100;
    core_rst_n = 1'b0;
    #(CORE_RESET_LENGTH) core_rst_n = 1'b1;
    #100;
    cfg_rst_n = 1'b0;
    #(CFG_RESET_LENGTH) cfg_rst_n = 1'b1;
    #50;
    show_register(8'h08, "STATUS");
    show_register(8'h44, "ERASURES");
    sequence_done = 1'b1;
  end

  initial begin
    #(RUN_LENGTH);
    $display("fourstate: core_clk control outputs last unknown at %0.3f ns, AXI at %0.3f ns",
             core_unknown_until, cfg_unknown_until);
    $display("fourstate: %0d blocks (%0d erasures), %0d retransmit requests", blocks, erasures, requests);
    if (!sequence_done) begin
      $display("fourstate: FAIL, the reset and access sequence did not finish");
    end else if (failures == 0) begin
      $display("fourstate: PASS, no control output unknown after reset");
    end else begin
      $display("fourstate: FAIL, %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
