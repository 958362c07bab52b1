top_route_10
============

The top built from a clean clone of the repository by ``make signoff``
(the release run), with the partition of the same clone
(module_receiver_route_5). The clone was made at eca61f4 and brought
forward to 782ada9 after the top's global route, and to a72e5d5 after its
detailed route: the commits between them change only the ECO stage's
scripts and the records, so every stage ahead of the ECO keeps its digest.
All openroad sessions ran on 8 threads (flow/common/setup.tcl).

Partition (module_receiver_route_5)
-----------------------------------

The partition was built from the clone through its final database, GDS and
routed views in 1 h 17 min. Its cell count at global route (31,197, 71.5%)
and its final hold at FF (+12.9 ps on core_clk) equal those of
module_receiver_route_4, and its routed slow view is the same file as that
run's (sha256 5ded6c2d...). The hand-off views of the partition (make views
targets of build/handoff/module_receiver) were written from it in 4 min;
its pin order equals the committed doc/pins/module_receiver.pins.txt.

.. code-block:: text

   timing 5_1_grt  slow  setup core_clk  wns  157.6 ps
   timing 5_1_grt  fast  hold  core_clk  wns   14.1 ps
   design 5_1_grt  cells 31197  flops 7023  buffers 10531  taps 788  utilization 71.5%
   timing 6_final  slow  setup core_clk  wns  157.3 ps
   timing 6_final  fast  hold  core_clk  wns   12.9 ps

Top through global route
------------------------

The top's stages from synthesis to global route took 2 h 15 min. They are
those of the committed flow at eca61f4, which top_route_9 did not run in
one piece (its global route was top_route_8's, and its hold repair moved
later), so the figures differ from top_route_9's:

.. code-block:: text

   clock 4_2_post_cts     core_clk hierarchy slow  registers 410.8 to 457.8  srams 382.3 to 424.6  insertion 465.9 ps  skew  56.8 ps
   clock 4_3_grt_balance  core_clk hierarchy       registers 463.7 to 662.7  srams 460.6 to 555.2  insertion 662.7 ps  skew 199.0 ps
   clock 5_1_grt          core_clk hierarchy slow  registers 433.1 to 621.8  srams 436.0 to 493.0  insertion 621.8 ps  skew 188.7 ps
   clock 5_1_grt          core_clk hierarchy fast  registers 289.2 to 454.2  srams 283.7 to 327.4  insertion 454.2 ps  skew 171.3 ps
   timing 5_1_grt  slow  setup core_clk  wns -137.6 ps  tns -10438.0 ps  failing  295 of 18292
   timing 5_1_grt  fast  hold  core_clk  wns -141.2 ps  tns -24379.7 ps  failing 1082 of 25043
   overflow: M2 13, M4 21, M6 85, total 119 gcells

The balance on global-route parasitics (4_3_grt_balance) again did not
hold on the stage's own route, as in top_cts_3: 56.8 ps of skew after the
tree became 199.0 ps. Hold at FF is repaired at the head of the detailed
route stage, as committed since top_route_9.

Detailed route
--------------

The route stage opened the global route, repaired hold at FF from its
guides, legalised and routed globally afresh, as committed since
top_route_9. On that fresh route:

.. code-block:: text

   clock 5_2_route_hold  core_clk hierarchy slow  registers 426.5 to 605.7  srams 431.1 to 510.8  partition pins 299.5 to 345.3, flops 470.8 to 545.9  insertion 605.7 ps  skew 179.2 ps
   clock 5_2_route_hold  core_clk hierarchy fast  registers 283.3 to 422.3  srams 278.4 to 343.3  insertion 422.3 ps  skew 138.9 ps
   timing 5_2_route_hold  slow  setup core_clk  wns -194.5 ps  tns -17878.0 ps  failing 429 of 18292
   timing 5_2_route_hold  fast  hold  core_clk  wns  -40.4 ps  tns  -4199.8 ps  failing 576 of 25043
   design 5_2_route_hold  cells 50301  buffers 22989  taps 8772  utilization 55.7%

The detailed route ended with no violation after 2 h 38 min 30 s (16 h 50
min of CPU, 25.9 GB peak). It ran slower than top_route_9's 1 h 49 min
because probes of the ECO's repair shared the machine during its first two
passes:

.. code-block:: text

   violations after each pass: 21,728  5,231  4,644  235  58  34  28  9  9  7  7  0

Total wire length 1,390,019 um (M6 324,004 um, M7 38,250 um), 676,430
vias. The fill and the extraction of 57,552 nets followed in 2 min.

ECO on the routed top
---------------------

The ECO stage (make top-gds) opened the filled top with its extracted
parasitics:

.. code-block:: text

   timing 6_1_eco_input  slow  setup core_clk  wns -196.1 ps  tns -19488.4 ps  failing 536 of 18292
   timing 6_1_eco_input  fast  hold  core_clk  wns  -31.8 ps  tns  -2903.4 ps  failing 274 of 25043
   electrical 6_1_eco_input  slew violations 55
   eco: clock round 1, slow, 6424 sinks, 395.7 to 559.5 ps, spread 163.9 ps
   eco: clock round 1, fast, 6424 sinks, 251.8 to 399.3 ps, spread 147.5 ps

First run, at 6dc8c81 (stopped in its global route). Its repair read:

.. code-block:: text

   eco: clock round 1, windows slow 421.8 to 509.8 ps, fast 271.2 to 359.2 ps, 74 late and 32 early sinks
   eco: clock late sink u_receiver_0 at 534.1 and 349.1 ps, grt_delay_19430184 held by its early sinks
   eco: clock after useful skew, slow, 6424 sinks, 421.8 to 534.1 ps, spread 112.3 ps
   eco: clock after useful skew, fast, 6424 sinks, 271.2 to 358.9 ps, spread 87.8 ps
   eco: 28 repeaters on long wires of failing paths (28 found, 21 of them on the routed wire, 0 with every candidate point on a macro)
   timing 6_1_eco_repair  slow  setup core_clk  wns -106.5 ps  tns -1369.3 ps  failing 53 of 18292
   timing 6_1_eco_repair  fast  hold  core_clk  wns    8.0 ps

Two faults of the balance showed in it:

- The window is the 88 ps span that holds the most sinks, and each
  partition counts as one sink. The one chosen at SS ended at 509.8 ps and
  left u_receiver_0's latest flops at 534.1 ps, where nothing can move them,
  since the partitions' paths stay as they are. The spread could then not
  come below 112.3 ps.
- The balance is blind to the data paths. It gave bank 0's west upper SRAM,
  an early sink at FF, two delay buffers, and that SRAM's read through the
  merge chain to the release register dsp_block[402] became the worst path
  (-106.5 ps at SS, the SRAM's clock at 469.7 ps).

The run was stopped, and the balance changed (ed2b262): the window holds
the partitions' flops, and an early register or SRAM that starts a failing
setup path stays early. A probe of the repair alone on the same database
(no route, nothing saved) then gave:

.. code-block:: text

   eco: clock round 1, windows slow 446.1 to 534.1 ps, fast 271.2 to 359.2 ps, 72 late and 2344 early sinks (48 of them left early for their failing paths), 2 chain buffers out, 74 buffers in
   eco: clock after useful skew, slow, 6424 sinks, 395.7 to 534.1 ps, spread 138.5 ps
   eco: clock after useful skew, fast, 6424 sinks, 251.8 to 370.1 ps, spread 118.3 ps
   timing 6_1_eco_repair  slow  setup core_clk  wns -34.2 ps  tns -111.1 ps  failing 7 of 18292
   timing 6_1_eco_repair  fast  hold  core_clk  wns   8.0 ps

Setup came from -106.5 to -34.2 ps, but 22 sinks that start failing paths
stay up to 50 ps under the window, so the spread across the hierarchy is
138.5 ps at SS against the 100 ps target. Meeting both would take the
release path's SRAM reads into the window and cost those paths the same
delay. The two worst paths of the probe (-34.2 and -32.8 ps) each end in a
78 ps wire from the last merge buffer to the release register, under the
80 ps from which the ECO placed repeaters, so that bound went to 60 ps
(7986a5b). The ECO then ran again from the start at that commit.

The ECO at 7986a5b repeated the probe's balance step for step and placed
50 repeaters (36 of them on the routed wire):

.. code-block:: text

   eco: clock after useful skew, slow, 6424 sinks, 395.7 to 534.1 ps, spread 138.5 ps
   eco: clock after useful skew, fast, 6424 sinks, 251.8 to 370.1 ps, spread 118.3 ps
   eco: 50 repeaters on long wires of failing paths (50 found, 36 of them on the routed wire, 0 with every candidate point on a macro)
   timing 6_1_eco_repair  slow  setup core_clk  wns -18.5 ps  tns -36.1 ps  failing 4 of 18292
   timing 6_1_eco_repair  slow  hold  core_clk  wns  15.1 ps
   timing 6_1_eco_repair  fast  hold  core_clk  wns   8.0 ps
   eco: 2084 cells added or resized
   eco: 58586 nets to route again

These figures are on the extracted parasitics, where the repeaters' new
nets have none until the route.

The ECO's detailed route of the 58,586 nets ended clean after 2 h 50 min
46 s on 8 threads (19 h 35 min of CPU, 27.2 GB peak). 472 clock nets kept
the route stage's guides, with 314 bridges:

.. code-block:: text

   violations after each pass: 24,716  3,004  1,963  266  75  25  25  10  10  9  9  5  5  3  3  3  2  3  0
   eco: 0 routing violations

Final database
--------------

The final stage (6_final, extracted at SS and FF) and the merged GDS
followed. The final stage read:

.. code-block:: text

   clock 6_final  core_clk hierarchy slow  registers 426.7 to 578.0  srams 402.1 to 506.1  partition pins 296.7 to 346.3, flops 467.9 to 546.9  insertion 578.0 ps  skew 151.2 ps
   clock 6_final  core_clk hierarchy fast  registers 287.5 to 396.2  srams 257.4 to 341.0  partition pins 186.0 to 237.7, flops 285.7 to 360.4  insertion 396.2 ps  skew 110.5 ps
   clock 6_final  cfg_clk  slow  sinks 132  insertion mean 336.8 ps  skew 4.4 ps
   timing 6_final  slow  setup core_clk  wns -186.7 ps  tns -7157.6 ps  failing 202 of 18292
   timing 6_final  slow  setup cfg_clk   wns  -19.2 ps  failing 1 of 295
   timing 6_final  slow  hold  core_clk  wns  -32.9 ps  failing 1 of 25043
   timing 6_final  fast  hold  core_clk  wns  -49.8 ps  tns -131.6 ps  failing 21 of 25043

So the route again lost most of what the repair had gained. Against the
repair's figures, the latest registers came 44 ps later at SS (578.0 ps
against 534.1 ps).

Sign-off of the final database
------------------------------

``make signoff`` from the release clone at 78ef6b6 (which adds --record to
that target and nothing else over 9531932) resumed at sign-off, since
every stage's digest was unchanged. The partition gave SIGNOFF PASS with
its recorded figures unchanged. The top gave SIGNOFF OPEN in 2 h 01 min, beside
the ECO of top_route_11: every failed item is on signoff/pending, and its figures went to
runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN salmon_gbx (not signed off): 25 passed; open: slack, clocks, electrical
   fail setup/func/SS: -0.18666 ns, rd_out[30] of bank 0's east upper SRAM to dsp_block[518]; 196 of 18675 endpoints
   fail hold/func/FF: -0.049768 ns, bitmap[30] to pending_q[27] of u_tracker.g_bank[3]; 20 of 18683 endpoints
   fail output_setup/func/SS: -0.016052 ns, dsp_block[881]; 4 of 980 endpoints
   fail slew/func/SS: 25 pins over, worst 0.465 ns at g_merge[2]'s _0306_/B
   fail port_skew/func/SS/core_clk: 0.060631 ns (at most 0.044444), dsp_block[140]; 30 of 943
   fail slew/func/TT (clocks): 79.281 ps (at most 60), g_bank[2].g_group[1] select copy; 6 of 6536 pins
   drop/VDD 1.8159 % (at most 2), drop/VSS 1.6271 %

Against top_route_9's final without the ECO (the top handed on until this
run), setup at SS is worse (-186.7 against -150.5 ps), while TT and FF now
meet setup, and hold is better at FF (-49.8 against -58.6 ps on 20
endpoints, not 225) but misses at SS and TT too. Slew (25 pins at SS
against 54), clock slew (6 pins up to 79.3 ps against 7 up to 246.3 ps)
and output setup (4 bits against 13) are better, port skew is worse (30
registers at SS up to 60.6 ps, and now 20 at TT and 8 at FF), and the drop
is higher (1.82% against 1.69% on VDD), still inside the 2.0% of the top.
crossings, which had failed on top_route_9 before the scan inputs' entry,
passes.

Trace of the final database
---------------------------

Probes (openroad sessions on this run's 5_3_fill and 6_final databases,
outside the flow) traced both losses to the repair's view of the nets it
had made:

- The lookup that had found none of the worst path's cells matched the
  names without the escaped brackets that the database holds
  (``u_release_stage.g_merge\[2\].u_merge/wire36310``). With them, the two
  BUFx2 repeaters (wire36310, wire36225) are absent from 5_3_fill and
  present in 6_1_eco: they were inserted by the ECO's slew repair
  (repair_design), which names its wire repeaters wireNNN. The AO21x1
  merge gate (g_merge[3]'s _0521_) and the BUFx3 repeaters
  (place19229, place18311, place17335) were already there in 5_3_fill,
  from the placement stages.
- The repair timed the ECO's own nets with no wire at all.
  ``report_parasitic_annotation`` after the repair listed 2,555 drivers
  with no parasitics (hold buffers, the slew repair's wire repeaters, the
  balance's and useful skew's delay buffers, the setup repeaters) and
  1,778 partly annotated ones (nets whose pins had changed): the extracted
  SPEF knows only the routed nets, and the estimator is not active once
  the SPEF is read (EST-0027 "no estimated parasitics" at the slew
  repair).
- On the final database the worst path (rd_out[30] of bank 0's east upper
  SRAM to dsp_block[518], -186.66 ps at SS) ran through place19229
  (BUFx3, 29.5 fF, 134.6 ps of slew), wire36310 (BUFx2, 30.6 fF, 204.3 ps)
  and wire36225 (BUFx2, 40.2 fF, 269.9 ps, then 109.6 ps of wire to the
  AO21x1 merge gate, whose input slew was 395.4 ps).
- The latest register (u_tracker.g_bank[3] pending_q[27], 578.0 ps at SS)
  and four of bank 2 (560.6 ps) sat behind two stacked useful skew buffers
  (eco_clock_delay_skew_1236472 and _9936558, BUFx12, 53 and 39 ps at SS
  on the routed wires) whose five loads lie in both banks' windows; the
  same sink is the worst hold endpoint at FF (-49.8 ps), with 18.9 ps of
  wire from the second of them. Below them the final read at most 546.9 ps
  outside the tracker.

With placement estimates for every net that the repair made or changed
(flow/common/eco.tcl, eco_estimate_changed, 8a81a66) the repair of this
run's 5_3_fill reads much the same (setup -17.6 ps at SS, hold +14.9 ps at
SS and -1.0 ps at FF on one endpoint), but the worst final path then reads
+12.3 ps with its new nets estimated at 17.7 fF each, against 30.6 and
40.2 fF routed (1.7 and 2.3 times). Over the 53,910 signal nets of
5_3_fill with two pins or more, the extracted wire capacitance was 1.17
times the Steiner estimate in sum (1.21 under 50 um of half perimeter,
1.12 from 50 to 100 um, 1.15 from 100 to 150 um), and over its 1,285 clock
nets 1.13 times. So the estimates make the repair see the new nets, but
not all of their routed length, least on the release bus across the SRAM
banks.

Next
----

- The ECO with the estimates, the slew repair kept from the smallest
  buffers and drive sizing on paths under 50 ps of slack (8a81a66) runs on
  this run's routed stages as top_route_11.
- The build folder of this run keeps every stage, so the next make signoff
  from the same checkout resumes at sign-off.
