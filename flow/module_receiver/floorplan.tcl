source $::env(PROJECT)/flow/common/setup.tcl

read_kit_layout
read_kit_timing SS
read_verilog $build_dir/1_synth.v
link_design $design
read_flow_constraints

# outline
# At DESKEW_DEPTH 4 the placement database before repair holds 3,802 um2 of
# cells and taps (54.6% of the first core of 124.0 um by 208 rows). At 58%
# that needs 6,555 um2: 52.87 um of height at the same width, which the bank
# above fixes. 196 rows (52.92 um) give 57.95%, inside a margin of two rows.
initialize_floorplan \
  -die_area {0 0 125.064 54.0} \
  -core_area {0.54 0.54 124.524 53.46} \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# routing layers
# M1 carries the rails and cell pins only, and the top crosses on M7.
set_routing_layers -signal M2-M6 -clock M4-M6

# tie cells
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_1_floorplan
