# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rows and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals. At a pitch of 21.6 um their straps gave 2.23% of
# static drop on VDD and 2.26% on VSS on the routed top of top_route_4, and
# twice the copper (3.2 um straps there) 1.75% on VDD. Straps are at most
# 2.0 um wide on both layers, so the copper is doubled by the pitch.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the M5 straps cross them and land on their M4 supply rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells module_receiver -halo {2 2 2 2}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# bump feed points for sign-off
# A 16 um bump lands on every fourth M9 strap of its net, 43.2 um apart,
# with VDD and VSS columns alternating 21.6 um apart, in rows 40 um apart.
# It feeds the strap over the length of its pad, stated as ten points 1.6 um
# apart, since M9 is thin enough that a single point in the middle of the
# pad overstates the drop.
set bump_rows {}
for {set y [expr {$core_lly + 20.0}]} {$y < $core_ury - 10.0} {set y [expr {$y + 40.0}]} {
  lappend bump_rows $y
}
set sources [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} first {0 2} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  set index 0
  foreach x [lsort -real -unique $straps] {
    if {$index % 4 == $first} {
      foreach y $bump_rows {
        foreach offset {-7.2 -5.6 -4.0 -2.4 -0.8 0.8 2.4 4.0 5.6 7.2} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
    incr index
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
