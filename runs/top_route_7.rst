top_route_7
===========

top_route_5 on the routed views of module_receiver_route_4, with the read-select
strips 5 um wide and the balance on global-route parasitics routing the
design afresh after each of two rounds, in place of the incremental route
on which top_route_5 stopped. Built with ``make top-groute`` on 8 threads.
It ran to the end of the global route stage and was not routed in detail.

Placement and tree
------------------

::

    timing 3_3_place_dp     setup core_clk     wns     15.0 ps
    design 3_3_place_dp     cells  37469  flops  6536  buffers 10573  taps 8772  utilization 54.4%
    clock 4_1_cts          core_clk hierarchy default registers 409.6 to 469.0  srams 374.7 to 422.4  partition pins 242.2 to 258.4, flops 413.4 to 459.0  insertion 469.0 ps  skew 59.4 ps
    timing 4_2_post_cts     slow  setup core_clk     wns      9.9 ps

On placement parasitics the tree has 469.0 ps of insertion and 59.4 ps of
skew across the hierarchy with the SRAM pins, against 531.2 ps and 52.8 ps in
top_route_4.

Balance on global-route parasitics
----------------------------------

::

    M6             1745304        563501           32.29%             2 /  0 / 64
    Total          9864108       2136432           21.66%             6 /  0 / 93
    clock 4_3_grt_before_balance core_clk hierarchy default registers 434.5 to 567.2  srams 398.2 to 499.9  partition pins 252.3 to 305.2, flops 423.5 to 505.8  insertion 567.2 ps  skew 143.6 ps
    leaf balancing: round 1, groups end 434.9 to 567.2 ps, 169 nets with early groups
    leaf balancing: round 2, groups end 446.0 to 587.5 ps, 164 nets with early groups
    leaf balancing: 333 buffers
    clock 4_3_grt_balance  core_clk hierarchy default registers 473.2 to 623.9  srams 465.2 to 522.1  partition pins 302.1 to 332.1, flops 473.3 to 532.7  insertion 623.9 ps  skew 150.6 ps

The balance made the tree worse. Each fresh global route moves the routes of
the nets around the new buffers, so the groups that a round measured late
were later still after it (the latest end went from 567.2 to 587.5 and then
623.9 ps), and the skew rose from 143.6 to 150.6 ps. The incremental route
of top_route_4 kept the other routes in place, which is what the balance
needs, but stops on the overflow that this floorplan leaves (top_route_5).
The overflow (93 gcells, 64 on M6) is the cause to remove.

Shift stage
-----------

The scan clock balance brought each partition's rxclk pin within 17.5 ps of
its core_clk pin on placement parasitics, after the last change to the tree.

Global route
------------

::

    timing 5_1_grt_before_repair slow  setup core_clk     wns   -180.6 ps  tns   -19107.9 ps  failing   556 of  18302
    timing 5_1_grt_repaired slow  setup core_clk     wns    -65.7 ps  tns    -4935.5 ps  failing   253 of  18302
    timing 5_1_grt          slow  setup core_clk     wns   -261.5 ps  tns   -62726.9 ps  failing   852 of  18302
    timing 5_1_grt          fast  hold  core_clk     wns   -110.3 ps  tns   -51307.1 ps  failing  1449 of  25041
    clock 5_1_grt          core_clk hierarchy slow   registers 450.5 to 609.4  srams 448.7 to 541.2  partition pins 287.3 to 330.3, flops 458.6 to 530.9  insertion 609.4 ps  skew 158.9 ps
    M6             1745304        570499           32.69%             2 /  0 / 106
    Total          9864111       2152463           21.82%             5 /  0 / 144

With propagated clocks the stage's first global route gives -180.6 ps at SS
(-360.5 ps in top_route_4 at the same point), and the bounded repair brings it
to -65.7 ps, 7.4% of the period against the 5% that detailed routing waits
for. The fresh global route after legalisation then reads -261.5 ps, with the
core_clk skew at 158.9 ps and 144 gcells of overflow, so the route moved the
clock nets again as it did in the balance. Detailed routing was not started.

Next
----

The overflow over bank 2 and the clock nets' dependence on each global route
are the two causes. Both stages that route afresh (the balance and the
global route stage) need routes that keep the clock nets in place, which the
incremental route gave in top_route_4 on a floorplan without overflow.
