top_ir_1
========

Static IR drop of the routed top of top_route_4, with the top's share of the
budget at 2.0% per rail, judged by ``signoff run signoff/salmon_gbx.toml
--only ir`` on two variants of that layout. Nothing else of the layout was
changed, so the figures compare the bump statement and the M8 and M9 straps
alone.

Cause
-----

The full run on top_route_4 read 2.33% on VDD and 2.38% on VSS, with the
worst VDD points at the partitions' supply (partition 1, 2.23% after the
first change below). The bumps were stated as three points 6 um apart on one
1.6 um M9 strap, and the M8 and M9 straps stood 21.6 um apart. M9 is thin in
sign-off's rules (0.401 ohm a square), so both the length of strap that a bump
feeds and the copper between bumps count.

Variants
--------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Variant
     - VDD (%)
     - VSS (%)
     - Instances over 2.0%
   * - top_route_4 as signed off: three points a bump
     - 2.33
     - 2.38
     - not counted
   * - each 16 um pad stated as ten points 1.6 um apart on its strap
     - 2.23
     - 2.26
     - 220 (VDD)
   * - the same pads, M8 and M9 straps widened to 3.2 um in a copy of the routed database
     - 1.75
     - 1.64
     - 0 (VDD)

Worst VDD drop by region after each variant, in 50 um columns from the west
edge (``VDD.voltage.csv`` of each run, instances and macro pins)::

    pads only         bank  1.08 1.24 0.84 1.42 1.30 1.49 1.87 1.26 1.50 1.40 1.19 0.34 0.07 0.02
                      gap   1.33 1.37 1.02 1.46 1.33 1.28 2.10 1.63 1.91 2.19 1.89 0.44 0.09 0.03
                      part  0.74 1.92 0.59 1.01 2.23 0.50 1.81 0.90 0.68 2.07 0.84 0.93 0.84 0.45
    pads, 3.2 um      bank  0.88 0.96 0.57 1.19 0.98 1.18 1.56 0.96 1.29 1.03 0.89 0.21 0.03 0.01
                      gap   1.01 0.98 0.74 1.06 0.82 0.96 1.56 1.27 1.52 1.75 1.52 0.30 0.04 0.01
                      part  0.07 0.11 0.12 0.08 0.11 0.23 0.12 0.09 0.16 0.20 0.67 0.71 0.66 0.36

With the wider straps the worst VDD point is a macro clock buffer in the gap
below bank 2 (454.5, 68.8 um, 1.72%), and the partitions' supply points read
0.07% to 0.23%.

Fix
---

A strap on M8 or M9 may be at most 2.0 um wide (MAXWIDTH in the technology
LEF), so the 3.2 um straps of the trial are not legal. pdn.tcl keeps 1.6 um
straps and halves their pitch to 10.8 um, which gives the same copper. The
bumps keep their pattern, 43.2 um apart in each rail's columns and 40 um apart
in rows, each on every fourth M9 strap of its net, and each pad is stated as
ten points along its strap. The top built with this grid has yet to be
analysed, so the 1.75% and 1.64% of the trial are estimates of what it gives.

Not checked
-----------

The trial database was edited only for the analysis and was not checked for
DRC. The drop inside the partitions (0.39% in module_receiver_route_2, against
0.5%) comes on top, and was not analysed again here.
