# core_clk leaf balancing, shared by the tree stage (placement parasitics)
# and the balance stage (global-route parasitics)
#
# A group is a gate copy with its registers, or an ungated register, and its
# end is the latest arrival among its registers. The tree builder balances
# the levels of its tree but not the gate copies, which bring their
# registers 40 to 80 ps after the ungated ones on the same leaf, and its wire
# repair leaves some leaves late. Routed wires then spread the leaves again:
# in top_route_3 the registers read 450 to 555 ps on placement parasitics
# and 504 to 689 ps on global-route parasitics at SS.

# Offsets of the macro clock pins from the registers' target. The SRAM
# inputs need about 50 ps of hold and come from the writers' gated
# registers, so the SRAMs are clocked 35 ps ahead of the registers. The
# partitions' outputs into the writers' input registers want the partitions
# a little late, so their flops are centred 10 ps after the registers. Both
# offsets keep the skew across the hierarchy within 100 ps.
set sram_lead 35.0
set partition_lag 10.0

source $::env(PROJECT)/flow/salmon_gbx/lines.tcl

# core_clk arrival at a pin, ps, at the first corner loaded
proc core_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times core_clk]] 0]]
}

proc top_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

# {group clock pin: latest arrival of its registers}, on the parasitics of
# $::balance_parasitics (placement or global_routing)
proc group_ends {registers} {
  estimate_parasitics -$::balance_parasitics
  sta::worst_slack_cmd max
  set ends [dict create]
  foreach inst $registers {
    set arrival [core_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival eq ""} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set clock_pin [[$driver getInst] findITerm CLK]
    }
    if {![dict exists $ends $clock_pin] || [dict get $ends $clock_pin] < $arrival} {
      dict set ends $clock_pin $arrival
    }
  }
  return $ends
}

# the 99th percentile of the group ends
proc balance_target {ends} {
  set ends [lsort -real [dict values $ends]]
  return [lindex $ends [expr {int(0.99 * ([llength $ends] - 1))}]]
}

proc sram_target {target} {
  return [expr {$target - $::sram_lead}]
}

proc partition_target {target} {
  lassign [partition_insertion slow] inner_min inner_max
  return [expr {$target - ($inner_min + $inner_max) / 2 + $::partition_lag}]
}

# {macro clock pin: its target}
proc macro_targets {target} {
  set targets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram7_64x256 { dict set targets [$inst findITerm clk] [sram_target $target] }
      module_receiver { dict set targets [$inst findITerm core_clk] [partition_target $target] }
    }
  }
  return $targets
}

# Each group that ends more than 10 ps before the target, and each SRAM or
# partition clock pin more than 10 ps before its own, gets a buffer of its
# own ahead of it, round by round. The buffer is sized to its loads, so that
# each step adds about 25 ps. On global-route parasitics each round's
# buffers are routed before the next round is measured.
proc balance_leaves {registers target macro_targets rounds prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set group_end [group_ends $registers]
    set ends [lsort -real [dict values $group_end]]
    set early [dict create]
    dict for {clock_pin arrival} $group_end {
      if {$arrival < $target - 10.0} {
        dict lappend early [[$clock_pin getNet] getName] $clock_pin
      }
    }
    dict for {clock_pin pin_target} $macro_targets {
      set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
      if {[core_arrival [get_pins $name]] < $pin_target - 10.0} {
        dict lappend early [[$clock_pin getNet] getName] $clock_pin
      }
    }
    puts [format "leaf balancing: round %d, groups end %.1f to %.1f ps, %d nets with early groups" \
      $round [lindex $ends 0] [lindex $ends end] [dict size $early]]
    if {[dict size $early] == 0} break
    dict for {net_name pins} $early {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [centre [$pin getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
      set load_pins [lmap pin $pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
      set size [expr {[llength $pins] <= 4 ? 4 : [llength $pins] <= 12 ? 8 : 12}]
      insert_buffer -buffer_cell BUFx${size}_ASAP7_75t_L -net [get_nets $net_name] -load_pins $load_pins \
        -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      [[lindex $pins 0] getNet] setSigType CLOCK
      incr added
    }
    # On global-route parasitics the design is routed afresh after each
    # round. An incremental route of the new buffers stopped on the overflow
    # that the first route leaves for detailed routing (GRT-0232), and with
    # that overflow allowed had not ended after 40 minutes (top_route_5).
    if {$::balance_parasitics eq "global_routing"} {
      legalize
      top_global_route
    }
  }
  puts "leaf balancing: $added buffers"
  return $added
}
