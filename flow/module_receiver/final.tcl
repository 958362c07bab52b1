source $::env(PROJECT)/flow/common/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl

open_stage_corners 5_3_fill
global_connect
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
read_built_constraints
set_false_path -setup -from [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

report_clock_tree 6_final
report_corner_timing 6_final
report_stage_design 6_final
report_clock_skew -digits 1
check_constraints
