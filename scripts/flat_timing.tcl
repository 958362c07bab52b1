source [file dirname [info script]]/flat_design.tcl

set mode [require_env FLAT_MODE]
set corner [require_env FLAT_CORNER]
set paths_file [require_env OWN_PATHS]
set design [require_env FLAT_DESIGN]
set instances [load_flat_design]
say "flat timing of $design, mode $mode, corner $corner, instances with own parasitics: [expr {[llength $instances] ? $instances : {none}}]"
check_annotation

# every register clocked, every endpoint constrained
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints -loops
set log [string trim [sta::redirect_string_end]]
result clocks_and_endpoints [expr {$log eq ""}] \
  "[expr {$log eq "" ? "no unclocked register, unconstrained endpoint or loop" : [lrange [split $log \n] 0 5]}]"

# Setup is judged at SS only and hold at both corners.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous {gated clock}}]
set endpoints 0
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach group $groups {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} continue
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [$end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    incr endpoints [llength $ends]
    set worst [[lindex $ends 0] slack]
    result "${check}_[string map {" " _} $group]" [expr {$worst >= 0}] \
      [format "wns %s ps  tns %s ps  failing %d of %d endpoints" [ps $worst] [ps $total] $failing [llength $ends]]
  }
}
result endpoints_timed [expr {$endpoints > 0}] "$endpoints endpoint checks in [llength $groups] path groups"

# worst paths of each group in full
set out [open $paths_file w]
close $out
foreach side $sides {
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_file
}
say "worst paths: $paths_file"

finish flat_timing
