source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage_corners 4_1_cts
read_top_built_constraints
apply_dont_use
estimate_parasitics -placement

# repair at SS and FF
# The SRAM inputs and the few cfg_clk to core_clk bits take most of the hold
# buffers. The margin covers the change to routed parasitics. Slew is
# repaired to 70% of the limit: repaired to the limit on placement
# parasitics, 695 pins of the routed top read over it at SS in
# top_signoff_1, most of them on the release chain's select nets and the
# clock gate copies' enables.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 60
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -max_utilization 60

legalize
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 4_2_post_cts
report_hierarchy_clock 4_2_post_cts
report_corner_timing 4_2_post_cts
report_stage_design 4_2_post_cts
check_constraints

save_stage 4_2_post_cts
