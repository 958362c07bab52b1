source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage_corners 4_2_post_cts

# In shift every clock pin carries scan_clk, so paths between the core_clk,
# cfg_clk and rxclk trees become timed. They take their hold repair here.
set ::clock_tree_built 1
read_constraints $::env(PROJECT)/constraints/${design}_shift.sdc
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
apply_dont_use
estimate_parasitics -placement

repair_timing -hold -hold_margin 10 -max_utilization 60

legalize
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 4_3_shift_hold
report_stage_design 4_3_shift_hold

save_stage 4_3_shift_hold
