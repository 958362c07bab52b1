top_route_4
===========

The top rebuilt from synthesis on the partition of module_receiver_route_2
(its routed views and GDS), with the flow of commit 686015c: the SRAM rows
1.296 um apart, clock gate copies of at most 24 registers within 40 um,
repeater lines for the clock muxes' scan clock and select nets, slew repair
to 70% of the limit after the tree, the scan clock balance ahead of shift
hold repair, and the leaves balanced again on global-route parasitics
(grt_balance.tcl). Every stage ran on 8 threads with ``make`` from a
separate checkout of the same files, with ``TOP_PARTITION_TARGETS`` empty.

Placement and tree
------------------

Synthesis ran again, because the partition's views changed its Liberty,
and gave 28,034 cells (synth_stat.txt), as in the earlier build. The floorplan
report::

    core at 53.0%    108042.3 um2
    SRAM rows       y = 71.280 and 119.376 um

On placement parasitics at SS after the tree (``4_1_cts``), with 334 gate
copies and 461 leaf delay buffers::

    clock 4_1_cts  core_clk hierarchy default registers 478.4 to 516.0  srams 449.4 to 489.6  partition pins 317.4 to 328.8, flops 483.5 to 531.2  insertion 531.2 ps  skew 52.8 ps

After repair at SS and FF (``4_2_post_cts``), setup -6.6 ps at SS (one
endpoint), hold +8.4 ps SS and +0.7 ps FF, 42,938 cells with 8,870 taps.

Shift mode
----------

The scan clock balance brought the five other trees within 11.1 ps of the
core_clk registers' mean in two rounds, with 45 delay buffers::

    scan clock balance: round 1, phy0_rxclk 420.3 ps against core_clk 797.6 ps
    scan clock balance: round 2, phy0_rxclk 798.8 ps against core_clk 797.6 ps
    scan clock balance: round 2, phy3_rxclk 786.5 ps against core_clk 797.6 ps

Shift hold repair then added about 710 buffers (43,695 cells), against
1,505 in top_cts_2, with shift setup +874.1 ps and hold +10.6 ps SS and
+9.8 ps FF.

Global route
------------

The balance stage routed the design globally, found the register groups
at 497.9 to 612.4 ps and balanced them to the 99th percentile, 600.8 ps,
in four rounds with 488 buffers, each round routed incrementally::

    clock 4_4_grt_before_balance core_clk hierarchy default registers 496.8 to 612.4  srams 471.5 to 536.1  partition pins 354.1 to 363.6, flops 520.3 to 566.1  insertion 612.4 ps  skew 115.6 ps
    clock 4_4_grt_balance  core_clk hierarchy default registers 577.6 to 645.1  srams 558.9 to 578.8  partition pins 419.5 to 441.3, flops 585.7 to 643.7  insertion 645.1 ps  skew 67.5 ps

The latest group moved from 612.4 to 647.0 ps in the second round, where
the incremental route of the first round's buffers changed the wires of
the nets around them, so the balance costs insertion. The global route
afresh (``5_1_grt``) left no overflow (21 in top_cts_2), with::

    clock 5_1_grt  core_clk hierarchy slow   registers 548.1 to 631.3  srams 490.6 to 575.1  partition pins 409.6 to 429.9, flops 575.7 to 632.3  insertion 632.3 ps  skew 84.3 ps
    clock 5_1_grt  core_clk hierarchy fast   registers 363.5 to 449.3  srams 317.6 to 367.2  partition pins 258.4 to 276.3, flops 356.7 to 399.9  insertion 449.3 ps  skew 92.7 ps
    timing 5_1_grt  slow  setup core_clk     wns   -360.5 ps  tns   -59052.3 ps  failing   840 of  18162
    timing 5_1_grt  fast  hold  core_clk     wns    -58.8 ps  tns   -11976.6 ps  failing   775 of  24819

The skew across the hierarchy meets its 100 ps at both corners; the
insertion is 37 ps over its 595 ps. Setup is no better than in top_cts_2
(-346.3 ps): the worst path runs from a bank select flop of the release
stage along the merge chain through banks 1 to 3, where the AO21 of bank
2's merge drives the bus bit east over bank 3 in 260 ps and the next
buffer takes 220 ps, on wires that the placement estimate did not see.
The route keeps the tree stage's netlist, so these wires had no repair.

Detailed route
--------------

Detailed routing took 1 hour 55 minutes on 8 threads, at up to 21.8 GB,
and ended clean. The passes left 19,239, 3,684, 2,737, 78, 20, 17, 17 and
0 violations; the 17 that stood for two passes (M3 spacing to the supply
via stacks, M2 shorts and V3 cut spacing, most of them in the tracker
channel around x = 283 um, y = 132 um) went in the first stubborn-tiles
pass. The SRAM rows' gap left nothing at the upper SRAMs' lowest pins.
Total wire length 1,202,542 um.

Final stage and extracted timing
--------------------------------

``make top-gds`` ran the fill, the final stage (supply pins on the M9
straps, extraction, reports) and the GDS merge. 44,183 cells besides the
fillers, of them 8,870 taps and 17,454 buffers. Extracted, at SS and FF::

    clock 6_final  core_clk hierarchy slow   registers 521.6 to 601.9  srams 482.3 to 560.1  partition pins 406.5 to 424.6, flops 572.7 to 627.0  insertion 627.0 ps  skew 105.4 ps
    clock 6_final  core_clk hierarchy fast   registers 339.5 to 421.7  srams 312.8 to 362.8  partition pins 251.8 to 275.7, flops 350.1 to 399.3  insertion 421.7 ps  skew 82.2 ps
    clock 6_final  cfg_clk   slow   sinks   132  insertion min  331.8  mean  337.0  max  342.0 ps  skew   10.2 ps
    timing 6_final  slow  setup core_clk     wns   -379.6 ps  tns  -108471.1 ps  failing  1030 of  18162
    timing 6_final  slow  setup rxclk3       wns   -181.8 ps  tns     -785.4 ps  failing     6 of    275
    timing 6_final  slow  hold  core_clk     wns    -22.7 ps  tns     -173.4 ps  failing    24 of  24819
    timing 6_final  fast  hold  core_clk     wns    -51.0 ps  tns   -13347.9 ps  failing   960 of  24819

Against top_route_3 (extracted): skew across the hierarchy 105.4 ps at SS
(201.8 ps), insertion 627.0 ps (656.7 ps), hold -51.0 ps at FF (-89.8 ps),
setup -379.6 ps at SS (-338.1 ps). The clock now nearly meets its skew
target and misses its insertion by 32 ps; setup stays the main miss, on
the release chain's long wires that no repair has seen.

Repair on global-route parasitics
---------------------------------

A trial in a scratch folder on this run's ``4_4_grt_balance.odb`` (4
threads) routed it globally, then ran ``repair_design -slew_margin 20``
and ``repair_timing -setup -repair_tns 0 -max_iterations 200``. The two
took 626 s together and brought setup at SS on global-route parasitics
from -360.5 ps to -192.3 ps (840 to 613 endpoints). The same repair inside
the balance stage, after its incremental rounds, stopped with GRT-0232
(routing congestion too high) in the resizer's own incremental route, so
it belongs in the global route stage.

Own checks on the final top
---------------------------

``make own-checks`` on this run's final databases and SPEF, with the
partition's of module_receiver_route_2 (9 passed, 7 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func, SS and FF
     - setup -379.6 ps (core_clk), -108.1 ps (cfg_clk), -173.2 and -289.0 ps (rxclk2 and rxclk3, scan outputs of the east partitions); hold -22.7 ps SS, -51.0 ps FF (core_clk), +19.6 ps or more inside the partitions
   * - Flat timing, shift, SS and FF
     - setup -2,447.3 ps at SS; hold -233.5 ps at SS, -199.7 ps at FF
   * - Gray-bus report, all four instances
     - passes: spread at most 27.5 ps, flight at most 183.3 ps at SS
   * - Clock targets
     - rxclk 219.8 to 271.5 ps from the partition pin, skew at most 51.8 ps; cfg_clk 337.0 ps mean; core_clk 482.3 to 627.4 ps with the SRAM clock pins, skew 145.1 ps at SS and 108.9 ps at FF (both fail); cfg_clk to core_clk hold, 38 endpoints, +51.8 ps at SS and -49.1 ps at FF (fails)
   * - Targets
     - SLVT 14.3% of 44,163 cells; channels 10.152 um; every net routed; the partition's starting utilization 54.6% (fails, partition_utilization)

The own clock check counts the SRAM clock pins, which stand 35 ps ahead of
the registers by design and spread from 482.3 to 560.1 ps, so its skew is
larger than the flow's report (105.4 ps, registers and partition flops).
The cfg_clk to core_clk bits (R10) now miss hold at FF, since core_clk
arrives about 290 ps after cfg_clk there; they need hold buffers, which
the ECO stage would give them.

The worst shift paths show two causes:

- scan_en reaches the falling-edge capture flops of partition 3 through
  about 30 placement buffers of up to 72 loads each, 3.5 ns, while the
  falling edge leaves it 5 ns less the 3 ns outside (setup -2,447 ps);
- the scan clock balance evens each tree's mean arrival, but inside a
  partition the rxclk to core_clk synchronizers see the partition's
  rxclk pin about 300 ps before its core_clk pin, and the balance on
  global-route parasitics moved the core_clk tree after the shift stage
  (hold -233.5 ps). The balance has to align each partition's rxclk pin
  to its core_clk pin, after the last change to the tree.

``make scan-shift-top`` passes on this run's final netlist with the
partition's of module_receiver_route_2: 48 chains, 34,340 flops, 1,079
shift cycles (225 s in Icarus). ``make check-floorplan-top`` passes 30 of
30 on ``6_final.odb``, and its four bad cases fail as they must.

The layout picture runs/pictures/salmon_gbx_routed.png is this run's
final database, drawn by flow/common/picture.tcl.

Sign-off
--------

``signoff run signoff/salmon_gbx.toml --out build/signoff/salmon_gbx_route_4``
on this run's layout, from a checkout of commit f5658ed, beside other
runs. After 3,741 s it had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, structure, bench, coverage, rtl, placement, gatesim, mutants, crossings
     - pass
   * - lvs, drc, power, grid, macros, parasitics, corners
     - pass
   * - frozen, rebuilt, antenna
     - not applicable
   * - electrical
     - fail, 6 of 14: 338 slew pins at SS (694 in top_signoff_2), worst 0.861 ns on the release bus; scan_out[40] without a port buffer; and the pending row for capacitance, under which nothing fails any more (the row was then removed)
   * - slack
     - open, 30 of 42: setup -379.6 ps at SS, hold -51.0 ps at FF, scan outputs of partition 3 -181.8 ps, output hold in shift -31.6 ps
   * - ir
     - open, 0 of 2: 2.33% on VDD at partition 1's supply point, 2.38% on VSS in the channel

After 5,936 s it had also reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - constrained, exceptions, sdc
     - pass
   * - clocks
     - fail, 12 of 14: no clock pin over the 60 ps slew limit any more (45 in top_signoff_2), so the pending row for clock slew failed as stale and was then removed; core_clk port registers up to 48.4 ps from the mean at FF (limit 44.4 ps, 5 of 954), within at SS and TT (62.7 ps at SS before)

The run ended after 6,335 s with::

    SIGNOFF FAIL salmon_gbx (not signed off): 24 passed; failed: routing, clocks, electrical; open: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults

- routing failed only on its pending row, under which nothing fails any
  more: the layout has no routing violation, and the row was removed;
- levels passes: the partition's recorded run is on the same GDS;
- goals passes; record stays open on its row.

With the stale rows removed and scan_out[40]'s port buffer listed, every
miss of this run stands in signoff/pending.
