source $::env(PROJECT)/flow/common/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $build_dir/6_final.odb
if {![gui::enabled]} {
  error "the picture needs openroad -gui"
}
set picture $build_dir/pictures/${design}_routed.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}

# units and their highlight groups
# The GUI gives each highlight group a fixed colour, in this order, and the
# legend repeats it, with a lighter blue for group 7 so that its text can be
# read on black. Groups 5 and 7 are dim, so they take the other cells and the
# clock tree.
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #4060ff}
set highlights {
  tracker 4  {flit writers} 2  {axil_regs and counters} 0  {release strips} 1
  {release register} 3  capture 3  deskew 1  {elastic buffer} 2
  {clock tree} 7  {other cells} 5
}
set units(salmon_gbx) {
  tracker                  {^u_tracker\.}
  {flit writers}           {^g_module\[\d\]\.u_flit_writer\.}
  {axil_regs and counters} {^u_(axil_regs|event_counters)\.}
}
set units(module_receiver) {
  capture                  {^u_capture\.}
  deskew                   {^(lanes\[\d\]\.u_deskew|u_control)\.}
  {elastic buffer}         {^u_buffer\.}
}
set clock_names {^(clkbuf|clkload|delaybuf|leaf_delay|grt_delay|cfg_delay|scan_clock_delay|partition_clock|scan_clock_line|select_line|core_clock_drive)|_clock_(branch|buffer)$|\.u_icg}

# The top's release gates and output register are known by their placement
# groups, which also hold the repair buffers placed among them.
proc named_unit {inst} {
  global units design clock_names
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    switch -glob [$group getName] {
      release_bank* { return "release strips" }
      release_output { return "release register" }
    }
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $clock_names [lindex [split $name /] end]]} {
    return "clock tree"
  }
  foreach {unit pattern} $units($design) {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[string first . $name] >= 0} {
    return "other cells"
  }
  return ""
}

# cells by unit
# Synthesis keeps the register names but numbers the logic, and the flow
# numbers its buffers. A register of no unit drawn here counts as other. Such a cell takes the unit that most of its
# neighbours on signal nets belong to, one ring of neighbours a round.
# Nets of more than 40 pins (scan enable, resets) are left out.
set block [ord::get_db_block]
set unit_of [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set unit [named_unit $inst]
  if {$unit ne ""} {
    dict set unit_of $inst $unit
  } else {
    lappend pending $inst
  }
}

for {set round 0} {$round < 10 && [llength $pending] > 0} {incr round} {
  set found {}
  set left {}
  foreach inst $pending {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach pin [$net getITerms] {
        set neighbour [$pin getInst]
        if {[dict exists $unit_of $neighbour] && [dict get $unit_of $neighbour] ne "clock tree"} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  dict for {inst unit} $found {
    dict set unit_of $inst $unit
  }
  set pending $left
}
foreach inst $pending {
  dict set unit_of $inst "other cells"
}

set counts [dict create]
dict for {inst unit} $unit_of {
  gui::highlight_inst [$inst getName] [dict get $highlights $unit]
  dict incr counts $unit
}
dict for {unit count} $counts {
  puts [format "picture: %-24s %6d cells" $unit $count]
}

# layout
# Wires, fill, taps and cell geometry are hidden, because at this scale they
# cover the units. Macros and partitions keep their outlines, and regions
# are drawn as outlines only.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" color "#ffffff00"

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pixels 1000
set scale [expr {$width / $pixels}]
set font 15

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "module_receiver"} {
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size $font [$inst getName]
  }
}

# legend in rows of four below the die
set column 0
dict for {unit highlight} $highlights {
  if {[dict exists $counts $unit]} {
    set x [expr {(6 + 250 * ($column % 4)) * $scale}]
    set y [expr {(-16 - 24 * ($column / 4)) * $scale}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $colours $highlight] -size $font $unit
    incr column
  }
}
set rows [expr {($column + 3) / 4}]

file mkdir [file dirname $picture]
save_image -area [list 0 [expr {-(8 + 24 * $rows) * $scale}] $width $height] -width $pixels \
  [file normalize $picture]
