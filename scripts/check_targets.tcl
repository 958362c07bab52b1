set checks 0
set failures 0
set report_lines {}

proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc result {name passed detail} {
  incr ::checks
  if {$passed} {
    say "pass  $name: $detail"
  } else {
    say "FAIL  $name: $detail"
    incr ::failures
  }
}

proc stop {reason} {
  say "FAIL  setup: $reason"
  incr ::failures
  finish
}

proc finish {} {
  if {$::checks == 0} {
    say "FAIL  check_targets: no check ran"
    incr ::failures
  }
  say "check_targets: $::checks checks, $::failures failed"
  if {[info exists ::env(OWN_REPORT)]} {
    file mkdir [file dirname $::env(OWN_REPORT)]
    set out [open $::env(OWN_REPORT) w]
    puts $out [join $::report_lines \n]
    close $out
  }
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# utilization in % with its tolerance in points, and the widest channel in um
set targets {
  module_receiver {utilization 58 tolerance 3 slvt_share 25}
  salmon_gbx {utilization 53 tolerance 3 slvt_share 25 partition module_receiver channel 12}
}

if {![info exists ::env(CHECK_DATABASE)] || ![file readable $::env(CHECK_DATABASE)]} {
  stop "database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : {(CHECK_DATABASE not set)}}] is missing"
}

# The utilization targets are starting figures, which the floorplan sizes
# the core from, so they are judged on the database before placement. The
# final database gives the rest.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
if {$stage ni {start final}} {
  stop "CHECK_STAGE $stage, expected start or final"
}
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $targets $design]} {
  stop "no targets for $design"
}
set target [dict get $targets $design]
say "targets of $design on the $stage database $::env(CHECK_DATABASE)"

set unit [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::unit}]
}
proc square_um {value} {
  return [expr {double($value) / $::unit / $::unit}]
}

# routed database
if {$stage eq "final"} {
  set signal_nets 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  result routed [expr {$signal_nets > 0 && $routed == $signal_nets}] "$routed of $signal_nets connected signal nets have wires"
}

# area by kind: fill and decap are not counted, taps are standard cells
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$stage eq "final"} {
  result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
}

# utilization: standard cells (taps included) and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set goal [dict get $target utilization]
set tolerance [dict get $target tolerance]
set figures [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $percent [square_um $cell_area] [square_um $macro_area] [square_um $core_area]]
if {$stage eq "start"} {
  result utilization [expr {abs($percent - $goal) <= $tolerance}] "$figures, target $goal% +/- $tolerance points"
  finish
}
say "      utilization at the final stage: $figures"

# threshold flavour share, taps and fill left out
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
result slvt_share [expr {$cells > 0 && $share <= [dict get $target slvt_share]}] \
  [format "%d of %d cells SLVT, %.1f%%, at most %s%%" $slvt $cells $share [dict get $target slvt_share]]

# channels between neighbouring partitions in one row
if {[dict exists $target partition]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $target partition]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set gaps {}
  set widest 0.0
  set narrowest Inf
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lassign $left left_x0 left_y0 left_x1 left_y1 left_name
    lassign $right right_x0 right_y0 right_x1 right_y1 right_name
    if {$right_y0 >= $left_y1 || $left_y0 >= $right_y1} continue
    set gap [um [expr {$right_x0 - $left_x1}]]
    lappend gaps [format "%s-%s %.3f" $left_name $right_name $gap]
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
  }
  set expected [expr {[llength $boxes] - 1}]
  result channels [expr {[llength $boxes] > 1 && [llength $gaps] == $expected && $narrowest >= 0 && $widest <= [dict get $target channel]}] \
    "[llength $boxes] partitions, channels in um: [join $gaps {, }]; at most [dict get $target channel] um"
}

finish
