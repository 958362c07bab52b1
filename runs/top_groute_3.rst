top_groute_3
============

The top with the changes for the release path, built to detailed placement
and the tree on the placement-stage views of the resized partition
(``views_place`` of module_receiver_route_3), and then routed globally from
its detailed placement with ideal clocks in a scratch session, to judge the
release path and the overflow before the partition's routed views existed.
RTL: the bank select registered per bank and group of 32 bits (116
``release_select_copy`` instances), without the tracker rules L2, L4 and O1.
Floorplan: the outline derived again at 53% (core 648.432 x 162.270 um), the
release output register region in the SRAM band east of bank 3.

Floorplan and placement
-----------------------

::

    standard cells      3715.2 um2
    core at 52.9%    105221.1 um2
    release region  515.910 69.120 527.910 164.016 um, 930 flops
    release strip   bank 0 column west 28.762 69.120 33.762 164.016 um, 490 cells
    design 3_3_place_dp     cells  37253  flops  6568  buffers 10548  taps 8772  area 56957.5 um2  utilization 54.4%

Each west strip takes 448 gates and 14 select copies, each east strip 480
gates and 15 copies (three cells a copy).

Release path at global route
----------------------------

With ideal clocks on global-route parasitics, before any repair at that
stage, the worst core_clk path runs from bank 0's upper east SRAM to the
output register, -162.5 ps at SS (447 endpoints failing). The select copies
start paths of the same length (-161.0 ps), no longer the worst by a margin.
Each bank segment is driven by a BUFx3 that placement repair put in the
strip, with 33 fF of wire across the next bank::

    240.3  u_select_0/_0121_/B (AND2x2)              SRAM clock to output 239.8 ps
    334.9  g_merge[1].u_merge/place19403/Y (BUFx3)   slew 135 ps
    450.3  g_merge[1].u_merge/_0121_/B (AO21x2)      wire 115.4 ps, slew 358 ps
    551.4  g_merge[1].u_merge/_0121_/Y
    717.3  g_merge[2].u_merge/_0121_/B               wire 106.7 ps, slew 334 ps
    987.5  u_release_stage.dsp_block[894]/D          slack -162.5 ps

A segment takes about 265 ps, against about 66 ps for a repeated M6 wire at
the same spacing with BUFx12f (scripts/repeated_wire.tcl), so the path is
limited by the drive of the strip buffers, which slew repair on these
parasitics must size up. The register to pin paths meet the 417 ps that the
output budget leaves with +22.0 ps, behind BUFx2 port buffers with 130 ps of
delay.

Global route
------------

105 gcells overflow, 97 of them on M6 over bank 2 (x 300 to 375 um), where
merge nets of banks 2 and 3 cross. The global route stage repairs and routes
again after this point, which this scratch route does not.

Clock tree
----------

The tree stage ran (core_clk registers 419.0 to 463.8 ps, SRAM pins 384.9
to 430.9 ps, cfg_clk 341.6 ps mean on placement parasitics). The stage
after it stopped in hold repair (RSZ-0060 after 18,867 buffers): the
placement-stage views carry clock insertions of about 1.5 ns at the
partition's pins, so every path into a partition showed a hold miss of up to
0.7 ns. The top was therefore rebuilt on the routed views (top_route_5).
