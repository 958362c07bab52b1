set design module_receiver

# outline and core in um, utilization of cells and taps over the core in %
set die_size {125.064 54.0}
set core_margin 0.54
set utilization {54 64}

# routing and pin layers
set routing_layers {M2 M6}
set pin_layers {M4 M5}
set supply_pin_layer M6

# port edges, as glob patterns of port names
set pin_edges {
  south {rxclk rx_rst_n rx_valid rx_data*}
  north {core_clk core_rst_n lane_enable* hf_* status_aligned event_*}
  west {scan_*}
}

# buses whose bits run from west to east (south to north on a side edge)
set pin_order {rx_data hf_data}

# spans along the edge in um, for groups that the top lines up with its own blocks
set pin_spans {
  {hf_data 0 255 0 29.5}
  {hf_data 256 511 95.5 125.064}
}

# macro masters and the orientations allowed to them
set macro_orientations {}

# scan chains: count per clock port, longest chain, falling edge first
set chain_clocks {rxclk 9 core_clk 1}
set chain_limit 900
