source [file dirname [info script]]/flat_design.tcl

set corner [require_env FLAT_CORNER]
set design [require_env FLAT_DESIGN]
set instances [load_flat_design]
say "clock targets of $design at $corner, flat, from extracted parasitics"
check_annotation

# Insertion is the latency of each sink's active edge, midway between early
# and late, as the constraints' own helper measures it. Sinks are register
# and SRAM clock pins, clock gates are not. Skew is the largest less the
# smallest insertion of one clock.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
set latencies [::clock_arrival::latencies]
proc sink_times {clock} {
  set times {}
  if {![dict exists $::latencies $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $::latencies $clock] {
    dict set times $pin [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  return $times
}

proc spread {times} {
  set values [dict values $times]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc judge_insertion {name times limit origin} {
  if {[dict size $times] == 0} {
    result $name 0 "no sink found"
    return
  }
  lassign [spread $times] low high mean
  set late [get_full_name [lindex [lsort -real -stride 2 -index 1 -decreasing $times] 0]]
  result $name [expr {$high <= $limit}] \
    [format "%d sinks, insertion from %s min %.1f mean %.1f max %.1f ps (latest %s), at most %s ps" \
      [dict size $times] $origin $low $mean $high $late $limit]
}

proc judge_skew {name times limit} {
  if {[dict size $times] == 0} {
    result $name 0 "no sink found"
    return
  }
  lassign [spread $times] low high
  result $name [expr {$high - $low <= $limit}] [format "%.1f ps, at most %s ps" [expr {$high - $low}] $limit]
}

# The arrival at a partition's clock pin is taken at the output of the top's
# cell that drives it, so the top's wire to the pin counts as insertion.
proc pin_arrival {hierarchical_pin} {
  set net [get_nets -quiet -of_objects [get_pins $hierarchical_pin]]
  if {$net in {"" NULL}} {
    error "no net at $hierarchical_pin"
  }
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      lappend drivers $pin
    }
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    error "$hierarchical_pin has [expr {[llength $drivers] + [llength $ports]}] drivers on [get_full_name $net]"
  }
  # a block pin that feeds the partition pin directly is the clock's origin
  if {[llength $ports] == 1} {
    return 0.0
  }
  set driver [lindex $drivers 0]
  set early [get_property $driver arrival_min_rise]
  set late [get_property $driver arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late < -1e9} {
    error "no clock arrival at [get_full_name $driver]"
  }
  return [expr {($early + $late) / 2.0}]
}

if {$design eq "module_receiver"} {
  set rx_times [sink_times rxclk]
  judge_insertion rxclk_insertion $rx_times 350 "the partition pin"
  judge_skew rxclk_skew $rx_times 80
  lassign [spread [sink_times core_clk]] low high mean
  say [format "      core_clk inside the partition: insertion from its pin min %.1f mean %.1f max %.1f ps, skew %.1f ps (no target at this level)" \
    $low $mean $high [expr {$high - $low}]]
} else {
  # each receive clock's sinks, by the partition instance that holds them
  set domains {}
  foreach clock [dict keys $latencies rxclk*] {
    dict for {pin time} [sink_times $clock] {
      dict set domains [list [lindex [split [get_full_name $pin] /] 0] $clock] $pin $time
    }
  }
  if {[dict size $domains] != 4} {
    result rxclk_domains 0 "[dict size $domains] partition and receive clock pairs, expected 4: [dict keys $domains]"
  }
  dict for {key times} $domains {
    lassign $key name clock
    if {[catch {pin_arrival $name/rxclk} at_pin]} {
      result ${clock}_insertion 0 $at_pin
    } else {
      set from_pin [dict map {pin time} $times {expr {$time - $at_pin}}]
      judge_insertion ${clock}_insertion $from_pin 350 "the pin of $name ([format %.1f $at_pin] ps after the block pin)"
    }
    judge_skew ${clock}_skew $times 80
  }

  set core_times [sink_times core_clk]
  judge_insertion core_clk_insertion $core_times 595 "the block pin"
  judge_skew core_clk_skew $core_times 100
  set parts {}
  foreach group {u_receiver_0 u_receiver_1 u_receiver_2 u_receiver_3 sram top} {
    set members {}
    dict for {pin time} $core_times {
      set full [get_full_name $pin]
      set kind [expr {[string match u_receiver_* $full] ? [lindex [split $full /] 0] :
        ([string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "top")}]
      if {$kind eq $group} {
        dict set members $pin $time
      }
    }
    if {[dict size $members] == 0} {
      result core_clk_sinks_$group 0 "no core_clk sink in $group"
      continue
    }
    lassign [spread $members] low high mean
    lappend parts [format "%s %d sinks %.1f to %.1f ps" $group [dict size $members] $low $high]
  }
  say "      core_clk by part: [join $parts {, }]"

  judge_insertion cfg_clk_insertion [sink_times cfg_clk] 350 "the block pin"

  # cfg_clk to core_clk bits, which take hold buffers
  if {[get_clocks -quiet cfg_clk] eq "" || [get_clocks -quiet core_clk] eq ""} {
    result cfg_to_core_hold 0 "cfg_clk or core_clk is not defined"
    finish clock_targets
  }
  set ends [find_timing_paths -from [get_clocks cfg_clk] -to [get_clocks core_clk] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set failing 0
  foreach end $ends {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  set worst [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "none"}]
  result cfg_to_core_hold [expr {[llength $ends] > 0 && $failing == 0}] \
    "[llength $ends] cfg_clk to core_clk endpoints, $failing failing, worst hold slack $worst ps"
  foreach end $ends {
    say [format "      %8s ps  %s" [ps [$end slack]] [get_full_name [$end pin]]]
  }
}

finish clock_targets
