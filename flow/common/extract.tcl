source $::env(PROJECT)/flow/common/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that saves nothing but the SPEF.
open_stage 5_3_fill
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill.spef
