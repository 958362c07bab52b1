top_route_17
============

The top on the RTL of 5bd2c90 (the tracker's head stops only after 32 quiet
cycles) and module_receiver_route_6, by ``make top-gds`` on 8 threads, with
a build folder that started empty on a new build machine. The partition was
built first by ``make partition-gds partition-views-final`` in 40 minutes,
and its final report equals module_receiver_route_6's (setup +60.5 ps on
rxclk and +154.5 ps on core_clk at SS, hold +9.6 ps and +12.0 ps at FF).

Placement went wrong, as in top_route_6::

    [INFO RSZ-0034] Found 5157 slew violations.
    [INFO RSZ-0037] Found 3924 long wires.
    timing 3_3_place_dp     setup core_clk     wns   -801.9 ps  tns  -516513.0 ps  failing  2285 of  17992
    design 3_3_place_dp     cells  52390  flops  6542  buffers 25511  taps 8772  area 59758.4 um2  core 105221.1 um2  utilization 57.0%  slvt 10.1%
    timing 4_2_post_cts     slow  setup core_clk     wns   -801.7 ps  tns  -573189.4 ps  failing  2643 of  18397

The flit writers stood in tall columns up the channels, the tracker was split
between the channels west and east of bank 2, and the release register's
cells were strewn over the free area east of bank 3
(runs/pictures/top_route_17_placed.png, drawn by flow/common/picture.tcl from
``3_3_place_dp.odb``). The run was stopped during the clock balance stage.

Cause
-----

The same stage was run on the RTL of 8f8e5eb in a clone, with the same
partition, and gave -10.5 ps at detailed placement. Both global placements
follow the same course until the release regions are placed, at an overflow
of about 0.3 (iteration 300). The top-level cells then spread out:

.. code-block:: text

   iteration        8f8e5eb                  5bd2c90
   300              0.2931  1.031e6 um       0.2981  1.039e6 um
   320              0.3586  1.566e6 um       0.1884  1.232e6 um
   330              0.4090  2.997e6 um       0.2296  1.512e6 um
   end              reverted to 305          356, 0.0978  2.055e6 um

On 8f8e5eb the placer took the jump in wire length for divergence
(GPL-0323) and went back to its snapshot of iteration 305, so the earlier
tops were built from that snapshot. On 5bd2c90 the wire length grew by 12 to
23% every ten iterations, which it does not count as divergence, and the
placement ended with twice the wire length.

Fix
---

Global placement of the top stops at an overflow of 0.3 (48819ba), ahead of
the spread, and legalization does the rest:

.. code-block:: text

                                    5bd2c90, to 0.1      5bd2c90, to 0.3     8f8e5eb, to 0.3
   end of global placement          356, 2.055e6 um      308, 1.010e6 um     308, 1.003e6 um
   3_2_scan_stitch, setup SS        -2,361.5 ps          -699.4 ps           -709.9 ps
   3_3_place_dp, setup SS           -801.9 ps            +7.1 ps             -21.4 ps
   3_3_place_dp, buffers            25,511               12,931              13,105

The placement of the fixed stage is drawn in
runs/pictures/top_route_18_placed.png. top_route_18 continues from it.
