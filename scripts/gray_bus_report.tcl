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

# The SRAM has a typical view only, and its pin capacitance loads every net
# that reaches it. A figure whose path crosses such a net rests on that view
# and is an estimate.
set sram_master fakeram7_64x256

# A port's net is also the net of the pin after it on the path, so ports are
# passed over.
proc loads_sram {pins} {
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[info exists ::sram_net($net)]} {
      if {$::sram_net($net)} {
        return 1
      }
      continue
    }
    set ::sram_net($net) 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {[$other is_top_level_port]} continue
      set cell [get_cells -quiet -of_objects $other]
      if {$cell ne "" && [get_property $cell ref_name] eq $::sram_master} {
        set ::sram_net($net) 1
        return 1
      }
    }
  }
  return 0
}

proc mark {value estimate} {
  return [format "%.1f%s" $value [expr {$estimate ? "*" : ""}]]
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

  # The data path runs from D back to the launching clock pin, and the
  # launching clock path on from there to the clock's source. Both paths are
  # taken before any other timing query, which frees them.
  set launch_path [[$end path] pins]
  set at [lsearch -exact $launch_path $launch_pin]
  set capture_path [$end target_clk_path]
  set capture_path [expr {$capture_path eq "NULL" ? {} : [$capture_path pins]}]
  if {$at < 0 || [llength $capture_path] == 0} {
    result "clock_paths_$prefix.$bus\[$bit\]" 0 "launching or capturing clock path of $name not found"
    continue
  }
  set estimates [list [loads_sram [lrange $launch_path 0 $at]] \
    [loads_sram [lrange $launch_path $at end]] [loads_sram $capture_path]]

  # Flight is the data path from the launching clock pin to D, which is what
  # set_max_delay -ignore_clock_latency bounds. The arrival adds the launching
  # register's clock latency and takes off the capturing one's, so that it
  # places the bit against the clock that samples it.
  set flight [sta::time_sta_ui [$end data_arrival_time]]
  set launch_latency [pin_time $launch_pin arrival_max_rise]
  set capture_latency [pin_time $clock_pin arrival_max_rise]
  set arrival [expr {$launch_latency + $flight - $capture_latency}]

  dict set bits [list $prefix $bus] $bit [list $launch $name $launch_clock $capture_clock \
    $flight $launch_latency $capture_latency $arrival $estimates]
}

say "Gray pointer crossings of $design at $corner, from extracted parasitics"
say "flight: launching register clock pin to first synchronizer D, clock latency left out (set_max_delay -ignore_clock_latency)"
say "arrival: flight plus launching clock latency less capturing clock latency, worst of rise and fall, late derate"
say "skew: arrival less the earliest arrival of its bus; spread: the largest skew of a bus"
say "*: estimate, because a net on the figure's path also loads a pin of $sram_master, which has a typical view only"
say ""
say [format "%-15s %-11s %-3s %-9s %-9s %8s %9s %9s %9s %9s  %s" \
  instance bus bit launch capture "flight" "launch" "capture" "arrival" "skew" "first synchronizer stage"]
say [format "%-15s %-11s %-3s %-9s %-9s %8s %9s %9s %9s %9s" "" "" "" clock clock ps "lat ps" "lat ps" ps ps]
set estimated 0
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
    set bus_estimate 0
    set flight_estimate 0
    dict for {bit fields} $found {
      lappend arrivals [lindex $fields 7]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    foreach bit [lsort -integer [dict keys $found]] {
      lassign [dict get $found $bit] launch capture launch_clock capture_clock flight launch_latency capture_latency arrival estimates
      lassign $estimates data_estimate launch_estimate capture_estimate
      set arrival_estimate [expr {$data_estimate || $launch_estimate || $capture_estimate}]
      set bus_estimate [expr {$bus_estimate || $arrival_estimate}]
      set flight_estimate [expr {$flight_estimate || $data_estimate}]
      say [format "%-15s %-11s %-3s %-9s %-9s %8s %9s %9s %9s %9s  %s" \
        $label $bus $bit $launch_clock $capture_clock [mark $flight $data_estimate] \
        [mark $launch_latency $launch_estimate] [mark $capture_latency $capture_estimate] \
        [mark $arrival $arrival_estimate] [mark [expr {$arrival - $earliest}] $arrival_estimate] $capture]
      lappend flights $flight
      lappend clocks "$launch_clock>$capture_clock"
    }
    set estimated [expr {$estimated || $bus_estimate}]
    set count [llength $arrivals]
    set clocks [lsort -unique $clocks]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - $earliest}]
    set flight_spread [expr {[tcl::mathfunc::max {*}$flights] - [tcl::mathfunc::min {*}$flights]}]
    set longest [tcl::mathfunc::max {*}$flights]
    set crossing [lindex $clocks 0]
    lassign [split $crossing >] from to
    result "bus_${label}_$bus" [expr {$count == $bits_per_bus && [llength $clocks] == 1 && $from ne $to}] \
      "$count of $bits_per_bus bits, $crossing"
    result "spread_${label}_$bus" [expr {$spread <= $spread_limit}] \
      [format "%s ps (flight alone %.1f ps), limit %.0f ps" [mark $spread $bus_estimate] $flight_spread $spread_limit]
    result "flight_${label}_$bus" [expr {$longest <= $flight_limit}] \
      "longest [mark $longest $flight_estimate] ps, limit [format %.0f $flight_limit] ps"
  }
}
if {!$estimated} {
  say "no figure rests on the view of $sram_master"
}

finish gray_bus_report
