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

# port buffers of the top's scan outputs
# stitch_chain joins each scan output straight to its chain's last flop
# output, which also feeds logic, and takes away the port buffer that drove
# the tie cell. Only a long wire then got a buffer from later repair, and
# scan_out[40], whose chain ends beside its port, had none in top_route_4
# (signoff's electrical port_buffers). Each scan output of the top's chains
# gets a buffer of its own beside its pin.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set k 40} {$k < $index} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_master scan_out_buffer_$k]
  set port_net [odb::dbNet_create $block scan_out_net_$k]
  $bterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
puts "scan: [expr {$index - 40}] scan outputs buffered"

check_constraints
estimate_parasitics -placement
report_stage_timing 3_2_scan_stitch

save_stage 3_2_scan_stitch
