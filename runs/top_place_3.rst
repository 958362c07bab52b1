top_place_3
===========

The top ran from synthesis to detailed placement on 8 threads with the
release stage written as a chain, bank 0 first (``release_select``, then
``release_merge`` for banks 1 to 3, kept as modules by
``SYNTH_KEEP_MODULES``), and with the flow split into its own stages
(``2_1_floorplan``, ``2_2_scan_swap``, ``3_1_place_gp``,
``3_2_scan_stitch``, ``3_3_place_dp``). The partition comes in by its routed
views (``build/module_receiver/views``, written one corner a session from
its 6_final database). Timing is at SS with ideal clocks and the placement
parasitic estimate, so paths inside the partitions are not in these
figures. The RTL was the working tree at the time, which held a one-line
change to the tracker's turn counter beside the last commit.

Synthesis gave 28,034 cells (20 macros, 6,452 flops, 1,031 cells in each of
the four chain stages). The outline stays at 661.392 x 168.750 um, which is
53.0% of the core with 3,750.2 um2 of standard cells.

The floorplan puts each stage's gates in two strips 5 um wide, 2 um from the
bank's outer edges over the full height of the SRAM band, each gate on the
side of the column whose read data it takes (448 gates on the west side for
lanes 0 to 3, 480 on the east for lanes 4 to 7). Each lane group of the bus
then runs from strip to strip and crosses each bank once.

Scan swaps 6,448 flops for SDFH (four reset-synchronizer stages stay plain)
and stitches seven core_clk chains of 902 or 903 flops and one cfg_clk chain
of 128. The swap had dropped the swapped flops from their region groups,
which left the release output region empty and stopped the placer
(GPL-0304), so the swap now puts each flop back in its group.

First placement, with the select flops placed freely::

    timing 3_3_place_dp     setup core_clk     wns    -63.6 ps  tns    -9123.6 ps  failing   450 of  24179

444 of the 450 failing endpoints ran from ``u_release_stage.select[m]`` to
the output register. The select flops stood at x = 250 to 400 um beside the
tracker, and bank 0's select crossed 220 um and five buffers (227 ps) to its
928 gates before the chain itself. Their input paths had 180 to 290 ps of
slack, so each select flop now joins the strip of its bank on the tracker's
side (east for banks 0 and 1, west for 2 and 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Select flops free
     - Select flops in the bank strips
   * - core_clk WNS / TNS
     - -63.6 / -9,123.6 ps
     - -3.1 / -3.1 ps (1 endpoint)
   * - cfg_clk WNS
     - +214.3 ps
     - +182.7 ps
   * - rxclk0..3 WNS
     - -42.5 ps (rxclk3, scan_in to partition 3)
     - -29.0 ps (rxclk3, ``scan_in[37]`` to ``u_receiver_3/scan_in[7]``)
   * - Crossings and resets (set_max_delay)
     - +234.3 ps
     - +240.4 ps
   * - Hold WNS, worst clock
     - -0.0 ps (core_clk)
     - +28.6 ps (core_clk)
   * - Cells without taps (8,870 taps)
     - 36,177
     - 36,196 (9,887 buffers, 16.1% SLVT)
   * - Utilization with macros and taps
     - 54.5%
     - 54.5%

The placer reverted once for divergence in each run (GPL-0999, to an
overflow of 0.15 to 0.16) before legalization. The scan path to partition 3
crosses 400 um from the west edge and is timed against the falling edge of
rxclk3 at the partition's pin with ideal clocks, so it is left to the tree.

Not checked here: clock trees, the shift mode, the fast corner and the
inside of the partitions.
