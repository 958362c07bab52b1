source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage 3_3_place_dp
read_top_flow_constraints
apply_dont_use
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock muxes and gates sized up
# Synthesis maps each clock_mux to an AO21x1 and clock_gate to ICGx1, which
# gave 300 ps slews at the tree roots.
proc swap_size {inst size} {
  global db
  regsub {x[0-9p]+(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] "x$size\\1" name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no $name for [$inst getName]"
  }
  $inst swapMaster $master
}

# Each clock port buffer and its mux stand at the pin, so that the mux
# drives the tree root over a short wire.
set die_top [[$block getDieArea] yMax]
foreach port {core_clk cfg_clk phy0_rxclk phy1_rxclk phy2_rxclk phy3_rxclk} {
  set bterm [$block findBTerm $port]
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set inward [expr {$pin_y > $die_top / 2 ? -6000 : 6000}]
  foreach port_load [[$bterm getNet] getITerms] {
    set buffer [$port_load getInst]
    $buffer setLocation $pin_x [expr {$pin_y + $inward}]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match AO21* [[[$iterm getInst] getMaster] getName]]} {
        set mux [$iterm getInst]
        swap_size $mux 2
        if {$port eq "core_clk"} {
          set core_mux $mux
        }
        $mux setLocation [expr {$pin_x + 1000}] [expr {$pin_y + $inward}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    swap_size $inst 4
  }
}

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
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
legalize

# macro clock pins on the register tree
# Each partition has a buffer of its own above its pin, which takes the clock
# from the ungated register tree where it arrives earlier than its target by
# the partition's own insertion. The wire to the buffer is counted at
# 0.5 ps/um, as the repair splits it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
lassign [partition_insertion slow] inner_min inner_max

# The partitions' outputs into the writers' input registers want the
# partitions a little late, so their flops stand 30 ps after the mean. The
# SRAM inputs need about 50 ps of hold and come from the writers' gated
# registers, so the SRAMs are clocked 60 ps ahead of the mean.
set partition_target [expr {$register_mean - ($inner_min + $inner_max) / 2 + 30.0}]
set sram_target [expr {$register_mean - 60.0}]

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_.*_core_clock_regs|clkbuf_regs_\d+_core_clk|delaybuf_\d+_core_clk)$} [$inst getName]] || $inst eq $core_mux} {
    set pin [get_pins [$inst getName]/Y]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend taps [list $inst [sta::time_sta_ui [lindex [dict values [dict get $times core_clk]] 0]]]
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
    set estimate [expr {$arrival + 0.5 * $distance + 40.0}]
    if {abs($estimate - $target) < $best} {
      set best [expr {abs($estimate - $target)}]
      set chosen $driver
      set chosen_estimate $estimate
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [[$chosen findITerm Y] getNet]
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "macro clock: %s from %s, estimated %.1f ps against a target of %.1f ps" \
    $name [$chosen getName] $chosen_estimate $target]
}

# Each SRAM joins the register tree where the clock, carried on at about
# 1 ps/um as the repair splits the wire, reaches it at its target.
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set best 1e30
  foreach tap $taps {
    lassign $tap driver arrival
    if {$driver eq $core_mux} continue
    lassign [centre [$driver getBBox]] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set estimate [expr {$arrival + 1.0 * $distance}]
    if {abs($estimate - $sram_target) < $best} {
      set best [expr {abs($estimate - $sram_target)}]
      set chosen $driver
      set chosen_estimate $estimate
    }
  }
  set net [[$chosen findITerm Y] getNet]
  $pin connect $net
  puts [format "macro clock: %s on %s, estimated %.1f ps against a target of %.1f ps" \
    [$inst getName] [$net getName] $chosen_estimate $sram_target]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  lassign [centre [$pin getBBox]] x y
  regexp {(\d)$} [$inst getName] -> m
  hang partition_clock_$m [expr {int($x + 2000)}] [expr {int($y + 3 * $row_height)}] $partition_target [list $pin]
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100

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
