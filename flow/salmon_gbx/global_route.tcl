source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage_corners 4_4_grt_balance
read_top_built_constraints
apply_dont_use

source $::env(PROJECT)/flow/salmon_gbx/groute_setup.tcl
top_global_route

estimate_parasitics -global_routing
report_corner_timing 5_1_grt_before_repair

# no repair on global route parasitics
# Setup repair here stood at its first iteration for over 25 minutes with
# 4,169 endpoints failing, hold repair for 35 minutes with 2,246, and after
# slew repair alone (413 buffers) the incremental global route ran 53
# minutes without finishing (top_route_1). The route therefore keeps the
# netlist of the tree stage, and what global-route parasitics show is left to
# the ECO on the routed database.
global_connect
check_placement -verbose

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# there is no antenna repair. repair_antennas, run here in top_route_2, found
# no diode (GRT-0246) and left no global route to estimate from (EST-0005).

estimate_parasitics -global_routing
report_clock_tree 5_1_grt
report_hierarchy_clock 5_1_grt
report_corner_timing 5_1_grt
report_stage_design 5_1_grt
check_constraints

save_stage 5_1_grt

# congestion picture, macros and partitions drawn as full
if {[gui::enabled]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -area $outline -width 1000 $build_dir/pictures/salmon_gbx_grt_congestion.png
}

exit
