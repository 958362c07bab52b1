top_route_8
===========

top_route_7 with the read bus gates spread over the SRAM band's height
(global_place.tcl, read bus slots), on the routed views of
module_receiver_route_4. Built with ``make top-groute`` on 4 threads from
top_route_7's floorplan. It ran to the end of the global route stage and
was not routed in detail.

Cause
-----

The SRAM's 256 read data pins all lie in its lowest 12.3 um (``rd_out``
from y = 0.048 to 12.288 um in the macro's LEF). Global placement puts
each merge gate beside the pin that it reads, so the gates of a strip
gathered in two bands of about 12 um, one a macro row, and the whole
928-bit bus ran east in those bands. A cut through the guides of
top_route_7's global route showed about 250 bus nets pushed into the 6.48 um
channel under bank 2, where they met the partition's hf_data and the
tracker's wires, and the clock nets of the tracker channel routed around
them. The stage growth of those leaves on global-route parasitics was 12 to
25 ps a stage, against 3 to 5 ps elsewhere.

With M8 opened to signals in a probe (the specification keeps the top at
M7) the same placement routed with no overflow and read 70.6 ps of skew and
-44.9 ps of setup, against 158.9 ps and -180.6 ps, so the congestion, not
the tree, spreads the leaves.

Fix
---

After global placement each strip's gates are spread evenly over the band,
four rows clear of either end, in the order of the pins that they read, and
each select copy moves to the centre of its 32 gates. Every bank reads the
same pins for the same bits, so each bit keeps one height from bank to bank.
A first try that fixed the gates at their slots during global placement drew
the tracker apart into two clusters (-470.0 ps at detailed placement, 21,783
buffers), so the gates now move after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - top_route_7
     - top_route_8
   * - Setup, detailed placement (placement parasitics)
     - +15.0 ps
     - -42.7 ps
   * - core_clk skew, tree stage (placement parasitics)
     - 59.4 ps
     - 58.7 ps
   * - Overflow, first global route of the balance
     - 93 (M6 64), bank 2's south-west corner
     - 109 (M6 103), the top gcell row over bank 2
   * - Skew after the balance
     - 150.6 ps
     - 288.1 ps
   * - Setup at global route, before repair
     - -180.6 ps
     - -163.1 ps
   * - Setup at global route, after repair
     - -65.7 ps
     - -62.1 ps
   * - Setup on the stage's fresh route
     - -261.5 ps
     - -145.2 ps
   * - Hold at FF on the stage's fresh route
     - -110.3 ps
     - -50.9 ps
   * - core_clk insertion and skew on the stage's fresh route
     - 609.4 ps, 158.9 ps
     - 574.2 ps, 108.5 ps
   * - Overflow on the stage's fresh route
     - 144 (M6 106)
     - 65 (M6 53)

::

    clock 5_1_grt          core_clk hierarchy slow   registers 465.8 to 574.2  srams 468.8 to 516.4  partition pins 308.9 to 330.5, flops 480.1 to 531.1  insertion 574.2 ps  skew 108.5 ps
    timing 5_1_grt          slow  setup core_clk     wns   -145.2 ps  tns    -6411.9 ps  failing   205 of  18302
    M6             1744160        553801           31.73%             1 /  0 / 53
    Total          9864136       2392982           24.26%             3 /  1 / 65

The bank 2 corner is clear. What overflow is left lies mostly in the top
gcell row over bank 2 (y = 162.45 um), where the row holds 7 tracks and the
gates of the top slots with the wires from the north pins over the tracker
channel need 8. The insertion now lies within the 595 ps limit, but the skew
is still over 100 ps, and the worst setup path is the release path again:
bank 0's SRAM is clocked at 515.1 ps, 30 ps after the output register's
group, where it should lead by 35 ps, and one merge gate of bank 2 takes
220 ps behind the hop across the tracker channel.

The balance on global-route parasitics still does not converge: after its
two rounds the latest group reads 760.5 ps (two select copies behind chains
of delay buffers that drive 40 fF at 137 ps of slew, and a repeater wire of
165 ps), and only the stage's own fresh route brings it to 574.2 ps.
Placement parasitics see the spread gates' vertical wires at the kit's
average RC, hence the -42.7 ps at detailed placement.

Hold at global route
--------------------

A probe on this run's global-route database repaired hold there with the
ECO's settings (``repair_timing -hold -hold_margin 8 -max_buffer_percent
10`` on global-route parasitics at SS and FF):

::

    timing probe_hold_before fast  hold  core_clk     wns    -50.9 ps  tns    -3946.7 ps  failing   406 of  25041
    probe: 1551 cells added by hold repair
    timing probe_hold_after slow  setup core_clk     wns   -145.2 ps  tns    -6411.3 ps  failing   205 of  18302
    timing probe_hold_after fast  hold  core_clk     wns      8.0 ps  tns        0.0 ps  failing     0 of  25041

Setup did not move. The global route stage now repairs hold after setup,
ahead of its fresh route, so that detailed routing lays the buffers. The
probe's buffers were not routed, and the stage with this change has not run.

Next
----

The balance must measure the routes that the later stages keep, and the
select copies must not sit behind delay chains. Detailed routing waits for
the skew and the release path.
