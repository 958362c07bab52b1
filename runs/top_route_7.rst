top_route_7
===========

top_route_5 on the routed views of module_receiver_route_4, with the read-select
strips 5 um wide and the balance on global-route parasitics routing the
design afresh after each of two rounds, in place of the incremental route
on which top_route_5 stopped. Built with ``make top-groute`` on 8 threads.
The session ended with the global route stage running, so this record stops
at the stages before it.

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

Not reached
-----------

Global route with repair (running at the end of the session), detailed
route, ECO, sign-off.
