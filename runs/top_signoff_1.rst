top_signoff_1
=============

The first full signoff run of the top, started with ``signoff run
signoff/salmon_gbx.toml --out build/signoff/salmon_gbx_route_3`` on the
routed top of top_route_3, with the partition's views and GDS of
module_receiver_signoff_3. The checks below had reported after 92 minutes.
The routing check, which splits the die into tiles and was working
through them one by one, the static drop of VSS, and the checks that
follow them had not reported when this record was written, so the run
has no verdict yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, bench, rtl, coverage, gatesim, mutants
     - pass
   * - lvs, grid, drc, power, parasitics, corners, placement
     - pass
   * - frozen, rebuilt, antenna
     - not applicable
   * - structure
     - fail: s_axil_bresp and s_axil_rresp are constant and addr[1:0] of both address channels is unread, as the interface states; now allowed with reasons, and ``--only structure,crossings`` passes 7 of 7
   * - crossings
     - fail: the raw resets reach the partitions' reset pins, which are no flip-flops at this level; now taken by an entry of scheme other, and ``--only crossings`` passes 9 of 9
   * - electrical
     - fail, 1 of 13: 694 pins over the slew limit at SS, worst 2.857 ns at the scan_clk inputs of the clock muxes; one flop output and the scan_clk AND2 over their capacitance limit
   * - slack
     - fail, 30 of 42: setup -338.1 ps at SS, hold -89.8 ps at FF, scan outputs -904.7 ps, AXI4-Lite read data output hold -17.5 ps in shift at FF
   * - constrained, exceptions, sdc
     - pass
   * - clocks
     - fail, 8 of 13: core_clk port registers up to 62.7 ps from the mean at SS (limit 44.4 ps, 275 of 954 over); 45 clock pins over the 60 ps slew limit at TT, worst 142.2 ps

From the log::

    fail setup/func/SS: -0.33813 ns (at least 0), u_receiver_0/status_aligned to u_tracker.module_enabled[0]$_SDFF_PN0_/D; 1035 of 18554 endpoints miss, by 87.25 ns in all
    fail hold/func/FF: -0.089792 ns (at least 0), g_module[3].u_flit_writer.held_west[6]$_DFF_P_/QN to g_module[3].u_rob_bank.u_west_lower.u_macro/wd_in[6]; 826 of 18514 endpoints miss, by 25.31 ns in all
    fail slew/func/SS: 694 pins over; worst _20975_/A1 2.857 ns (at most 0.32), _20974_/A1 2.803 ns (at most 0.32)

Each miss stands in signoff/pending with its cause.

The same layout's complete run is recorded in runs/top_signoff_2.rst.
