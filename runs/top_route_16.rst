top_route_16
============

The shift clock stage (flow/salmon_gbx/shift_clock.tcl, stage 6_2_shift) of
64e131d on the ECO's routed database of top_route_14, with
module_receiver_route_6, in the build folder of top_route_15. It differs from
top_route_15 only in that leaf_delay_net_24925929 and net27616, whose short
held that run's route, are routed again as well. Every stage up to the ECO
kept its digest. 8 threads.

Stage
-----

The edit and the hold repair came out as in top_route_15 (the same inputs):
the rxclk pins stand 1.3 to 5.4 ps from their core_clk pins at SS and 1.6
to 5.3 ps at FF, 53 cells of the south scan clock line and the old delay
chains went, and the repair in shift took the stage's shift hold from
-12.9 ps at SS (52 endpoints) to +8.8 ps at SS and +8.0 ps at FF with 132
hold buffers. No delay buffer was needed.

Route of 56,144 nets (every signal net, the clock roots and trunks, and the
two nets above), with 55,440 signal nets and 14 clock nets on the ECO's
guides: 30,179 violations after the first pass, 73 after the ninth, none
after the twelfth; 1 h 30 min of detailed routing (31.4 GB peak). The whole
stage took 1 h 47 min.

Final database
--------------

The first final stage stopped on its constraint check: check_setup found
core_clk as a second clock at each partition's rxclk pin, since the timer's
clock network passes the constant that scan_mode puts on each NOR2
(scan_share_gate_N) in the functional mode. constraints/salmon_gbx_func_final.sdc
now disables the gate's clock input arc in that mode, where the case
analysis already cuts it, and the final stage, flat timing and the hand-off
views read it after constraints/salmon_gbx_func.sdc.

From the final stage's own report (6_final.log), extracted:

.. code-block:: text

                                      top_route_14             top_route_16
   setup core_clk, SS                 -122.8 ps, 89 endpoints  -114.5 ps, 94 endpoints (TNS -3,427 ps)
   hold core_clk, FF                  -0.6 ps                  +5.5 ps
   core_clk skew with SRAMs, SS       109.9 ps (own check)     94.1 ps in the stage's report, 111.9 ps in the own check

Sign-off
--------

``signoff run signoff/salmon_gbx.toml --record`` on the final database, first
with the pending rows of top_route_14:

.. code-block:: text

   SIGNOFF FAIL salmon_gbx (not signed off): 27 passed; failed: slack, clocks
   fail pending/hold/*: nothing fails under the pending row salmon_gbx:slack:hold/*
   fail pending/slew/*: nothing fails under the pending row salmon_gbx:clocks:slew/*
   fail setup/func/SS: -0.11446 ns, 94 of 18679 endpoints, worst g_module[3].u_flit_writer.held_west[2] to u_input_gate_east.u_icg_copy15/ENA

Every hold item passes in both modes at SS, TT and FF (worst +5.0 ps, shift
at SS, s_axil_wdata[12] to u_axil_regs.w_data[12]), and so does the
register clock slew. Setup at TT is +81.2 ps and at FF +149.2 ps. With the
two rows removed, a second run on the same database read::

    SIGNOFF OPEN salmon_gbx (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

ir 1.54% on VDD and 1.45% on VSS, power 189.6 mW on the workload, mutants
30 of 30 and 19 of 20, coverage 100% of lines and 99.5% of branches.
``signoff run --only constrained,exceptions,sdc`` passed with and without
constraints/salmon_gbx_func_final.sdc in the functional mode's list.

Own checks
----------

``make own-checks`` on the final database:

.. code-block:: text

   FAIL flat_timing func SS:  setup_core_clk -114.5 ps, 94 of 22,608 endpoints
   pass flat_timing func FF:  hold core_clk +5.5 ps, rxclk0 to rxclk3 +9.6 ps, cfg_clk +10.6 ps
   pass flat_timing shift SS: hold_scan_clk +11.2 ps (top_route_14: -86.6 ps, 38 endpoints)
   FAIL flat_timing shift FF: hold_scan_clk -0.6 ps, 2 of 109,807 endpoints (top_route_14: -93.3 ps, 1,630)
   FAIL clock_targets SS:     core_clk_skew 111.9 ps (at most 100), insertion 503.7 ps (at most 595)
   pass clock_targets FF:     core_clk skew 88.5 ps; rxclk insertion at most 244.7 ps, skew at most 46.6 ps
   pass Gray-bus report of both levels at SS and FF (35 of 35 at the top), targets at start and final

The two shift misses at FF run from u_axil_regs.s_axil_rdata[22] and [16],
clocked by scan_clk through the cfg_clk mux, to the s_axil_rdata ports.

make scan-shift-top passes (48 chains, 34,425 flops, 1,091 cycles on this
run's netlists), as do make scan-shift-partition, make scan-func-check and
make fourstate. make check-floorplan-top
fails only on the seven core_clk chains of 914 or 915 flops against 905, as
before.

Views
-----

``make views PARTITION_RUN=module_receiver_route_6 TOP_RUN=top_route_16``
wrote both levels' hand-off views; the pin orders equal the committed ones
but for their headers. ``make gray-bus-report`` with the same names, at
f766cce: 35 of 35 checks pass at SS and at FF, spread at most 21.4 ps and
flight at most 155.1 ps (doc/salmon_gbx.gray_bus.txt). ``make top-picture``
drew runs/pictures/top_route_16_layout.png.
