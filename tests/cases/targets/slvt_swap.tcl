# every third logic cell moves to its SLVT twin, a third of the cells in all
set database [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_[RL]$} $name -> stem]} continue
  if {[incr count] % 3 != 0} continue
  set twin [$database findMaster ${stem}_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
