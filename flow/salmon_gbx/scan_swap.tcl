source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
source $::env(PROJECT)/flow/common/scan.tcl

open_top_stage 2_1_floorplan

# The reset synchronizers' plain stages (INSTANCE.retime1 and
# INSTANCE.retime2) and sync_cell's stages stay plain flops. Their first two
# stages have an asynchronous reset, which no scan flop has.
# A swapped flop is a new instance, so it is put back in its region's group.
set block [ord::get_db_block]
set membership {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set membership [$inst getName] [$group getName]
  }
}

set synchronizer_stages {*_reset_sync.retime1$* *_reset_sync.retime2$* *.stage1$* *.stage2$*}
swap_scan_flops $synchronizer_stages
dict for {name group} $membership {
  set inst [$block findInst $name]
  if {[$inst getGroup] eq "NULL"} {
    [$block findGroup $group] addInst $inst
  }
}

# the new flops join the supplies by the rules of the power grid stage
global_connect

save_stage 2_2_scan_swap
