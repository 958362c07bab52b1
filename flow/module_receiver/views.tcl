source $::env(PROJECT)/flow/module_receiver/views_common.tcl

open_stage 3_5_place_dp $corner
set sdc $view_dir/${design}_views.sdc
write_view_constraints $sdc
read_constraints $sdc
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_views
