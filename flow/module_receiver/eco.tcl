source $::env(PROJECT)/flow/common/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl
source $::env(PROJECT)/flow/common/corners.tcl
set_thread_count $::env(FLOW_THREADS)

open_stage_corners 5_3_fill
read_built_constraints
apply_dont_use
set block [ord::get_db_block]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# extracted parasitics
# extract.tcl uses the rules of final.tcl, and its SPEF equals the one that
# sign-off extracts from the same layout.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}
report_corner_timing 6_1_eco_input
puts "electrical 6_1_eco_input slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
remove_fillers
report_stage_design 6_1_eco_input

# slew and hold repair at SS and FF
# The routed scan enable nets reach the far flops in up to 500 ps, so the
# slew repair keeps a margin against the next route of the split nets. Flat
# timing of the top reads hold inside the partition 4 to 6 ps worse than the
# partition alone, so the hold repair keeps 10 ps, which also covers the
# change from estimated to routed wires on the new nets.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# legalisation of the new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

# A new cell that abuts an old one can take the access points of its pins,
# so the new cells keep one site free on each side.
set new_cells [get_cells [lmap inst $changed {$inst getName}]]
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# The wires of every net on a changed cell, and of every net whose pins
# changed, are removed, so that the router connects them again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/6_1_eco_congestion.rpt

# The router takes every net that has guides as a net to route, and would
# lay new wires over the old ones, so only the touched nets keep theirs.
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}

report_corner_timing 6_1_eco_repair
puts "electrical 6_1_eco_repair slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
report_stage_design 6_1_eco

# routing of the changed nets
# The router can stop on a pin without an access point (DRT-1231). The net
# of that pin then loses its wires, gets guides of its own and is routed
# with the others in a further pass, twice at most.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/reports/6_1_eco_drc.rpt \
      -output_maze $build_dir/reports/6_1_eco_maze.log \
      -drc_report_iter_step 5 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  set net [$iterm getNet]
  puts "eco: route [$net getName] again, from $pin_name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] $net
  global_route -start_incremental
  $iterm disconnect
  $iterm connect $net
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# fill as in fill.tcl
filler_placement {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement

save_stage 6_1_eco
