module_receiver_route_4
=======================

The partition of module_receiver_route_3 with the grid changed for the 0.5%
drop share, rebuilt from its grid stage to GDS and routed views with ``make
partition-gds partition-views-final partition-views`` on 8 threads, and
signed off with ``signoff run signoff/module_receiver.toml --record --out
build/signoff/module_receiver_record``, which wrote runs/signoff.csv.

Change
------

pdn.tcl centres the M5 straps (5.4 um apart, from 2.436 um) and sets the M6
straps 4.32 um apart from 0.2 um, so every edge row lies within about 2.4 um
of a strap (module_receiver_route_3 read 0.512% along the north edge, where
the top rows stood 3.8 um above the last M6 strap). The partition then has 13
M6 supply pins per net.

The ECO stage was tried on the path to the final database. It changed two
cells and four nets, and its detailed route kept 403 violations (155 M1 and
247 M2 spacing, one M2 short) through four passes. Their cause was not
found. It was stopped, and the final
database is taken from the filled route as before; the stage stays off the
path (mk/flow.mk).

Results
-------

Detailed routing ended clean. The start database reads 57.9% utilization
(own check targets), the routed layout 71.5%.

::

    SIGNOFF PASS module_receiver: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - module_receiver_route_3
     - module_receiver_route_4
   * - Static drop on VDD
     - 0.512%
     - 0.252% (1.76 mV)
   * - Slew, pins over 0.32 ns at SS
     - 15
     - 0 (electrical passes)
   * - Setup, hold slack
     - +83.3, +8.3 ps
     - +80.1, +9.2 ps
   * - Clock skew, port skew, insertion
     - 80.9, 47.6, 241.5 ps
     - 80.2, 48.5, 242.8 ps
   * - Power on the workload
     - 11.26 mW
     - 11.27 mW
   * - Cells, utilization
     - 31,124, 71.4%
     - 31,197, 71.5%
   * - Wire length
     - 121,661 um
     - 121,966 um

The flow's final report gives hold at FF of +9.2 ps on rxclk and +12.9 ps on
core_clk, above the 6 ps kept for flat timing of the top. The own checks of
the partition pass (targets at the start and final stages, clock targets at
SS and FF, the Gray-bus report at SS: rxclk insertion at most 271.1 ps, skew
44.8 ps).
