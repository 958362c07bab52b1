source [file dirname [info script]]/flat_design.tcl

set spread_limit 120.0
set flight_limit 800.0
set bits_per_bus 4

set corner [require_env FLAT_CORNER]
set design [require_env FLAT_DESIGN]
set instances [load_flat_design]
check_annotation

# the partition alone, or every copy of it with its own parasitics
set copies [dict get {module_receiver 1 salmon_gbx 4} $design]
if {[llength $instances] == 0} {
  set instances [list ""]
}
result instances [expr {[llength $instances] == $copies}] \
  "[llength $instances] of $copies partition copies: [expr {[lindex $instances 0] eq "" ? $design : $instances}]"


proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

# Every first synchronizer stage is found by its register name, and the
# register that launches into it by the worst path to its D pin. The pointer
# buses are those launched by a Gray register.
set bits {}
foreach flop [get_cells -hierarchical *.stage1*] {
  set name [get_full_name $flop]
  set data [get_pins -quiet $name/D]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$data eq "" || $clock_pin eq ""} continue
  set ends [find_timing_paths -to $data -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} continue
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set launch [get_full_name [get_cells -quiet -of_objects $start]]
  set prefix [join [lrange [split $launch /] 0 end-1] /]
  if {![regexp {(\w+_gray)\[(\d+)\]} [lindex [split $launch /] end] -> bus bit]} continue
  if {![$end is_path_delay]} {
    result "constraint_$prefix.$bus\[$bit\]" 0 "$name is not under set_max_delay"
    continue
  }
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set capture_clock [get_name [$end target_clk]]
  set launch_pin [get_pins $launch/CLK]

  # Flight is the data path from the launching clock pin to D, which is what
  # set_max_delay -ignore_clock_latency bounds. The arrival adds the launching
  # register's clock latency and takes off the capturing one's, so that it
  # places the bit against the clock that samples it.
  set flight [sta::time_sta_ui [$end data_arrival_time]]
  set launch_latency [pin_time $launch_pin arrival_max_rise]
  set capture_latency [pin_time $clock_pin arrival_max_rise]
  set arrival [expr {$launch_latency + $flight - $capture_latency}]
  dict set bits [list $prefix $bus] $bit [list $launch $name $launch_clock $capture_clock \
    $flight $launch_latency $capture_latency $arrival]
}

say "Gray pointer crossings of $design at $corner, from extracted parasitics"
say "flight: launching register clock pin to first synchronizer D, clock latency left out (set_max_delay -ignore_clock_latency)"
say "arrival: flight plus launching clock latency less capturing clock latency, worst of rise and fall, late derate"
say "spread: largest less smallest arrival over the bits of one bus"
say ""
say [format "%-14s %-11s %-3s %-9s %-9s %8s %8s %8s %8s  %s" \
  instance bus bit launch capture "flight" "launch" "capture" "arrival" "first synchronizer stage"]
say [format "%-14s %-11s %-3s %-9s %-9s %8s %8s %8s %8s" "" "" "" clock clock ps "lat ps" "lat ps" ps]
foreach instance $instances {
  set label [expr {$instance eq "" ? $design : $instance}]
  foreach bus {write_gray read_gray} {
    set key [list $instance $bus]
    if {![dict exists $bits $key]} {
      result "bus_${label}_$bus" 0 "no first synchronizer stage launched by $bus found"
      continue
    }
    set found [dict get $bits $key]
    set arrivals {}
    set flights {}
    set clocks {}
    foreach bit [lsort -integer [dict keys $found]] {
      lassign [dict get $found $bit] launch capture launch_clock capture_clock flight launch_latency capture_latency arrival
      say [format "%-14s %-11s %-3s %-9s %-9s %8.1f %8.1f %8.1f %8.1f  %s" \
        $label $bus $bit $launch_clock $capture_clock $flight $launch_latency $capture_latency $arrival $capture]
      lappend arrivals $arrival
      lappend flights $flight
      lappend clocks "$launch_clock>$capture_clock"
    }
    set count [llength $arrivals]
    set clocks [lsort -unique $clocks]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set flight_spread [expr {[tcl::mathfunc::max {*}$flights] - [tcl::mathfunc::min {*}$flights]}]
    set longest [tcl::mathfunc::max {*}$flights]
    set crossing [lindex $clocks 0]
    lassign [split $crossing >] from to
    result "bus_${label}_$bus" [expr {$count == $bits_per_bus && [llength $clocks] == 1 && $from ne $to}] \
      "$count of $bits_per_bus bits, $crossing"
    result "spread_${label}_$bus" [expr {$spread <= $spread_limit}] \
      [format "%.1f ps (flight alone %.1f ps), limit %.0f ps" $spread $flight_spread $spread_limit]
    result "flight_${label}_$bus" [expr {$longest <= $flight_limit}] \
      [format "longest %.1f ps, limit %.0f ps" $longest $flight_limit]
  }
}

finish gray_bus_report
