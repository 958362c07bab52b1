source $::env(PROJECT)/flow/common/setup.tcl
set_thread_count 1
suppress_message ORD 2011

# A hierarchical netlist can stand in for the flow's, for the split by
# unit. The growth to the routed database is given for the flow's only.
set netlist $build_dir/1_synth.v
if {[info exists ::env(SIZE_NETLIST)]} {
  set netlist $::env(SIZE_NETLIST)
}
set stage 6_final
if {[info exists ::env(SIZE_STAGE)]} {
  set stage $::env(SIZE_STAGE)
}
set routed $build_dir/$stage.odb

# units by instance path, first match wins
set units(salmon_gbx) {
  {\.u_\w*gate\w*\.u_icg$}                     {clock muxes and gates}
  {^u_tracker\.g_bank\[\d\]\.u_window_bank\.}  {window banks}
  {^u_tracker\.u_retx_sender\.}                {retransmit sender}
  {^u_tracker\.}                               {tracker}
  {^g_module\[\d\]\.u_flit_writer\.}           {flit writers}
  {^g_module\[\d\]\.u_rob_bank\.}              {reorder banks}
  {^u_release_stage\.u_select_0\.}             {release select}
  {^u_release_stage\.g_merge\[\d\]\.u_merge\.} {release merge}
  {^u_release_stage\.g_bank\[\d\]\.g_group\[\d+\]\.u_copy\.} {bank select copies}
  {^u_release_stage\.}                         {release register}
  {^u_axil_regs\.}                             {axil_regs}
  {^u_event_counters\.}                        {event_counters}
  {^u_\w+_clock_mux\.}                         {clock muxes and gates}
  {^u_\w+_reset_sync\.}                        {reset synchronizers}
}
set units(module_receiver) {
  {^u_capture\.}                 {rx_capture}
  {^lanes\[\d\]\.u_deskew\.}     {lane_deskew}
  {^lanes\[\d\]\.u_crc\.}        {lane_crc}
  {^u_control\.}                 {deskew_control}
  {^u_pack\.}                    {halfflit_pack}
  {^u_buffer\.}                  {elastic_buffer}
  {^u_out\.}                     {halfflit_out}
  {^(u_\w+_reset|u_\w+_sync|enable_sync\[\d\]\.u_sync)\.} {synchronizers}
}

proc unit_of {name} {
  global units design
  set path [string map {\\ {} / .} $name]
  foreach {pattern unit} $units($design) {
    if {[regexp $pattern $path]} {
      return $unit
    }
  }
  return "top level, unnamed"
}

proc is_flop {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# The ASAP7 flops have only QN, so synthesis adds an inverter behind most.
proc qn_flop {inst} {
  if {![string match INV* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [is_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc print_table {title columns rows} {
  puts "\n$title"
  set line [format "%-22s" ""]
  foreach column $columns {
    append line [format " %12s" $column]
  }
  puts $line
  foreach row $rows {
    set line [format "%-22s" [lindex $row 0]]
    foreach value [lrange $row 1 end] {
      append line [format " %12s" $value]
    }
    puts $line
  }
}

# synthesized netlist
read_kit_layout
if {$design eq "salmon_gbx"} {
  read_lef $kit_dir/lef/fakeram7_64x256.lef
  read_lef $::env(RECEIVER_VIEWS)/module_receiver.lef
}
read_verilog $netlist
link_design $design

set synthesized [dict create]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  dict set synthesized [$inst getName] [[$inst getMaster] getName]
  set flop [qn_flop $inst]
  if {[is_flop $inst]} {
    set kind flops
    set unit [unit_of [$inst getName]]
  } elseif {$flop ne ""} {
    set kind inverters
    set unit [unit_of [$flop getName]]
  } else {
    set kind logic
    set unit [unit_of [$inst getName]]
  }
  dict incr split $unit,$kind
  dict incr split total,$kind
}

set order {}
foreach {pattern unit} $units($design) {
  if {$unit ni $order} {
    lappend order $unit
  }
}
set rows {}
foreach unit [concat $order {{top level, unnamed} total}] {
  set row [list $unit]
  set sum 0
  foreach kind {flops inverters logic} {
    set count [expr {[dict exists $split $unit,$kind] ? [dict get $split $unit,$kind] : 0}]
    lappend row $count
    incr sum $count
  }
  if {$sum > 0} {
    lappend rows [concat $row $sum]
  }
}
print_table "$design synthesized, [file tail $netlist], $macros macros apart" \
  {flops {QN inverters} logic cells} $rows

if {$netlist ne "$build_dir/1_synth.v"} {
  exit
}

# routed database
# Fillers and decaps are left out. Every cell that synthesis did not name is
# put in a kind by the prefix that its stage gives it.
set kinds {
  {taps}          {^(TAP_|PHY_EDGE_ROW)}
  {clock}         {^(clkbuf|clkload|delaybuf|leaf_delay|grt_delay|cfg_delay|scan_clock_delay|partition_clock|scan_clock_line|select_line|core_clock_drive)|_clock_(branch|buffer)$|\.u_icg_copy\d+$}
  {hold}          {^hold\d+$}
  {repair}        {^(place|wire|rebuffer|split|load_slew|clone|max_length)\d*$}
  {port}          {^(input\d+|output\d+|port_buffer_|scan_out_buffer_)}
}
set database [odb::dbDatabase_create]
odb::read_db $database $routed
set count [dict create]
set found [dict create]
foreach inst [[[$database getChip] getBlock] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $synthesized $name]} {
    dict set found $name 1
    if {[is_flop $inst]} {
      dict incr count "kept flops"
    } elseif {[qn_flop $inst] ne ""} {
      dict incr count "kept QN inverters"
    } else {
      dict incr count "kept logic"
    }
    continue
  }
  set kind [expr {[string match TIE* $master] ? "tie copies" : "unclassified"}]
  foreach {what pattern} $kinds {
    if {[regexp $pattern [lindex [split $name /] end]]} {
      set kind $what
      break
    }
  }
  dict incr count $kind
  if {$kind eq "unclassified"} {
    puts "unclassified $name $master"
  }
}
dict for {name master} $synthesized {
  if {![dict exists $found $name]} {
    dict incr count [expr {[string match BUF* $master] ? "removed buffers" : "removed other"}]
  }
}

set rows [list [list synthesized [dict size $synthesized]]]
set sum 0
foreach kind {"removed buffers" "removed other" "kept flops" "kept QN inverters" "kept logic" \
    taps clock hold repair port "tie copies" unclassified} {
  set value [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  if {[string match removed* $kind]} {
    set value [expr {-$value}]
  } else {
    incr sum $value
  }
  lappend rows [list $kind $value]
}
lappend rows [list [file rootname [file tail $routed]] $sum]
print_table "$design from synthesis to [file tail $routed], fillers and macros apart" {cells} $rows
