# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_mode high switches every clock_mux to scan_clk, so the partitions
# receive scan_clk on their rxclk and core_clk pins
set_case_analysis 1 [get_ports scan_mode]

# the functional clocks are stopped low while the chains shift
set_case_analysis 0 [get_ports {core_clk cfg_clk phy*_rxclk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# tester ports
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_en scan_in[*] phy*_rx_data[*] phy*_rx_valid s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# asynchronous resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n phy*_rst_n}]
set_input_delay 0 -clock scan_clk $reset_inputs
set partition_resets [get_pins {u_receiver_*/rx_rst_n u_receiver_*/core_rst_n}]

# Resets are asserted asynchronously and released through reset_sync, now
# clocked by scan_clk, so their paths carry a flight bound instead of a clock.
# The partitions keep half of the 800 ps inside, the top the other half.
set_max_delay 400 -ignore_clock_latency -from $reset_inputs
# the reset synchronizers take the release, so no hold check applies
set_false_path -hold -from $reset_inputs
# the partitions' own reset synchronizers, bounded like the ports
set_max_delay 400 -ignore_clock_latency -to $partition_resets
