set checks 0
set failures 0
set report_lines {}

proc require_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "environment variable $name is not set"
  }
  return [string trim $::env($name)]
}

proc require_file {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  return $path
}

proc stop {reason} {
  say "FAIL  setup: $reason"
  incr ::failures
  finish [file rootname [file tail [info script]]]
}

proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc result {name passed detail} {
  incr ::checks
  if {$passed} {
    say "pass  $name: $detail"
  } else {
    say "FAIL  $name: $detail"
    incr ::failures
  }
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Ends the check: the report file is written whatever happened, and the exit
# status is non-zero on any failure or when nothing was checked.
proc finish {tool} {
  if {$::checks == 0} {
    say "FAIL  $tool: no check ran"
    incr ::failures
  }
  say "$tool: $::checks checks, $::failures failed"
  if {[info exists ::env(OWN_REPORT)]} {
    file mkdir [file dirname $::env(OWN_REPORT)]
    set out [open $::env(OWN_REPORT) w]
    puts $out [join $::report_lines \n]
    close $out
  }
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# Runs a reading command and turns its warnings into failures, because a
# constraint or a parasitic that matches nothing is reported only as a
# warning. Bounds that end on a partition pin are expected to miss when flat.
proc read_strictly {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    stop "$label: $message"
  }
  set warnings {}
  set hierarchical 0
  foreach line [split $log \n] {
    if {![regexp {^\[?(Warning|WARNING)} $line]} continue
    if {[regexp {'([^']+)' is not a valid endpoint} $line -> name]
        && [get_pins -quiet $name] ne "" && [get_property [get_pins $name] is_hierarchical]} {
      incr hierarchical
      continue
    }
    lappend warnings $line
  }
  result $label [expr {[llength $warnings] == 0}] "[llength $warnings] warnings [lrange $warnings 0 4]"
  if {$hierarchical > 0} {
    say "      $hierarchical bounds to partition pins, which are no endpoints when flat, are replaced by the flat constraints"
  }
}

# With ENA or SE held at 1, OpenSTA passes no rising edge through the kit's
# ICG, whose clock arc carries a 'when' condition, and the gated registers
# go untimed. A copy of the Liberty without the condition is read instead.
proc sequential_liberty {path} {
  set folder $::env(OWN_SCRATCH)/liberty
  file mkdir $folder
  set copy $folder/[file tail $path]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
    set in [open $path]
    set text [read $in]
    close $in
    set out [open $copy.part w]
    puts -nonewline $out [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    close $out
    file rename -force $copy.part $copy
  }
  return $copy
}

proc read_corner_liberty {corner} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavor {L R SL} {
    set vt ${flavor}VT
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty [require_file $kit/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz]
    }
    read_liberty [sequential_liberty [require_file $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
  }
  # typical view only, derated 10% by the SDC
  read_liberty [require_file $kit/fakeram7_64x256.lib]
}

# Reads the kit at one corner, every netlist, links the top, reads each
# level's parasitics (INSTANCE:FILE, where INSTANCE may be a pattern, or
# .:FILE for the top itself) and the constraints with the tree built.
proc load_flat_design {} {
  set design [require_env FLAT_DESIGN]
  set corner [require_env FLAT_CORNER]
  set netlists [require_env FLAT_NETLISTS]
  set parasitics [require_env FLAT_SPEF]
  set sdc_files [require_env FLAT_SDC]
  require_env FLOW_HOME
  require_env OWN_SCRATCH
  if {$corner ni {SS FF}} {
    stop "corner $corner, expected SS or FF"
  }
  foreach file [concat $netlists $sdc_files] {
    require_file $file
  }
  set spef_of {}
  foreach entry $parasitics {
    if {![regexp {^([^:]+):(.+)$} $entry -> path file]} {
      stop "parasitics entry $entry is not INSTANCE:FILE"
    }
    dict set spef_of $path [require_file $file]
  }

  sta::suppress_msg 1212
  read_corner_liberty $corner
  foreach netlist $netlists {
    read_verilog $netlist
  }
  read_strictly link [list link_design $design]

  set instances {}
  dict for {path file} $spef_of {
    if {$path eq "."} {
      read_strictly "parasitics $file" [list read_spef $file]
    } else {
      set cells [get_cells -quiet $path]
      if {$cells eq ""} {
        stop "no instance $path in $design for its parasitics"
      }
      foreach cell $cells {
        set instance [get_full_name $cell]
        if {![get_property $cell is_hierarchical]} {
          stop "$instance is a library cell, not a netlist"
        }
        read_strictly "parasitics $instance" [list read_spef -path $instance $file]
        lappend instances $instance
      }
    }
  }

  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_strictly "constraints [file tail $sdc]" [list read_sdc $sdc]
  }
  set_propagated_clock [all_clocks]
  # the receive clocks share no period with core_clk, and every path between them is a bounded crossing
  sta::suppress_msg 1010
  return [lsort $instances]
}

# Every loaded net must carry parasitics, or its delay would be a guess.
# Drivers of no net or of a net without loads (the tree's dummy loads) are
# left out.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $log -> listed]} {
    result parasitics_annotated 0 "report_parasitic_annotation gave no count"
    return
  }
  set missing {}
  set dangling 0
  set partial 0
  set section ""
  foreach line [split $log \n] {
    if {[regexp {Found (\d+) (partially )?unannotated} $line -> count part]} {
      set section [expr {$part eq "" ? "none" : "part"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "NULL"} { set net "" }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 \
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      set net ""
    }
    if {$net eq ""} {
      incr dangling
    } elseif {$section eq "part"} {
      incr partial
      lappend missing $name
    } else {
      lappend missing $name
    }
  }
  result parasitics_annotated [expr {[llength $missing] == 0}] \
    "[llength $missing] loaded drivers without parasitics ($partial partly) [lrange $missing 0 4], $dangling drive no load"
}
