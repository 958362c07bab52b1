source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage_corners 4_3_grt_balance

# In shift every clock pin carries scan_clk, so paths between the core_clk,
# cfg_clk and rxclk trees become timed. They take their hold repair here.
set ::clock_tree_built 1
read_constraints $::env(PROJECT)/constraints/${design}_shift.sdc
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
apply_dont_use
estimate_parasitics -placement

# scan clock balance
# In shift each clock mux passes scan_clk into its own tree. The core_clk
# tree brings it to the registers about 550 ps after the mux, the cfg_clk
# tree after about 320 ps and the rxclk trees to the partitions' rxclk
# pins after about 60 ps, so the cfg_clk and rxclk registers launched shift
# data up to 300 ps before the core_clk registers captured it. Hold repair
# then filled those paths with 1,505 buffers, 40 of them in one chain ahead
# of a scan output, which cost that output 905 ps of its functional budget
# (top_signoff_1). Each mux but the core_clk one therefore takes a chain of
# delay buffers at its scan input. The cfg_clk mux takes them until its
# registers arrive within 15 ps of the core_clk registers' mean at SS. An
# rxclk mux takes them until its partition's rxclk pin is within 15 ps of
# the same partition's core_clk pin, as the partition's own shift timing
# takes its two clock pins: balanced on the trees' means instead, the
# pins stood about 300 ps apart in flat timing of top_route_4 and the
# partitions' rxclk to core_clk synchronizers missed hold by 233.5 ps.
# The functional clocks do not pass these chains.
set block [ord::get_db_block]
set db [ord::get_db]

# the registers and macro clock pins below a net of the clock network
proc tree_sinks {net} {
  set registers {}
  set macros {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # the tree builder's dummy loads drive nothing
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend macros $iterm
      } elseif {[string match ICG* $name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $macros]
}

# a partition's own insertion from a clock pin, the mean of min and max at SS
proc inner_insertion {pin} {
  global receiver_views
  set file [open $receiver_views/module_receiver_slow.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> value
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2}]
}

proc scan_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times scan_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times scan_clk slow]]
}

# mean scan_clk arrival at SS over the registers of the mux's tree, the
# partitions' flops counted at their pin plus their own insertion
proc tree_mean {mux} {
  lassign [tree_sinks [[$mux findITerm Y] getNet]] registers macros
  set times {}
  foreach iterm $registers {
    set arrival [scan_arrival $iterm]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  foreach iterm $macros {
    if {[[[$iterm getInst] getMaster] getName] ne "module_receiver"} continue
    set arrival [scan_arrival $iterm]
    if {$arrival ne ""} {
      lappend times [expr {$arrival + [inner_insertion [[$iterm getMTerm] getName]]}]
    }
  }
  if {[llength $times] == 0} {
    error "no register of [$mux getName]'s tree has a scan_clk arrival"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set muxes [dict create]
foreach port {core_clk cfg_clk phy0_rxclk phy1_rxclk phy2_rxclk phy3_rxclk} {
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match AO21* [[[$iterm getInst] getMaster] getName]]} {
      dict set muxes $port [$iterm getInst]
    }
  }
}
if {[dict size $muxes] != 6} {
  error "[dict size $muxes] of 6 clock muxes found"
}

set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set delays 0
for {set round 1} {$round <= 8} {incr round} {
  sta::worst_slack_cmd max
  set target [tree_mean [dict get $muxes core_clk]]
  set short {}
  dict for {port mux} $muxes {
    if {$port eq "core_clk"} continue
    if {[regexp {^phy(\d)_rxclk$} $port -> m]} {
      # partition m's rxclk pin against its own core_clk pin
      set block_pins [lmap pin {rxclk core_clk} {[$block findInst u_receiver_$m] findITerm $pin}]
      lassign [lmap pin $block_pins {scan_arrival $pin}] arrival reference
      set what "u_receiver_$m/rxclk"
    } else {
      set arrival [tree_mean $mux]
      set reference $target
      set what "$port registers"
    }
    puts [format "scan clock balance: round %d, %s %.1f ps against %.1f ps" $round $what $arrival $reference]
    if {$arrival < $reference - 15.0} {
      lappend short [list $mux [expr {$reference - $arrival}]]
    }
  }
  if {[llength $short] == 0} break
  # about 18 ps a buffer at SS, short of the gap so that no tree overshoots
  foreach item $short {
    lassign $item mux gap
    set count [expr {max(1, int($gap * 0.8 / 18.0))}]
    lassign [$mux getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set head [$mux findITerm B]
      set upstream [$head getNet]
      set buffer [odb::dbInst_create $block $delay_master scan_clock_delay_$delays]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_clock_delay_net_$delays]
      $head disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $head connect $net
      incr delays
    }
  }
  legalize
  estimate_parasitics -placement
}
puts "scan clock balance: $delays delay buffers"

repair_timing -hold -hold_margin 10 -max_utilization 60

legalize
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 4_4_shift_hold
report_stage_design 4_4_shift_hold

save_stage 4_4_shift_hold
