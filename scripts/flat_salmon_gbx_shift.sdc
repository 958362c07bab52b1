# The top's bounds that end on partition pins find no endpoint once the
# partitions are netlists, and the partitions' own bounds on their
# asynchronous inputs are not in the top's constraints, so flat timing
# states both here.

# lane enables
# sync_cell takes the lane enables as in functional operation, so the path
# from the LANE_ENABLE register keeps the 800 ps flight bound.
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
