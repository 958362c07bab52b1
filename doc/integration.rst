Integration notes
=================

salmon_gbx is a hard block of 661.392 x 168.750 um that the DSP places once for each of its eight PAM4 lanes, with its long south edge against the PHY row. The PHY's receive buses enter from below under the four partitions, and the DSP's ingress bus, which runs along the PHY row, takes the 928-bit blocks and the retransmit sideband at the east end of the same edge. Configuration, status and the core clocks enter at the north edge, and scan at the west edge. The ports and registers are specified in the interface specification, and the floorplan in the specification.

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

Reset sequencing
----------------

At power-up, with every clock running, all six resets are asserted together and held for at least 12 ns, the longest minimum length, and released in any order. At run time each reset may be applied alone for at least its own minimum length (phy{m}_rst_n and core_rst_n 8 ns, cfg_rst_n 12 ns). What each reset clears, and when the ports accept transfers again, is given in the interface specification (Resets).

A reset acts only on running clocks. core_rst_n also clears the elastic buffers' write sides on the rxclks, so when a module's rxclk is stopped during a core reset, phy{m}_rst_n must be asserted before that clock restarts and held for at least 8 ns of running clock. cfg_rst_n abandons any AXI transaction under way, so the AXI master is reset with it. After scan shifting the state of the block is arbitrary, so all resets are applied before functional use.

Pin sides and orders
--------------------

Buses are ordered with the lowest bit index at the west (or south) end. Pins on the south and north edges are on the vertical layers M5 and M7, and pins on the west edge on the horizontal layer M4. The pin file written by the floorplan run gives every position.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Side
     - Extent (um)
     - Order, west to east or south to north
   * - South
     - x = 8.2 to 534.9
     - Four module groups in module order, group m under partition m (x = 6.48 + 135.216m to 131.544 + 135.216m). Each group is phy{m}_rx_data[0] to [127], phy{m}_rst_n, phy{m}_rxclk, phy{m}_rx_valid, phy{m}_rx_data[128] to [255], on M5 at 0.432 um pitch, each pin directly under the partition pin it feeds, so lane 0 is westmost and the clock is in the middle of its group
   * - South
     - x = 538.2 to 658.3
     - retx_valid, retx_seq[0] to [11] on M5 at 0.384 um pitch, then dsp_block[0] to [927], dsp_valid, dsp_erasure, alternating between M5 and M7 at about 0.123 um steps
   * - North
     - x = 252.4 to 291.2
     - AW, W and B channel ports, then core_clk, core_rst_n, cfg_clk, cfg_rst_n around x = 272, then AR and R channel ports, on M5 at 0.384 um pitch
   * - West
     - y = 60.9 to 107.9
     - scan_clk, scan_mode, scan_en, scan_in[0] to [47], scan_out[0] to [47], on M4 at 0.48 um pitch

The partition keeps the same orders. Its south edge repeats its module's PHY group, with rx_rst_n in place of phy{m}_rst_n. Its north edge carries hf_data[0] to [255] in the 29.282 um west of the bank's macros, then the control and status pins (hf_valid, hf_second, hf_lane_error, status_aligned, event_realign, event_overflow, lane_enable, core_clk, core_rst_n), then hf_data[256] to [511] in the 29.282 um east of the macros. Its scan ports are on its west edge.

Port budgets
------------

Output budgets count from the mean clock arrival at the registers, so the clock insertion is not part of the path left inside the block. The uncertainty is 3% of the period.

.. list-table::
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
   * - Resets, scan_mode, scan_en
     - none
     - Asynchronous or static
     - Resets bounded at 0.8 ns to their synchronizers

The partition is timed at its own pins. Its receive inputs keep the window of the PHY pins (100 to 350 ps against its rxclk pin), because the top's data and clock paths from the die pins to the partition pins are kept equal. Its core_clk outputs have an output delay of 444 ps, half the core period, which leaves 418 ps inside the partition from halfflit_out to the pin and the rest to the top's path into the flit_writer input register. lane_enable and the resets are asynchronous to its clocks and bounded at 0.8 ns.

What the PHY must provide
-------------------------

- One forwarded clock per module at 1.000 GHz, with the module's data changing from 100 to 350 ps after its rising edge at the pins.
- At most DESKEW_DEPTH words (4 ns as built) of skew between the lanes of one module at the pins. Skew between modules is free.
- rx_valid high in every cycle that carries words. A cycle with rx_valid low pauses all eight lanes of the module together.
- The flit format of the interface specification, with a marker flit in every 32nd slot of each module and idle flits in the slots that carry no data.
- Data flit s on module s mod 4, with each module's data flits ascending by 4. A flit on the wrong module is dropped and counted in DROPPED.
- The retransmit sideband taken on core_clk within the 400 ps output budget, at most one request per cycle with no handshake. Each request is answered by sending that flit again on its module in the next free non-marker slot, ahead of new data. A request for a number that the PHY has not sent yet, or no longer holds, must be ignored. A request after a lane 0 failure can name a module's expected number before the sender reaches it, and a request can also name a number that has already been answered. One lane 0 failure can request every number that its module is missing in the 256 entries, up to 64, and a number can be requested several times before its answer arrives. The block sends no request for a number outside the 256 entries ahead of its head.
- An answer fast enough to beat the 200 ns timer. The gap is seen about 4 ns after the missing flit's turn begins and the request leaves four core cycles after the check, about 3.6 ns later. The resent flit then takes 4 ns on the link and up to 11.5 ns from its last word at the pins to its bitmap bit. This leaves the PHY about 176 ns from retx_valid to the first word of the resent flit at the pins, including its wait for a slot, less 0.89 ns for each request that leaves ahead of it in a burst.
- One reset per module (phy{m}_rst_n), asynchronous, held for at least 8 ns with its rxclk and core_clk running.

What the DSP must provide
-------------------------

- core_clk and cfg_clk from one generator, as in the clock table above.
- A receiver that takes a block in every cycle in which dsp_valid is high, with no backpressure, and that treats a block with dsp_erasure high as missing data (all zeros).
- Capture of dsp_block, dsp_valid and dsp_erasure within the 445 ps output budget, and of the retransmit sideband on its way to the PHY within 400 ps.
- An AXI4-Lite master on cfg_clk within the 980 ps budgets, reset together with cfg_rst_n. The counters saturate at 0xFFFF, so software that keeps totals reads them and clears them through COUNTER_CLEAR.

Hand-off views
--------------

The build writes these views for each level from its routed database. The top is assembled with the partition's views and its four instances.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - module_receiver
     - salmon_gbx
   * - GDS
     - Partition layout
     - Full block with the four partitions and the sixteen macros
   * - LEF
     - Pins on M5 (north and south) and M4, M6 (west), obstruction M1 to M6, supply pins on M6
     - Pins on M5, M7 (north and south) and M4, M6 (west), obstruction M1 to M9, supply pins on M9
   * - Liberty
     - SS, TT and FF, func mode
     - SS, TT and FF, func mode
   * - Netlist
     - Final Verilog
     - Final Verilog, partitions as instances
   * - SPEF
     - One per corner
     - One per corner, top level
   * - SDC
     - func and shift
     - func and shift

The Liberty views are written one corner per session, from constraints without the clock port's driving cell, so that each corner's arcs are its own and carry no driver delay twice. The top is timed with the partition's Liberty, which leaves out paths inside the partition, so flat timing across the hierarchy is checked separately from the final netlists and parasitics of both levels.

Scan
----

The block has 48 scan chains with scan_in and scan_out on the west edge, and supports shift mode only.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Ports
     - Chains
     - scan_in sampled on
     - scan_out changes on
   * - scan_in[10m] to [10m+8]
     - Partition m, rxclk domain
     - falling edge of scan_clk
     - rising edge
   * - scan_in[10m+9]
     - Partition m, core_clk domain
     - rising edge
     - rising edge
   * - scan_in[40] to [46]
     - Top, core_clk domain
     - rising edge
     - rising edge
   * - scan_in[47]
     - Top, cfg_clk domain
     - rising edge
     - rising edge

Each chain holds at most about 900 flops, so a full load takes at most about 9 us at 100 MHz. To shift, the clocks are stopped, scan_mode is set to 1, and scan_en is held high while scan_clk runs. Synchronizer and reset synchronizer flops are not on the chains.

Power
-----

The block has one supply pair, VDD and VSS, fed from 16 um bumps on M9. In each rail's columns the bumps stand 43.2 um apart, VDD and VSS columns alternating 21.6 um apart, in rows 40 um apart from 20 um above the core's south edge (x from 8.16 um for VDD and 27.76 um for VSS on the die), each on an M9 strap of its net. The sign-off configuration states each pad as ten points 1.6 um apart along its strap. The static drop inside the block is at most 2.0% at the top level and 0.5% inside each partition, each SRAM counted at 3 mW, and the chip's own drop to the bumps comes on top. Signals route up to M7 and the supply mesh uses M7 to M9, so no chip route crosses the block.
