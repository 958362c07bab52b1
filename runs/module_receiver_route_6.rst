module_receiver_route_6
=======================

The partition on the RTL of e4c6589, whose deskew control reads each word in
the cycle after its write, so that a pause of rx_valid no longer holds back
the last word of a flit. It was built from synthesis to GDS and routed views
by ``make signoff`` in a clean clone of the repository with a build folder of
its own that started empty (release clone, 8 threads), and signed off in that
clone with ``signoff run signoff/module_receiver.toml --record --out
build/signoff/module_receiver_early`` at 48c79e7, whose later commits change
only the testbench and the documents.

The whole partition took 39 minutes from synthesis to the routed views, 27 of
them in detailed routing (7 passes: 8,256, 910, 592, 14, 1, 1 and 0
violations, 10.4 GB peak).

Results
-------

::

    SIGNOFF PASS module_receiver: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, whose folder has no lock to
compare; it passes in the project's own checkout (``make ci-function``).

.. list-table::
   :header-rows: 1

   * - Figure
     - module_receiver_route_5 (release 1.0)
     - module_receiver_route_6
   * - Cells at synthesis
     - 21,562
     - 21,546
   * - Setup slack, func (SS)
     - +80.1 ps
     - +69.7 ps
   * - Hold slack, worst of modes (FF)
     - +9.2 ps
     - +9.6 ps
   * - rxclk insertion (mean, SS), clock skew, port skew
     - 242.8, 80.2, 48.5 ps
     - 235.0, 61.4, 46.3 ps
   * - Static drop on VDD
     - 0.252%
     - 0.229% (1.6 mV)
   * - Power on the workload
     - 11.27 mW
     - 11.15 mW
   * - Placed cells, utilization
     - 31,197, 71.5%
     - 30,657, 71.6%
   * - Wire length
     - 121,966 um
     - 119,807 um

The flow's final report gives setup +60.5 ps on rxclk and +154.5 ps on
core_clk at SS, and hold +9.6 ps on rxclk and +12.0 ps on core_clk at FF,
above the 6 ps kept for flat timing of the top.

Mutation check of the partition's bench (``make ci-function`` at 48c79e7):
28 of 30 and 17 of 20, the same five survivors as at 6083232 before the RTL
change (doc/verification.rst, Mutation testing).
