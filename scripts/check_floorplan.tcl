source $::env(CHECK_TARGETS)
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set checks 0
set failures 0

proc result {name passed detail} {
  incr ::checks
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# outline
lassign $die_size width height
result die_size [expr {abs([um [$die dx]] - $width) < 0.001 && abs([um [$die dy]] - $height) < 0.001}] \
  "[um [$die dx]] x [um [$die dy]] um, target $width x $height"
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
result core_margin [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin - 0.001}] \
  "west, south, east, north $margins um, at least $core_margin"

# placement inside the core, with the die margin kept clear
set cell_area 0.0
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"
result keep_out [expr {$outside == 0}] "$outside instances reach into the die margin"
set core_area [expr {double([$core dx]) * [$core dy]}]
set percent [expr {100.0 * $cell_area / $core_area}]
lassign $utilization low high
result utilization [expr {$percent >= $low && $percent <= $high}] \
  [format "%.1f%% of the core, target %s to %s%%" $percent $low $high]

# routing layers
lassign $routing_layers bottom top
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set min_name [[$tech findRoutingLayer $min_layer] getName]
set max_name [[$tech findRoutingLayer $max_layer] getName]
result routing_layers [expr {$min_name eq $bottom && $max_name eq $top}] \
  "signal routing $min_name to $max_name, target $bottom to $top"

# The power grid may rise to the layer of the supply pins, above the signal
# routing. Special wires of other nets stay within the signal layers.
set top_level [[$tech findLayer $top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set high_supply 0
set high_signal 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$supply && $level > $supply_level} {
        incr high_supply
      } elseif {!$supply && $level > $top_level} {
        incr high_signal
      }
    }
  }
}
set detail "$high_supply supply shapes above $supply_pin_layer"
if {$high_signal > 0} {
  append detail ", $high_signal special wires of signal nets above $top"
}
result supply_layers [expr {$high_supply == 0 && $high_signal == 0}] $detail

# pins
proc pin_edge {box} {
  set die $::die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc wanted_edge {name} {
  foreach {edge patterns} $::pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

set wrong_edge {}
set wrong_layer {}
set supply_faults {}
set supply_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_ports
    set layers {}
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[llength $layers] == 0 || [lsort -unique $layers] ne [list $supply_pin_layer]} {
      lappend supply_faults "$name on [lsort -unique $layers]"
    }
    continue
  }
  if {[llength $pins] != 1} {
    lappend wrong_edge "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [pin_edge $box]
  set center([$bterm getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pin_side($name) $edge
  if {$edge ne [wanted_edge $name]} {
    lappend wrong_edge "$name on $edge"
  }
  if {[[$box getTechLayer] getName] ni $pin_layers} {
    lappend wrong_layer "$name on [[$box getTechLayer] getName]"
  }
}
if {$supply_ports == 0} {
  lappend supply_faults "no supply ports"
}
result pin_edges [expr {[llength $wrong_edge] == 0}] \
  "[llength $wrong_edge] ports off their edge [lrange $wrong_edge 0 9]"
result pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] ports off $pin_layers [lrange $wrong_layer 0 9]"
result supply_pins [expr {[llength $supply_faults] == 0}] \
  "supply pins on $supply_pin_layer [lrange $supply_faults 0 9]"

foreach bus $pin_order {
  set bits {}
  foreach name [array names center "$bus\\\[*\\\]"] {
    regexp {\[(\d+)\]$} $name -> bit
    lappend bits $bit
  }
  set out_of_order 0
  set previous ""
  foreach bit [lsort -integer $bits] {
    set name "$bus\[$bit\]"
    set along [expr {$pin_side($name) in {north south} ? [lindex $center($name) 0] : [lindex $center($name) 1]}]
    if {$previous ne "" && $along <= $previous} {
      incr out_of_order
    }
    set previous $along
  }
  result pin_order_$bus [expr {[llength $bits] > 0 && $out_of_order == 0}] \
    "[llength $bits] bits, $out_of_order out of order"
}

foreach span $pin_spans {
  lassign $span bus first last from to
  set outside_span 0
  for {set bit $first} {$bit <= $last} {incr bit} {
    set name "$bus\[$bit\]"
    if {![info exists center($name)]} {
      incr outside_span
      continue
    }
    set along [um [expr {$pin_side($name) in {north south} ? [lindex $center($name) 0] : [lindex $center($name) 1]}]]
    if {$along < $from || $along > $to} {
      incr outside_span
    }
  }
  result pin_span_${bus}_$first [expr {$outside_span == 0}] \
    "$bus\[$first:$last\] within $from to $to um, $outside_span outside"
}

# committed pin order
# Chip integration places against the pin order committed in doc/pins, so
# every pin of the database must stand exactly where that file puts it.
if {[info exists ::env(CHECK_PIN_ORDER)] && $::env(CHECK_PIN_ORDER) ne ""} {
  source [file dirname [info script]]/pin_order_rows.tcl
  set pin_file $::env(CHECK_PIN_ORDER)
  if {![file readable $pin_file]} {
    result committed_pins 0 "no file $pin_file"
  } else {
    set committed {}
    set unparsed {}
    set file [open $pin_file]
    foreach line [split [read $file] \n] {
      if {[string trim $line] eq "" || [string match #* $line]} continue
      if {[regexp {^(\S+)\s+(south|east|north|west)\s+(-?\d+\.\d+)\s+(\S+)$} $line -> layer edge offset name]} {
        dict lappend committed $name [list $layer $edge $offset]
      } else {
        lappend unparsed $line
      }
    }
    close $file
    set placed {}
    foreach row [pin_order_rows $block] {
      lassign $row layer edge offset name
      dict lappend placed $name [list $layer $edge $offset]
    }
    set moved {}
    foreach name [lsort -dictionary -unique [concat [dict keys $committed] [dict keys $placed]]] {
      set before [expr {[dict exists $committed $name] ? [dict get $committed $name] : "absent"}]
      set after [expr {[dict exists $placed $name] ? [dict get $placed $name] : "absent"}]
      if {$before ne $after} {
        lappend moved "$name [join $after], committed [join $before]"
      }
    }
    set detail "[llength $moved] of [dict size $placed] pins differ from $pin_file [lrange $moved 0 9]"
    if {[llength $unparsed] > 0} {
      append detail ", [llength $unparsed] lines unparsed [lrange $unparsed 0 2]"
    }
    result committed_pins [expr {[dict size $committed] > 0 && [llength $unparsed] == 0 && [llength $moved] == 0}] $detail
  }
}

# macros
set macros 0
set misturned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set master [master_of $inst]
  if {![dict exists $macro_orientations $master] || [$inst getOrient] ni [dict get $macro_orientations $master]} {
    lappend misturned "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {[llength $misturned] == 0}] \
  "$macros macros, [llength $misturned] in an orientation not allowed [lrange $misturned 0 9]"

# scan chains

# A flop's clock is traced to its port through buffers, inverters, clock
# gates and the clock muxes, with the ports of the functional case held.
if {![info exists functional_case]} {
  set functional_case {}
}
set logic_functions {
  BUF {$A} HB1 {$A} HB2 {$A} HB3 {$A} HB4 {$A} INV {!$A}
  AND2 {$A && $B} OR2 {$A || $B} NAND2 {!($A && $B)} NOR2 {!($A || $B)}
  AO21 {$A1 && $A2 || $B} OA21 {($A1 || $A2) && $B}
}

proc logic_function {inst} {
  if {[regexp {^([A-Z]+\d*)x} [master_of $inst] -> kind] && [dict exists $::logic_functions $kind]} {
    return [dict get $::logic_functions $kind]
  }
  return ""
}

# the values a function takes over every setting of its free inputs
proc function_outputs {function values free} {
  set outputs {}
  for {set pattern 0} {$pattern < 1 << [llength $free]} {incr pattern} {
    set bit 0
    foreach pin $free {
      dict set values $pin [expr {($pattern >> $bit) & 1}]
      incr bit
    }
    lappend outputs [apply {{function values} {dict with values {}; expr $function}} $function $values]
  }
  return [lsort -unique $outputs]
}

# held inputs of a cell with their values, and the free ones
proc cell_inputs {inst function} {
  set values {}
  set free {}
  foreach pin [lsort -unique [regexp -all -inline {[A-Z]\w*} $function]] {
    set net [[$inst findITerm $pin] getNet]
    set value [expr {$net eq "NULL" ? "" : [held_value $net]}]
    if {$value eq ""} {
      lappend free $pin
    } else {
      dict set values $pin $value
    }
  }
  return [list $values $free]
}

# the value a net keeps in the functional case, or "" if it can toggle
proc held_value {net} {
  set name [$net getName]
  if {[info exists ::held($name)]} {
    return $::held($name)
  }
  set ::held($name) ""
  foreach bterm [$net getBTerms] {
    if {[dict exists $::functional_case [$bterm getName]]} {
      set ::held($name) [dict get $::functional_case [$bterm getName]]
    }
    return $::held($name)
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set function [logic_function $inst]
    if {[string match TIEHI* [master_of $inst]]} {
      set ::held($name) 1
    } elseif {[string match TIELO* [master_of $inst]]} {
      set ::held($name) 0
    } elseif {$function ne ""} {
      lassign [cell_inputs $inst $function] values free
      set outputs [function_outputs $function $values $free]
      if {[llength $outputs] == 1} {
        set ::held($name) $outputs
      }
    }
  }
  return $::held($name)
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set function [logic_function $driver]
    if {[string match ICG* [master_of $driver]]} {
      set iterm [$driver findITerm CLK]
    } elseif {$function ne ""} {
      lassign [cell_inputs $driver $function] values free
      if {[llength $free] != 1 || [llength [function_outputs $function $values $free]] != 2} {
        return ""
      }
      set iterm [$driver findITerm $free]
    } else {
      return ""
    }
  }
  return ""
}

# the scan inputs, partition scan pins and scan-out ports behind a net,
# through buffers
proc chain_loads {net} {
  set inputs {}
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $inst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend inputs $inst
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return [list $inputs $pins $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [master_of $inst]]} {
    incr scan_flops
  }
}

# The partitions are hard macros here. Their chains come first and are
# checked from the port to the partition's pin and back to the port.
if {![info exists partition_chains]} {
  set partition_chains {}
}

proc reached {inputs pins ports} {
  set names [concat $pins $ports [lmap flop $inputs {$flop getName}]]
  return [expr {[llength $names] > 0 ? [join $names ", "] : "nothing"}]
}

set through_faults {}
set k 0
foreach {name count} $partition_chains {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend through_faults "no partition $name"
    incr k $count
    continue
  }
  set scan_pins [llength [lsearch -all [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {scan_in\[*\]}]]
  if {$scan_pins != $count} {
    lappend through_faults "$name has $scan_pins scan inputs"
  }
  for {set j 0} {$j < $count} {incr j; incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend through_faults "scan_in\[$k\] missing"
      continue
    }
    lassign [chain_loads [$port getNet]] inputs pins ports
    if {[llength $inputs] > 0 || [llength $ports] > 0 || $pins ne [list "$name/scan_in\[$j\]"]} {
      lappend through_faults "scan_in\[$k\] reaches [reached $inputs $pins $ports]"
    }
    set net [[$inst findITerm "scan_out\[$j\]"] getNet]
    if {$net eq "NULL"} {
      lappend through_faults "$name/scan_out\[$j\] open"
      continue
    }
    lassign [chain_loads $net] inputs pins ports
    if {[llength $inputs] > 0 || [llength $pins] > 0 || $ports ne [list "scan_out\[$k\]"]} {
      lappend through_faults "$name/scan_out\[$j\] reaches [reached $inputs $pins $ports]"
    }
  }
}
if {[llength $partition_chains] > 0} {
  result partition_chains [expr {[llength $through_faults] == 0}] \
    "$k chains through [expr {[llength $partition_chains] / 2}] partitions, port to pin and back [lrange $through_faults 0 9]"
}

set chain_count 0
set chained 0
set chains_of {}
set chain_faults {}
for {} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set clocks {}
  set rising_seen 0
  set falling_late 0
  set ended 0
  while {$length <= $scan_flops} {
    lassign [chain_loads $net] inputs pins ports
    if {[llength $inputs] == 0 && [llength $pins] == 0 && $ports eq [list "scan_out\[$k\]"]} {
      set ended 1
      break
    }
    if {[llength $inputs] != 1 || [llength $pins] > 0} {
      lappend chain_faults "chain $k forks or stops after $length flops"
      break
    }
    set flop [lindex $inputs 0]
    if {[info exists on_chain([$flop getName])]} {
      lappend chain_faults "[$flop getName] is on chains $on_chain([$flop getName]) and $k"
      break
    }
    set on_chain([$flop getName]) $k
    incr length
    lappend clocks [clock_root $flop]
    if {[string match SDFL* [master_of $flop]]} {
      if {$rising_seen} {
        incr falling_late
      }
    } else {
      set rising_seen 1
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $k does not reach scan_out\[$k\]"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    lappend chain_faults "chain $k crosses clocks {$clocks}"
  }
  if {$falling_late > 0} {
    lappend chain_faults "chain $k has $falling_late falling-edge flops after a rising-edge one"
  }
  if {$length > $chain_limit} {
    lappend chain_faults "chain $k holds $length flops"
  }
  dict lappend chains_of [lindex $clocks 0] $length
  incr chained $length
  incr chain_count
  puts "chain $k on [lindex $clocks 0]: $length flops"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  "$chain_count chains, at most $chain_limit flops, one clock each, falling edge first [lrange $chain_faults 0 9]"
set counts {}
foreach {clock count} $chain_clocks {
  set found [expr {[dict exists $chains_of $clock] ? [llength [dict get $chains_of $clock]] : 0}]
  lappend counts "$clock $found of $count"
  if {$found != $count} {
    set chain_count_fault 1
  }
}
result chain_domains [expr {![info exists chain_count_fault] && $chain_count == [tcl::mathop::+ {*}[dict values $chain_clocks]]}] \
  [join $counts ", "]
result chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
