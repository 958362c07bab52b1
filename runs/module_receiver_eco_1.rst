module_receiver_eco_1
=====================

The routed partition of module_receiver_signoff_2 misses two figures that a
repair on the routed database can reach: 59 to 64 scan enable pins over the
slew limit, and hold at FF of +2.3 ps against the 6 ps kept for flat timing
of the top. ``flow/module_receiver/eco.tcl`` is that repair. It did not
complete. The three attempts whose detailed route got under way stopped on
the same pin without an access point, and the one pass that got past it
left 1,101 violations, so ``build/module_receiver`` and its views and GDS
were left as they were.

The stage
---------

``extract.tcl`` extracts ``5_3_fill.odb`` in a session of its own with the
rules of ``final.tcl``. Its SPEF equals, but for the date line, the one that
sign-off extracted from the same layout
(``build/signoff/module_receiver_full/parasitics/SS.spef``). ``eco.tcl``
then reads it for SS and FF with ``read_spef -corner`` and runs, in one
session:

#. ``repair_design -slew_margin 20`` and ``repair_timing -hold -hold_margin 10``
   at both corners, on the flow's constraints (scan_en free),
#. ``detailed_placement`` with every unchanged cell LOCKED, and one free
   site kept on each side of the new cells,
#. ``odb::dbWire_destroy`` on every net of a new cell or with changed pins,
#. ``global_route -start_incremental`` and ``-end_incremental``,
#. ``detailed_route`` of the touched nets, then fill as in ``fill.tcl``.

The repair needed 8 slew buffers and 1,231 hold buffers, 2.0% of cell area,
with setup unchanged::

    electrical 6_1_eco_input slew violations 64 capacitance violations 0
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
    [INFO RSZ-0046] Found 1253 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1231 hold buffers.
    eco: 1239 cells added or resized
    eco: 2474 nets to route again
    timing 6_1_eco_repair   slow  setup rxclk        wns     24.8 ps  tns        0.0 ps  failing     0 of  19456
    timing 6_1_eco_repair   slow  hold  rxclk        wns     18.7 ps  tns        0.0 ps  failing     0 of  19456
    timing 6_1_eco_repair   fast  hold  rxclk        wns     10.0 ps  tns        0.0 ps  failing     0 of  19456
    timing 6_1_eco_repair   fast  hold  core_clk     wns     10.0 ps  tns        0.0 ps  failing     0 of   2140
    electrical 6_1_eco_repair slew violations 0 capacitance violations 0
    design 6_1_eco          cells  29492  flops  7023  buffers  8832  taps  836  area  4587.7 um2  core  6962.9 um2  utilization 66.2%  slvt  3.9%

These figures are before routing. The resizer warned ``EST-0027 no
estimated parasitics``, so the new nets carry no wire, which makes the hold
figure pessimistic and the slew figure optimistic. The flow's setup figure
of +24.8 ps at SS includes scan_en paths that sign-off holds constant.
Sign-off read +68.1 ps on the routed database.

Detailed route
--------------

Five attempts were made on 4 threads. The first pass of each spent 9.5
minutes in pin access before routing.

The first, without the slew repair, was stopped once the slew failure of
module_receiver_signoff_2 was seen. The second kept the guides of every net
from the incremental global route. The router then laid every net again
over its old wires::

    [INFO DRT-0157] Number of guides:     266459
    [INFO DRT-0184] Done with 117235 vertical wires in 5 frboxes and 88037 horizontal wires in 2 frboxes.
        Completing 30% with 259740 violations.

It was stopped, and the stage now clears the guides of every net that it
did not touch, which leaves 17,352 guides for the router::

    [INFO DRT-0157] Number of guides:     17352
    [INFO DRT-0184] Done with 7933 vertical wires in 5 frboxes and 5620 horizontal wires in 2 frboxes.

The third attempt then stopped about 20 minutes into the first pass, with
1,095 violations open::

    [ERROR DRT-1231] Pin u_buffer.entries\[2\].odd_stored\[108\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 112 DRT-1231

The pin is on ``net70``, a leaf of the scan enable tree (``load_slew71``,
32 SE pins). For the fourth attempt the new cells were legalised with one
free site on each side, and the stage was given a second pass that destroys
the wires of the failing pin's net and gives it guides of its own. The
first pass stopped on the same pin, at the same point, so the free sites
did not help. The second pass was stopped at its start for lack of
time, and it is not known whether it routes.

The fifth attempt, from a scratch copy of the stage, left the scan enable
nets alone. It took the hold repair from the sign-off constraints
(``constraints/module_receiver_func.sdc``, scan_en held at 0) and ran no
slew repair. It inserted 1,229 hold buffers, reached the same +10.0 ps at
FF before routing, and stopped on the same pin at the same point of the
first pass. The failure therefore does not come from buffers on the scan
enable nets. Its second pass destroyed the wires of ``net70`` and gave it
guides. Pin access then took 7 minutes, the pin no longer stopped the
router, and the first pass ended at 1,119 violations. The count then stood
at 1,101 for 64 passes::

    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1101.
    [INFO DRT-0198] Complete detail routing.
    Error: eco_func.tcl, 154 nets are left unrouted

The markers are metal spacing (431), shorts (364) and end-of-line rules,
636 of them on M2. The shorts pair an old net with a new one, for example
``_05677_`` with ``net6401``, and a clock leaf of the deskew entries with
``net7012``.

Until it routes, the stage does not feed ``6_final``. ``make partition-eco``
builds ``6_1_eco.odb`` on its own, and ``6_final`` is still taken from
``5_3_fill.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (module_receiver_signoff_2)
     - After repair, before routing (flow)
   * - Setup WNS, SS
     - +68.1 ps (sign-off), +24.8 ps (flow)
     - +24.8 ps (flow)
   * - Hold WNS, SS / FF
     - +7.9 / +2.3 ps (sign-off), +7.9 / +1.2 ps (flow)
     - +18.7 / +10.0 ps (flow)
   * - Pins over the slew limit
     - 59 at SS, 64 at FF (sign-off)
     - 0 (flow, new nets without wire)
   * - Cells / buffers / cell area
     - 28,253 / 7,593 / 4,495.8 um2
     - 29,492 / 8,832 / 4,587.7 um2
   * - Router markers
     - 0
     - not routed

Not run or not checked
----------------------

No routed database came out of the stage, so nothing after the repair was
extracted, timed by sign-off, checked for DRC or streamed. Why the router
finds no access point on that SE pin was not found. In the fifth attempt no
change reached ``net70``. That suggests that the router rips up an
untouched net near the new wires, and that the pin access, which now runs
with the old wires in place, finds no access point on one of its pins. The
shorts of the second pass suggest the same, since the old nets in them have
no guides left and cannot be laid again. Two ways remain untried: keeping
the guides of the old nets within a few gcells of the new cells, and a
detailed route of every net from the kept guides, which took 56 minutes on
8 threads in ``5_2_route``.
