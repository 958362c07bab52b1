# lines of repeaters for long static or test nets of the top: the clock
# muxes' scan clock and select nets (cts.tcl) and the partitions' scan
# enable (scan_stitch.tcl)

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# points every $step um along a path of corners in um, the path's end last
proc path_points {corners step} {
  set points {}
  set travelled 0.0
  set next $step
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $travelled + $length} {
      set f [expr {($next - $travelled) / $length}]
      lappend points [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  lassign [lindex $corners end] x y
  if {[llength $points] == 0 || [lindex $points end] ne [list $x $y]} {
    lappend points [list $x $y]
  }
  return $points
}

# Builds the line from its far end back to the source: each repeater
# drives the next one out and the load pins nearest to it.
proc repeater_line {net corners mux_pins name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [path_points $corners 60.0]
  set taps [dict create]
  foreach pin $mux_pins {
    lassign [centre [$pin getBBox]] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best 1e30
    set index 0
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    dict lappend taps $nearest $pin
  }
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set next ""
  for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
    set loads [expr {[dict exists $taps $i] ? [dict get $taps $i] : {}}]
    if {$next ne ""} {
      lappend loads [$next findITerm A]
    }
    if {[llength $loads] == 0} continue
    lassign [lindex $points $i] x y
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set line_net [odb::dbNet_create $block ${name}_net_$i]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $line_net
    foreach load $loads {
      $load disconnect
      $load connect $line_net
    }
    set next $buffer
  }
}
