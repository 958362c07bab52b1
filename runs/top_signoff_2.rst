top_signoff_2
=============

The top's first complete full signoff run, started with ``signoff run
signoff/salmon_gbx.toml --out build/signoff/salmon_gbx_full_2`` on the
routed top of top_route_3 (built on the views and GDS of the partition
layout of module_receiver_signoff_3), with the configuration of commit
f1cecd5. It ran 2 hours 8 minutes, beside other runs, and ended::

    SIGNOFF FAIL salmon_gbx (not signed off): 23 passed; failed: routing, ir, record; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

top_signoff_1 is the same layout's first run, stopped by the end of its
session before routing, ir and the checks after them had reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, structure, bench, rtl, coverage, gatesim, mutants
     - pass
   * - lvs, crossings, placement, drc, grid, parasitics, corners, macros, power
     - pass
   * - constrained, exceptions, sdc, goals
     - pass
   * - frozen, antenna, rebuilt, faults
     - not applicable
   * - electrical
     - open, 1 of 13: 694 pins over the slew limit at SS, worst 2.857 ns at the A1 inputs of the clock muxes; one flop output, and in shift the scan_clk AND2, over their capacitance limit
   * - slack
     - open, 30 of 42: setup -338.1 ps at SS, hold -89.8 ps at FF, scan outputs -904.7 ps, AXI4-Lite read data output hold -17.5 ps in shift at FF
   * - clocks
     - open, 8 of 13: core_clk port registers up to 62.7 ps from the mean at SS (limit 44.4 ps); 45 clock pins over the 60 ps slew limit at TT, worst 142.2 ps
   * - levels
     - open: the partition run that signoff found for this GDS (build/signoff/module_receiver_3) is OPEN
   * - ir
     - fail, 0 of 2: static drop 2.41% on VDD and 2.48% on VSS against the top's 1.5%
   * - routing
     - fail, 4 of 5: 8 M4 spacing violations, one at the lowest pin of each upper SRAM
   * - record
     - error: runs/signoff.csv has no row for salmon_gbx

From the log::

    fail drop/VDD: 2.4053 % (at most 1.5), 16.8 mV at wire19789 (495.612, 68.85)
    fail drop/VSS: 2.4761 % (at most 1.5), 17.3 mV at wire19754 (490.698, 68.58)
    fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: g_module[0].u_rob_bank.u_east_upper.read_data[0] and inst:g_module[0].u_rob_bank.u_east_lower.u_macro at 102.244 118.104 um, ...
    error run: runs/signoff.csv has no row for salmon_gbx: run once with --record, and commit it

The worst drop of both rails lies in the 5.4 um channel between partition 3
and the lower SRAM row of bank 3 (x = 491 to 496 um, y = 68.6 um), at two
long-wire buffers that stand in that channel: wire19789, a BUFx16f of the
core_clk tree, and wire19754, a BUFx12f on the release bus. Between the halos of the partitions and the SRAMs the
channel has standard-cell rows only 1.4 um high. Read from
``ir/VDD.voltage.csv`` of the run, 1,507 of the top's 51,542 non-filler
instances and macros (2.9%) see more than 1.5% on VDD; besides this channel, the
worst 40 x 10 um areas lie along the same channel over partitions 2 and 3
(2.2 to 2.3%), and the supply point of partition 1 reads 2.29%, to which
the partition's own 0.39% adds. The
drop is therefore not the channel's alone. The grid's top straps, 1.6 um
on M8 and M9 at a pitch of 21.6 um, carry each bump's current sideways,
and M9 reads 0.4 ohm a square in sign-off, so they are the first candidate;
this has not been tried yet.

The routing violations are those of runs/top_route_3.rst; the floorplan
now leaves 1.296 um between the SRAM rows. The record check needs a run
with ``--record``; the top's figures are to be recorded from a layout on
the partition of module_receiver_route_2. Every miss stands in
signoff/pending.
