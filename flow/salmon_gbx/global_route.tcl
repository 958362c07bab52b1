source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage_corners 4_4_shift_hold
read_top_built_constraints
apply_dont_use

source $::env(PROJECT)/flow/salmon_gbx/groute_setup.tcl
top_global_route

estimate_parasitics -global_routing
report_corner_timing 5_1_grt_before_repair

# repair on global-route parasitics
# Unbounded, setup repair here stood at its first iteration for over 25
# minutes with 4,169 endpoints failing, and after slew repair alone (413
# buffers) the incremental global route ran 53 minutes without finishing
# (top_route_1). Repair now works on the worst paths only, for a bounded
# number of iterations, and the design is routed afresh after legalisation
# in place of the incremental route. On the placement of top_route_4 this
# took 626 s and 653 s on 4 threads and brought setup at SS from -360.5 to
# -192.1 ps, with 1 gcell of overflow left. Hold is repaired at the head of
# the detailed route stage (detail_route.tcl) and again in the ECO on the
# routed database.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 0 -max_iterations 200
estimate_parasitics -global_routing
report_corner_timing 5_1_grt_repaired
legalize
top_global_route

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
