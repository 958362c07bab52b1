Release 1.0
===========

Release 1.0 is commit 78ef6b6. Its ``make signoff`` ran in a clean clone of
the repository with a build folder of its own, which started empty. The
clone was made at eca61f4 and brought forward between stages to 7986a5b,
9531932 and 78ef6b6. The commits between eca61f4 and 7986a5b change only
the ECO stage's scripts and the records, and they were in place before
that stage ran. The commits after it change only records and the
``make signoff`` recipe, so every stage kept its digest and the build is
the one that a clean checkout of 78ef6b6 makes. The layout runs are
module_receiver_route_5 (the partition) and top_route_10 (the top through
its ECO stage). Their records are runs/top_route_10.rst, with the
sign-off of the final database.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - module_receiver built to GDS and views
     - pass
   * - salmon_gbx built to GDS
     - pass
   * - signoff module_receiver
     - SIGNOFF PASS, 26 checks passed, figures recorded in runs/signoff.csv (unchanged from module_receiver_route_4)
   * - signoff salmon_gbx
     - SIGNOFF OPEN (not signed off), 25 checks passed, slack, clocks and electrical open, every failed item on signoff/pending, figures recorded in runs/signoff.csv
   * - own checks
     - 10 of 16 pass. flat_timing fails in func and shift at SS and FF, clock_targets fails at SS and FF on the top's core_clk skew. The Gray-bus report, the partition's clock targets and the targets of both levels pass
   * - scan-shift-partition, scan-shift-top
     - pass (all 48 chains of the top shift, 34,420 flops in 1,091 cycles)
   * - scan-func-check, fourstate
     - pass
   * - own-checks-selftest, gatesim-selftest
     - pass
   * - check-floorplan-top
     - fails on scan_chains alone (31 checks, 1 failed), the seven core_clk chains holding 914 or 915 flops against 905
   * - check-floorplan-top-selftest
     - pass

The release run's summary (build/signoff/release.txt) listed the
partition's sign-off as FAIL although its log ends on SIGNOFF PASS: the
recipe compared the whole verdict line with "SIGNOFF PASS". The reading is
now scripts/release_verdict.sh, with its cases in CI (de0a327). No figure
or verdict of the checks is affected. ``signoff run --release`` was not
run, since the top does not pass every check.

Top misses
----------

.. code-block:: text

   fail setup/func/SS: -0.18666 ns, 196 of 18675 endpoints (TT +0.8 ps, FF +84.1 ps)
   fail hold/func/SS, TT, FF: -0.032938, -0.044432, -0.049768 ns
   fail output_setup/func/SS: -0.016052 ns, 4 of 980 endpoints
   fail slew/func/SS: 25 pins over 0.32 ns (9 at TT, 6 at FF)
   fail port_skew/func/SS/core_clk: 0.060631 ns (at most 0.044444), 30 of 943 (20 at TT, 8 at FF)
   fail slew/func/TT (clocks): 79.281 ps (at most 60), 6 of 6536 pins
   own flat_timing: func setup -186.7 ps at SS, hold -49.8 ps at FF; shift hold -40.8 ps at SS, -104.0 ps at FF
   own clock_targets: core_clk insertion 578.0 ps (at most 595), skew 175.9 ps at SS and 138.8 ps at FF (at most 100)

The causes of the setup, hold and clock misses are traced in
runs/top_route_10.rst (Trace of the final database) and in the design
review (F7 to F9). The top's static drop is 1.82% on VDD and 1.63% on VSS,
within its 2.0%.

Views
-----

``make views PARTITION_RUN=module_receiver_route_5 TOP_RUN=top_route_10``
wrote every view of both levels from these final databases: GDS, LEF,
netlist, Liberty at SS, TT and FF (one session a corner), SPEF for the
three corners (one set of extraction rules, so the same parasitics), SDC
for func and shift, and the pin orders. The pin lines equal the committed
doc/pins files, whose first lines now name these runs. The Gray-bus report
(doc/salmon_gbx.gray_bus.txt) was written by ``make gray-bus-report`` from
the same databases.
