source $::env(PROJECT)/flow/common/handoff.tcl

# SS and FF in one session, so that each port budget counts from the
# register nearest the mean clock arrival at both.
set mode $::env(VIEW_MODE)
open_stage_corners 6_final
if {$design eq "salmon_gbx"} {
  read_macro_corners
}
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner $handoff_dir/${design}_$tag.spef
}

set ::clock_tree_built 1
read_constraints $::env(PROJECT)/constraints/${design}_$mode.sdc
# constraints on cells that only the final database holds, where a level
# has them for this mode (constraints/salmon_gbx_func_final.sdc)
set final_sdc constraints/${design}_${mode}_final.sdc
if {[file exists $::env(PROJECT)/$final_sdc]} {
  read_constraints $::env(PROJECT)/$final_sdc
}
set_propagated_clock [all_clocks]

# The header names the source and the units, which write_sdc leaves out.
set sdc $handoff_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc.part
set part [open $sdc.part]
set text [read $part]
close $part
set out [open $sdc w]
set sources constraints/${design}_$mode.sdc
if {[file exists $::env(PROJECT)/$final_sdc]} {
  append sources " and $final_sdc"
}
puts $out "# written by [info script] from $sources on $build_dir/6_final.odb"
puts $out "# times in ps, capacitances in fF"
puts -nonewline $out $text
close $out
file delete $sdc.part
