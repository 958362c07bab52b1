source $::env(PROJECT)/flow/common/handoff.tcl

open_stage 6_final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# ASAP7's rules hold a single model, so SS, TT and FF carry the same
# parasitics, as in sign-off.
foreach corner {SS TT FF} {
  write_spef $handoff_dir/${design}_$corner.spef
}
