top_route_7
===========

top_route_5 on the routed views of module_receiver_route_4, with the read-select
strips 5 um wide and the balance on global-route parasitics routing the
design afresh after each of two rounds, in place of the incremental route
on which top_route_5 stopped. Built with ``make top-groute`` on 8 threads to
global route at commit d16d347, and then, as the best top of this revision,
routed in detail with ``make top-gds`` on 8 threads. The ECO stage did not
finish, so the final database was made from the filled database without it.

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

Detailed route and ECO
----------------------

The detailed route took 1 h 55 min on 8 threads (22.9 GB at its peak) and
ended with no violation after eight passes (20,150, 4,162, 3,745, 187, 13,
2, 2, 0). The filled top was extracted, and the ECO stage (with the fix of
module_receiver_eco_2) repaired slew and hold on the extracted parasitics:

::

    timing 6_1_eco_input    slow  setup core_clk     wns   -261.7 ps  tns   -54777.8 ps  failing   955 of  18302
    timing 6_1_eco_input    fast  hold  core_clk     wns    -84.0 ps  tns   -30904.9 ps  failing   657 of  25041
    timing 6_1_eco_repair   slow  setup core_clk     wns   -169.9 ps  tns   -39602.1 ps  failing   813 of  18302
    timing 6_1_eco_repair   fast  hold  core_clk     wns      8.0 ps  tns        0.0 ps  failing     0 of  25041
    eco: 4669 cells added or resized
    eco: 2495 nets with wires over changed cells
    eco: 10100 nets to route again

The repair met hold and, through the slew repair, took setup from -261.7 to
-169.9 ps, but its 4,669 cells left 10,100 nets to route again. The ECO's
detailed route read 51,319 violations after its first pass of 37 minutes,
more than the whole route's first pass, and was stopped 5 minutes into the
second. An ECO of that size is a second detailed route, so hold is now
repaired at global route (top_route_8) and the ECO is left the rest.

Final database
--------------

The final stage was run by hand on the filled database in place of the ECO's
(6_1_eco.odb linked to 5_3_fill.odb, final.tcl as committed), and the GDS
merged as ``make top-gds`` does. On its extracted parasitics:

::

    clock 6_final          core_clk hierarchy slow   registers 425.3 to 551.2  srams 396.7 to 507.8  partition pins 272.5 to 322.8, flops 443.7 to 523.3  insertion 551.2 ps  skew 125.8 ps
    clock 6_final          core_clk hierarchy fast   registers 279.4 to 398.7  srams 254.3 to 353.9  partition pins 179.4 to 216.6, flops 279.2 to 339.3  insertion 398.7 ps  skew 119.5 ps
    timing 6_final          slow  setup core_clk     wns   -261.7 ps  tns   -54777.8 ps  failing   955 of  18302
    timing 6_final          slow  hold  core_clk     wns    -56.1 ps  tns     -177.9 ps  failing    29 of  25041
    timing 6_final          fast  hold  core_clk     wns    -84.0 ps  tns   -30904.9 ps  failing   657 of  25041

The insertion is within the 595 ps limit, and the extracted skew (125.8 ps)
is less than global route read (158.9 ps), but over the 100 ps limit.

Sign-off
--------

``signoff run signoff/salmon_gbx.toml -j 12 --record`` on that final
database, in a build folder whose partition files are those of
module_receiver_route_4, took 98 minutes:

::

    SIGNOFF FAIL salmon_gbx (not signed off): 23 passed; failed: ir, slack, clocks, electrical, levels, goals, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_4
     - top_route_7
   * - drc, lvs, grid, routing, placement, power
     - pass
     - pass
   * - Static drop VDD, VSS (limit 2.0%)
     - 2.33%, 2.38%
     - 1.57%, 1.43%
   * - Setup at SS, func
     - -379.6 ps
     - -261.7 ps (950 endpoints)
   * - Hold at FF
     - -51.0 ps
     - -84.0 ps (657 endpoints)
   * - Output setup and hold
     - scan outputs up to -181.8 ps, 41 outputs miss hold at FF
     - retx_seq[1] -6.2 ps at SS, hold met
   * - Slew over 0.32 ns at SS
     - 338 pins, worst 0.861 ns
     - 103 pins, worst 0.582 ns
   * - Port buffers
     - scan_out[40] without one
     - met
   * - Clock slew over 60 ps
     - met
     - 6 pins at TT, 140.3 ps, bank select copies
   * - core_clk port skew (limit 44.4 ps)
     - 48.4 ps at FF
     - 65.8 ps SS, 68.2 ps TT, 72.1 ps FF

The drop now meets the top's share with the M8 and M9 straps 10.8 um apart
and each bump stated as ten points of its pad. The ir, goals and record
checks failed only on pending rows that nothing failed under any longer
(the drop, the die area of 108,741.9 um2 and the missing record), which are
removed. levels failed because the partition's own sign-off run was not in
this build folder (``no run of its own has judged this GDS``); the
partition's GDS is that of module_receiver_route_4, which passed. The figures
were written to runs/signoff.csv.

The own checks on the same databases: flat timing as in signoff/pending
(flat_timing), the Gray-bus report with all 68 checks passing (spread at
most 28.0 ps, flight at most 188.2 ps), clock_targets failing only on the
core_clk skew (154.4 ps at SS, 144.3 ps at FF) and at FF on 29 of the 38
cfg_clk to core_clk endpoints (hold -47.8 ps), the floorplan and final
targets passing, and ``make scan-shift-top`` shifting all 48 chains (34,420
flops, 1,091 cycles). ``make check-floorplan-top`` fails on the chain length
alone (915 flops against 905).

Next
----

The overflow over bank 2 and the clock nets' dependence on each global route
are the two causes. The first is removed in top_route_8. Both stages that route afresh (the balance and the
global route stage) need routes that keep the clock nets in place, which the
incremental route gave in top_route_4 on a floorplan without overflow.
