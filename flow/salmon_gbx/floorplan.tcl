source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
set flow_dir [file dirname [info script]]
set platform $kit_dir
set build $build_dir
file mkdir $build/reports $build/pictures

read_kit_timing SS
read_macro_timing SS
read_kit_layout
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $receiver_views/module_receiver.lef

read_verilog $build/1_synth.v
link_design salmon_gbx

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# outline
# The core holds 3,790 um2 of standard cells, 24,897.6 um2 of SRAMs and
# 27,013.8 um2 of partitions (4 x 125.064 x 54.0) at 53%, 105,097 um2. The
# width is the square root of four times that, 648.37 um, rounded up to the
# site, and the height a quarter of it rounded up to the row. The report
# gives the utilization that the synthesized cells leave.
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob [$master getName] {
    fakeram7_* { set sram_area [expr {$sram_area + $area}] }
    module_receiver { set partition_area [expr {$partition_area + $area}] }
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set core_width 648.432
set core_height 162.270
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $sram_area + $partition_area) / $core_area}]

# core and die
set margin 2.16
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

set report [open $build/reports/floorplan.txt w]
puts $report [format "standard cells  %10.1f um2" $cell_area]
puts $report [format "SRAM macros     %10.1f um2" $sram_area]
puts $report [format "partitions      %10.1f um2" $partition_area]
puts $report [format "core at %.1f%%  %10.1f um2" [expr {100 * $utilization}] $core_area]
puts $report [format "core            %.3f x %.3f um" $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# partitions along the south band in module order
# Origins sit on a 0.432 x 2.16 um grid, so the partition's M4 and M5 pins
# stay on the top's tracks and its rows on the top's.
set partition_master [$db findMaster module_receiver]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partition_pitch [snap_up [expr {$partition_width + 10.0}] 0.432]
set partition_x0 [expr {$core_llx + 4.32}]
set partition_y [expr {$core_lly + 6.48}]
for {set m 0} {$m < 4} {incr m} {
  set x [expr {$partition_x0 + $m * $partition_pitch}]
  place_macro -macro_name u_receiver_$m -location [list $x $partition_y] -orientation R0 -exact
  set partition_x($m) $x
}
puts $report [format "partitions      %.3f x %.3f um, channels %.3f um, from x = %.3f, y = %.3f" \
  $partition_width $partition_height [expr {$partition_pitch - $partition_width}] $partition_x0 $partition_y]
puts $report [format "east region     from x = %.3f um" [expr {$partition_x(3) + $partition_width}]]

# SRAM banks in the north band
# Bank m sits centred over partition m: the west column R0 with its pins
# west, the east column MY with its pins east, lower row words 0 and 1.
# The upper row stands 1.296 um above the lower one. Abutted, the lowest
# pin of each upper SRAM (read_data[0], M4) touched the obstruction of the
# SRAM below it, and detailed routing left one M4 spacing violation there
# for each upper SRAM (top_route_3). The gap is a multiple of 0.144 um, so
# the upper row's pins keep the M2 and M4 tracks of the lower row.
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_gap 1.296
set lower_y [snap_down [expr {$core_ury - 2 * $sram_height - $sram_gap}] 2.16]
if {$lower_y + 2 * $sram_height + $sram_gap > $core_ury} {
  error "the SRAM rows do not fit below the core's top edge"
}
set placed_srams 0
foreach inst [$block getInsts] {
  if {![regexp {g_module\\?\[(\d)\\?\]\.u_rob_bank\.u_(west|east)_(lower|upper)} [$inst getName] -> m column row]} {
    continue
  }
  set centre [expr {$partition_x($m) + $partition_width / 2}]
  set y [expr {$row eq "lower" ? $lower_y : $lower_y + $sram_height + $sram_gap}]
  set x [snap_up $centre 0.054]
  set orientation MY
  if {$column eq "west"} {
    set x [expr {$x - $sram_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  incr placed_srams
}
if {$placed_srams != 16} {
  error "$placed_srams of 16 SRAM macros found in the banks"
}
puts $report [format "SRAM rows       y = %.3f and %.3f um" $lower_y [expr {$lower_y + $sram_height + $sram_gap}]]

# release output register east of bank 3
# The register stands where the bus ends, in the SRAM band just east of the
# strip beside bank 3's east column, so that the run south to the DSP pins
# falls into the register to pin budget. Further west, lanes 4 to 7 would
# cross bank 3 twice.
set bank3_east [expr {[snap_up [expr {$partition_x(3) + $partition_width / 2}] 0.054] + $sram_width}]
set release_width 12.0
set release_height [expr {2 * $sram_height + $sram_gap}]
set release_box [list [expr {$bank3_east + 8.0}] $lower_y \
  [expr {$bank3_east + 8.0 + $release_width}] [expr {$lower_y + $release_height}]]
set release_region [odb::dbRegion_create $block release_output]
$release_region setRegionType INCLUSIVE
odb::dbBox_create $release_region {*}[lmap value $release_box {expr {round($value * $dbu)}}]
set release_group [odb::dbGroup_create $release_region release_output]
set release_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^u_release_stage\.(dsp_block|dsp_valid|dsp_erasure)} [$inst getName]]} {
    $release_group addInst $inst
    incr release_flops
  }
}
puts $report [format "release region  %.3f %.3f %.3f %.3f um, %d flops" {*}$release_box $release_flops]
close $report

# release chain beside the banks
# Each stage of the chain takes its bank's rows at the SRAM pins and passes
# the 928-bit bus on to the next bank, so its gates stand in two strips along
# the bank's outer edges, each gate beside the column it reads. Lanes 0 to 3
# then cross each bank once on their way east, as do lanes 4 to 7.
set strip_width 5.0
set halo 2.0
set band_top [expr {$lower_y + 2 * $sram_height + $sram_gap}]
set strip_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {g_module\\?\[(\d)\\?\]\.u_rob_bank\.u_(west|east)_lower} [$inst getName] -> m column]} {
    continue
  }
  set box [$inst getBBox]
  if {$column eq "west"} {
    set edge [microns [$box xMin]]
    dict set strip_boxes $m,west [list [expr {$edge - $halo - $strip_width}] $lower_y [expr {$edge - $halo}] $band_top]
  } else {
    set edge [microns [$box xMax]]
    dict set strip_boxes $m,east [list [expr {$edge + $halo}] $lower_y [expr {$edge + $halo + $strip_width}] $band_top]
  }
}

proc stage_bank {name} {
  if {[string match {u_release_stage.u_select_0/*} $name]} {
    return 0
  }
  if {[regexp {^u_release_stage\.g_merge\\?\[(\d)\\?\]\.u_merge/} $name -> m]} {
    return $m
  }
  return ""
}

# column of the SRAM whose read data drives one of the gate's inputs
proc read_column {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      if {[regexp {u_rob_bank\.u_(west|east)_} [[$driver getInst] getName] -> column]} {
        return $column
      }
    }
  }
  return ""
}

set strip_groups {}
set strip_counts {}
foreach inst [$block getInsts] {
  set m [stage_bank [$inst getName]]
  if {$m eq ""} continue
  set column [read_column $inst]
  if {$column eq ""} continue
  set key $m,$column
  if {![dict exists $strip_groups $key]} {
    set region [odb::dbRegion_create $block release_bank${m}_$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [dict get $strip_boxes $key] {expr {round($value * $dbu)}}]
    dict set strip_groups $key [odb::dbGroup_create $region release_bank${m}_$column]
  }
  [dict get $strip_groups $key] addInst $inst
  dict incr strip_counts $key
}
if {[dict size $strip_groups] != 8} {
  error "release chain gates found beside [dict size $strip_groups] of 8 bank columns"
}

# bank select copies, each beside the 32 gates of its group: groups 0 to 13
# carry lanes 0 to 3 from the west column, groups 14 to 28 lanes 4 to 7
foreach inst [$block getInsts] {
  if {[regexp {^u_release_stage\.g_bank\\?\[(\d)\\?\]\.g_group\\?\[(\d+)\\?\]\.u_copy/} [$inst getName] -> m group]} {
    set column [expr {$group < 14 ? "west" : "east"}]
    [dict get $strip_groups $m,$column] addInst $inst
    dict incr strip_counts $m,$column
  }
}
set report [open $build/reports/floorplan.txt a]
dict for {key count} $strip_counts {
  puts $report [format "release strip   bank %s column %-4s %.3f %.3f %.3f %.3f um, %d cells" \
    {*}[split $key ,] {*}[dict get $strip_boxes $key] $count]
}
close $report

# pins
source $flow_dir/pins.tcl

# taps, with the rows cut 2 um around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# power grid
source $flow_dir/pdn.tcl

write_db $build/2_1_floorplan.odb
