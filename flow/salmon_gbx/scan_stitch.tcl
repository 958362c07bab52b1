source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/scan.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/salmon_gbx/lines.tcl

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

# scan enable line to the partitions
# Placement repair built one buffer tree for the scan enables of the top's
# 6,448 flops and the four partitions, and the partitions hung at its far
# end: scan_en reached the falling-edge capture flops of partition 3
# through about 30 buffers of up to 72 loads each, 3.5 ns, against a half
# cycle less the 3 ns outside (flat shift setup -2,447 ps in top_route_4).
# The partitions' scan_en pins, on their west edges 23 um above the core's
# bottom, now take a line of repeaters of their own from the port buffer,
# down the west edge and along the channel south of the partitions. The
# top's flops stay on the port buffer's net for placement repair.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "module_receiver"} {
    lappend partition_pins [$inst findITerm scan_en]
  }
}
# The line starts at the port's input buffer. The timing-driven global
# placement has already buffered the net, so each pin leaves a net of
# placement buffers, whose unloaded drivers go.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan_en does not enter through one port buffer"
}
set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set old_nets [lmap pin $partition_pins {$pin getNet}]
set dbu [$block getDbUnitsPerMicron]
set source_y [expr {[lindex [centre [[$block findBTerm scan_en] getBBox]] 1] / double($dbu)}]
set east_pin [tcl::mathfunc::max {*}[lmap pin $partition_pins {lindex [centre [$pin getBBox]] 0}]]
repeater_line $scan_enable [list [list 3.0 $source_y] [list 3.0 4.5] [list [expr {$east_pin / double($dbu)}] 4.5]] \
  $partition_pins scan_enable_line
foreach net [lsort -unique $old_nets] {
  remove_unloaded_drivers $net
}
puts "scan: the partitions' scan_en pins on a line of their own"

check_constraints
estimate_parasitics -placement
report_stage_timing 3_2_scan_stitch

save_stage 3_2_scan_stitch
