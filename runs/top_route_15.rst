top_route_15
============

The shift clock stage of c28839c (flow/salmon_gbx/shift_clock.tcl, stage
6_2_shift) on the ECO's routed database of top_route_14, in a copy of that
run's build folder, with module_receiver_route_6. Every stage up to the ECO
kept its digest, so only the extraction of the ECO's database (6_1_eco.spef),
the new stage and the later ones run. 8 threads.

Stage, ahead of its route
-------------------------

Midway scan_clk arrivals in shift at the partitions' pins, from the stage's
log (``scan clock share``), in ps:

.. code-block:: text

                 before (top_route_14's ECO)        after the new scan input
                 rxclk / core_clk   SS     FF        rxclk / core_clk   SS      FF
   u_receiver_0  577.0 / 583.1    302.9 / 370.8      586.2 / 584.0    369.8 / 371.4
   u_receiver_1  595.3 / 606.7    325.5 / 382.4      614.6 / 612.7    384.0 / 385.9
   u_receiver_2  576.4 / 574.8    332.9 / 352.9      568.5 / 573.9    346.9 / 352.2
   u_receiver_3  556.6 / 615.2    331.9 / 393.0      617.4 / 616.1    391.7 / 393.7

The taps: the output of partition_clock_N_buffer for partitions 0, 2 and 3,
the output of leaf_delay_11325793 for partition 1; no delay buffer was
needed. 53 cells of the south scan clock line and the old delay chains were
removed. Hold repair in shift, on the partitions' timing views, took the
stage's worst shift hold from -12.9 ps at SS (52 endpoints) to +8.8 ps at SS
and +8.0 ps at FF with 132 buffers.

Route
-----

The first try routed the 482 changed nets alone. It stalled at 25 metal
spacing violations on M1 and M2 between the clock roots and trunks and the
rails, and after two rounds of routing those nets again ten nets had no
wires (6_2_shift_failed.odb, not kept). The stage now routes every signal
net again with the ECO's guides kept, as the ECO stage does. That route was
at one violation (a short on M2 between leaf_delay_net_24925929 and
net27616) from its 17th iteration through at least its 60th; its 53rd
iteration alone took 66 minutes. The run stopped unfinished, with no
6_2_shift.odb (6_2_shift_drc.rpt-50.rpt names only that short).

The short lies in module 2's u_flit_writer, between a 0.5 um M2 hop of a
clock net from leaf_delay_24925929 to grt_delay_3531919, which kept its
wire as clock nets without a non-default rule do in this route, and the new
wire of net27616 from hold27616 to _31725_, among some 40 hold buffers. The
router cannot move a net that has no guides. top_route_16 runs the stage
again with both nets routed.

Not done
--------

No final database, flat timing or sign-off of this run.
