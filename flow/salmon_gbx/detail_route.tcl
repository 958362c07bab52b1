source $::env(PROJECT)/flow/salmon_gbx/setup.tcl

open_stage 5_1_grt

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -output_maze $build_dir/reports/5_2_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas
report_design_area

save_stage 5_2_route
