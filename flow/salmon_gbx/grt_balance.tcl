source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl
source $::env(PROJECT)/flow/salmon_gbx/clock_balance.tcl
source $::env(PROJECT)/flow/salmon_gbx/groute_setup.tcl

# core_clk leaf balancing on global-route parasitics
# The tree stage balances the register groups on placement parasitics. Routed,
# the long tree nets run around the partitions, which leave the top only M7
# over them, and along the crowded channel between the partitions and the
# banks, so the leaves spread again: registers 504 to 689 ps and 213 ps of
# skew across the hierarchy at SS on global-route parasitics in top_route_3,
# against 450 to 555 ps and 101 ps on placement parasitics. This stage
# routes the design globally, balances the groups and macro clock pins
# again to the 99th percentile of their ends on those parasitics in two
# rounds, routing the design afresh after each, and saves the placement.
# The global route stage then routes it afresh.
open_top_stage 4_2_post_cts
read_top_built_constraints
apply_dont_use

top_global_route

set balance_parasitics global_routing
set registers [top_registers]
set ends [group_ends $registers]
set target [balance_target $ends]
set sorted [lsort -real [dict values $ends]]
puts [format "register groups on global-route parasitics: %d, end %.1f to %.1f ps, target %.1f ps" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
report_hierarchy_clock 4_3_grt_before_balance

# The placement is legal, so this moves nothing, but the detailed placer
# crashed on the first legalisation after a buffer insertion (signal 8 in
# Opendp::pointOffMacro) unless it had run once in the session.
legalize
balance_leaves $registers $target [macro_targets $target] 2 grt_delay

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_clock_tree 4_3_grt_balance
report_hierarchy_clock 4_3_grt_balance
report_stage_design 4_3_grt_balance

save_stage 4_3_grt_balance
