# global route of the top, shared by the balance stage and the global route
proc top_global_route {} {
  global build_dir
  # The partitions take M1 to M6, so the top crosses them on M7 only.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  # Over the banks M6 is the only horizontal layer, and it carries the
  # 928-bit read bus and about a hundred other nets on 1,462 tracks less the
  # straps. These are straight runs with no pins, so M6 keeps more of its
  # tracks. At 0.10, bank 2's south-west corner, where the bus enters the
  # bank's west strip beside the tracker channel, kept 79 gcells of M6
  # overflow (top_route_5).
  set_global_routing_layer_adjustment M6 0.05

  # Ten rounds of rip-up settle what can be settled. The overflow that is
  # left over the banks (14 gcells on M6 in top_groute_2) goes on to
  # detailed routing, which has the tracks the adjustment holds back, and
  # the stage prints it so that the run record carries it.
  pin_access
  global_route \
    -congestion_iterations 10 \
    -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt \
    -allow_congestion \
    -verbose
}
