top_route_18
============

The top on the RTL of 5bd2c90 (the tracker's head stops only after 32 quiet
cycles) and module_receiver_route_6, with the global placement stopped at an
overflow of 0.3 (48819ba), by ``make top-gds`` on 8 threads in the build
folder of top_route_17, from its synthesis on. The partition's stages are
those of top_route_17, equal to module_receiver_route_6.

Flow
----

.. code-block:: text

                                        top_route_14 (RTL of e4c6589)   top_route_18
   3_3_place_dp, setup SS               not kept                        +7.1 ps, 0 endpoints
   4_2_post_cts, setup SS               not kept                        -24.8 ps, 18 endpoints
   5_1 before repair, setup SS          -97.3 ps                        -66.3 ps
   5_1 after repair, setup SS           -82.8 ps                        -43.9 ps
   5_1 final, setup SS                  -89.2 ps, 213 endpoints         -55.0 ps, 77 endpoints
   5_1 final, hold FF                   -18.6 ps, 304 endpoints         -29.8 ps, 111 endpoints
   5_1 final overflow                   109                             269
   5_1 core_clk skew, SS (hierarchy)    83.9 ps                         86.1 ps
   5_2 hold buffers ahead of routing    741                             503
   5_2 detailed route                   58 min, clean                   1 h 01 min, clean (25.9 GB)
   routed and extracted, setup SS       -130.1 ps                       -88.3 ps, 355 endpoints
   routed and extracted, hold FF        -15.9 ps                        -23.6 ps, 207 endpoints

The global route of the balance stage ended with an overflow of 212 and the
final global route with 269 (109 on top_route_14). The detailed route was
clean after its sixth pass all the same.

The ECO's repair balanced core_clk to 365.4 to 490.5 ps at SS (spread
125.1 ps) and 230.2 to 332.9 ps at FF, and gave setup -96.2 ps at SS on 69
endpoints (TNS -8,359 to -3,084 ps) and hold +5.9 ps at FF. On top_route_14 it had
given a spread of 110.0 ps, setup -134.5 ps on 80 endpoints and hold +7.3 ps. 54,142 signal
nets and 176 clock nets kept the route stage's guides, and 56,595 nets are
routed again.

State
-----

The ECO's route ended clean after its twentieth pass, in 1 h 25 min
(28.5 GB peak), and the ECO's database was extracted. The shift clock stage
(6_2_shift) was running when this record was written. The final database,
the timing of the ECO's routed database, sign-off, the own checks and the
hand-off views are still to come.
