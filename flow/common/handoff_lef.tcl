source $::env(PROJECT)/flow/common/handoff.tcl

read_db $build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
