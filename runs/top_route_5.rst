top_route_5
===========

The top with this revision's changes (outline derived again, release
register in the SRAM band, bank select copies, tracker rules L2, L4 and O1,
M8 and M9 at 10.8 um, shift stage after the balance, ECO on the path), built
with ``make top-groute`` on the routed views of module_receiver_route_3.
It stopped in the balance on global-route parasitics.

Placement and tree
------------------

::

    design 3_3_place_dp     cells  37475  flops  6536  buffers 10579  taps 8772  area 56969.1 um2  utilization 54.4%
    clock 4_1_cts          core_clk hierarchy default registers 408.2 to 475.0  srams 374.6 to 418.2  partition pins 241.5 to 257.3, flops 412.8 to 455.0  insertion 475.0 ps  skew 66.8 ps
    timing 4_2_post_cts     slow  setup core_clk     wns     10.3 ps
    timing 4_2_post_cts     fast  hold  core_clk     wns      0.7 ps

On placement parasitics the core_clk insertion is 475.0 ps, against 531.2 ps
in top_route_4 at the same stage, and the partitions' flops are no longer the
latest group.

Balance on global-route parasitics
----------------------------------

The stage's global route left overflow over bank 2::

    M6             1744145        575051           32.97%             3 /  0 / 79
    Total          9863006       2145491           21.75%             5 /  0 / 94
    clock 4_3_grt_before_balance core_clk hierarchy default registers 425.4 to 588.4  srams 397.0 to 461.7  partition pins 269.0 to 295.5, flops 440.3 to 493.1  insertion 588.4 ps  skew 163.0 ps
    leaf balancing: round 1, groups end 425.4 to 588.4 ps, 164 nets with early groups
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [ERROR EST-0104] inconsistent parasitics state

The overflow lies at bank 2's south-west corner, where the bus enters the
bank's west read-select strip beside the tracker channel, and over the
bank's lower row (x 300 to 375 um, y 60 to 100 um). The nets there are the
bus and the merge nets of banks 2 and 3 and their repair buffers. Bank 2's
strips held 960 and 913 cells, against 763 and 674 in top_route_4, where the
same route had no overflow. The incremental route after the first round's
170 buffers stopped on the congestion. With ``-allow_congestion`` added to
it, a repeat on the same placement (in a separate build) had not finished
that incremental route after 40 minutes, and was stopped. An M6 adjustment
of 0.05 in place of 0.10 left 78 gcells.

Not reached
-----------

Shift stage, global route with repair, detailed route, ECO, sign-off.
