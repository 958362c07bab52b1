module_receiver_signoff_2
=========================

The second full sign-off of the partition ran on the layout that
``make partition-gds`` built at DESKEW_DEPTH 4 from the current RTL
(``build/module_receiver/6_final.odb`` and ``6_final.gds``), with
``signoff run signoff/module_receiver.toml -j 4 --out
build/signoff/module_receiver_full`` in 22 minutes::

    SIGNOFF FAIL module_receiver (not signed off): 19 passed; failed: coverage, gatesim, equiv, rtl, power, ir, electrical; open: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Six of the seven failures were pending rows under which nothing fails any
more, because the layout now holds the current design::

    FAIL  equiv        5 of 7 items passed, 168 s
            fail pending/registers: nothing fails under the pending row module_receiver:equiv:registers: remove the row
            fail pending/clocks: nothing fails under the pending row module_receiver:equiv:clocks: remove the row
    FAIL  rtl          6 of 7 items passed, 1129 s
            fail pending/registers: nothing fails under the pending row module_receiver:rtl:registers: remove the row
            note: not a full proof: 2 of 21600 compare points rest on 20000 random cycles (lanes[0].u_crc.remainder[3], lanes[7].u_crc.remainder[7])

coverage, gatesim, power and ir failed in the same way on their rows. The
bench passes on the final netlist from every start, the workload gives
11.03 mW, and the static drop is 2.69 mV (0.38% against the partition's
1.0%). Those seven rows were removed from ``signoff/pending``.

Slew on the scan enable nets
----------------------------

The one failure that the layout causes is the slew at the scan enable pins
of the elastic buffer, in both modes and at every corner::

    FAIL  electrical   7 of 13 items passed, 431 s
            fail slew/func/SS: 59 pins over; worst u_buffer.entries[2].error_stored[6]$_DFF_P_/SE 0.4564 ns (at most 0.32), u_buffer.entries[6].error_stored[6]$_DFF_P_/SE 0.4564 ns (at most 0.32)
            fail slew/func/FF: 64 pins over; worst u_buffer.entries[2].error_stored[6]$_DFF_P_/SE 0.5011 ns (at most 0.32), u_buffer.entries[6].error_stored[6]$_DFF_P_/SE 0.5011 ns (at most 0.32)

The scan enable tree ends in BUFx16f and BUFx24 buffers with 27 to 88 loads
on the nets traced. The worst leaf, ``net105`` behind ``load_slew106``, has 88 loads and
only 13.6 fF of wire, but the router threads it along the rows in 219
segments of 6.2 kOhm in all, so the far pins see 456 ps at SS while the
driver switches in 22 ps. The flow repaired slew on placement and
global-route estimates, which saw no miss on these nets. Every pin over the
limit is an SE pin, which sign-off holds constant in both modes, but the
limit applies all the same. The miss stands in ``signoff/pending`` until
the ECO stage of module_receiver_eco_1 routes.

Hold margin
-----------

Setup and hold are met everywhere, and the worst hold is the same in both
modes, on scan inputs of the elastic buffer entries. At FF it is 2.3 ps,
against the 6 ps kept inside the partition for the 4 to 6 ps that flat
timing of the top loses. That shortfall stands in ``signoff/pending`` as
``module_receiver_hold_margin``.

.. list-table::
   :header-rows: 1

   * - Figure
     - module_receiver_signoff_1 (depth 6)
     - module_receiver_signoff_2 (depth 4)
   * - Setup slack, func, SS / TT / FF
     - +52.0 / +77.9 / +95.5 ps
     - +68.1 / +92.8 / +109.0 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +6.5 / not recorded / +2.9 ps
     - +7.9 / +6.7 / +2.3 ps
   * - rxclk mean arrival, SS / TT / FF
     - 244.4 / 178.7 / 141.8 ps
     - 242.0 / 176.9 / 140.5 ps
   * - core_clk mean arrival, SS / TT / FF
     - 189.7 / 139.0 / 110.8 ps
     - 193.9 / 142.1 / 113.2 ps
   * - Clock skew, worst of all modes and corners
     - 87.6 ps
     - 87.0 ps
   * - Port register farthest from the mean
     - 57.1 ps
     - 53.1 ps
   * - Clock pin slew, TT
     - 24.9 ps
     - 27.3 ps
   * - Pins over the slew limit, SS / FF
     - 0 / 0
     - 59 / 64
   * - Router markers / DRC markers
     - 0 / 0 (16,438 in stock rules)
     - 0 / 0 (16,118 in 13 stock rules)
   * - Placed cells / cell area
     - 28,744 / 4,691.2 um2
     - 28,253 / 4,495.8 um2
   * - Power, workload / static drop
     - no figure
     - 11.03 mW / 2.69 mV (0.38%)

Not run or not checked
----------------------

The record check stays open, since ``runs/signoff.csv`` has no row for the
partition until it passes. The DRC deck ran on 36 of the die's 78 windows,
as it draws them, and LVS traced the GDS's metal and vias to the cells' pins
with no device extraction, since the kit has no LVS deck. The equivalence
checks compared the netlists with scan_en at 0 only.
