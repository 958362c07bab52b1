source $::env(PROJECT)/flow/common/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# The top reads the SRAM's view and the partition's handoff views through
# its own flow's procedures, with RECEIVER_VIEWS naming the partition's
# handoff folder.
if {$design eq "salmon_gbx"} {
  source $::env(PROJECT)/flow/salmon_gbx/setup.tcl
}
source $::env(PROJECT)/flow/common/corners.tcl
set_thread_count $::env(FLOW_THREADS)
