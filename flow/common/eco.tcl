# ECO on a routed database, shared by both levels
#
# A level's eco.tcl opens its filled database with extracted parasitics,
# calls eco_begin, repairs, and then calls eco_finish, which legalises the
# new and resized cells only, removes the wires of the nets that they touch
# or that cross them on M1 and M2, routes those nets globally and in detail,
# and fills the rows again.

# the fillers of both levels' fill.tcl: plain fillers of every Vt
set eco_fillers {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# timing at each corner, the slew and capacitance violations, and the design
proc eco_report {stage} {
  report_corner_timing $stage
  puts "electrical $stage slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
  report_stage_design $stage
}

proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Whether a wire has a shape on M1 or M2, or a via from them, inside one of
# the boxes, which are binned by their bin index.
proc eco_wire_crosses {wire bins bin} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set crosses 0
  while {!$crosses && [$iterator getNextPath $path]} {
    while {!$crosses && [$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 2} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
          if {![dict exists $bins $x,$y]} {
            continue
          }
          foreach box [dict get $bins $x,$y] {
            lassign $box box_x1 box_y1 box_x2 box_y2
            if {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1} {
              set crosses 1
            }
          }
        }
      }
    }
  }
  $iterator -delete
  $path -delete
  $path_shape -delete
  return $crosses
}

# Records each cell's master and each net's pins and takes the fillers out.
proc eco_begin {} {
  global eco_masters eco_pins
  set block [ord::get_db_block]
  remove_fillers
  set eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set eco_pins [dict create]
  foreach net [$block getNets] {
    dict set eco_pins [$net getName] [eco_net_pins $net]
  }
}

# Legalises the new and resized cells, routes the nets that changed and
# fills the rows again. stage names the reports, and route is the level's
# command for a global route of the whole design.
proc eco_finish {stage route} {
  global eco_masters eco_pins build_dir eco_fillers
  set block [ord::get_db_block]

  # legalisation of the new and resized cells only
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_masters $name] || [dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"

  # A new cell that abuts an old one can take the access points of its
  # pins, and the detailed route then stops on DRT-1231, which the routing
  # loop below mends net by net. A level whose floorplan has placement
  # regions legalises with its own legalize, which gives each region's
  # group the new cells that stand in its box (the top's setup.tcl).
  if {[info procs legalize] ne ""} {
    legalize
  } else {
    detailed_placement
  }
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
    if {![$net isSpecial] && (![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net])} {
      dict set touched $name $net
    }
  }

  # A changed cell can land under the M1 and M2 wires of a net that it does
  # not touch. The router gives a net without guides no new route, so such
  # a wire would short the new pins for good (net1017 over hold9542 in
  # module_receiver_eco_2). Those nets are routed again as well.
  set bin 2000
  set bins [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $corners
      }
    }
  }
  set covering 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[eco_wire_crosses $wire $bins $bin]} {
      dict set touched [$net getName] $net
      incr covering
    }
  }
  puts "eco: $covering nets with wires over changed cells"

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # A global route of the whole design gives the touched nets their guides.
  # An incremental one (global_route -start_incremental ahead of the repair,
  # -end_incremental here) had not ended after 54 minutes on the 7,397
  # touched nets of the routed top of top_route_3, where the full global
  # route takes about 15.
  {*}$route

  # The router takes every net that has guides as a net to route, and would
  # lay new wires over the old ones, so only the touched nets keep theirs.
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }

  # The route stage lays the pin access of the clock nets at the plain
  # spacing, but the router, reading those wires back, holds them to the
  # doubled spacing of their CTS_NDR rule and finds hundreds of M1 and M2
  # spacing violations against the rails and neighbouring pins. It cannot
  # mend them on nets without guides, so the nets that are not routed again
  # drop their rule for this route and take it back afterwards.
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set rules [$net getName] [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: [dict size $rules] nets without their non-default rule while routing"

  # routing of the changed nets
  # The router can stop on a pin without an access point (DRT-1231). The
  # net of that pin then loses its wires, gets guides of its own and is
  # routed with the others in a further pass, twice at most.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $build_dir/reports/${stage}_drc.rpt \
        -output_maze $build_dir/reports/${stage}_maze.log \
        -drc_report_iter_step 5 \
        -droute_end_iter 10 \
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
    if {[dict exists $rules [$net getName]]} {
      $net setNonDefaultRule [lindex [dict get $rules [$net getName]] 1]
      dict unset rules [$net getName]
    }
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
  dict for {name entry} $rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations routing violations"
  if {$violations > 0} {
    error "$violations routing violations are left"
  }

  filler_placement $eco_fillers
  global_connect
  check_placement
}
