source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/scan.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl

open_top_stage 3_1_place_gp
read_top_flow_constraints

# Chains 40 to 46 take the core_clk flops in strips from west to east, and
# chain 47 the cfg_clk flops. A band of five rows keeps each step short.
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set band [expr {5 * $row_height}]
set domains [scan_domains]
if {[lsort [dict keys $domains]] ne {cfg_clk core_clk}} {
  error "scan flops on clocks [dict keys $domains], expected core_clk and cfg_clk"
}
set chains {}
foreach strip [split_strips [dict get $domains core_clk] 7] {
  lappend chains [list core_clk [order_chain $strip $band]]
}
lappend chains [list cfg_clk [order_chain [dict get $domains cfg_clk] $band]]

set index 40
set out [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain clock order
  stitch_chain $index $order
  puts "scan: chain $index on $clock holds [llength $order] flops"
  foreach inst $order {
    puts $out "$index $clock [$inst getName]"
  }
  incr index
}
close $out

check_constraints
estimate_parasitics -placement
report_stage_timing 3_2_scan_stitch

save_stage 3_2_scan_stitch
