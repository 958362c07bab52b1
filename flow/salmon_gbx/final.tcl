source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_top_stage_corners 6_2_shift
global_connect

# supply pins on the M9 straps
# The grid check needs the pins as its terminals (PSM-0025).
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_layer} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts "supply pins: $name on [llength [$bterm getBPins]] M9 straps"
}

check_supplies

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# extracted timing at SS and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_top_built_constraints
read_constraints $::env(PROJECT)/constraints/salmon_gbx_func_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

report_clock_tree 6_final
report_hierarchy_clock 6_final
report_corner_timing 6_final
report_stage_design 6_final
report_clock_skew -digits 1
check_constraints
