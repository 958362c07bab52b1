top_route_1
===========

The first route of the top after its clock trees (top_cts_1) was started
with ``make top-gds`` on 8 threads, from ``4_3_shift_hold``. The timing of
top_cts_1 misses (setup -155.9 ps at SS, core_clk insertion 759.9 ps and
skew 180 ps), and the route after the tree leaves 14 overflow over the banks.
The route goes ahead all the same, because this pass is to give the complete
picture of what is left, through the GDS and a full signoff run of the top.

The stage global route now accepts the overflow that ten rounds of rip-up
leave (``-allow_congestion``). Its timing repair on global-route parasitics
was taken out, and only slew and capacitance are repaired there. In the
first attempt setup repair stood at its first iteration for over 25 minutes
with 4,169 failing endpoints and was stopped. The worst of them were the
partitions' scan outputs on their way to the west-edge scan ports in the
functional mode (-1,624 ps) and paths that the core_clk skew lengthens. In
the second attempt hold repair stood at its first iteration for 35 minutes
with 2,246 failing endpoints (worst -125.3 ps at FF, a scan input of a flit
writer register) and was stopped too. Hold on the routed top therefore rests
on the repair after the tree (+4.4 ps at FF on placement parasitics), and
the misses that global-route parasitics show are left to an ECO.

Global route with ten rounds of rip-up, before repair, from the log::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1597284        389818           24.41%             1 /  0 /  1
    M6             1767802        551886           31.22%             1 /  0 / 13
    Total         10055273       2210979           21.99%             2 /  0 / 14

    timing 5_1_grt_before_repair slow  setup core_clk     wns   -474.6 ps  tns  -568918.6 ps  failing  4010 of  24179
    timing 5_1_grt_before_repair slow  setup rxclk0       wns  -1623.9 ps  tns   -14454.8 ps  failing     9 of    275
    timing 5_1_grt_before_repair fast  hold  core_clk     wns   -125.3 ps  tns   -59628.5 ps  failing  1647 of  24179

Third attempt
-------------

With only slew and capacitance repaired, ``repair_design`` found 277 slew
violations and inserted 413 buffers in 277 nets (area +0.2%), and legalising
moved cells by up to 40.3 um. The incremental global route that follows
(``global_route -end_incremental``) then ran for 53 minutes. It disabled the
non-default rule of the core_clk register root (``clknet_0_core_clock_regs``)
and of a flit writer's gated clock to reduce congestion, and had not
finished when it was stopped, so no ``5_1_grt`` database was saved and
detailed routing was not started.

Every attempt spent about 20 minutes in the first global route alone, and
the incremental route after repair did not converge in the time left. The
overflow over the banks is the first thing to remove in the next pass
(fewer nets on M6 over the banks, or the clock nets' double-spaced rule
kept off that band), ahead of the clock tree and the timing.
