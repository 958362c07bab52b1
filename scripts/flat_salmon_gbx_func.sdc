# The top's bounds that end on partition pins find no endpoint once the
# partitions are netlists, and the partitions' own bounds are not in the
# top's constraints, so flat timing states both here on the top's clocks.

set rx_modules {0 1 2 3}

# crossings inside the partitions
# The write pointer, the lock flag and the event toggles enter core_clk
# through sync_cell, the buffer entries are read behind the synchronized
# write pointer, and the read pointer enters rxclk through sync_cell.
foreach m $rx_modules {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks rxclk$m] -to [get_clocks core_clk]
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxclk$m]
  # the synchronizers and the pointer qualification take any hold miss
  set_false_path -hold -from [get_clocks rxclk$m] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk$m]
}

# lane enables
# The top and the partition each keep 400 ps of the 800 ps flight bound, so
# the whole path from the LANE_ENABLE register to sync_cell keeps 800 ps.
set lane_enables [get_pins {u_receiver_*/lane_enable[*]}]
set_max_delay 800 -ignore_clock_latency -through $lane_enables
# the synchronizer takes any hold miss of an asynchronous capture
set_false_path -hold -through $lane_enables

# resets
# Each half of the 800 ps bound is kept on its own level, so from the port to
# the partitions' reset synchronizers the bound is 800 ps.
set reset_inputs [get_ports {core_rst_n phy*_rst_n}]
set partition_resets [get_pins {u_receiver_*/rx_rst_n u_receiver_*/core_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs -through $partition_resets
