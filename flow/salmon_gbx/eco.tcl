source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl
source $::env(PROJECT)/flow/common/eco.tcl

open_top_stage_corners 5_3_fill
read_top_built_constraints
apply_dont_use

# extracted parasitics
# extract.tcl uses the rules of final.tcl, and its SPEF equals the one that
# sign-off extracts from the same layout.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}

# slew and hold repair at SS and FF on the routed top
# The route keeps the netlist of the tree stage (global_route.tcl), so the
# slews and holds that routed wires break are repaired here, where the
# parasitics are the extracted ones. The slew margin holds against the
# route of the split nets, and the hold margin covers the new wires.
eco_begin
eco_report 6_1_eco_input
repair_design -slew_margin 20
repair_timing -hold -hold_margin 8 -max_buffer_percent 10

eco_report 6_1_eco_repair

# legalisation, routing and fill (flow/common/eco.tcl)
# The global route takes the layers and adjustments of groute_setup.tcl.
proc eco_global_route {} {
  global build_dir
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6 0.10
  pin_access
  global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $build_dir/reports/6_1_eco_congestion.rpt
}
eco_finish 6_1_eco eco_global_route

save_stage 6_1_eco
