source $::env(PROJECT)/flow/module_receiver/views_common.tcl

open_stage 6_final $corner
set sdc $view_dir/${design}_final_views.sdc
write_view_constraints $sdc
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_views
