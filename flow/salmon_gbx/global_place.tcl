source $::env(PROJECT)/flow/salmon_gbx/setup.tcl

open_top_stage 2_2_scan_swap
read_top_flow_constraints
apply_dont_use

# port buffers
# buffer_ports leaves out clock inputs, inputs that case analysis holds and
# outputs driven by a partition, so those get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer_$name -net_name port_net_$name
}

# The top-level cells spread out once the release regions are placed: from
# an overflow of about 0.3 the wire length doubled while the overflow fell to
# 0.1, and detailed placement then missed setup by 800 ps (top_route_17).
# Placement therefore stops at 0.3 and leaves the rest to legalization.
global_placement -timing_driven -density 0.60 -overflow 0.3 -pad_left 1 -pad_right 1

# read bus slots
# The SRAMs' read data pins all lie in the lowest 12.3 um of each macro, so
# gates placed beside their pins put the 928-bit bus on two 12 um bands of M6
# over each bank, and global route overflowed there and pushed the clock
# nets into long detours (top_route_7). Each strip's gates are therefore
# spread evenly over the band's height, in the order of the pins that they
# read. Every bank reads the same pins for the same bits, so a bus bit keeps
# one height from bank to bank. Four rows at each end of the band stay free
# of gates, since the top gcell row over bank 2 overflowed on M6 with gates
# up to the band's edge. The gates move after global placement, which
# keeps the rest of the placement. Fixed during it, they drew the tracker
# apart into two clusters (-470 ps at detailed placement).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_pin_y {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "fakeram7_64x256"} {
        set box [$driver getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return ""
}

foreach group [$block getGroups] {
  if {![string match release_bank* [$group getName]]} continue
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set gates {}
  set others {}
  foreach inst [$group getInsts] {
    set pin_y [read_pin_y $inst]
    if {$pin_y ne ""} {
      lappend gates [list $inst $pin_y [$inst getName]]
    } else {
      lappend others $inst
    }
  }
  set gates [lsort -real -index 1 [lsort -dictionary -index 2 $gates]]
  set margin [expr {round(1.08 * $dbu)}]
  set pitch [expr {double([$box yMax] - [$box yMin] - 2 * $margin) / [llength $gates]}]
  set columns 3
  set column_pitch [expr {([$box xMax] - [$box xMin]) / $columns}]
  set slot 0
  foreach gate $gates {
    set inst [lindex $gate 0]
    set x [expr {int([$box xMin] + ($slot % $columns) * $column_pitch)}]
    set y [expr {int([$box yMin] + $margin + ($slot + 0.5) * $pitch)}]
    $inst setLocation $x $y
    incr slot
  }

  # select copies beside the gates that they drive
  foreach inst $others {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] eq $group} {
          lassign [[$load getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $ys] > 0} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
  puts [format "read bus slots: %s, %d gates %.3f um apart" [$group getName] [llength $gates] [expr {$pitch / $dbu}]]
}

save_stage 3_1_place_gp
