top_route_13
============

A release clone: a clean clone of main with a build folder of its own that
started empty, run by make on 8 threads. It was cloned at 3b9dcb6 and built
the partition (module_receiver) to GDS and routed views and the top to its
placement stages there; before the top's balance stage (4_3_grt_balance)
began, the clone was brought to 4be51a4, whose only changes to the stages
from 4_3 on are the critical nets and resistance-aware layers of the top's
global routes (top_groute_4). The later stages ran at 4be51a4. The ECO
stage has not run yet: the clone is to take the ECO of main at that time.

Partition
---------

The partition's stages were built from the same inputs as release 1.0's
(module_receiver_route_5), since no commit after 78ef6b6 touches their
inputs.

Top to the global route stage
-----------------------------

Against release 1.0's top (top_route_10), whose stages before 4_3 have the
same inputs:

.. code-block:: text

                                      top_route_10               top_route_13
   4_3 first global route overflow    40 gcells                  65 gcells
   4_3 final global route overflow    97 gcells                  55 gcells
   5_1 before repair, setup SS        -152.6 ps                  -117.1 ps
   5_1 after repair, setup SS         -109.5 ps                  -46.0 ps
   5_1 final, setup SS                -137.6 ps, 295 endpoints   -105.6 ps, 147 endpoints
   5_1 final, hold FF                 -141.2 ps, 1,082           -50.4 ps, 693 endpoints
   5_1 final overflow                 119 (M6 85)                73
   5_1 core_clk, SS                   registers 433.1 to 621.8   registers 445.3 to 597.3
                                      skew 188.7 ps              skew 152.0 ps
   5_2 hold repair ahead of routing   3,190 buffers              683 buffers

Hold at the global route stage is repaired at the head of the route stage,
as in every run since top_route_9.

The route stage (5_2_route) started at 04:05 UTC of the twelfth session,
on 8 threads, its detailed route beside this session's other runs and
probes. Its detailed route ended clean in 2 h 09 min (9 passes: 23,289,
5,770, 4,798, 225, 51, 32, 29, 29 and 0 violations; 25.9 GB peak), against
2 h 38 min and 12 passes for top_route_10. The fill and extraction stages
(5_3_fill, 5_3_fill.spef) followed, after the clone was brought to
b3e030c, which changes none of their inputs.

The routed, filled and extracted top ahead of the ECO, timed in a probe
session with the ECO's constraints and the extracted SPEF at both corners:

.. code-block:: text

                                      top_route_10 (ECO input)   top_route_13 (5_3_fill)
   setup core_clk, SS                 -196.1 ps, 536 endpoints   -100.0 ps, 371 endpoints (TNS -7,645.0 ps)
   setup cfg_clk, SS                                             +50.9 ps
   hold core_clk, SS                                             +1.5 ps
   hold core_clk, FF                  -31.8 ps, 274 endpoints    -16.8 ps, 269 endpoints

The run ended there. Its build folder was lost with the build machine
before the ECO stage ran, so no ECO, final database or sign-off of it exists.
The RTL then changed (e4c6589), and the next layout of the top is
top_route_14, on that RTL.
