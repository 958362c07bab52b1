source $::env(PROJECT)/flow/common/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# the ECO's routed top, extracted with the rules of final.tcl for the shift
# clock stage (shift_clock.tcl), in a session of its own, since extraction
# drops the router's patches from the database
open_stage 6_1_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_1_eco.spef
