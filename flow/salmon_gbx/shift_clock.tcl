source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl
source $::env(PROJECT)/flow/common/eco.tcl

# Scan clock of the partitions' rxclk pins from their own core_clk branch
# (design review F7)
# In shift each partition's rxclk and core_clk pins carry scan_clk. Up to
# this stage the rxclk pin took it through the rxclk mux, from a line of
# repeaters along the south edge and a chain of delay buffers that the
# shift stage (shift_hold.tcl) sized on placement estimates, while the
# core_clk pin took it through the core_clk mux and the core_clk tree. The
# two paths shared only the port buffer and one AND gate, about 60 ps of
# some 580 ps at SS. Sign-off's constraints derate early paths by 0.95 and
# late ones by 1.05, so a hold check across the two pins loses about a
# tenth of the unshared path, more than the hold margin of the partitions'
# crossings. On the ECO's routed top of top_route_14 the rxclk pins stood
# between 1.6 ps behind and 58.6 ps ahead of the core_clk pins at SS, and
# 20 to 68 ps ahead at FF (midway arrivals at this stage's input). Flat
# timing in shift read -86.6 ps at SS from the write pointer's Gray
# register to its first synchronizer stage in u_receiver_3. In u_receiver_2,
# whose pins stood within 1.6 ps, it read -26.3 ps that way and -18.4 ps
# the other way, from the read pointer's Gray register to its rxclk
# synchronizer, so no delay at the rxclk mux could meet both.
#
# Here each rxclk mux takes its scan input from the partition's own
# core_clk branch, beside the core_clk pin: an inverter on a net of the
# branch, its output over the partition to a NOR2 beside the mux, whose
# other input is the mux's select (NOT scan_mode), so that the NOR2 gives
# the branch's clock AND scan_mode. In the functional mode the NOR2 holds
# the mux's scan input at 0, as the AND gate did, and in shift the branch
# carries scan_clk, so the mux passes the same clock as before, and the
# partition's two pins share the path from the scan_clk port down to the
# branch net. The branch net is the one from which the new path reaches
# the rxclk pin closest to the core_clk pin's arrival at SS, and delay
# buffers behind the NOR2 take up the rest. The south scan clock line and
# the muxes' delay chains then drive nothing and are removed.
#
# The same stage repairs hold in shift: sign-off's shift hold of
# top_route_14 failed by 20.2 ps at SS from s_axil_awaddr[7] to
# u_axil_regs.aw_index[5], a path that the ECO's hold repair, which runs in
# the functional mode only, does not see.

open_top_stage_corners 6_1_eco
set ::clock_tree_built 1
read_constraints $::env(PROJECT)/constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]
apply_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The route below lays every signal net and the clock roots and trunks
# again, as the ECO stage's does, and each keeps the guides that the ECO's
# route gave it (eco_keep_clock_guides and eco_keep_signal_guides in
# flow/common/eco.tcl).
set eco_clock_guides 1
set eco_signal_guides 1
eco_begin
eco_report 6_2_shift_input

# scan_clk arrival at an instance pin, rising, in ps, at corner
proc scan_at {iterm corner} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times scan_clk $corner]} {
    error "no scan_clk arrival at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $times scan_clk $corner]]
}

# A net without parasitics (a new one) counts a wire of 0.2 fF/um over the
# half perimeter of its pins, for the delays below; the route gives it its
# real wire.
proc estimate_wire {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  set_load [expr {0.2 * $length}] [get_nets [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set m 0} {$m < 4} {incr m} {
  set partition [$block findInst u_receiver_$m]
  puts [format "scan clock share: before, u_receiver_%d rxclk %.1f ps, core_clk %.1f ps at SS; %.1f and %.1f ps at FF" $m \
    [scan_at [$partition findITerm rxclk] slow] [scan_at [$partition findITerm core_clk] slow] \
    [scan_at [$partition findITerm rxclk] fast] [scan_at [$partition findITerm core_clk] fast]]
}

# the cells and nets that only the old scan input of a mux used
set removed_cells {}
set shares [dict create]
for {set m 0} {$m < 4} {incr m} {
  set partition [$block findInst u_receiver_$m]
  set rx_pin [$partition findITerm rxclk]
  set core_pin [$partition findITerm core_clk]
  set mux [[[$rx_pin getNet] getFirstOutput] getInst]
  if {![string match AO21* [[$mux getMaster] getName]]} {
    error "u_receiver_$m/rxclk is driven by [$mux getName], not an AO21 clock mux"
  }
  # the select is the input that the south select line drives
  set select ""
  foreach name {A1 A2} {
    set driver [[[$mux findITerm $name] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match select_line_south_* [[$driver getInst] getName]]} {
      set select [$mux findITerm $name]
    }
  }
  if {$select eq ""} {
    error "[$mux getName] has no input on the south select line"
  }
  # old scan input: delay buffers back to the south scan clock line
  set scan_input [$mux findITerm B]
  set driver [[[$scan_input getNet] getFirstOutput] getInst]
  while {[string match scan_clock_delay_* [$driver getName]]} {
    lappend removed_cells $driver
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match scan_clock_line_south_* [$driver getName]]} {
    error "[$mux getName]'s scan input comes from [$driver getName], not the south scan clock line"
  }

  # the core_clk branch, from the pin back to partition_clock_m_buffer
  set branch {}
  set net [$core_pin getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "u_receiver_$m's core_clk branch has [$driver getName] ([[$driver getMaster] getName]), not a buffer"
    }
    # the inverter stands at the next cell downstream on this net
    lappend branch [list $net $driver]
    if {[$driver getName] eq "partition_clock_${m}_buffer"} break
    set net [[$driver findITerm A] getNet]
    if {[llength $branch] > 12} {
      error "u_receiver_$m's core_clk branch has no partition_clock_${m}_buffer within 12 buffers"
    }
  }
  dict set shares $m [dict create partition $partition rx_pin $rx_pin core_pin $core_pin mux $mux \
    select $select branch $branch delays {}]
}

# The mux inputs are disconnected first, so that the old line and chains
# drive nothing. Then they go, with every net left without a pin.
dict for {m share} $shares {
  [[dict get $share mux] findITerm B] disconnect
}
foreach inst [$block getInsts] {
  if {[string match scan_clock_line_south_* [$inst getName]]} {
    lappend removed_cells $inst
  }
}
set removed_cells [lsort -unique $removed_cells]
foreach inst $removed_cells {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $removed_cells [$iterm getInst]] < 0} {
        error "[$inst getName] still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set nets_of_removed {}
foreach inst $removed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets_of_removed $net
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net [lsort -unique $nets_of_removed] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "scan clock share: [llength $removed_cells] cells of the south scan clock line and the rxclk muxes' delay chains removed, with $removed_nets nets"

# new scan input of each mux: the inverter on the pin's net first
dict for {m share} $shares {
  set mux [dict get $share mux]
  lassign [lindex [dict get $share branch] 0] tap_net -
  lassign [centre_of [dict get $share core_pin]] x y
  set inverter [new_cell INVx6_ASAP7_75t_L scan_share_inverter_$m $x [expr {$y + 2 * 270}]]
  set inverted [new_net scan_share_inverted_$m]
  [$inverter findITerm A] connect $tap_net
  [$inverter findITerm Y] connect $inverted
  lassign [$mux getLocation] x y
  set gate [new_cell NOR2x2_ASAP7_75t_L scan_share_gate_$m [expr {$x - 2000}] $y]
  [$gate findITerm A] connect $inverted
  [$gate findITerm B] connect [[dict get $share select] getNet]
  set gated [new_net scan_share_net_$m]
  [$gate findITerm Y] connect $gated
  [$mux findITerm B] connect $gated
  foreach net [list $inverted $gated] {
    estimate_wire $net
  }
  dict set share inverter $inverter
  dict set share gate $gate
  dict set shares $m $share
}
sta::delays_invalid

# The new path's delay, from the tap net at the inverter's input to the
# rxclk pin, measured with the inverter on the pin's net; each partition
# then takes the tap whose arrival plus that delay comes closest to the
# core_clk pin's without passing it, and delay buffers for the rest.
set delay_master BUFx2_ASAP7_75t_R
proc delay_step {corner} {
  return [dict get {slow 18.0 fast 11.0} $corner]
}
dict for {m share} $shares {
  set inverter [dict get $share inverter]
  set new_delay [expr {[scan_at [dict get $share rx_pin] slow] - [scan_at [$inverter findITerm A] slow]}]
  set target [scan_at [dict get $share core_pin] slow]
  set chosen ""
  foreach entry [dict get $share branch] {
    lassign $entry net driver
    # the arrival at the driver's output, where the inverter would hang
    set arrival [scan_at [$driver findITerm Y] slow]
    if {$arrival + $new_delay <= $target + 5.0} {
      set chosen $entry
      set chosen_arrival $arrival
      break
    }
  }
  if {$chosen eq ""} {
    lassign [lindex [dict get $share branch] end] net driver
    set chosen [lindex [dict get $share branch] end]
    set chosen_arrival [scan_at [$driver findITerm Y] slow]
  }
  lassign $chosen tap_net tap_driver
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $tap_net
  lassign [centre_of [$tap_driver findITerm Y]] x y
  $inverter setLocation [expr {int($x)}] [expr {int($y + 270)}]
  estimate_wire [[$inverter findITerm Y] getNet]
  set gap [expr {$target - $chosen_arrival - $new_delay}]
  puts [format "scan clock share: u_receiver_%d from %s after %s, %.1f ps at SS, new path %.1f ps, core_clk pin %.1f ps, %.1f ps short" \
    $m [$tap_net getName] [$tap_driver getName] $chosen_arrival $new_delay $target $gap]
}
sta::delays_invalid

# delay buffers behind the NOR2, in rounds, until each rxclk pin stands
# within 6 ps of its core_clk pin at SS without passing it by more
set delays 0
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  dict for {m share} $shares {
    set rx [scan_at [dict get $share rx_pin] slow]
    set core [scan_at [dict get $share core_pin] slow]
    set rx_fast [scan_at [dict get $share rx_pin] fast]
    set core_fast [scan_at [dict get $share core_pin] fast]
    puts [format "scan clock share: round %d, u_receiver_%d rxclk %.1f against core_clk %.1f ps at SS, %.1f against %.1f ps at FF" \
      $round $m $rx $core $rx_fast $core_fast]
    set gap [expr {$core - $rx}]
    if {$gap < 6.0} continue
    set count [expr {max(1, int(($gap + 4.0) / [delay_step slow]))}]
    set mux [dict get $share mux]
    lassign [$mux getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set head [$mux findITerm B]
      set upstream [$head getNet]
      set buffer [new_cell $delay_master scan_share_delay_$delays [expr {$x - 3000}] $y]
      set net [new_net scan_share_delay_net_$delays]
      $head disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $head connect $net
      estimate_wire $upstream
      estimate_wire $net
      incr delays
    }
    incr changed
  }
  sta::delays_invalid
  if {$changed == 0} break
}
puts "scan clock share: $delays delay buffers"
dict for {m share} $shares {
  set rx [scan_at [dict get $share rx_pin] slow]
  set core [scan_at [dict get $share core_pin] slow]
  puts [format "scan clock share: u_receiver_%d rxclk %.1f ps, core_clk %.1f ps at SS; %.1f and %.1f ps at FF" $m \
    $rx $core [scan_at [dict get $share rx_pin] fast] [scan_at [dict get $share core_pin] fast]]
  if {abs($rx - $core) > 15.0} {
    error [format "u_receiver_%d's rxclk pin stands %.1f ps from its core_clk pin at SS after the balance" $m [expr {$rx - $core}]]
  }
}

# hold repair in shift, with the margin of the ECO's functional repair
# No estimator is set up in this session (EST-0027), so the new buffers'
# nets carry no wire here. A buffer without its wire is faster, so the
# repair errs towards more delay; the final stage times the routed wires.
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
eco_report 6_2_shift_repair

# legalisation, routing and fill (flow/common/eco.tcl), on a global route
# of the whole design with the route stage's layers and adjustments
# Routed alone, with the root and trunk clock nets kept without their
# non-default rule, the 482 changed nets of the first run of this stage
# ended with 25 metal spacing violations on M1 and M2 between those clock
# nets and the rails, and after two rounds of routing them again with their
# rule, ten nets were left without wires. The ECO stage's route of every
# signal net and of the roots and trunks with their rule, to the router's
# own end, had ended clean on the same layout, so that route is taken here.
set eco_reroute signals
# The clock nets without a non-default rule keep their wires in that
# route, and the router cannot move a net without guides. On top_route_14's
# ECO database the route of this stage held one M2 short between the kept
# wire of leaf_delay_net_24925929 (a 0.5 um clock hop between two delay
# buffers of u_flit_writer's east hold gate in module 2) and the new wire
# of net27616, from its 17th iteration to past its 57th. Both nets are
# routed again here: a net left out of eco_begin's record counts as changed.
foreach name {leaf_delay_net_24925929 net27616} {
  if {![dict exists $eco_pins $name]} {
    error "net $name, routed again for a short of an earlier run, is not in the design"
  }
  dict unset eco_pins $name
}
proc eco_global_route {} {
  global build_dir
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6 0.05
  pin_access
  global_route -congestion_iterations 10 -allow_congestion \
    -critical_nets_percentage 20 -resistance_aware \
    -congestion_report_file $build_dir/reports/6_2_shift_congestion.rpt
}
eco_finish 6_2_shift eco_global_route

save_stage 6_2_shift
