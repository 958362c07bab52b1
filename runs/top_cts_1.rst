top_cts_1
=========

The clock trees of the top_place_3 placement were built with ``make
top-cts`` on 8 threads (``4_1_cts``, ``4_2_post_cts``, ``4_3_shift_hold``),
in three builds. Insertion is given at SS from the pin, midway between
early and late arrival, with placement parasitics and the clock wires
estimated on M5. A partition's flops count at its pin plus its own
insertion from the slow view (165.7 to 200.9 ps). The timing misses, so
detailed routing was not started.

The first build took the stock tree with the SRAM clock pins off it and hung
each SRAM on the nearest leaf afterwards. The clock mux at core_clk is an
AO21x1 from synthesis, which drove the root at 290 ps of slew (134 ps). The
builder put the partitions and the 17 clock gates on one macro tree,
balanced against the partitions' insertion, and added twelve delay buffers
(270 ps) ahead of the register tree. The nearest leaf of several banks was
behind a clock gate, and one SRAM of bank 2 landed on a cfg_clk leaf, so
that build was discarded.

The second build sized the clock muxes to AO21x2 and the clock gates to
ICGx4, put each clock port buffer and mux at its pin, and took only leaves of
the ungated register tree for the SRAMs. Bank 0 has no such leaf near it, and
its SRAMs hung 150 to 220 um away at up to 1,066 ps.

The third build, which stands, also takes the partitions' core_clk pins off
the tree and runs the builder with ``-balance_levels``. Each partition then
gets a BUFx12 beside its pin, tapped where the clock arrives 183 ps ahead of
the register mean plus 30 ps. Each SRAM is tapped where the clock should
reach it 60 ps ahead of the register mean (for the SRAM inputs' hold),
counting 1 ps/um for the wire. cfg_clk takes eight BUFx4 at its root, so
that the register reads from core_clk keep most of a cycle.

.. list-table::
   :header-rows: 1

   * - core_clk at SS (ps)
     - First build
     - Second build
     - Third build
   * - Top registers
     - 691 to 895
     - 579 to 785
     - 580 to 760
   * - SRAM clock pins
     - 792 to 1,089
     - 682 to 1,066
     - 445 to 616
   * - Partition pins (flops)
     - 529 to 571 (694 to 772)
     - 408 to 448 (573 to 649)
     - 417 to 481 (583 to 682)
   * - Insertion, skew across the hierarchy
     - 1,089, 560
     - 785, 212
     - 760, 180

At FF the third build spans 345 to 455 ps at the registers, 289 to 367 ps at
the SRAMs and 351 to 405 ps at the partitions' flops (skew 109 ps). cfg_clk
reaches its 132 registers at 338.4 ps mean (skew 3.0 ps), and each rxclk its
partition's pin at 74.6 ps. The insertion limit of 595 ps and the skew limit
of 100 ps are missed, and so is the SRAM target: the SRAMs of bank 3 came
180 ps earlier than estimated.

Repair after the tree, with the constraints read again (``set
clock_tree_built 1``) and both corners loaded, then the shift-mode hold pass::

    timing 4_2_post_cts     slow  setup core_clk     wns   -155.9 ps  tns   -82115.0 ps  failing  1824 of  24179
    timing 4_2_post_cts     slow  hold  core_clk     wns      8.5 ps  tns        0.0 ps  failing     0 of  24179
    timing 4_2_post_cts     fast  hold  core_clk     wns      4.4 ps  tns        0.0 ps  failing     0 of  24179
    timing 4_3_shift_hold   slow  hold  scan_clk     wns     10.6 ps  tns        0.0 ps  failing     0 of  25704
    timing 4_3_shift_hold   fast  hold  scan_clk     wns      9.4 ps  tns        0.0 ps  failing     0 of  25704

.. list-table::
   :header-rows: 1

   * - Figure
     - After repair (4_2_post_cts)
     - After the shift hold pass
   * - core_clk setup WNS / TNS at SS
     - -155.9 / -82,115 ps
     - not timed in func
   * - cfg_clk setup WNS at SS
     - -93.3 ps
     - not timed in func
   * - rxclk1..3 setup WNS at SS
     - -93.4, -158.5, -207.3 ps
     - not timed in func
   * - Hold WNS, SS and FF
     - +8.5 and +4.4 ps (core_clk)
     - +10.6 and +9.4 ps (scan_clk)
   * - Hold buffers
     - 5,615 (first try stopped at 30% with 14,015, RSZ-0060)
     - 2,457
   * - Cells without taps, buffers
     - 43,524, 16,980
     - 45,981, 19,437
   * - Utilization with macros and taps
     - 55.2%
     - 55.3%

The failing endpoints at SS after repair, by start and end:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - ``u_release_stage.select[m]`` to ``dsp_block`` register
     - 887
     - -115.2
   * - ``scan_en`` to the ``dsp_block`` registers' SE
     - 878
     - -46.3
   * - Writer registers to SRAM ``ce_in`` and ``we_in``, clocked up to 317 ps apart
     - 14
     - -155.9
   * - Writer registers to the writers' clock gate enables
     - 5
     - -98.7
   * - Partition ``scan_out`` to the west-edge ports
     - 27
     - -207.3
   * - Counters and status to ``s_axil_rdata``
     - 15
     - -93.3

Global route after the tree
---------------------------

A trial global route of ``4_3_shift_hold`` with the settings of the stage
after it (M2 to M7, 25% adjustment and 10% on M6, ten rounds of rip-up, run
from a scratch script with ``-allow_congestion``) took 9 min 6 s::

    M5             1755637        337984           19.25%             0 /  1 / 8
    M6             1767802        603498           34.14%             1 /  0 / 76
    Total         10055273       2177778           21.66%             1 /  1 / 84
    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%

All 5 congested gcells lie in the SRAM band over bank 1 (x = 160 to 230 um,
y = 70 to 110 um). The stage ``5_1_grt`` itself (``make top-groute``, with
pin access first and ten rounds) then stopped on the overflow, as it must
ahead of detailed routing, after 19 min::

    M2             1597284        389818           24.41%             1 /  0 / 1
    M6             1767802        551886           31.22%             1 /  0 / 13
    Total         10055273       2210979           21.99%             2 /  0 / 14
    [ERROR GRT-0116] Global routing finished with congestion.

Its 14 congested gcells all lie in the SRAM band, 11 of them in one row at
y = 107.7 um over banks 1 to 3, so the band is not yet free of overflow.

What is left
------------

What is left is the tree itself. The gated writer branches reach their
registers 100 to 150 ps from the ungated ones, and the SRAM taps need a
measured loop instead of a fixed wire estimate. A trunk of its own from the
north pin to the banks and the partitions, with the twelve delay buffers
gone, should bring the insertion under 595 ps. The last overflow over bank 1
comes from the hundred-odd nets that cross it beside the read bus, and
fewer hold buffers from a better tree should also take some of them away.
