top_route_9
===========

top_route_8's placement, tree and global route (the read bus gates spread
over the SRAM band), routed in detail, on the routed views of
module_receiver_route_4. Built with ``make top-gds TOP_PARTITION_TARGETS=``
on 8 threads from top_route_8's global route, at commit fb3796f with the
func constraints of 855dced (the false path from the scan inputs came
after, and changes no repair: those paths had positive slack at every
stage).

Hold at global route
--------------------

The global route stage of this run first repaired hold after its setup
repair, as committed after top_route_8 (66a77bf). The repair placed no
buffer in 45 minutes. A stack of the process showed it inside the global
router::

  grt::FastRouteCore::getOverflow2Dmaze
  grt::GlobalRouter::updateDirtyRoutes
  est::EstimateParasitics::updateParasitics
  rsz::RepairHold::makeHoldDelay

After the stage's own global route, each hold buffer made the router route
its dirty nets again, with the overflow that the stage leaves for detailed
routing. The run was stopped, the global route stage went back to its form
before 66a77bf (its result is then top_route_8's, reused), and the hold
repair moved to the head of the detailed route stage, which opens the saved
global route and takes its parasitics from the guides. There it placed the
1,551 buffers of the top_route_8 probe within six minutes of the stage's start, loading included (hold at FF -50.9
to +8.0 ps on that route).

The stage then legalises and routes the design globally afresh, so that the
buffers have guides. On that fresh route the clock moved again:

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - top_route_8's global route
     - after hold repair and a fresh route
   * - core_clk insertion at SS
     - 574.2 ps
     - 662.9 ps
   * - core_clk skew across the hierarchy at SS
     - 108.5 ps
     - 193.9 ps
   * - Setup at SS
     - -145.2 ps
     - -133.8 ps
   * - Hold at FF
     - -50.9 ps (406 endpoints)
     - -71.3 ps (589 endpoints)
   * - Overflow
     - 65
     - 61 (M6 49, M4 12)

So the hold buffers did not survive the new route of the clock: each fresh
global route with overflow lays the clock nets anew among the signal
detours, and the leaves move by up to 90 ps. The same movement is why the
balance on global-route parasitics does not converge (top_route_8).

The leaf that moves most is the tracker's bank 3 window (64 and more
registers behind one leaf buffer). On the balance stage's first global
route of top_route_8 its registers ended at 625.7 ps, the latest of all,
against a median group end of 464.8 ps and a 90th percentile of 559.9 ps
(a probe on 4_2_post_cts with the stage's own route). Its clock passed
clkbuf_4_12__f_core_clock, a BUFx24 that drove 78.0 fF over 11 loads with a
stage delay of 182.8 ps, then a leaf buffer with 175.3 ps on its input wire,
and then three leaf_delay buffers (about 100 ps) that the tree stage had
added on placement parasitics, where this leaf was early. The balance on
global-route parasitics takes its target at the 99th percentile of the
group ends, so this one leaf set the target (624.2 ps) for all 1,672 groups,
and it only adds delay.

Detailed route
--------------

The detailed route took 1 h 48 min 46 s on 8 threads (13 h 03 min of CPU,
25.7 GB at its peak) and ended with no violation::

  [INFO DRT-0199]   Number of violations = 20897.   (0th iteration)
  [INFO DRT-0199]   Number of violations = 5295.
  [INFO DRT-0199]   Number of violations = 4325.
  [INFO DRT-0199]   Number of violations = 173.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

Total wire length 1,382,911 um (M6 318,824 um, M7 44,385 um), 660,414 vias.

ECO on the routed top
---------------------

The ECO stage (eco.tcl as of 855dced) read the filled database with its
extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO input (routed, extracted)
     - after the ECO's repair (extracted, new nets estimated)
   * - Setup at SS
     - -150.5 ps (322 endpoints)
     - -81.7 ps (82 endpoints)
   * - Hold at FF
     - -58.6 ps (225 endpoints)
     - +8.0 ps
   * - Hold at SS
     - +10.4 ps
     - +23.3 ps
   * - Slew violations (Liberty and SDC limits, SS and FF)
     - 54
     - 19
   * - SLVT share
     - 15.8%
     - 17.0%

The repair gave 4 loads tie cells of their own, 148 slew buffers, 31
clock buffer resizes in three rounds (16, 8, 7), 745 threshold swaps to
SLVT in four rounds, and 917 hold buffers: 1,090 cells added or resized,
besides the swaps, which keep their wires. With the nets whose M1 or M2
wires cross a changed cell (1,807), 3,877 nets were routed again. On
top_route_7, whose hold was not repaired before routing, the ECO had
changed 4,669 cells and routed 10,100 nets again.

The ECO's detailed route started from the whole routed top: its first pass
took 47 min and read 27,327 violations, and the next passes fell to 703 at
60% of the third. There the kernel killed it for want of memory
(``Out of memory: Killed process 8320 (openroad.bin) ... anon-rss:25263880kB``):
the session's sign-off run (-j 7) had been started beside it, on the
database below, and then the own checks (two flat timing runs at once),
which took the machine's 48 GB past its end. This was a scheduling fault of
the session, not of the ECO: a top detailed route needs 25 GB, and nothing
else of that size may run beside it. The database signed off below is
therefore the filled top without the ECO (6_1_eco.odb taken as 5_3_fill.odb,
then final.tcl and the GDS merge as make top-gds runs them, in a build
folder of its own). The ECO is to be run again, alone, on top_route_9's
filled top.

Final database without the ECO
------------------------------

final.tcl on the filled top, extracted, at SS and FF::

  clock 6_final  core_clk hierarchy slow  registers 441.5 to 603.8  srams 436.9 to 521.2
                 partition pins 308.4 to 338.4, flops 479.7 to 539.0  insertion 603.8 ps  skew 162.3 ps
  clock 6_final  core_clk hierarchy fast  registers 280.0 to 419.7  srams 270.4 to 336.8
                 partition pins 185.9 to 221.1, flops 285.7 to 343.8  insertion 419.7 ps  skew 139.8 ps
  timing 6_final  slow  setup core_clk  wns -150.5 ps  tns -11349.1 ps  failing 322 of 18302
  timing 6_final  fast  hold  core_clk  wns  -58.6 ps  tns  -3517.9 ps  failing 225 of 25041

Sign-off
--------

``signoff run signoff/salmon_gbx.toml --record -j 7`` on that database, in
a build folder with the partition's signed-off run of module_receiver_route_4
beside it (2 h 24 min, with the ECO and then the own checks running beside
it)::

  SIGNOFF FAIL salmon_gbx (not signed off): 25 passed; failed: crossings;
  open: slack, clocks, electrical

- Pass: drc (0 judged violations), lvs, grid, routing, placement, power
  (187.8 mW at TT on the workload, each partition counted with the 11.27 mW
  of its own run, which top_route_7's folder lacked), ir (1.69% on VDD and
  1.48% on VSS, both at the release merge's buffers east of bank 3, within
  the top's 2.0%), levels, goals (die 108,741.9 um2), the function checks,
  sdc, constrained and exceptions.
- crossings: 40 unlisted crossings from the scan inputs, which the tool
  takes as asynchronous once the func constraints time no setup from them
  (d1cce22). The [[crossing]] entry that lists them came after (a617402),
  and ``signoff run --only crossings`` passes with it on this layout.
- slack: setup -150.5 ps at SS in func (277 endpoints; TT now meets setup),
  worst from the tracker's head register to held_ahead; hold -58.6 ps at FF
  and -28.1 ps at TT in both modes (SS now meets hold), worst inside the
  tracker's bank 3 window; output setup -10.1 ps at SS on 13 of 980 bits.
- electrical: 54 slew pins at SS, 17 at TT, 13 at FF, worst 0.594 ns at the
  four AXI response port buffers that one far tie cell drives (the ECO's
  eco_local_ties).
- clocks: clock slew 246.3 ps at TT at u_release_stage.g_bank[2].g_group[20]
  (7 pins over 60 ps); port skew 49.2 ps at SS against 44.4 ps (103 of 943
  port registers over; TT and FF meet it).

Own checks on the same database (make own-checks, make scan-shift-top, make
scan-func-check):

- flat timing: func setup -150.5 ps at SS on core_clk, cfg_clk and the
  rxclks met; func hold -58.6 ps at FF; shift hold -81.6 ps at SS and
  -110.3 ps at FF (2,326 endpoints), shift setup met.
- clock targets: core_clk insertion 603.8 ps at SS against 595 ps, skew
  166.9 ps at SS and 149.3 ps at FF; cfg_clk to core_clk hold at FF -13.7 ps
  on 7 of 38 endpoints; the rxclks and cfg_clk meet theirs.
- Gray bus: 68 of 68 checks pass, spread at most 28.0 ps, flight at most
  188.2 ps. Targets: utilization, SLVT share 15.8%, channels pass.
- Scan shift: all 48 chains shift (34,420 flops, 1,091 cycles). Scan func
  check: passes (48 top inputs to 8 SI pins and 40 partition inputs).

Shift hold in flat timing
-------------------------

Read from the worst paths of the own flat timing in shift
(flat_timing.salmon_gbx.shift.SS and .FF, on the final database without the
ECO) and from a probe on 5_3_fill.odb with 5_3_fill.spef and the shift
constraints (scan_clk arrival at each partition's clock pins, the corner's
mean without derating; nothing saved):

- The worst shift hold paths at FF run inside the partitions, from the
  write pointer's Gray register (rxclk) to the first synchronizer stage
  (core_clk), -110.3 ps at u_receiver_0. Its launch reaches the partition's
  rxclk pin at 293.2 ps (early, out of the rxclk mux _21118_ after 18 scan
  clock delay buffers), its capture the core_clk pin at 434.1 ps (late,
  after the core_clk mux, the partition branch with three repeaters, and
  three delay buffers of the balance stages). At SS the worst is the same
  path of u_receiver_3, -81.6 ps, with 544.5 ps at the rxclk mux against
  693.2 ps at the core_clk pin.
- Without derating, the rxclk pin stands ahead of the core_clk pin by 39,
  14.5, 48 and 70 ps at SS and by 96, 54, 50 and 70 ps at FF (u_receiver_0
  to 3). The shift stage aligned them within 15 ps at SS on placement
  estimates; the routed wires and the corner move them apart again, since
  the rxclk side is a chain of RVT BUFx2 cells (about 18 ps each at SS and
  11 at FF) and the core_clk side a long branch whose repeated wires scale
  little between the corners.
- The two pins share only the scan_clk port buffer and its AND gate, so the
  5% derating applies to some 400 ps (FF) to 650 ps (SS) of clock path on
  each side. That alone is wider than the 41 ps data path of the Gray
  register at FF, so no number of delay buffers at the rxclk mux meets both
  corners. Sign-off does not see these paths, since it reads the partitions
  as timing views; only flat timing does.

Fix for the next run, not yet built: take each rxclk mux's scan input from
its partition's own core_clk branch, at the partition, so that the two pins
share the clock path up to the partition and differ by the mux alone, or
time these paths with a written exception and its proof. The ECO's core_clk
balance leaves the partitions' paths alone, so it does not change these
figures.

Balance on the routed database (probe)
--------------------------------------

A probe session on the filled and extracted top (5_3_fill.odb with
5_3_fill.spef at SS and FF, nothing saved) ran the first ECO's clock driver
sizing (eco_clock_slew 75 3) and then the routed balance of
flow/salmon_gbx/eco_clock.tcl, with the useful skew and repeater steps of
the second ECO stage. Clock sinks are the register and SRAM clock pins and
the partitions' core_clk pins with the partitions' own insertion:

- input: 436.9 to 603.8 ps at SS, 270.4 to 419.7 ps at FF. The latest
  were 58 registers of the tracker's bank 3 window behind a 72 fF branch of
  clkbuf_4_12__f and five delay buffers (584 to 587 ps at SS), and the bank
  select copy g_bank[2].g_group[20] behind a BUFx8 delay buffer with 49 fF
  (603.8 ps, 258 ps of slew).
- after the driver sizing: 436.9 to 589.9 ps at SS, 270.5 to 414.9 ps at FF.
- after five rounds of the balance (window 88 ps, ending by 575 ps at SS;
  22 chain buffers out, 21 in, 14 buffers to SLVT): 453.5 to 536.5 ps at SS
  (spread 83.0 ps) and 285.4 to 374.1 ps at FF (88.7 ps). A first version
  that judged SS alone left FF at 102.2 ps.
- setup at SS stayed at -150.1 ps, and its total went from -11.3 ns to
  -17.2 ns (322 to 498 endpoints), since the leaves' old spread had favoured
  some captures; hold at FF went from -58.6 to -28.5 ps.
- useful skew (two rounds, 104 buffers ahead of the clock pins of 289
  failing registers): setup total -13.6 ns on 387 endpoints, worst -143.3 ps;
  the spread at SS rose to 94.6 ps, so the stage judges the useful skew's
  buffers at 30 ps (SS) and 19 ps (FF) rather than the chain's 22 and 14.
- repeaters on wires over 80 ps of failing paths: 67 placed, 69 wires had
  every candidate point on a macro; setup total -10.2 ns on 315 endpoints
  before their new nets were routed (their parasitics are unknown there).
- with the launch side added to the useful skew (7 chain buffers out ahead
  of registers that start failing paths): worst -126.0 ps and total
  -11.6 ns after the useful skew, -119.6 ps and -8.3 ns after the
  repeaters; the worst path is then the SRAM read through the bank select
  into the merge.
- a rehearsal of these steps as a second ECO stage on the same database,
  stopped ahead of its detailed route, ran in 10 min 34 s (4.5 GB): after flavours
  and hold repair, setup -118.3 ps at SS on 113 endpoints (a version
  without the launch side and without repair_design), hold +23.3 ps at SS and +8.0 ps at FF, 30 slew pins, 1,538
  cells added or resized and 5,227 nets to route again.

The worst setup path (tracker head register to held_ahead) was launched at
531.0 ps and captured at 456.9 ps, and 321 ps of it is one wire from a
BUFx10 with 56 fF (place16202 to _22242_).

ECO run again, alone
--------------------

The ECO as in 855dced ran again on the filled top with nothing else of size
beside it (8 threads, 26.0 GB peak). Its repair matched the killed run's
(setup -81.7 ps at SS, 1,090 cells, 3,877 nets to route again). Its
detailed route read 27,327 violations after the first pass and 1,057 after
the second, and then stopped on DRT-1231 at the SI pin of
g_module[3].u_flit_writer.held_east[51], which a new cell abutting it had
taken. The stage's retry removed that net's wires and routed again, but the
second route stalled at 508 violations (147 end-of-line keep-out, 123
shorts, 104 spacing, 99 cut spacing, most around x 380 to 420 um and
y 80 to 140 um, naming 376 nets) with 50 nets unrouted, and the stage
failed without a database.

So the ECO (flow/common/eco.tcl) now gives the nets named in the
violations that its route leaves, and any touched net left without wires,
guides of their own and routes them again, twice at most. A first attempt
also legalised the new cells with a site of padding on each side, to keep
them from abutting old pins; the legaliser then stopped with a segmentation
fault in its padding check (dpl::PlacementDRC::checkPadding), so the
padding was taken out again. The core_clk balance, useful skew
and repeaters of the probe above joined the same stage rather than a second
one, since a second routed ECO would have needed the first to route.

The ECO then ran with the balance (8 threads, 8.5 minutes to its repair
report). Its repair took setup at SS from -150.5 to -65.9 ps (48 endpoints;
-81.7 ps without the balance), kept hold at +23.3 ps at SS and +8.0 ps at
FF, and left 16 slew pins, with 1,643 cells added or resized and 5,587 nets
to route again:

.. code-block:: text

   eco: clock balance, 22 chain buffers out, 21 buffers in, 14 to the fastest flavour
   eco: clock after useful skew, slow, 6424 sinks, 452.1 to 536.7 ps, spread 84.6 ps
   eco: clock after useful skew, fast, 6424 sinks, 285.4 to 374.1 ps, spread 88.7 ps
   eco: 7 repeaters on long wires of failing paths (7 found, 20 with every candidate point on a macro)
   timing 6_1_eco_repair   slow  setup core_clk     wns    -65.9 ps  tns    -1075.0 ps  failing    48 of  18302
   timing 6_1_eco_repair   fast  hold  core_clk     wns      8.0 ps  tns        0.0 ps  failing     0 of  25041

Its route met DRT-1231 again, at the SE pin of
g_module[3].u_flit_writer.in_west[217] and the SI pin of held_east[51]
(34,549 and 1,386 violations after the first two passes). After the retry
the route stalled at 681 violations, and both cleanup routes of the 513
nets named in them ended at exactly 681 again, the router giving the same
result on the same guides. The run was stopped during the second cleanup.
The ECO now routes every signal net again from the ECO's global route
(eco_reroute signals), as the route stage does, and keeps the wires of the
clock nets that the repair left alone, so that the balance measured on them
holds. A stage that ends with violations saves its database as
6_1_eco_failed for a look at them.

ECO with every signal net routed again
--------------------------------------

The ECO ran again alone on the same filled and extracted top, at commit
fd47c8d's flow/common/eco.tcl (the other ECO files and the build as above),
with every signal net and the ten clock nets with a non-default rule routed
again and the router run to its own end. Its repair was the same as before,
step for step (setup -65.9 ps at SS on 48 endpoints, hold +23.3 ps at SS and
+8.0 ps at FF, 1,643 cells added or resized). 56,051 nets were routed again.
The global route left 49 gcells with an overflow of one, all in the release
merge field between x 300 and 370 um, and dropped the non-default rule of
net24609 to ease it (GRT-0273). The detailed route met no DRT-1231 and ended
clean after 2 h 05 min 50 s on 8 threads (15 h 10 min of CPU, 26.3 GB peak):

.. code-block:: text

   violations after each pass: 22,734  2,754  1,705  161  29  10  10  0
   eco: 0 routing violations

The final stage (6_final, extracted at SS and FF) then read:

.. code-block:: text

   clock 6_final  core_clk hierarchy slow  registers 453.3 to 639.1  srams 452.3 to 530.1  insertion 639.1 ps  skew 185.7 ps
   clock 6_final  core_clk hierarchy fast  registers 289.6 to 446.1  srams 284.8 to 346.6  insertion 446.1 ps  skew 159.8 ps
   timing 6_final  slow  setup core_clk  wns -214.9 ps  tns -12244.6 ps  failing 375 of 18302
   timing 6_final  slow  hold  core_clk  wns  -54.5 ps  tns  -1482.6 ps  failing  61 of 25041
   timing 6_final  fast  hold  core_clk  wns  -66.1 ps  tns  -7718.8 ps  failing 214 of 25041

So the route lost what the repair had gained on the clock. Probes on
5_3_fill and 6_final (each with its own SPEF, nothing saved) traced it:

- The 41 latest sinks (624 to 639 ps at SS) are select copies of
  u_release_stage.g_bank[2] and registers of g_module[2].u_flit_writer's
  held_west bank. The three of them whose paths were traced sit behind
  clkbuf_leaf_82_core_clock, which net24617 feeds from the repeater
  wire24617.
- From wire24617's input to clkbuf_leaf_82's input the clock took 55.3 ps
  at SS and 46.4 ps at FF on 5_3_fill, and 134.1 ps and 124.7 ps on
  6_final: 79 ps more at both corners, so wire, not cell delay.
- The ECO's clock driver sizing (eco_clock_slew) had taken wire24617 from
  BUFx16f to BUFx24 (SLVT), and legalisation moved it by 0.8 um, so
  net24617 was routed again. It runs through the congested release merge
  field (one of the 49 overflow gcells names it), and its new route has
  522 wire elements against 234, 75 of them on M6, where it had none.
- The rerouted trunk and root nets made the tree about 8 ps later at SS
  ahead of its branches (clkbuf_3_7_0_core_clock's input 190.7 to
  198.7 ps).

Sign-off and own checks of this final database (signoff run --record in a
worktree at fd47c8d whose build folder links this top and
module_receiver_route_4, and make own-checks, scan-shift-top,
scan-func-check there):

- passed: drc, lvs, grid, placement, power, crossings, corners and the
  function checks; ir with a static drop of 1.66% on VDD and 1.47% on VSS
  (1.69% and 1.48% without the ECO).
- slack: setup -214.9 ps at SS (353 endpoints, worst from
  g_module[0].u_rob_bank's SRAM read to the release register
  dsp_block[515]) and -19.8 ps at TT (1 endpoint); hold
  -54.5 ps at SS, -62.2 ps at TT and -66.1 ps at FF (214 endpoints), worst
  into g_module[2].u_flit_writer's held_west bank behind the late branch;
  output setup 1 of 980 bits by 82.9 ps (retx_seq[10]).
- electrical: 30 slew pins at SS, 16 at TT and 12 at FF (54, 17 and 13
  without the ECO), worst 0.482 ns at a merge gate of g_merge[2].
- clocks: clock slew 75.2 ps at TT on 2 pins (246.3 ps on 7 without the
  ECO); port skew 49.6 ps at SS on 16 of 943 port registers (49.2 ps on
  103).
- own checks: flat timing func setup -214.9 ps at SS, hold -54.5 ps at SS
  and -66.1 ps at FF; shift hold -54.5 ps at SS and -94.4 ps at FF (2,043
  endpoints); clock targets: core_clk insertion 639.1 ps at SS, skew
  186.7 ps at SS and 161.3 ps at FF; cfg_clk to core_clk hold met at FF
  (+1.9 ps; -13.7 ps without the ECO); Gray bus, rxclks, cfg_clk and the
  targets pass. Scan shift: all 48 chains shift (34,420 flops, 1,091
  cycles). Scan func check passes.

Verdict: SIGNOFF OPEN salmon_gbx (not signed off), 26 passed, open slack,
clocks and electrical, each under its signoff/pending row; routing, levels
and goals pass (about 1 h 50 min at -j 12).

The ECO's route thus mended slew, clock slew and the cfg_clk to core_clk
hold, but setup and hold came out worse than without it, through the one
rerouted branch. The database handed on stays the final one without the
ECO, whose sign-off is the one recorded in runs/signoff.csv; this run's
--record went to the worktree's copy and was not taken over.

Next
----

- Keep the clock nets' wires through the ECO's route. The clock driver
  sizing must leave alone a buffer whose output net is long (a repeater on
  a branch such as wire24617), or such a net must be routed before the
  signal nets, on its own global route, so that it takes no detour through
  an overflowing field. The stage should then measure the core_clk sinks
  again on the routed and extracted database and report any sink that
  moved by more than a few ps from its repair figure.
- Done since, at 9c62d27: the clock driver sizing leaves the 33 buffers on
  the partitions' clock paths alone (it had resized wire24630 on partition
  0's core_clk branch), and a size outside its ladder steps up to the next
  larger size (the ladder lacked BUFx12f, which counted as its first step,
  so three BUFx12f repeaters went down to BUFx6f first). A probe of the step
  alone on 5_3_fill with its SPEF ran clean and resized 14, 6 and 3 buffers
  in its rounds, wire24617 still among them; not yet run in an ECO.
- The release merge field between x 300 and 370 um keeps 49 gcells of
  overflow in the ECO's global route, where the route stage had 61; that
  is where the rerouted branch went astray.
- Done since, at 0eefbfd: the ECO keeps the route stage's guides for every
  clock net that it touches (eco_keep_clock_guides in flow/common/eco.tcl),
  with a bridge from each moved or new pin to the nearest guide. A probe on
  5_3_fill that resized wire24617 to BUFx24 alone ran the step (2 nets kept
  their guides, with 2 bridges) and its detailed route without a guide
  error; it was stopped in its first pass, to free the memory for the next
  route, so it gave no delay. The step's first full run is top_route_10's
  ECO.
- Shift hold in flat timing: take each rxclk mux's scan input from its
  partition's own core_clk branch (Shift hold in flat timing, above).
- The stages of top_route_9 (build folder build7) were made with the func
  constraints of fb3796f, before the scan inputs' false path of d1cce22, and
  its ECO runs used the ECO files of fe4ebb7 and then fd47c8d's
  flow/common/eco.tcl. A checkout of main names the newer constraints in
  every stage digest from placement on, so reusing that build takes a
  worktree at fb3796f with those ECO files; otherwise make rebuilds the top
  from placement.
