module_receiver_signoff_3
=========================

The third full sign-off of the partition ran on the same layout as
module_receiver_signoff_2, from the configuration and pending list as
committed after it, with ``signoff run signoff/module_receiver.toml -j 4
--out build/signoff/module_receiver_3`` in 25 minutes::

    SIGNOFF OPEN module_receiver (not signed off): 25 passed; open: electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every check that the layout can fail passes except the slew at the scan
enable pins of the elastic buffer (59 pins at SS, 64 at FF, worst 0.456 ns
at SS against 0.32 ns), which stands in ``signoff/pending`` with its cause.
record stays open until the partition passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +68.1 / +92.8 / +109.0 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +7.9 / +6.7 / +2.3 ps
   * - Clock skew, worst; port registers from the mean
     - 87.0 ps; 53.1 ps
   * - Cells placed, cell area, utilization
     - 28,253; 4,495.8 um2; 64.9% of a 123.984 x 56.16 um core
   * - Wire length, router and deck violations
     - 118,804 um; 0 and 0
   * - Power on the workload, static drop
     - 11.03 mW; 2.69 mV (0.38%)
   * - Mutants caught, all and control logic
     - 93.3%, 85.0%
   * - Coverage, lines and branches
     - 100%, 100%
