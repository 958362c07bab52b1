source $::env(PROJECT)/flow/common/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl
source $::env(PROJECT)/flow/common/eco.tcl
set_thread_count $::env(FLOW_THREADS)

open_stage_corners 5_3_fill
read_built_constraints
apply_dont_use
set block [ord::get_db_block]

# extracted parasitics
# extract.tcl uses the rules of final.tcl, and its SPEF equals the one that
# sign-off extracts from the same layout.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}

# slew and hold repair at SS and FF
# The routed scan enable nets reach the far flops in up to 500 ps, so the
# slew repair keeps a margin against the next route of the split nets. Flat
# timing of the top reads hold inside the partition 4 to 6 ps worse than the
# partition alone, so the hold repair keeps 10 ps, which also covers the
# change from estimated to routed wires on the new nets.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
eco_begin
eco_report 6_1_eco_input
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

eco_report 6_1_eco_repair

# legalisation, routing and fill (flow/common/eco.tcl)
eco_finish 6_1_eco [list global_route -allow_congestion \
  -congestion_report_file $build_dir/reports/6_1_eco_congestion.rpt]

# The database is saved ahead of extraction, which drops the router's
# patches.
save_stage 6_1_eco

# extracted timing after the route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
eco_report 6_1_eco
