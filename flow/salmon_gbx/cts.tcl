source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage 3_3_place_dp
read_top_flow_constraints
apply_dont_use
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(PROJECT)/flow/salmon_gbx/clock_balance.tcl
source $::env(PROJECT)/flow/salmon_gbx/lines.tcl
set balance_parasitics placement

# clock port buffers, muxes and gates
# Synthesis maps each clock_mux to an AO21x1 and clock_gate to ICGx1 in RVT,
# which gave 300 ps slews at the tree roots. They are sized up in LVT, and
# each port buffer and its mux stand at the pin, so that the mux drives the
# tree root over a short wire.
set die_top [[$block getDieArea] yMax]
foreach port {core_clk cfg_clk phy0_rxclk phy1_rxclk phy2_rxclk phy3_rxclk} {
  set bterm [$block findBTerm $port]
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set inward [expr {$pin_y > $die_top / 2 ? -6000 : 6000}]
  foreach port_load [[$bterm getNet] getITerms] {
    set buffer [$port_load getInst]
    $buffer swapMaster [$db findMaster BUFx6f_ASAP7_75t_L]
    $buffer setLocation $pin_x [expr {$pin_y + $inward}]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match AO21* [[[$iterm getInst] getMaster] getName]]} {
        set mux [$iterm getInst]
        $mux swapMaster [$db findMaster AO21x2_ASAP7_75t_L]
        if {$port eq "core_clk"} {
          set core_mux $mux
        }
        # AO21 is A1 & A2 | B: the port's clock takes A1 or A2, the other
        # one the select and B the scan clock.
        set clock_pin [[$iterm getMTerm] getName]
        if {$clock_pin eq "B"} {
          error "[$mux getName] takes its functional clock at B"
        }
        dict set mux_select_pin $mux [expr {$clock_pin eq "A1" ? "A2" : "A1"}]
        $mux setLocation [expr {$pin_x + 1000}] [expr {$pin_y + $inward}]
        dict set mux_places $mux [$mux getLocation]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  }
}

# clock gates split by location
# Each clock_gate in the RTL gates 256 to 937 registers spread over a bank's
# writer or the release strips. Built as one gate with its own tree below it,
# the gated registers came 130 to 250 ps after the gate's clock pin, and the
# builder delayed the rest of the tree to match (40 delay buffers, registers
# 580 to 760 ps at SS in top_cts_1). Each gate is therefore copied once for
# every cluster of at most $gate_cluster registers, by recursive halving of
# its registers along the wider spread, and each copy stands at the centre of
# its cluster. The copies share the enable and test enable, so the gated
# registers sit one gate below a leaf of the main tree. A cluster is also
# halved while its registers span more than $gate_span um in x and y
# together: in top_route_3 clusters of up to 130 um gave 45 clock pins over
# the 60 ps clock slew limit, the worst 142 ps.
set gate_cluster 24
set gate_span 40

proc halve {pins} {
  global gate_cluster gate_span block
  if {[llength $pins] < 2} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [centre [$pin getBBox]] x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {($width + $height) / double([$block getDbUnitsPerMicron])}]
  if {[llength $pins] <= $gate_cluster && $span <= $gate_span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap p [lsort -integer -index $axis $points] {lindex $p 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]]] [halve [lrange $sorted $half end]]]
}

proc split_clock_gate {gate} {
  global block
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [halve $sinks]
  set copies 0
  foreach cluster $clusters {
    set xs {}
    set ys {}
    foreach pin $cluster {
      lassign [centre [$pin getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$copies == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $cluster {
        $pin disconnect
        $pin connect $net
      }
    }
    incr copies
  }
  puts [format "clock gate %s: %d registers in %d copies" [$gate getName] [llength $sinks] $copies]
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    split_clock_gate $inst
  }
}
legalize

# macro clock pins off the tree
# The builder puts macros and clock gates on one tree balanced against the
# partitions' insertion, which delayed every register by 270 ps and clocked
# the SRAMs far from the registers that they talk to. The SRAM and partition
# clock pins are joined by hand below.
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      lappend srams $inst
      [$inst findITerm clk] disconnect
    }
    module_receiver {
      lappend partitions $inst
      [$inst findITerm core_clk] disconnect
    }
  }
}

# clock trees
# The gate copies and the ungated registers share one tree
# (-no_insertion_delay), and only the two root nets get trees, so that each
# copy drives its registers directly. Built apart, the gates came 8 buffers
# deep on a tree of their own and each copy took two more levels below it.
# With BUFx24 every 80 um the latest registers came at 557 ps in a trial
# build, against 735 ps with the stock spacing of BUFx12, which left nine
# buffers from root to leaf.
clock_tree_synthesis \
  -clk_nets {core_clock cfg_clock} \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -distance_between_buffers 80 \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets

# The builder moves the driver of each root net, here the clock mux, to the
# centre of its sinks. The muxes go back beside their pins, and the core_clk
# mux gets a strong buffer beside it for the wire to the tree's root.
dict for {mux place} $mux_places {
  $mux setLocation {*}$place
}
set dbu [$block getDbUnitsPerMicron]
lassign [centre [$core_mux getBBox]] mux_x mux_y
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets [[[$core_mux findITerm Y] getNet] getName]] \
  -location [list [expr {$mux_x / double($dbu) + 2.0}] [expr {$mux_y / double($dbu)}]] \
  -buffer_name core_clock_drive -net_name core_clock_trunk
[[$core_mux findITerm Y] getNet] setSigType CLOCK

# scan clock and clock select lines
# Each clock mux is an AO21 whose B input takes scan_clk AND scan_mode and
# whose A1 takes NOT scan_mode. Both nets run from the west edge to the six
# muxes at their pins, over 1 mm of wire. Driven by one gate each, they
# read 2.9 ns of slew at the mux inputs at SS in top_signoff_1. Each net
# now runs in two lines of repeaters, one along the channel south of the
# partitions to the rxclk muxes and one along the channel between the
# partitions and the banks and then north between banks 1 and 2 to the
# core_clk and cfg_clk muxes, with a repeater every 60 um and each mux fed
# by the nearest repeater.
set scan_net [[$core_mux findITerm B] getNet]
set select_net [[$core_mux findITerm [dict get $mux_select_pin $core_mux]] getNet]
dict for {mux select_pin} $mux_select_pin {
  if {[[$mux findITerm B] getNet] ne $scan_net || [[$mux findITerm $select_pin] getNet] ne $select_net} {
    error "[$mux getName] does not share the scan clock and select nets of [$core_mux getName]"
  }
}
set west [expr {3.0 * $dbu}]
foreach net [list $scan_net $select_net] master {AND2x6_ASAP7_75t_L INVx6_ASAP7_75t_L} {
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster [$db findMaster $master]
  set port_y [lindex [centre [[$block findBTerm scan_mode] getBBox]] 1]
  $gate setLocation [expr {int($west)}] [expr {int($port_y)}]
}

set south_muxes {}
set north_muxes {}
dict for {mux place} $mux_places {
  if {[lindex $place 1] < $die_top / 2} {
    lappend south_muxes $mux
  } else {
    lappend north_muxes $mux
  }
}
set source_y [expr {[lindex [centre [[$block findBTerm scan_mode] getBBox]] 1] / double($dbu)}]
set south_x [expr {[tcl::mathfunc::max {*}[lmap mux $south_muxes {lindex [dict get $mux_places $mux] 0}]] / double($dbu)}]
set north_x [expr {[lindex [dict get $mux_places [lindex $north_muxes 0]] 0] / double($dbu)}]
set north_y [expr {[lindex [dict get $mux_places [lindex $north_muxes 0]] 1] / double($dbu) - 2.0}]
# the channel south of the partitions and the one between them and the banks
set south_channel 4.5
set band_channel 68.6
proc line_pin {mux kind} {
  global mux_select_pin
  return [$mux findITerm [expr {$kind eq "scan" ? "B" : [dict get $mux_select_pin $mux]}]]
}
foreach net [list $scan_net $select_net] kind {scan select} name {scan_clock_line select_line} {
  repeater_line $net [list [list 3.0 $source_y] [list 3.0 $south_channel] [list $south_x $south_channel]] \
    [lmap mux $south_muxes {line_pin $mux $kind}] ${name}_south
  repeater_line $net [list [list 3.0 $source_y] [list 3.0 $band_channel] [list $north_x $band_channel] [list $north_x $north_y]] \
    [lmap mux $north_muxes {line_pin $mux $kind}] ${name}_north
}
legalize

# register groups (clock_balance.tcl)
set_propagated_clock [all_clocks]
set registers [top_registers]

# The registers are balanced below to the 99th percentile of the group ends.
set ends [group_ends $registers]
set target [balance_target $ends]
set ends [lsort -real [dict values $ends]]
puts [format "register groups: %d, end %.1f to %.1f ps, target %.1f ps" \
  [llength $ends] [lindex $ends 0] [lindex $ends end] $target]

# macro clock pins on the register tree
# Each SRAM and partition has a buffer of its own beside its pin, which takes
# the clock from a branch buffer beside a tree buffer where it arrives at
# its target, so that the long wire loads no register's net. The wire is
# counted at 0.5 ps/um, as the repair splits it. The targets are those of
# clock_balance.tcl. Each buffer is hung 20 ps early, and the balancing
# below brings it to its target.
set partition_target [partition_target $target]
set sram_target [sram_target $target]

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*_core_clock$} [$inst getName]] || $inst eq $core_mux} {
    set pin [get_pins [$inst getName]/Y]
    lappend taps [list $inst [core_arrival $pin]]
  }
}

set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
proc hang {name x y target pins} {
  global block buffer_master taps
  set best 1e30
  foreach tap $taps {
    lassign $tap driver arrival
    lassign [centre [$driver getBBox]] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set estimate [expr {$arrival + 0.5 * $distance + 75.0}]
    if {abs($estimate - $target) < $best} {
      set best [expr {abs($estimate - $target)}]
      set chosen $driver
      set chosen_estimate $estimate
    }
  }
  lassign [centre [$chosen getBBox]] tap_x tap_y
  set branch [odb::dbInst_create $block $buffer_master ${name}_branch]
  $branch setLocation [expr {$tap_x + 1000}] $tap_y
  $branch setPlacementStatus PLACED
  # A net named as an instance loses its parasitics in the SPEF reader
  # (STA-1652), so the net's name differs from the buffer's.
  set branch_net [odb::dbNet_create $block ${name}_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [[$chosen findITerm Y] getNet]
  [$branch findITerm Y] connect $branch_net
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "macro clock: %s from %s, estimated %.1f ps against a target of %.1f ps" \
    $name [$chosen getName] $chosen_estimate $target]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set box [$inst getBBox]
  set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -4000 : 4000}]
  hang [$inst getName]_clock [expr {int($x + $outward)}] [expr {int($y)}] [expr {$sram_target - 20.0}] [list $pin]
}
foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  lassign [centre [$pin getBBox]] x y
  regexp {(\d)$} [$inst getName] -> m
  hang partition_clock_$m [expr {int($x + 2000)}] [expr {int($y + 3 * $row_height)}] [expr {$partition_target - 20.0}] [list $pin]
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
legalize

# leaf balancing (clock_balance.tcl)
balance_leaves $registers $target [macro_targets $target] 10 leaf_delay
legalize

# cfg_clk held back
# The register reads from core_clk into cfg_clk lose the difference of the
# two insertions, so cfg_clk takes buffers at its root until it arrives
# within its 350 ps limit.
estimate_parasitics -placement
set cfg_root [$block findInst clkbuf_0_cfg_clock]
set cfg_input [$cfg_root findITerm A]
lassign [$cfg_root getLocation] root_x root_y
set count 0
while {$count < 16} {
  sta::worst_slack_cmd max
  set cfg_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] cfg_clk] {
    lappend cfg_times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set cfg_mean [expr {[tcl::mathop::+ {*}$cfg_times] / [llength $cfg_times]}]
  if {$cfg_mean > 315.0} break
  set upstream [$cfg_input getNet]
  set delay [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] cfg_delay_$count]
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block cfg_delay_net_$count]
  $net setSigType CLOCK
  $cfg_input disconnect
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  $cfg_input connect $net
  estimate_parasitics -placement
  incr count
}
puts [format "cfg_clk: %d buffers at the root, mean insertion %.1f ps" $count $cfg_mean]

legalize
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 4_1_cts
report_hierarchy_clock 4_1_cts
report_stage_timing 4_1_cts
report_stage_design 4_1_cts

save_stage 4_1_cts
