source $::env(PROJECT)/flow/salmon_gbx/setup.tcl

open_top_stage 2_2_scan_swap
read_top_flow_constraints
apply_dont_use

# port buffers
# buffer_ports leaves out clock inputs, inputs that case analysis holds and
# outputs driven by a partition, so those get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer_$name -net_name port_net_$name
}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

save_stage 3_1_place_gp
