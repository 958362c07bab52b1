Runs
====

Each row is one run of the flow. Timing is at SS with ideal clocks, the
worst of rxclk and core_clk, from ``build/DESIGN/reports/STAGE.timing.rpt``.
From the clock tree on, clocks are propagated and hold is given at SS and FF,
from ``STAGE.corners.rpt``.
Area is the standard cell area without taps. Overflow and DRC count are given
once global and detailed routing have run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - module_receiver_synth_1
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 3,449.1
   * - module_receiver_place_1
     - global placement, stopped three times by the stage checks
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 3,969.7
   * - module_receiver_place_2
     - detailed placement
     - +61.3
     - 0
     - +34.0
     - not routed
     - not routed
     - 4,029.9
   * - module_receiver_place_3
     - detailed placement and views
     - +61.3
     - 0
     - +34.0
     - not routed
     - not routed
     - 4,028.7
   * - module_receiver_cts_1
     - clock tree, first build (rxclk skew 93.6 ps)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 4,351.9
   * - module_receiver_cts_2
     - clock tree, repair at SS and FF, shift-mode hold
     - +65.2
     - 0
     - +10.9 SS, +5.8 FF
     - not routed
     - not routed
     - 4,680.5
   * - module_receiver_route_1
     - detailed route, fill, extraction, GDS
     - +63.6
     - 0
     - +6.5 SS, +2.9 FF
     - 0
     - 0
     - 4,691.2
   * - module_receiver_signoff_1
     - full sign-off of module_receiver_route_1, FAIL
     - +52.0
     - 0
     - +6.5 SS, +2.9 FF
     - 0
     - 0 (router and deck)
     - 4,691.2
   * - module_receiver_signoff_2
     - full sign-off of the DESKEW_DEPTH 4 layout, FAIL (slew on 59 to 64 scan enable pins)
     - +68.1
     - 0
     - +7.9 SS, +2.3 FF
     - 0
     - 0 (router and deck)
     - 4,495.8
   * - module_receiver_signoff_3
     - full sign-off of the same layout with the current pending list, OPEN (electrical slew, record)
     - +68.1
     - 0
     - +7.9 SS, +2.3 FF
     - 0
     - 0 (router and deck)
     - 4,495.8
   * - module_receiver_eco_1
     - slew and hold repair on the routed database, stopped in detailed route (DRT-1231, then 1,101 violations)
     - +24.8 (flow, before routing)
     - 0
     - +18.7 SS, +10.0 FF (before routing)
     - not reported
     - 1,101 router markers in the fifth attempt, route not finished
     - 4,587.7
   * - module_receiver_eco_2
     - ECO stage on module_receiver_route_4 with the clock rules dropped for untouched nets and the nets over new cells routed again: routed clean in three passes, 28.5 min on 4 threads; not on the path to 6_final
     - +41.2 (flow, extracted)
     - 0
     - +27.6 SS, +10.6 FF (flow, extracted)
     - not reported
     - 0 (router)
     - 4,669.5
   * - top_place_1
     - detailed placement on the stand-in partition abstract
     - -17.9
     - -50.3
     - +22.0
     - not routed
     - not routed
     - about 4,592
   * - top_place_2
     - detailed placement on the partition's views
     - +15.2
     - 0
     - +22.0
     - not routed
     - not routed
     - 4,799.3
   * - top_groute_1
     - trial global route of top_place_2
     - -1597
     - -506,406
     - not timed
     - 57,186 (8,870 gcells in the SRAM band)
     - not routed
     - 4,799.3
   * - top_place_3
     - detailed placement with the chained release stage
     - -3.1
     - -3.1
     - +28.6
     - not routed
     - not routed
     - 5,076.2
   * - top_groute_2
     - trial global route of the first top_place_3 placement
     - -466.4
     - -224,326
     - not timed
     - 461 (452 gcells in the SRAM band)
     - not routed
     - 5,113.7
   * - top_cts_1
     - clock trees, repair at SS and FF, shift-mode hold; insertion and skew missed
     - -155.9
     - -82,115
     - +8.5 SS, +4.4 FF
     - 14 at 5_1_grt, which stopped (14 gcells in the SRAM band)
     - not routed
     - 5,993.5
   * - top_route_1
     - global route after the tree, three attempts; repair and the incremental route did not finish, no detailed route
     - -474.6 (before repair)
     - -568,919
     - -125.3 FF (before repair)
     - 14 (M6 13, M2 1)
     - not routed
     - not saved
   * - top_route_2
     - global route and first pass of detailed routing of the top_cts_1 tree, stopped for top_cts_2
     - -474.6 (global route)
     - -568,919
     - -125.3 FF (global route)
     - 14 (M6 13, M2 1)
     - 25,399 after the first pass
     - not saved
   * - top_cts_2
     - clock trees of the second design, repair at SS and FF, shift-mode hold
     - -18.2
     - -191.8
     - +11.1 SS, +7.3 FF
     - not routed
     - not routed
     - 6,037.1
   * - module_receiver_route_2
     - routed again from the repair after the tree, SIGNOFF PASS (recorded)
     - +86.7
     - 0
     - +19.2 SS, +9.5 FF
     - 0
     - 0
     - 4,695.5
   * - top_route_3
     - detailed route, final stage and GDS of the top_cts_2 tree; own checks on the final top
     - -338.1 (extracted)
     - -87,804
     - -46.5 SS, -89.8 FF (extracted)
     - 21 at global route
     - 8 (M4, at the SRAM rows)
     - 6,037.1
   * - top_signoff_1
     - first full signoff run of the routed top, no verdict when recorded
     - -338.1
     - not read
     - -89.8 FF
     - 21 at global route
     - 0 (deck)
     - 6,037.1
   * - top_signoff_2
     - complete full signoff run of the routed top of top_route_3: SIGNOFF FAIL (routing, ir, record), open slack, clocks, electrical, levels
     - -338.1
     - not read
     - -89.8 FF
     - 21 at global route
     - 8 (routing check, M4 at the SRAM rows); 0 (deck)
     - 6,037.2
   * - top_route_4
     - the top rebuilt on module_receiver_route_2: SRAM row gap, bounded gate clusters, scan clock lines and balance, balance on global route; routed to GDS, own checks, full signoff run (SIGNOFF FAIL: electrical port buffer and stale rows; slack, ir, record open)
     - -379.6 (extracted)
     - -108,471
     - -22.7 SS, -51.0 FF (extracted)
     - 0
     - 0
     - 5,947.5
   * - top_ir_1
     - static IR drop of top_route_4's routed top: bumps stated as ten points a pad (VDD 2.23%, VSS 2.26%), and with M8 and M9 straps of twice the copper (VDD 1.75%, VSS 1.64%); the grid's M8 and M9 pitch halved
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked
     - 5,947.5
   * - top_groute_3
     - placement and tree on the partition's placement-stage views, global route from detailed placement in a scratch session: release path -162.5 ps at SS with ideal clocks (weak strip buffers); the stage after the tree stopped in hold repair on those views
     - -162.5 (global route, ideal clocks)
     - -16,500
     - not judged (placement-stage views)
     - 105 (97 on M6 over bank 2)
     - not routed
     - not read
   * - module_receiver_route_3
     - the partition at 58% of starting utilization (196 rows) to GDS and routed views; signoff FAIL on ir (0.512% against 0.5%) and electrical (15 slew pins at 0.3256 ns)
     - +83.3 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 4,663.8
   * - module_receiver_route_4
     - the partition's grid with centred M5 and M6 straps 4.32 um apart, rebuilt from the grid to GDS and routed views; SIGNOFF PASS, recorded (static drop 0.252%)
     - +80.1 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,669.4
   * - top_route_5
     - this revision's top on module_receiver_route_3's views: placement, tree (insertion 475.0 ps on placement parasitics); stopped in the balance on global-route parasitics (GRT-0232, 79 gcells of M6 overflow over bank 2)
     - +10.3 (after the tree)
     - 0
     - +0.7 FF (after the tree)
     - 94 (M6 79)
     - not routed
     - not read
   * - top_route_6
     - strips 7 um wide, on module_receiver_route_4's views: placement repair met 4,510 slew misses and 3,051 long wires; stopped at the tree
     - -1,032.7 (detailed placement)
     - -602,726
     - not reached
     - not routed
     - not routed
     - not read
   * - top_route_7
     - top_route_5 on module_receiver_route_4 with fresh global routes in the balance, routed in detail with no violation; the ECO met hold but did not route (51,319 violations after its first pass) and the final database was made without it; SIGNOFF FAIL on slack, clocks and electrical, drop 1.57% and 1.43%, recorded
     - -261.7 (sign-off, SS)
     - -54,777
     - -84.0 FF (sign-off)
     - 144 (M6 106)
     - 0 router, 0 deck
     - 108,741.9 die
   * - top_route_8
     - top_route_7 with the read bus gates spread over the SRAM band, to global route: overflow 65 (144 in top_route_7), the bank 2 corner clear; core_clk insertion 574.2 ps, skew 108.5 ps; setup -62.1 ps after repair, -145.2 ps on the fresh route; not routed in detail
     - -145.2 (global route)
     - -6,412
     - -50.9 FF (global route)
     - 65 (M6 53)
     - not routed
     - not read
   * - top_cts_3
     - balance on global-route parasitics from top_route_8's tree, with late delay buffers removed and the target at the 90th percentile: 76.7 ps of skew after the balance, 142.3 ps and -196.1 ps of setup after the global route stage's fresh routes; not committed
     - -196.1 (global route)
     - -6,502
     - -111.7 FF (global route)
     - 34 (fresh route)
     - not routed
     - not read
   * - top_route_9
     - top_route_8's global route, hold repaired at the head of the detailed route stage (the global route stage's hold repair stalled in the global router), routed in detail with no violation in 1 h 49 min; the ECO's repair met hold at FF and took setup to -81.7 ps, but its detailed route was killed for want of memory in its third pass (703 violations); final database without the ECO; SIGNOFF FAIL on slack, clocks and electrical, recorded. The ECO alone again: stopped on DRT-1231, then 508 violations and 50 nets unrouted. With the balance on the routed top's parasitics its repair gave core_clk skew 84.6 ps at SS and 88.7 ps at FF, setup -65.9 ps and hold met, but the route of its 5,587 changed nets stalled at 681 violations. Its route of every signal net then ended clean in 2 h 06 min, but one resized clock repeater's net was routed again 79 ps slower through the release merge field, and its final read skew 185.7 ps at SS, setup -214.9 ps and hold -66.1 ps at FF (SIGNOFF FAIL; the final without the ECO stays the one handed on)
     - -150.5 (sign-off, SS)
     - -11,349
     - -58.6 FF (sign-off)
     - 61 (M6 49, M4 12)
     - 0 router, 0 deck
     - 108,741.9 die
   * - module_receiver_route_5
     - the release run's partition (make signoff from a clean clone): through final, GDS and routed views, its figures those of module_receiver_route_4, routed slow view the same file; hand-off views written
     - +157.3 (final, SS)
     - 0
     - +12.9 FF (final)
     - 0
     - 0 router
     - 4,669.4 (global route)
   * - top_route_10
     - the release run's top on module_receiver_route_5: global route overflow 119, skew 188.7 ps; routed in detail with no violation in 2 h 38 min (first two passes slowed by probes); the ECO's first run stopped in its global route (window without u_receiver_0's flops, spread 112.3 ps, setup -106.5 ps after the repair); with the window and early-launcher fixes and repeaters from 60 ps its repair gave setup -18.5 ps and hold met ahead of its route (spread 138.5 ps at SS); its route ended clean in 2 h 51 min, and the final read skew 151.2 ps at SS, setup -186.7 ps and hold -49.8 ps at FF; its make signoff (release 1.0, 78ef6b6) gave SIGNOFF OPEN on the top and SIGNOFF PASS on the partition, and it is the top handed on (runs/release_1_0.rst); the trace found the repair's 2,555 new nets timed with no wire (design review F9)
     - -186.7 (final, SS)
     - -7,158
     - -49.8 FF (final)
     - 119 (M6 85)
     - 0 router
     - 58,341.9 (ECO input)
   * - top_route_11
     - top_route_10's routed stages with the ECO of 8a81a66 (placement estimates for the repair's new nets, no BUFx2 to BUFx4 in its slew repair, drive sizing under 50 ps of slack): repair setup -17.6 ps at SS; route clean in 2 h 32 min; final skew 136.3 ps at SS, setup -100.4 ps at SS, hold +8.6 ps at SS and -5.1 ps at FF (4 endpoints); sign-off open on setup, output setup, hold at FF, slew, port skew and clock slew, its routing check passing in a run of its own; the ECO's route of every signal net had laid untouched release bus nets up to twice as long
     - -100.4 (final, SS)
     - -2,130
     - -5.1 FF (final)
     - 119 (M6 85)
     - 0 router
     - 58,649.3 (ECO repair)
   * - top_groute_4
     - top_route_10's global route stage placement routed again in a scratch session: critical nets' preference alone -202.2 ps, with resistance-aware layers as well -112.7 ps at SS against -137.6 ps as built, overflow 103 against 119; both options taken into the top's global routes (4be51a4)
     - -112.7 (global route, SS)
     - -5,691
     - not judged
     - 103 (M6 83)
     - not routed
     - not read
   * - top_route_12
     - top_route_10's routed stages with the ECO of 737629a (route-stage guides for every net whose pins and cells the repair left alone, drive sizing on load slew, no repeater on an uneven split, M6 at 0.05): repair setup -57.3 ps at SS; route clean in 2 h 57 min; final setup -113.8 ps at SS, hold +12.7 ps at SS and -12.9 ps at FF (12 endpoints), skew 123.3 ps at SS; the nets of resized cells took the new global route and 41 of 178 on the worst paths came out more than 20% longer (fixed in 0c99505); sign-off's timing group: output setup met, 9 slew pins at SS, shift hold -18.7 ps at FF on a scan input
     - -113.8 (final, SS)
     - -2,134
     - -12.9 FF (final)
     - 119 (M6 85)
     - 0 router
     - 58,792.1 (ECO repair)
   * - top_route_13
     - release clone (build folder started empty; partition and top placement at 3b9dcb6, the top from the balance stage on at 4be51a4, with critical nets and resistance-aware layers in the global routes): global route stage setup -105.6 ps at SS (release 1.0 -137.6), hold -50.4 ps at FF ahead of the route stage's hold repair, overflow 73 (119), skew 152.0 ps at SS (188.7); 683 hold buffers at the head of the route stage (3,190); detailed route clean in 2 h 09 min; routed and extracted ahead of the ECO: setup -100.0 ps at SS (release 1.0's ECO input -196.1), hold -16.8 ps at FF; the build folder was lost with the build machine before the ECO, which never ran
     - -100.0 (routed, extracted, SS)
     - -7,645
     - -16.8 FF (routed, extracted)
     - 73
     - 0 router
     - 58,064.9 (global route)
   * - module_receiver_route_6
     - the partition on the RTL of e4c6589 (deskew read one cycle after each write), by make signoff in a release clone whose build folder started empty: synthesis to routed views in 39 min, detailed route clean in 27 min; SIGNOFF PASS (runs/module_receiver_route_6.rst)
     - +60.5 (final, SS)
     - 0
     - +9.6 FF (final)
     - 0
     - 0 router
     - 4,672.5 (global route)
   * - top_route_14
     - the top on the RTL of e4c6589 and module_receiver_route_6, by make signoff in a release clone whose build folder started empty: global route stage setup -89.2 ps at SS, overflow 109, skew 83.9 ps; detailed route clean in 58 min; routed and extracted -130.1 ps; the ECO's repair -134.5 ps on 80 endpoints and hold met, its route clean in 1 h 20 min; final setup -122.8 ps at SS (89 endpoints), hold -0.6 ps at FF, core_clk skew 109.9 ps at SS with the SRAMs; SIGNOFF FAIL on slack, clocks and electrical, electrical only on a stale pending row (runs/top_route_14.rst)
     - -122.8 (final, SS)
     - -3,544
     - -0.6 FF (final)
     - 109
     - 0 router
     - 99,248.5 (final with fill)
   * - top_route_15
     - top_route_14's ECO database with the shift clock stage of c28839c (rxclk muxes on each partition's core_clk branch in shift, hold repair in shift): pins within 5.4 ps at SS and 5.3 ps at FF, stage shift hold +8.8 ps at SS; its route stayed at one M2 short from iteration 17 to past 60 and the run stopped unfinished (runs/top_route_15.rst)
     - not timed
     - not timed
     - +8.0 FF (stage, shift, views)
     - not routed
     - not routed
     - not measured
   * - top_route_16
     - top_route_14's ECO database with the shift clock stage of 64e131d (top_route_15's stage with the two shorted nets routed again): route of 56,144 nets clean after its twelfth pass, stage 1 h 47 min; final setup -114.5 ps at SS (94 endpoints), hold met; flat shift hold +11.2 ps at SS and -0.6 ps at FF (2 endpoints, top-level port paths); core_clk skew 111.9 ps at SS with the SRAMs; sign-off OPEN on setup after a first run that failed only on stale pending rows (runs/top_route_16.rst)
     - -114.5 (final, SS)
     - -3,427
     - +5.0 (sign-off, shift SS)
     - 109 (top_route_14)
     - 0 router
     - 99,248.5 (final with fill)
   * - top_route_17
     - the top on the RTL of 5bd2c90 (tracker head stop after 32 quiet cycles) and module_receiver_route_6, from an empty build folder: global placement spread the top-level cells to twice the wire length, detailed placement -801.9 ps with 25,511 buffers, -801.7 ps after the tree; stopped (runs/top_route_17.rst)
     - -801.7 (4_2_post_cts, SS)
     - -573,189
     - -2.3 FF (4_2_post_cts)
     - not routed
     - not routed
     - 59,758.4 (3_3_place_dp, design line)
   * - top_route_18
     - the top on the RTL of 5bd2c90 and module_receiver_route_6 with the global placement stopped at an overflow of 0.3 (48819ba): detailed placement +7.1 ps, global route stage -55.0 ps at SS with overflow 269, detailed route clean in 1 h 01 min, routed and extracted -88.3 ps at SS and -23.6 ps hold at FF; the ECO's repair -96.2 ps on 69 endpoints and hold +5.9 ps, its route clean in 1 h 25 min; shift clock stage not finished when recorded (runs/top_route_18.rst)
     - -88.3 (routed and extracted, SS)
     - -8,359
     - -23.6 FF (routed and extracted)
     - 269
     - 0 router
     - 58,410.6 (5_2_route_hold, design line)
