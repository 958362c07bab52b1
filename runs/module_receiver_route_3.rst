module_receiver_route_3
=======================

The partition resized to 58% of starting utilization at DESKEW_DEPTH 4 and
rebuilt from its floorplan to GDS and routed views with ``make
partition-gds partition-views-final partition-views`` on 8 threads, then
signed off with ``signoff run signoff/module_receiver.toml --record --out
build/signoff/module_receiver_record``.

Outline
-------

The core is 123.984 um by 196 rows (52.92 um) in a die of 125.064 x 54.0 um
(6,753.5 um2, within the goal of 6,800 um2). Detailed placement reads 58.4%
(3,807.0 um2 of cells and taps), and the routed layout 71.4% (67.8% in
module_receiver_route_2).

::

    design 3_5_place_dp     cells  21829  flops  7023  buffers  1373  taps  788  area  3807.0 um2  core  6561.2 um2  utilization 58.4%
    design 5_1_grt          cells  31124  flops  7023  buffers 10458  taps  788  area  4663.8 um2  core  6561.2 um2  utilization 71.4%

Hold repair after the tree inserted 6,361 buffers, and 953 more at global
route. The global route has no overflow (25.2% usage). Detailed routing took
70 minutes with another run beside it and ended clean (8,852, 930, 580, 12,
3, 3 and 0 violations by pass). The flow's final report gives hold at FF of
+8.3 ps on rxclk and +11.4 ps on core_clk, above the 6 ps kept for flat
timing of the top.

Sign-off
--------

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst _22801_/A1 0.3256 ns (at most 0.32)
            fail slew/func/FF: 23 pins over; worst _22801_/A1 0.341 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.51229 % (at most 0.5), 3.59 mV at output1955 (124.281, 53.19)
    SIGNOFF FAIL module_receiver (not signed off): 25 passed; failed: ir, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - module_receiver_route_2
     - module_receiver_route_3
   * - Die
     - 7,158.7 um2
     - 6,753.5 um2
   * - Setup, hold slack (worst of modes and corners)
     - +86.7, +9.5 ps
     - +83.3, +8.3 ps
   * - Clock skew, port skew, insertion
     - 86.6, 53.5 ps
     - 80.9, 47.6, 241.5 ps
   * - Power, static drop on VDD
     - 11.22 mW, 0.39%
     - 11.26 mW, 0.51%
   * - Wire length
     - 121,900 um
     - 121,661 um

The drop limit inside the partition is now 0.5%. The worst points are the
rows along the north edge, where the hf_data port buffers switch every
cycle: the top rows stood 3.8 um above the last M6 strap, and the north-east
corner 4.8 um east of the last M5 strap, fed along the thin M1 and M2 rails.
In 9 um bands the north band read 0.16% to 0.51% and every other band at most
0.26%. The slew misses are on data nets of about 100 loads that global route
had left with 7% of margin (module_receiver_route_2), which the higher
utilization now takes.

Fix
---

pdn.tcl centres the M5 straps across the core and sets the M6 straps 4.32 um
apart from 0.2 um, so that every edge row lies within about 2.4 um of a
strap. The ECO stage (slew and hold on the extracted, routed database) now
feeds the final database. Both need the partition rebuilt from its grid,
which is module_receiver_route_4. The figures were not recorded in
runs/signoff.csv, which keeps module_receiver_route_2's.
