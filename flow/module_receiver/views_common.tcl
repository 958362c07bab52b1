source $::env(PROJECT)/flow/common/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# One corner a session, because with several loaded every view gets the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
# views of the placement stage go to views_place, routed ones to views
set view_dir $build_dir/$::env(VIEW_DIR)
file mkdir $view_dir

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are timed from the constraints without port drivers.
proc write_view_constraints {sdc} {
  set source [open $::env(PROJECT)/constraints/${::design}_func.sdc]
  set copy [open $sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

proc write_views {} {
  global view_dir design view
  write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
  if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  }
}
