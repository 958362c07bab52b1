Integration notes
=================

salmon_gbx is a hard block that the DSP places once for each of its eight PAM4 lanes, with its long south edge against the PHY row. The PHY's receive buses enter from below under the four partitions, and the DSP's ingress bus, which runs along the PHY row, takes the 928-bit blocks and the retransmit sideband at the east end of the same edge. Configuration, status and the core clocks enter at the north edge, and scan at the west edge. The ports and registers are specified in the interface specification, and the floorplan in the specification.

Chip integration plans with the outline of the specification (Floorplan, Outline), a die of 652.752 x 166.590 um with partitions of 125.064 x 54.0 um. The final databases of top_route_10 (the top after its ECO stage) and module_receiver_route_5 have this outline. The release run took both through ``make signoff`` and wrote their hand-off views with ``make views``, and the figures in these notes come from them. module_receiver_route_5 has the same routed views as module_receiver_route_4, and its sign-off figures equal that run's.

These notes have not been measured again since. The current databases are top_route_16 (top_route_14's layout on the RTL of e4c6589 with the shift clock stage) and module_receiver_route_6, and ``make views PARTITION_RUN=module_receiver_route_6 TOP_RUN=top_route_16`` writes their hand-off views. Their pin orders equal those of release 1.0, and their sign-off, flat timing and clock figures are in the README (Status) and runs/top_route_16.rst. The figures below, and the open items under Not checked, are those of top_route_10 and module_receiver_route_5.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 42

   * - Port
     - Source
     - Frequency
     - Requirement
   * - core_clk
     - Chip PLL, shared with the DSP
     - 1.125 GHz
     - The DSP's own core clock, so that the output ports need no crossing
   * - cfg_clk
     - Same generator, divide-by-two
     - 562.5 MHz
     - Rising edges aligned with core_clk rising edges at the pins. The two clocks are timed as one synchronous pair
   * - phy{m}_rxclk
     - PHY module m, forwarded
     - 1.000 GHz
     - Asynchronous to every other clock, with the data of its module
   * - scan_clk
     - Tester
     - 100 MHz
     - Shift mode only

Every functional clock passes a clock_mux at its pin, which selects scan_clk while scan_mode is 1. The mux select is static, so scan_mode may change only while the functional clocks and scan_clk are stopped.

Insertion
~~~~~~~~~

The tables give the clock arrival from the block pin, midway between early and late, on the extracted final databases of top_route_10 and module_receiver_route_5. The sources are the final stage of top_route_10 (the ``clock 6_final`` lines of its log and its hierarchy clock report), the sign-off run on top_route_10 (timing and clocks checks, which hold the arrival at every register clock pin and the mean arrival at each corner), the sign-off run on module_receiver_route_5, and the own check clock_targets on top_route_10. The own check runs at SS and FF only, and the final stage reports no TT, so a TT figure is given only where sign-off measured it. Every other TT cell reads not measured. The SRAM has a typical timing view only, so the arrivals at its clock pins, which depend on its pin load, are estimates.

.. list-table:: core_clk, cfg_clk and scan_clk, top_route_10 (ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Sinks
     - SS
     - TT
     - FF
     - Source
   * - core_clk, top registers (6,404)
     - 426.7 to 578.0, mean 479.6
     - 337.3 to 461.4, mean 379.4
     - 287.5 to 396.2, mean 324.6
     - sign-off, final stage (SS and FF ranges)
   * - core_clk, port registers (943)
     - 464.9 to 540.2, at most 60.6 from the mean
     - 367.3 to 430.2, at most 50.7 from the mean
     - 309.6 to 371.1, at most 46.5 from the mean
     - sign-off
   * - core_clk, partition pins (4)
     - 296.7 to 346.3
     - not measured
     - 186.0 to 237.7
     - final stage
   * - core_clk, partition flops (4 x 552)
     - 467.9 to 546.9
     - not measured
     - 285.7 to 360.4
     - final stage
   * - core_clk, SRAM clock pins (16), estimate
     - 402.1 to 506.1
     - not measured
     - 257.4 to 341.0
     - final stage
   * - core_clk skew, registers and partition flops
     - 151.2
     - not measured
     - 110.5
     - final stage
   * - core_clk skew with the SRAM clock pins, estimate
     - 175.9
     - not measured
     - 138.8
     - own check
   * - cfg_clk, axil_regs (132)
     - 334.5 to 338.9, mean 336.8
     - 247.2 to 251.7, mean 249.6
     - 196.0 to 200.7, mean 198.5
     - final stage, sign-off (TT)
   * - scan_clk in shift, top registers (6,536)
     - 721.5 to 872.8, mean 774.3
     - 558.2 to 682.3, mean 599.6
     - 444.5 to 574.9, mean 502.1
     - sign-off

.. list-table:: phy{m}_rxclk, top_route_10 and module_receiver_route_5 (ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Path
     - SS
     - TT
     - FF
     - Source
   * - Block pin to partition pin
     - 51.9 to 52.1
     - not measured
     - 27.8
     - own check
   * - Partition pin to its rxclk flops (6,471), at the top
     - 220.6 to 270.3, mean 237.3 to 237.4
     - not measured
     - 131.8 to 150.8, mean 139.0 to 139.1
     - own check
   * - The same, partition alone
     - 226.2 to 271.1, mean 242.8
     - 167.5 to 193.2, mean 177.6
     - 133.9 to 152.5, mean 141.0
     - partition sign-off
   * - Skew inside each partition, at the top
     - 49.7
     - not measured (25.7 alone)
     - 18.9
     - own check

The targets are set in the specification (Sign-off targets). On top_route_10 core_clk meets its 595 ps insertion target (578.0 ps at SS, at pending_q[27] of the tracker's bank 3 window), but misses its 100 ps skew at SS and FF, with and without the SRAM clock pins. rxclk and cfg_clk meet their targets, and the cfg_clk to core_clk hold is met at FF with 5.4 ps to spare (own check). scan_clk has no target, and no extracted figure exists for the partitions' flops in shift.

The slow hand-off Liberty model of top_route_10 gives core_clk clock tree path arcs of 388.2 to 581.2 ps on the rising edge (cfg_clk 320.9 to 336.4 ps). Its arcs from core_clk to the dsp_block outputs read 720.3 to 900.1 ps (rise and fall) at 11.52 fF, the table point nearest the 10 fF output load. The typical and fast models were not inspected, and no model has been read into a chip flow, so chip timing takes the insertion from these tables.

What the DSP must assume
~~~~~~~~~~~~~~~~~~~~~~~~

The output budgets count from the mean core_clk arrival at the top's registers, which sign-off on top_route_10 gives as 479.6 ps after the pin at SS, 379.4 ps at TT and 324.6 ps at FF. The dsp_* outputs are therefore stable from 445 ps before that arrival at the next edge (400 ps for retx_*), and change no earlier than that arrival itself. The DSP's capture registers must see core_clk with the same insertion, or the DSP takes any difference out of its own part of the budget. The port registers are allowed 44.4 ps from the mean, but 30 of the 943 stand further away at SS (up to 60.6 ps), 20 at TT (up to 50.7 ps) and 8 at FF (up to 46.5 ps). dsp_block[140], which sees core_clk late, is the furthest at every corner. The range of each corner is given in the core_clk table above. The AXI4-Lite master is timed in the same way against the mean cfg_clk arrival of 336.8, 249.6 and 198.5 ps.

What the PHY must assume
~~~~~~~~~~~~~~~~~~~~~~~~

The PHY keeps its window at the pins and needs no insertion figure. The block's paths from the PHY pins to the partition pins are kept equal for data and clock, and on top_route_10 the capture flops see rxclk about 272 to 322 ps after the pin at SS and 160 to 179 ps at FF (own check). No TT figure was measured at the top. These lie inside the 0 to 590 ps that the receive window allows (specification, Clocks, resets and modes).

Reset sequencing
----------------

At power-up, with every clock running, all six resets are asserted together and held for at least 12 ns, the longest minimum length, and released in any order. At run time each reset may be applied alone for at least its own minimum length. What each reset clears, and when the ports accept transfers again, is given in the interface specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 32 14 34

   * - Reset
     - Clocks that must run
     - Minimum
     - Note
   * - phy{m}_rst_n
     - phy{m}_rxclk, core_clk
     - 8 ns
     - Clears module m and both sides of its elastic buffer
   * - core_rst_n
     - core_clk, every rxclk
     - 8 ns
     - Also clears the elastic buffers' write sides on the rxclks
   * - cfg_rst_n
     - cfg_clk, every rxclk
     - 12 ns
     - The AXI master is reset with it
   * - All six at power-up
     - every clock
     - 12 ns
     - Released in any order

A reset acts only on running clocks. When a module's rxclk is stopped during a core reset, phy{m}_rst_n must be asserted before core_rst_n is released and held until that clock has run for at least 8 ns. The core reset clears the read side of the module's elastic buffer but not the write side, and the read side would otherwise send stale half-flits as soon as core_rst_n is released. After a stop of a module's rxclk longer than 1 us, phy{m}_rst_n must be asserted before the clock restarts and held for at least 8 ns of running clock. The flits left in the module's receive pipeline are otherwise delivered when the clock restarts, and once the head has moved 2,048 numbers on (1.82 us at one release per core cycle) their numbers can fall in the jump class or back in the window. cfg_rst_n abandons any AXI transaction under way. After scan shifting the state of the block is arbitrary, so all resets are applied before functional use.

Pin sides and orders
--------------------

The pin orders of both levels are generated from the final databases by ``make views-pins`` and committed as doc/pins/salmon_gbx.pins.txt and doc/pins/module_receiver.pins.txt, one line a pin with its layer, edge, offset along the edge in um and name (supply pins are left out). The first line of each file names the run that wrote it, and the files are written again from every final run of the top. ``make views`` on top_route_10 and module_receiver_route_5 wrote pin orders with the same pins, layers and offsets as the committed files, which were first written from top_route_7 and module_receiver_route_4, so the committed pin lines stand for the release run. ``make check-floorplan-top`` fails when the top's final database differs from its committed pin order. No check compares the partition's file.

Buses are ordered with the lowest bit index at the west (or south) end. Pins on the south and north edges are on M5, apart from half of the DSP pins on M7, and pins on the west edge are on M4. The extents below are those of top_route_10.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Side
     - Extent (um)
     - Order, west to east or south to north
   * - South
     - x = 8.2 to 534.9
     - Four module groups in module order, group m under partition m (x = 6.48 + 135.216m to 131.544 + 135.216m). Each group is phy{m}_rx_data[0] to [127], phy{m}_rst_n, phy{m}_rxclk, phy{m}_rx_valid, phy{m}_rx_data[128] to [255], on M5 at 0.432 or 0.48 um pitch, each pin directly under the partition pin it feeds, so lane 0 is westmost and the clock is in the middle of its group
   * - South
     - x = 538.2 to 649.6
     - retx_valid, retx_seq[0] to [11] on M5 at 0.384 um pitch, then dsp_block[0] to [927], dsp_valid, dsp_erasure, alternating between M5 and M7 at about 0.113 um steps
   * - North
     - x = 252.4 to 291.2
     - AW, W and B channel ports, then core_clk, core_rst_n, cfg_clk, cfg_rst_n around x = 273, then AR and R channel ports, on M5 at 0.384 um pitch
   * - West
     - y = 59.8 to 106.8
     - scan_clk, scan_mode, scan_en, scan_in[0] to [47], scan_out[0] to [47], on M4 at 0.48 um pitch

The partition keeps the same orders. Its south edge repeats its module's PHY group, with rx_rst_n in place of phy{m}_rst_n. Its north edge carries hf_data[0] to [255] in the 29.282 um west of the bank's macros, then lane_enable[0] to [7], core_rst_n, core_clk, hf_valid, hf_second, hf_lane_error[0] to [7], status_aligned, event_realign and event_overflow, then hf_data[256] to [511] in the 29.282 um east of the macros. Its scan ports are on its west edge on M4.

Port budgets
------------

Budgets on a clock count from the mean clock arrival at the block's registers, so the clock insertion is not part of the path left inside the block. The setup uncertainty is 3% of the period. Inputs are timed with a BUFx4 driver and outputs with a 10 fF load.

.. list-table:: salmon_gbx, func
   :header-rows: 1
   :widths: 30 14 24 32

   * - Ports
     - Clock
     - Budget outside the block
     - Left inside the block
   * - phy{m}_rx_data, phy{m}_rx_valid
     - phy{m}_rxclk at the pin
     - Data changes 100 to 350 ps after the rising edge
     - Captured on the falling edge, clock insertion between about 0 and 590 ps (target 350 ps)
   * - dsp_block, dsp_valid, dsp_erasure
     - core_clk
     - 445 ps output delay
     - 417 ps from register to pin
   * - retx_valid, retx_seq
     - core_clk
     - 400 ps output delay
     - 462 ps from register to pin
   * - s_axil_* inputs
     - cfg_clk
     - 980 ps input delay
     - 744 ps from pin to register
   * - s_axil_* outputs
     - cfg_clk
     - 980 ps output delay
     - 744 ps from register to pin
   * - scan_in
     - clock of the chain
     - 100 ps input delay
     - The rest of the period, half of it for the rxclk chains
   * - scan_out
     - clock of the chain
     - 50 ps output delay, hold only
     - Setup is not timed, because the outputs are read only in shift
   * - Resets
     - none
     - Asynchronous
     - 400 ps from the pin, of the 800 ps flight bound to their synchronizers
   * - scan_mode, scan_en, scan_clk
     - none
     - Held at 0
     - Case analysis

In shift every data input of the top, scan_en included, has an input delay of 0 to 3,000 ps and every output an output delay of 0 to 3,000 ps, on scan_clk (period 10 ns, setup uncertainty 300 ps).

The partition is timed at its own pins. Its receive inputs keep the window of the PHY pins (100 to 350 ps against its rxclk pin), because the top's data and clock paths from the die pins to the partition pins are kept equal. Its other budgets are set by the top.

.. list-table:: module_receiver, func
   :header-rows: 1
   :widths: 30 14 24 32

   * - Ports
     - Clock
     - Budget outside the partition
     - Left inside the partition
   * - rx_data, rx_valid
     - rxclk at the pin
     - 100 to 350 ps input delay
     - As for the PHY pins
   * - hf_valid, hf_data, hf_second, hf_lane_error, status_aligned, event_realign, event_overflow
     - core_clk
     - 400 ps output delay
     - 462 ps from halfflit_out to the pin
   * - scan_in[8:0], scan_in[9]
     - rxclk, core_clk
     - 250 ps input delay
     - About 220 ps to the falling-edge heads, 612 ps on core_clk
   * - scan_out[8:0], scan_out[9]
     - rxclk, core_clk
     - 500 ps and 400 ps output delay
     - 470 ps and 462 ps
   * - scan_en
     - rxclk and core_clk
     - 100 ps input delay
     - Used by the flow only
   * - rx_rst_n, core_rst_n, lane_enable
     - none
     - Asynchronous
     - 400 ps of the 800 ps flight bound

In shift every data port of the partition has 0 to 3,000 ps on scan_clk, which both clock pins carry, and scan_en is held at 1.

What the PHY must provide
-------------------------

- One forwarded clock per module at 1.000 GHz, with the module's data changing from 100 to 350 ps after its rising edge at the pins.
- At most DESKEW_DEPTH words (4 ns as built) of skew between the lanes of one module at the pins, and at most 3.5 ns between modules, so that a flit stays inside the reorder buffer's guard when the flits of its module before it are lost (specification, Reorder and release).
- rx_valid high in every cycle that carries words. A cycle with rx_valid low carries no word on any lane of the module, so the PHY pauses all eight lanes together.
- The flit format of the interface specification, with a marker flit in every 32nd slot of each module and idle flits in the slots that carry no data.
- Data flit s on module s mod 4, with each module's data flits ascending by 4. A good flit on the wrong module is dropped and counted in DROPPED.
- The retransmit sideband taken on core_clk within the 400 ps output budget, at most one request per cycle with no handshake. Each request is answered by sending that flit again on its module in the next free non-marker slot, ahead of new data. A request for a number that the PHY has not sent yet, or no longer holds, must be ignored. A request after a lane 0 failure can name a module's expected number before the sender reaches it, and a request can also name a number that has already been answered. One lane 0 failure can request every number that its module is missing in the 256 entries, up to 64, and a number can be requested several times before its answer arrives. The block sends no request for a number outside the 256 entries ahead of its head.
- An answer fast enough to beat the 200 ns timer. The gap is seen about 4 ns after the missing flit's turn begins and the request leaves four core cycles after the check, about 3.6 ns later. The resent flit then takes 4 ns on the link and up to 11.5 ns from its last word at the pins to its bitmap bit. This leaves the PHY about 176 ns from retx_valid to the first word of the resent flit at the pins, including its wait for a slot, less 0.89 ns for each request that leaves ahead of it in a burst.
- One reset per module (phy{m}_rst_n), asynchronous, held for at least 8 ns with its rxclk and core_clk running.

What the DSP must provide
-------------------------

- core_clk and cfg_clk from one generator, as in the clock table above, with the insertion given under What the DSP must assume.
- A receiver that takes a block in every cycle in which dsp_valid is high, with no backpressure, and that treats a block with dsp_erasure high as missing data (all zeros).
- Capture of dsp_block, dsp_valid and dsp_erasure within the 445 ps output budget, and of the retransmit sideband on its way to the PHY within 400 ps.
- An AXI4-Lite master on cfg_clk within the 980 ps budgets, reset together with cfg_rst_n. The counters saturate at 0xFFFF, so software that keeps totals reads them and clears them through COUNTER_CLEAR.

Constraints
-----------

The constraints are delivered as they are in constraints/, one file for each level and mode.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Mode
     - Clocks and case analysis
   * - salmon_gbx_func.sdc
     - func
     - core_clk, cfg_clk, rxclk0 to rxclk3 on phy0_rxclk to phy3_rxclk. scan_mode, scan_en and scan_clk held at 0
   * - salmon_gbx_func_final.sdc
     - func
     - read after salmon_gbx_func.sdc on the final layout: disables the clock input arc of the four scan_share_gate NOR2s of the shift clock stage, which the case analysis on scan_mode already cuts, so that core_clk is no second clock at the partitions' rxclk pins
   * - salmon_gbx_shift.sdc
     - shift
     - scan_clk alone. scan_mode held at 1 and the functional clock ports at 0, and scan_en timed as a tester input
   * - module_receiver_func.sdc
     - func
     - rxclk and core_clk. scan_en held at 0
   * - module_receiver_shift.sdc
     - shift
     - scan_clk on both clock pins. scan_en held at 1

The func files time normal operation and the shift files the scan load, and a chip flow reads each with its own mode. Every file sources the sign-off tool's sdc.tcl, whose at_mean_arrival ties each port budget to the register nearest the mean clock arrival, so that the budget counts from the mean arrival at every corner. Every file carries the 5% derate for on-chip variation, and the top's files also the 10% derate on the SRAM's typical view. The exceptions (the 400 ps flight bounds on resets and lane enables with no hold check, the 800 ps bounds on the crossings in the partition, and no setup to the scan outputs or from the top's scan inputs in func, the latter proven by ``make scan-func-check`` on the final netlists) belong to the block and stay as they are.

The clock definitions stand for the chip's clocks at the block's pins. At chip level they are replaced by the chip's own definitions of the same waveforms, with cfg_clk kept synchronous to core_clk and its rising edges aligned at the pins, and each rxclk kept asynchronous to the rest. The input and output delays on the PHY, DSP, retransmit, AXI4-Lite and scan ports stand for the PHY, DSP and tester budgets of the port budget tables, and the BUFx4 driver and 10 fF load stand for the chip's drivers and loads. The integrator replaces all of these with the chip's real paths, or keeps them where the block is timed alone. The partition's files are needed only to time the partition alone, since the top's Liberty models cover it.

``make views`` writes expanded copies of the constraints of each level (LEVEL_func.sdc and LEVEL_shift.sdc in build/handoff/LEVEL/), read on the final layout at SS and FF and written out by OpenSTA. In these copies each budget is tied to its reference register by -reference_pin, so they do not need the sign-off tool's sdc.tcl, but they carry none of the comments of the sources, and the reason for each exception is read in constraints/. Flat timing across the hierarchy adds scripts/flat_salmon_gbx_func.sdc or scripts/flat_salmon_gbx_shift.sdc, which restate the bounds that end on partition pins through to the partitions' synchronizers.

Scan
----

The block has 48 scan chains with scan_in and scan_out on the west edge, and supports shift mode only, with no capture mode. The chain lengths are those of the final netlists of top_route_10 and module_receiver_route_5 (build/salmon_gbx/scan_chains.txt and build/module_receiver/scan_chains.txt).

.. list-table::
   :header-rows: 1
   :widths: 22 24 14 20 20

   * - Ports
     - Chains
     - Flops
     - scan_in sampled on
     - scan_out changes on
   * - scan_in[10m] to [10m+8]
     - Partition m, rxclk domain
     - 715 or 716
     - falling edge of scan_clk
     - rising edge
   * - scan_in[10m+9]
     - Partition m, core_clk domain
     - 534
     - rising edge
     - rising edge
   * - scan_in[40] to [42], [44], [45]
     - Top, core_clk domain
     - 914
     - rising edge
     - rising edge
   * - scan_in[43], [46]
     - Top, core_clk domain
     - 915
     - rising edge
     - rising edge
   * - scan_in[47]
     - Top, cfg_clk domain
     - 128
     - rising edge
     - rising edge

In each partition chains 0, 1, 3, 5 and 7 hold 715 flops and chains 2, 4, 6 and 8 hold 716, each headed by 26 to 32 falling-edge capture flops. The chains hold 34,420 flops in all, 6,973 in each partition and 6,528 at the top. Synchronizer and reset synchronizer flops are not on the chains (50 in each partition, 8 at the top). The longest chains have 915 flops, so a full load takes 915 scan_clk cycles, 9.15 us at 100 MHz. ``make scan-shift-top`` shifts all 48 chains on the final netlists of top_route_10 and module_receiver_route_5 in a gate-level simulation without parasitics, and it passed on the release run (34,420 flops in 1,091 cycles).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - Functional clocks running, scan_clk low
   * - shift
     - 1
     - 1
     - Functional clocks stopped low, scan_clk running

To shift, the functional clocks are stopped low, scan_mode is set to 1, scan_en is raised and scan_clk runs. The shift constraints time scan_en like scan_in, with 0 to 3 ns after the scan_clk rising edge. The partitions' scan_en pins are fed by a line of repeaters of their own, and on top_route_10 flat timing in shift meets setup at SS with 887.3 ps to spare, the worst path running from scan_en to a falling-edge capture flop of partition 3. Hold in shift is not met on this layout (see Not checked), so the scan load rests on the simulation without parasitics.

Power
-----

The block has one supply pair, VDD and VSS, fed from 16 um bumps on M9. In each rail's columns the bumps stand 43.2 um apart, with VDD and VSS columns alternating about 21.6 um apart, in rows 40 um apart from 20 um above the core's south edge. Each pad lands on an M9 strap of its net. The PDN stage writes each pad for sign-off as ten points 1.6 um apart along its strap, and the sign-off configuration takes them as written, with the first VDD column at x = 8.16 um and the first VSS column at x = 27.76 um on the die.

The static drop of 2.5% per rail is shared between the levels. The top takes 2.0% from the bumps to the partition pins, the macro pins and its own cells, and each partition 0.5% from its M6 pins to its cells, with each SRAM counted at 3 mW. The chip's own drop to the bumps comes on top. Signals route up to M7 and the supply mesh uses M7 to M9, so no chip route crosses the block.

Hand-off views
--------------

``make views`` writes these views for each level from its final database into build/handoff/LEVEL/. The release run wrote every view below with ``make views PARTITION_RUN=module_receiver_route_5 TOP_RUN=top_route_10``. None of them has been read into a chip flow. The sizes and layers below are those of the written LEF views.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - module_receiver
     - salmon_gbx
   * - GDS
     - Partition layout
     - Full block with the four partitions, and the sixteen SRAMs as empty cells
   * - LEF
     - 125.064 x 54.0 um, pins on M5 (north and south) and M4 (west), obstruction M1 to M6, supply pins on M6
     - 652.752 x 166.590 um, pins on M5 and M7 (south), M5 (north) and M4 (west), obstruction M1 to M9, supply pins on M9
   * - Liberty
     - SS, TT and FF, func mode
     - SS, TT and FF, func mode
   * - Netlist
     - Final Verilog
     - Final Verilog, partitions as instances
   * - SPEF
     - One per corner
     - One per corner, top level only
   * - SDC
     - func and shift, expanded
     - func and shift, expanded
   * - Pin order
     - As committed in doc/pins
     - As committed in doc/pins

The three SPEF files of each level hold the same parasitics, because the kit has one set of extraction rules. The Liberty views are written one corner per session, from constraints without the port drivers, so that each corner's arcs are its own and carry no driver delay twice. The top is timed with the partition's Liberty, which leaves out paths inside the partition, so flat timing across the hierarchy is checked separately from the final netlists and parasitics of both levels.

Macro and partition views
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cell
     - Views used
     - Note
   * - fakeram7_64x256
     - LEF and Liberty of the ASAP7 platform in OpenROAD-flow-scripts
     - Typical timing view only (0.70 V, 25 C), used at every corner with a 10% derate. The kit has no layout, so the top's GDS holds the macro as an empty cell. The simulation model is the project's own
   * - module_receiver
     - The partition's own LEF, Liberty (SS, TT, FF) and GDS from module_receiver_route_5
     - The top's flow reads them from build/module_receiver/views/ and the top's hand-off views from build/handoff/module_receiver/, both written from the same final database

Not checked
-----------

The following was not checked for integration, or was checked and is open on top_route_10. Every open miss stands in signoff/pending.

- The top is not signed off. Its sign-off run on top_route_10 ended SIGNOFF OPEN, with 25 checks passed and slack, clocks and electrical open. The partition is signed off (module_receiver_route_5, SIGNOFF PASS).
- Setup misses by 186.7 ps at SS in func (196 endpoints), worst from rd_out[30] of bank 0's east upper SRAM to the release register dsp_block[518]. TT and FF meet setup (+0.8 ps and +84.1 ps).
- Hold misses by 32.9 ps at SS, 44.4 ps at TT and 49.8 ps at FF in both modes (1, 1 and 20 endpoints in func, 2, 2 and 21 in shift), worst into pending_q[27] of the tracker's bank 3 window.
- 4 of the 980 outputs miss their budget at SS, worst dsp_block[881] by 16.1 ps. TT and FF meet the output budgets, and output hold is met in both modes.
- 25 pins exceed the 0.32 ns slew limit at SS (9 at TT, 6 at FF) in both modes, worst 0.465 ns at an input of a merge gate of g_merge[2] on the release bus.
- Clock slew reaches 79.3 ps at TT at u_release_stage.g_bank[2].g_group[1].u_copy (6 of 6,536 register clock pins over 60 ps), and core_clk port skew reaches 60.6 ps at SS against 44.4 ps (30 of 943 port registers at SS, 20 at TT, 8 at FF).
- Flat timing (own check) misses func setup at SS by 186.7 ps on core_clk (199 endpoints) and by 26.3 ps on cfg_clk (one endpoint, from the status register of u_receiver_3 to the AXI read data register s_axil_rdata[3]), and func hold by 32.9 ps at SS (one endpoint) and 49.8 ps at FF (37 endpoints) on core_clk. The rxclks meet setup and hold, and cfg_clk meets hold.
- core_clk misses its skew target (151.2 ps at SS and 110.5 ps at FF over the registers and partition flops, 175.9 ps and 138.8 ps with the SRAM clock pins, against 100 ps).
- Shift timing on parasitics is not met. Flat timing misses hold by 40.8 ps at SS (27 endpoints) and 104.0 ps at FF (1,415 endpoints), worst on the partitions' Gray pointer synchronizers, and shift setup is met. The scan load was only simulated without parasitics.
- The top's seven core_clk scan chains hold 914 or 915 flops, against at most 905 in the floorplan check (flow/salmon_gbx/targets.tcl). ``make check-floorplan-top`` on top_route_10 fails on that item alone (31 checks, 1 failed).
- No TT figure exists for rxclk at the top, or for core_clk at the partition pins, partition flops and SRAM clock pins.
- Every figure through the SRAM rests on its typical view.
- The hand-off views of top_route_10 and module_receiver_route_5 have been written, but none has been read into a chip flow, and only the slow Liberty model of the top was inspected for its clock arcs.
- No check compares the partition's committed pin order with a database, although the pin order written from module_receiver_route_5 has the same pin lines.
- Dynamic drop, and the chip's drop to the bumps, were not analysed. The static drop passes on top_route_10 (1.82% on VDD and 1.63% on VSS against the top's 2.0%) and on module_receiver_route_5 (0.252% on VDD and 0.247% on VSS against 0.5%).
- No capture mode exists, so no test coverage was measured.
