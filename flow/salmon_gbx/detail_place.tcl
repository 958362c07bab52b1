source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/report.tcl

open_top_stage 3_2_scan_stitch
read_top_flow_constraints
apply_dont_use

# electrical repair
# Wires are split every 150 um, because the partitions' pins carry no slew
# limit and an unsplit scan net reached partition 3 with 690 ps of slew.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150
legalize

# timing repair on the legal placement
# Legalization stretches some of the split wires again, so they are split
# once more first. Repair before legalization lost its gains when buffers
# dropped over the SRAMs were moved up to 40 um.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150
repair_timing -setup -setup_margin 15 -max_utilization 60
legalize
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
check_constraints
report_stage_timing 3_3_place_dp
report_stage_design 3_3_place_dp
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/3_3_place_dp.hold.rpt

save_stage 3_3_place_dp
