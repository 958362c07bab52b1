# Delay of a repeated wire at SS, per 100 um, for each bus layer, repeater
# and spacing: a chain of repeaters in one row, on placement parasitics with
# the layer's resistance and capacitance from the kit's setRC.tcl.
# Run: openroad -exit -no_splash scripts/repeated_wire.tcl
set kit /opt/orfs/flow/platforms/asap7
set out [expr {[info exists ::env(REPEATED_WIRE_OUT)] ? $::env(REPEATED_WIRE_OUT) : "/dev/stdout"}]
set stages 10
set spacings {25 50 75 100 135 150 200}

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# netlist: a chain of repeaters
set path /tmp/repeated_wire_[pid].v
set verilog [open $path w]
puts $verilog "module chain (input in, output out);"
for {set i 1} {$i < $stages} {incr i} {
  puts $verilog "  wire n$i;"
}
for {set i 0} {$i < $stages} {incr i} {
  set a [expr {$i == 0 ? "in" : "n$i"}]
  set y [expr {$i == $stages - 1 ? "out" : "n[expr {$i + 1}]"}]
  puts $verilog "  BUFx4_ASAP7_75t_R r$i (.A($a), .Y($y));"
}
puts $verilog "endmodule"
close $verilog
read_verilog $path
link_design chain
file delete $path

set length [expr {[lindex $spacings end] * ($stages + 1) + 20}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $length 10] -core_area [list 1.08 1.08 [expr {$length - 1.08}] 8.64]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports in]
set_output_delay 0 -clock virtual [get_ports out]
set_input_transition 20 [get_ports in]
set_load 0 [get_ports out]

set layers {
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
}

set report [open $out w]
puts $report [format "%-6s %-20s %10s %10s %14s" layer repeater spacing_um stage_ps ps_per_100um]
foreach {layer resistance capacitance} $layers {
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  foreach cell {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
    for {set i 0} {$i < $stages} {incr i} {
      replace_cell r$i $cell
    }
    foreach spacing $spacings {
      for {set i 0} {$i < $stages} {incr i} {
        set inst [$block findInst r$i]
        $inst setLocation [expr {round((5 + $spacing * $i) * $dbu)}] [expr {round(1.08 * $dbu)}]
        $inst setPlacementStatus PLACED
      }
      estimate_parasitics -placement

      # from the input of the fourth repeater to that of the eighth
      sta::worst_slack_cmd max
      set first [get_property [get_pins r3/A] arrival_max_rise]
      set last [get_property [get_pins r7/A] arrival_max_rise]
      set stage [expr {($last - $first) / 4.0}]
      puts $report [format "%-6s %-20s %10d %10.1f %14.1f" $layer $cell $spacing $stage [expr {$stage * 100.0 / $spacing}]]
    }
  }
}
close $report
