source $::env(PROJECT)/flow/salmon_gbx/setup.tcl

open_stage 5_2_route

# Plain fillers of every Vt, because a gap takes the implant of its
# neighbours. Decap cells are left out, since their M1 obstructions were not
# kept clear of the routed wires.
filler_placement {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement

save_stage 5_3_fill
