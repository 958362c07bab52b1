source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
set build $build_dir

open_top_stage 3_3_place_dp
read_top_flow_constraints

# trial global route, M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Over the banks M6 is the only horizontal layer, and it carries the 928-bit
# read bus and about a hundred other nets on 1,462 tracks less the straps.
# These are straight runs with no pins, so M6 keeps more of its tracks.
set_global_routing_layer_adjustment M6 0.10
# Ten rounds of rip-up settle the overflow that can be removed at all; the
# default fifty took over an hour without converging.
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $build/reports/3_4_place_groute.congestion.rpt

# overflow in the SRAM band
# The band runs from the lowest SRAM edge to the top of the core; every
# overflow marker of the report whose centre lies in it is counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set markers 0
set band_markers 0
if {[file exists $build/reports/3_4_place_groute.congestion.rpt]} {
  set congestion [open $build/reports/3_4_place_groute.congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      incr markers
      if {($y1 + $y2) / 2 >= $band_bottom} {
        incr band_markers
      }
    }
  }
  close $congestion
}
set report [open $build/reports/3_4_place_groute.rpt w]
puts $report "overflow congested gcells $markers, in the SRAM band $band_markers (y >= $band_bottom um)"
close $report
puts "overflow congested gcells $markers, in the SRAM band $band_markers"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/3_4_place_groute.timing.rpt
report_tns -digits 1 >> $build/reports/3_4_place_groute.timing.rpt

# pictures
# Standard cells are too small to draw at this scale, so the placement is
# shown by its density map.
if {[gui::enabled]} {
  set die [$block getDieArea]
  set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement rebuild
  save_image -area $outline -width 1000 $build/pictures/salmon_gbx_place.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -area $outline -width 1000 $build/pictures/salmon_gbx_groute_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

exit
