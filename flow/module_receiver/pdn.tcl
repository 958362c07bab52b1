source $::env(PROJECT)/flow/common/setup.tcl

open_stage 2_3_tapcell

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid ends on M6 with its straps as block pins, so the top joins it from
# M7 anywhere over the partition.
define_pdn_grid -name partition -voltage_domains CORE -pins M6

# rails and followpins
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# The straps are centred across the core, and M6 stands 4.32 um apart, so
# that the rows along every edge lie within about 2.4 um of a strap. With M5
# from the west edge and M6 at 5.4 um, the top rows stood 3.8 um above the
# last M6 strap and the east rows 4.8 um from the last M5 strap, and the
# port buffers of hf_data in the north-east corner read 0.512% of static
# drop against 0.5% (module_receiver_route_3).
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.436
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.2

# vias
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

save_stage 2_4_pdn
