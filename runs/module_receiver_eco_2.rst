module_receiver_eco_2
=====================

The ECO stage on the filled database of module_receiver_route_4, run with
``make partition-eco FLOW_THREADS=4``. The repair inserts two hold buffers
(``hold9541``, ``hold9542``), and in module_receiver_route_4 the detailed
route of their nets kept 403 violations through four passes. The stage now
routes them clean in three passes and 28.5 minutes. It still does not feed
``6_final``.

Cause
-----

The stage as it stood was run again from a scratch folder on 4 threads,
with the route capped at two passes. It gave the same 403 markers (155 M1
and 247 M2 spacing, one M2 short) in both passes. Pin access took 9.6
minutes and each pass 26 minutes, at a peak of 10.9 GB.

Of the 403 markers, 402 lie on 123 of the 130 clock nets that carry a
``CTS_NDR_*`` rule (36 nm spacing on M1 to M3, against 18 nm by the plain
rules), and 359 of them pair such a net with VDD or VSS::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_lanes\[1\].u_deskew.entries\[0\].entry_clk
        bbox = (24.6420, 9.4230) - (24.6780, 9.4410) on Layer M1

The shapes are the pin access of clock buffers and gates, 18 nm from the
rail. The route stage laid them at the plain spacing and its router counted
no violation. Read back from the database, the same wires are held to the
rule's doubled spacing. ``drt::check_drc`` on ``5_2_route.odb``, and on
``5_3_fill.odb`` with the fillers removed, gives the same 224 markers in
both (end-of-line, spacing, corner and width rules on M2 to M5), none of
them on a net with a rule or against a rail. The 402 markers are therefore not in the layout.
Fillers, taps and legalisation (two cells moved, 1.1 um at most) play no
part. The ECO clears the guides of every net that it does not route again,
and the router cannot rip up a net without guides, so the count stayed the
same in every pass.

The last marker is a short on M2 between ``net1017``, an untouched net of
58 pins whose wire runs over the new ``hold9542``, and ``net9531``, the
buffer's output. The untouched wire cannot move either::

    violation type: Short
        srcs: net:net1017 net:net9531
        bbox = (107.8780, 29.9160) - (107.9150, 29.9340) on Layer M2

Fix
---

``flow/common/eco.tcl`` now does three things before and around the detailed route:

#. Every net whose M1 or M2 wires, or V1 or V2 vias, cross a changed cell
   loses its wires with the touched nets and is routed again (three nets
   here, ``net1017`` among them).
#. The nets that are not routed again drop their non-default rule for the
   route and take it back afterwards (130 nets here). The nets that are
   routed again keep theirs.
#. The route stops after 10 passes, and the stage fails on any violation
   left or any unrouted net.

``flow/module_receiver/eco.tcl`` saves ``6_1_eco.odb``, extracts it with the
rules of ``final.tcl`` into ``6_1_eco.spef`` and reports timing at SS and FF
on it.

Results
-------

::

    eco: 2 cells added or resized
    eco: 3 nets with wires over changed cells
    eco: 7 nets to route again
    eco: 130 nets without their non-default rule while routing
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:01:02, elapsed time = 00:16:39, memory = 9069.00 (MB), peak = 9971.79 (MB)
    eco: 0 routing violations
    timing 6_1_eco          slow  setup rxclk        wns     94.9 ps  tns        0.0 ps  failing     0 of  19456
    timing 6_1_eco          slow  setup core_clk     wns     41.2 ps  tns        0.0 ps  failing     0 of   2140
    timing 6_1_eco          slow  hold  rxclk        wns     27.6 ps  tns        0.0 ps  failing     0 of  19456
    timing 6_1_eco          fast  hold  rxclk        wns     10.6 ps  tns        0.0 ps  failing     0 of  19456
    timing 6_1_eco          fast  hold  core_clk     wns     12.9 ps  tns        0.0 ps  failing     0 of   2140
    electrical 6_1_eco slew violations 0 capacitance violations 0

The first pass left 63 markers (shorts and spacing on M2 to M4 between the
seven new routes and their neighbours), which the router mended in the next
two. ``reports/6_1_eco_drc.rpt`` is empty. The design line of ``6_1_eco``
counts the fillers, as that of ``6_final`` does.

``drt::check_drc`` on ``6_1_eco.odb`` gives the 224 markers of the routed
layout and one more, a corner spacing on M3 between the new route of
``net1017`` and ``_11983_`` at (99.738, 30.911). The router does not count
that rule in its passes, and the signed-off layout has 23 markers of the
same kind, which the sign-off deck passed::

    violation type: Corner Spacing
        srcs: net:_11983_ net:net1017
        bbox = (99.7380, 30.9110) - (99.7560, 30.9190) on Layer M3

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (stage as in module_receiver_route_4)
     - After
   * - Cells changed, nets routed again
     - 2, 4
     - 2, 7
   * - Guides given to the router
     - 26
     - 398
   * - Violations by pass
     - 403, 403 (stopped, four passes in module_receiver_route_4)
     - 63, 1, 0
   * - Pin access, detailed route
     - 9.6 min, 26 min a pass without end
     - 8.8 min, 16.7 min
   * - Whole stage on 4 threads
     - not ended
     - 28.5 min
   * - Router memory peak
     - 10.7 GB
     - 10.0 GB
   * - Setup WNS at SS, rxclk and core_clk
     - +94.9, +41.2 ps (before routing)
     - +94.9, +41.2 ps (extracted)
   * - Hold WNS at FF, rxclk and core_clk
     - +10.6, +12.9 ps (before routing)
     - +10.6, +12.9 ps (extracted)

Not run or not checked
----------------------

Sign-off was not run on ``6_1_eco.odb``, and no GDS or views were made from
it, so the deck has not judged the new corner spacing marker. The stage stays off the path to ``6_final``. Where a net is routed again
next to a clock net that has dropped its rule, the new wire may lie at the
plain spacing from the clock wire, and that was not measured. The repair of
module_receiver_eco_1 (1,239 new cells) was not tried again, so the time of
a large ECO and its DRT-1231 stop are not known under the new stage. The
top's ECO was not run. The router's memory, about 10 GB on 4 threads, is
set by the design's size and not by the ECO.
