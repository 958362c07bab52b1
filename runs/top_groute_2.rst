top_groute_2
============

A trial global route (``make top-place-groute``: FastRoute, M2 to M7, the
platform's 25% layer adjustment, ten rounds of rip-up) ran on the first
placement of top_place_3, with the chained release stage, in 14 min 55 s.
The overflow fell from 57,186 in top_groute_1 to 461, but 452 of the 460
congested gcells still lie in the SRAM band::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1597638        410155           25.67%             1 /  0 / 11
    M4             1550611        337193           21.75%             1 /  0 / 89
    M6             1361869        484771           35.60%             1 /  0 / 361
    Total          9649694       2130088           22.07%             3 /  0 / 461

    overflow congested gcells 460, in the SRAM band 452 (y >= 71.28 um)

The congested gcells lie over bank 1, the channel east of it and bank 2
(x = 160 to 230 um and 300 to 370 um), and the overflow is almost all
horizontal on M6. Counting the nets whose pins lie on both sides of a
vertical cut through the band gives:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets across it
     - Chain stages
     - Others
   * - x = 200 um (bank 1)
     - 1,065
     - 928
     - 137
   * - x = 340 um (bank 2)
     - 1,047
     - 929
     - 118
   * - x = 100 um (bank 0)
     - 562
     - 448
     - 114

The chain now crosses each bank with exactly one 928-bit bus, as planned,
and the rest is a hundred-odd buffered nets. Over a bank M6 is the only
horizontal layer (the macros block M1 to M4), with 1,462 tracks over the
93.6 um of the band. The straps take about a tenth and the 25% adjustment a
quarter of the rest, which leaves about 990 for 1,050 nets. The bus runs
straight from strip to strip with no pins over the macros, so M6 now keeps
90% of its tracks in global routing (``set_global_routing_layer_adjustment
M6 0.10``), about 1,180 over a bank, in both the trial route and the route
after the tree.

The worst slack with global-route parasitics was -466.4 ps (TNS -224 ns),
from nets detoured around the overflow.

The trial route was not run again on the final placement of top_place_3,
to keep the time for the clock tree. A trial route after the tree, with the
new M6 setting, is recorded in top_cts_1: 84 of overflow left in 5 gcells
over bank 1, and 14 in 14 gcells of the band in the stage 5_1_grt, which
stopped on it.

Pictures: ``salmon_gbx_place.png`` (placement density) and
``salmon_gbx_groute_congestion.png`` (routing congestion of this run,
macros and partitions drawn as full).
