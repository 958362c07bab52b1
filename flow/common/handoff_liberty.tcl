source $::env(PROJECT)/flow/common/handoff.tcl

# One corner a session, because with several loaded every model gets the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
open_stage 6_final $corner
if {$design eq "salmon_gbx"} {
  read_macro_timing $corner
}
set spef $handoff_dir/${design}_$corner.spef
read_spef $spef

# write_timing_model counts a port's driving cell into every arc, so the
# model is timed from the functional constraints without set_driving_cell.
# The constraints on cells that only the final database holds follow, where
# the level has them (constraints/salmon_gbx_func_final.sdc).
set lines {}
foreach name [list ${design}_func.sdc ${design}_func_final.sdc] {
  set path $::env(PROJECT)/constraints/$name
  if {$name eq "${design}_func.sdc" || [file exists $path]} {
    set source [open $path]
    lappend lines {*}[lsearch -all -inline -not -glob [split [read $source] \n] set_driving_cell*]
    close $source
  }
}
file mkdir $handoff_dir/work
set sdc $handoff_dir/work/${design}_liberty_$corner.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy

# The parasitics are read again after the constraints, because the timer
# keeps each net's reduced model from the first arrival that the SDC asks
# for, and a later set_load does not reach it.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ${design}_$view -cell_name $design $handoff_dir/${design}_$view.lib
