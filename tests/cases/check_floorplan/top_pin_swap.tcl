# core_rst_n and cfg_rst_n trade places on the north edge, so that only the
# order of the pins changes
set block [ord::get_db_block]
set shapes {}
foreach name {core_rst_n cfg_rst_n} {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $pin
}
foreach shape $shapes other [lreverse $shapes] {
  set pin [odb::dbBPin_create [lindex $shape 0]]
  odb::dbBox_create $pin {*}[lrange $other 1 end]
  $pin setPlacementStatus FIRM
}
