set design salmon_gbx

# outline and core in um, utilization of cells, taps, macros and partitions over the core in %
set die_size {652.752 166.59}
set core_margin 2.16
set utilization {52 60}

# routing and pin layers
set routing_layers {M2 M7}
set pin_layers {M4 M5 M7}
set supply_pin_layer M9

# port edges, as glob patterns of port names
set pin_edges {
  south {phy* retx_* dsp_*}
  north {s_axil_* core_clk core_rst_n cfg_clk cfg_rst_n}
  west {scan_*}
}

# buses whose bits run from west to east (south to north on a side edge)
set pin_order {phy0_rx_data phy1_rx_data phy2_rx_data phy3_rx_data retx_seq dsp_block s_axil_wdata s_axil_rdata scan_in scan_out}

# spans along the edge in um: each PHY group under its partition, the DSP
# output in the last 120 um of the south edge
set pin_spans {
  {phy0_rx_data 0 255 6.48 131.544}
  {phy1_rx_data 0 255 141.696 266.76}
  {phy2_rx_data 0 255 276.912 401.976}
  {phy3_rx_data 0 255 412.128 537.192}
  {dsp_block 0 927 537.192 661.392}
}

# macro masters and the orientations allowed to them
set macro_orientations {fakeram7_64x256 {R0 MY} module_receiver {R0}}

# scan chains of the top's own flops: count per clock port, longest chain
set chain_clocks {core_clk 7 cfg_clk 1}
set chain_limit 905

# chains through the partitions, in the order of the scan ports: instance
# and its number of chains
set partition_chains {u_receiver_0 10 u_receiver_1 10 u_receiver_2 10 u_receiver_3 10}

# ports held in functional mode, where each flop's clock is traced to its port
set functional_case {scan_mode 0}
