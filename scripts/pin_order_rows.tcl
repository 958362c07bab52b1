# Each signal pin shape of the block as {layer edge offset name}, edges in
# the order south, east, north, west, and each edge from its lower end.
# Offsets are in um along the edge from the die's origin. A shape that
# touches no edge of the die is on edge "inside".
proc pin_order_rows {block} {
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set rank {south 0 east 1 north 2 west 3 inside 4}
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
        if {[$box yMin] == [$die yMin]} {
          lassign [list south $x] edge offset
        } elseif {[$box xMax] == [$die xMax]} {
          lassign [list east $y] edge offset
        } elseif {[$box yMax] == [$die yMax]} {
          lassign [list north $x] edge offset
        } elseif {[$box xMin] == [$die xMin]} {
          lassign [list west $y] edge offset
        } else {
          lassign [list inside $x] edge offset
        }
        lappend rows [list [dict get $rank $edge] $offset [[$box getTechLayer] getName] $edge \
          [format %.3f [expr {$offset / $unit}]] [$bterm getName]]
      }
    }
  }
  set rows [lsort -dictionary -index 5 $rows]
  set rows [lsort -real -index 1 $rows]
  set rows [lsort -integer -index 0 $rows]
  return [lmap row $rows {lrange $row 2 end}]
}
