Specification
=============

salmon-gbx receives the ADC samples of one 212.5 Gb/s PAM4 lane of a 1.6T optical DSP and hands them to the DSP in order, as 116-sample blocks on the 1.125 GHz core clock. The samples come from a chiplet-attached ADC over four die-to-die (D2D) modules of eight lanes each, and every module forwards its own 1 GHz receive clock. The DSP carries eight copies of the block, one per lane.

The block is built in ASAP7 as the top level salmon_gbx, which holds four copies of one hardened partition, module_receiver, and sixteen SRAM macros. The RTL is SystemVerilog. Synthesis runs in OpenROAD-flow-scripts, and every later stage is the project's own Tcl on OpenROAD. What is seen at the ports and registers is given in the interface specification, and the link, retransmission and release rules are model-checked in Murphi as described in the protocol model.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Unit
     - Function
   * - module_receiver (x4, u_receiver_0 to u_receiver_3)
     - rx_capture
     - 257 input bits captured on the falling edge of rxclk, then retimed to the rising edge
   * -
     - lane_deskew (x8)
     - Deskew FIFO of DESKEW_DEPTH + 1 words per lane with a registered aligned read, marker search, and the alignment controller
   * -
     - lane_crc (x8)
     - CRC-8 over each lane's share of a flit, verdict with word 3
   * -
     - halfflit_pack
     - Drops marker and idle flits and packs each data flit into two 512-bit half-flits with their tags
   * -
     - elastic_buffer
     - Eight half-flit entries written on rxclk and read on core_clk, 4-bit Gray pointers through sync_cell
   * -
     - halfflit_out
     - Core-domain output register of the half-flit port
   * - salmon_gbx
     - flit_writer (x4)
     - Input register of a partition's half-flits, merge of the two halves, checks, one 1,024-bit write into its bank
   * -
     - rob_bank (x4)
     - Four sram_64x256 wrappers around fakeram7_64x256 macros. Bank m holds the flits of module m
   * -
     - tracker
     - Received bitmap, request-pending bits, head, timer, window classes, expected numbers, jump candidate, retransmit requests
   * -
     - release_stage
     - SRAM read, bank select and 928-bit output register in one core cycle
   * -
     - axil_regs
     - AXI4-Lite slave on cfg_clk with lane enables, status and the core_clk counters
   * -
     - clock and test cells
     - clock_mux (scan), clock_gate (ICG), sync_cell (two-flop synchronizer) and reset_sync wrappers

The sizing parameter is DESKEW_DEPTH, accepted from 4 to 8, with one nanosecond of tolerated lane skew per word. With a write and a registered aligned read, a lane needs one word more than the skew it absorbs, so each lane FIFO holds DESKEW_DEPTH + 1 words. Each word of depth costs 256 flops per partition (eight lanes of 32 bits). DESKEW_DEPTH is a parameter of module_receiver with its default in the RTL, because the top instantiates the partition with no override. The default is 4, so the block as built tolerates 4 ns of lane skew and each lane FIFO holds 5 words.

The statement of work estimates about 20,000 placed instances in each partition and 15,000 at the top, 95,000 in all, fillers not counted. The function needs more, above all at the top, so the plan takes the size of the routed builds. A partition synthesizes to about 21,600 cells and routes to about 31,800 instances with its taps. The top synthesizes to about 28,000 cells and routes to about 53,000 instances with its taps (44,000 without). Four partitions and the top come to about 180,000 placed instances plus the 16 SRAMs, 1.9 times the estimate. The split by unit and by kind is given under Size by unit and kind.

Size record
~~~~~~~~~~~

DESKEW_DEPTH was chosen from cell counts of the partition. A Yosys generic synthesis of module_receiver at each depth gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - DESKEW_DEPTH
     - Tolerated lane skew
     - Cells (Yosys generic)
   * - 4
     - 4 ns
     - 19,000
   * - 6
     - 6 ns
     - 20,621
   * - 8
     - 8 ns
     - 22,297

The first synthesis of the partition in OpenROAD-flow-scripts ran at depth 6. Scaled by the generic counts, its cell count comes to about 20,200 at depth 4, the nearest of the three depths to the planned 20,000 placed instances, so the default is 4. The first syntheses of both levels gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Value
     - Run
   * - Partition synthesis at depth 6
     - 21,867 cells, 3,449 um², 7,550 flops (7,017 on rxclk)
     - module_receiver_synth_1
   * - Partition placement at depth 6
     - 22,118 cells and 836 taps, 57.4% to 58.2% utilization
     - module_receiver_place_2, module_receiver_place_3 (cells after the scan stitch fix)
   * - Partition placed timing at SS, ideal clocks
     - rxclk +61.3 ps, core_clk +157.7 ps
     - module_receiver_place_2
   * - Top RTL mapped in Yosys
     - 18,415 cells, 6,452 flops
     - Yosys generic synthesis of salmon_gbx
   * - Top placement, partitions by provisional views
     - standard cells 3,610.6 um², core 657.072 x 164.430 um
     - top_place_1
   * - Top placed timing at SS, ideal clocks
     - core_clk +13.7 ps, cfg_clk +126.5 ps, rxclk +36.4 ps
     - top_place_1

These first figures rest on depth 6. At depth 4 the partition synthesizes to 21,562 cells with 7,023 flops (module_receiver_route_2).

Size by unit and kind
~~~~~~~~~~~~~~~~~~~~~

The top's flat netlist keeps the names of its registers but numbers its logic. The split by unit therefore comes from a second synthesis of the same RTL in OpenROAD-flow-scripts, with the same cells and settings but every module kept (SYNTH_HIERARCHICAL 1, SYNTH_MINIMUM_KEEP_SIZE 0). It has the flow's 6,456 flops and 29,851 cells, 6.6% more than the flow's 28,014, because no logic is merged across module boundaries. The ASAP7 flops that the flow maps to, and their scan twins, have only an inverted output (QN), so synthesis puts an inverter behind most registers. These inverters are counted apart from the logic. The RTL is that of top_route_4 (commit 686015c). ``make size-breakdown`` gives both tables below from the databases in build/, for the RTL that SIZE_CONFIG points to (the checkout's by default).

.. list-table:: Top cells by unit, every module kept, RTL of top_route_4
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit
     - Flops
     - QN inverters
     - Logic
     - Cells
   * - tracker, own logic
     - 60
     - 38
     - 1,162
     - 1,260
   * - tracker window banks (x4)
     - 792
     - 626
     - 8,451
     - 9,869
   * - tracker retx_sender
     - 59
     - 28
     - 1,237
     - 1,324
   * - flit_writer (x4)
     - 4,140
     - 4,128
     - 108
     - 8,376
   * - rob_bank wrappers (x4)
     - 0
     - 0
     - 60
     - 60
   * - release_select
     - 0
     - 0
     - 1,031
     - 1,031
   * - release_merge (x3)
     - 0
     - 0
     - 3,093
     - 3,093
   * - release_stage output register and bank select
     - 936
     - 936
     - 10
     - 1,882
   * - axil_regs
     - 128
     - 86
     - 1,004
     - 1,218
   * - event_counters
     - 333
     - 271
     - 1,072
     - 1,676
   * - clock muxes and gates (6 muxes, 17 ICGs)
     - 0
     - 0
     - 23
     - 23
   * - reset synchronizers (x2)
     - 8
     - 8
     - 2
     - 18
   * - top level
     - 0
     - 0
     - 21
     - 21
   * - Total, every module kept
     - 6,456
     - 6,121
     - 17,274
     - 29,851
   * - Flow's synthesis, flat (top_route_4)
     - 6,456
     - 5,726
     - 15,832
     - 28,014

The flit writers hold two thirds of the top's flops, and the tracker's window banks half of its logic. Since top_route_4 the bank select is registered once for each bank and group of 32 bus bits (release_select_copy), which adds 112 flops to the release stage.

From synthesis to the routed database the partition grows by 47% and the top by 89%. Each cell that a stage adds is counted by the name that the stage gives it, and the synthesized buffers that repair removes are subtracted. Fillers and decaps are left out, and so are the macros and partitions.

.. list-table:: Growth from synthesis to routing
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - module_receiver (module_receiver_route_2)
     - salmon_gbx (top_route_4)
   * - Synthesized cells
     - 21,562
     - 28,014
   * - Synthesized buffers removed
     - -1,113 (and 2 tie cells)
     - -1,720
   * - Taps and end caps
     - 836
     - 8,870
   * - Clock tree, delay buffers, gate copies and repeater lines
     - 1,883
     - 1,662
   * - Hold buffers
     - 7,114
     - 6,314
   * - Repair buffers (setup, slew, capacitance, wire length)
     - 662
     - 7,741
   * - Port buffers
     - 813
     - 2,152
   * - Tie cell copies
     - 9
     - 0
   * - Routed, with taps
     - 31,764
     - 53,033
   * - Routed, without taps
     - 30,928
     - 44,163

At detailed placement, before the clock trees and hold repair, the counts are 22,723 for the partition and 44,868 for the top. The partition grows mostly by hold buffers. The top's taps and end caps stand in every standard cell row outside the macros, about 54,500 um², of which its cells fill about a ninth, so they follow the floorplan and not the function. Most of the top's repair buffers (7,552) are added at detailed placement, where the design repair limits wires to 150 um. Four partitions and the top come to 114,262 cells at synthesis and 180,089 routed instances with taps (167,875 without), against the estimate of 95,000.

Traffic and rates
-----------------

Each lane delivers one 32-bit word per rxclk cycle, so a module delivers 256 bits per nanosecond. A flit is four words on each of the module's eight lanes, 1,024 bits, which hold the 32-bit header, 116 samples of 8 bits and a CRC-8 per lane (32 + 928 + 64). Data flit s always travels on module s mod 4, so the modules take flits round-robin. Each module sends a marker flit in every 32nd slot and data or idle flits in the others.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Quantity
     - Derivation
     - Value
   * - Flit slots of one module
     - one flit per four rxclk cycles
     - 0.250 flits/ns
   * - Flit slots of four modules
     - 4 x 0.250
     - 1.000 flits/ns
   * - Data slots after markers
     - 1.000 x 31/32
     - 0.969 flits/ns
   * - Data slots per core cycle
     - 0.969 x 0.889 ns
     - 0.861 blocks
   * - Blocks needed by the ADC
     - 106.25 GS/s / 116 = 0.916 G blocks/s, x 0.889 ns
     - 0.814 blocks
   * - Margin for idles and retransmissions
     - 0.861 - 0.814
     - 0.047 blocks (5.4% of the data slots)

Without markers the link would carry 0.889 blocks per core cycle, the figure of the statement of work (Function). The markers take one slot in 32 of it.

The release stage delivers at most one block per core cycle (1.125 G blocks/s), 16% above the most the link can carry, so the release does not limit the rate. Blocks leave in sequence order, so consecutive releases read consecutive banks and a bank is read at most once in four core cycles. A bank is written at most once per flit slot of its module (4 ns, 4.5 core cycles). A release read has priority over a write in its bank, and the writer holds its merged row for one cycle. The next read of that bank is at least four cycles later, so a write waits at most one cycle and the release never stalls.

The elastic buffer is written with one half-flit every 2 ns at most and read with at most one every two core cycles (1.78 ns), so it drains faster than it fills. An entry counts as taken on the write side from its write until the write side sees the read pointer pass it. That is one rxclk cycle for the pointer register, 0.8 ns of flight, up to two core cycles to the first synchronizer flop and one to the second, up to two core cycles for the spaced read, 0.8 ns back and three rxclk cycles through the other synchronizer, about 10.1 ns in all. At one half-flit per 2 ns at most six entries are taken, which leaves two of the eight spare.

Reorder and release
-------------------

The reorder buffer holds 256 flits, one row per sequence number modulo 256. The tracker releases the head flit when it has arrived, and releases it as an erasure (zeros with dsp_erasure) when it has been missing for 200 ns (225 core cycles) after its turn began. In 200 ns the link delivers at most 194 flits, so a single missing flit is erased before the window of 240 fills. The last 16 rows are a guard. When one module stops, the other three fill the window faster than the timer erases the stopped module's numbers, and flits at the guard force the missing heads out one per cycle. Three quarters of the blocks then still arrive and one quarter is erased, with no lock-up.

A flit 256 to 2047 past the head is a jump. A second good jump-class flit confirms it, after which the next good flit sets the head again. A flit behind the head is dropped. A CRC failure or a sequence gap raises a retransmit request to the PHY sideband, kept as a pending bit for each row and sent one per cycle, oldest first. The PHY ignores requests for numbers it has not sent or no longer holds. After a reset, or when no module is enabled and for 32 core cycles nothing is held, checked or released, the head is unsynchronized and the first accepted flit sets it three below its own number, so that flits in flight on the other modules land in the window. The rules as built, with the timing of a check, are in the interface specification (Tracking and release). They were model-checked in Murphi as described in the protocol model. Where the RTL differs from the model's rules, the difference is listed as open in the design review.

The guard acts on the newest distance registered in the cycle before, and a flit 256 or more past the head is a jump even while the guard releases. In the guard's regime an arrival therefore stays in the buffer only up to 15 numbers past a newest held flit at 240. Under heavy losses in that regime, two good flits past the guard can confirm a jump, which discards the held flits.

This reach bounds the skew between modules. With no skew the four modules carry numbers 4k to 4k + 3 in one slot, and a flit whose module lost its flits before it can lead the newest flit held from the other modules by 6 numbers (4k + 3 against 4k - 3 with module 2 stopped). The crossings into core_clk and the half-flit read spacing can delay one module's flits against another's by up to 3.5 ns (0.8 ns of flight and three core cycles), and the guard moves the head for a newly held flit two core cycles (1.8 ns) after its check. The four modules' flits advance about one number per nanosecond, which leaves about 3.5 ns of skew between modules at the pins (15 - 6 - 3.5 - 1.8 = 3.7 numbers).

Pipeline and latency
--------------------

The bound is 18 core cycles (16.0 ns) from the rxclk edge at the pins that presents a flit's last lane word to the block at the output, with no loss or contention. The worst-case column below takes the rxclk insertion target (0.35 ns), the full crossing flight bound (0.8 ns), and one core_clk edge lost in the first synchronizer flop. The core_clk insertion delays the synchronizer and the output register alike, so leaving it out is conservative.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 22

   * - Step
     - Clock
     - Cycles
     - Worst end (ns)
   * - Capture on the falling edge, retime
     - rxclk
     - 1
     - 1.35
   * - Deskew write and registered aligned read
     - rxclk
     - 2
     - 3.35
   * - CRC verdict, half-flit pack
     - rxclk
     - 1
     - 4.35
   * - Elastic buffer write and write pointer update
     - rxclk
     - 1
     - 5.35
   * - Pointer flight to the first synchronizer flop
     -
     -
     - 6.15
   * - First synchronizer flop, including phase and one lost edge
     - core_clk
     - up to 2
     - 7.93
   * - Second synchronizer flop
     - core_clk
     - 1
     - 8.82
   * - Elastic buffer read into halfflit_out
     - core_clk
     - 1
     - 9.71
   * - Top input register (flit_writer)
     - core_clk
     - 1
     - 10.60
   * - Merge, checks, SRAM write and release decision
     - core_clk
     - 1
     - 11.49
   * - SRAM read
     - core_clk
     - 1
     - 12.38
   * - Bank select and output register
     - core_clk
     - 1
     - 13.27
   * - Write held by a release in its bank (contention only)
     - core_clk
     - 1
     - 14.16

Without contention the worst case is 13.27 ns, 14.9 core cycles, and with a held write 14.16 ns, 15.9 core cycles, which leaves two cycles of margin to the bound. Taking the stages at their nominal counts, 5 ns on rxclk and 8 core cycles, gives about 13.6 core cycles. SRAM read, bank select and output register are fixed to one core cycle to hold this bound. The half-flit read spacing can delay a second half by one core cycle when the buffer holds a backlog, which the margin covers. Bench run latency measured at most 12 core cycles in RTL simulation, with no clock insertion or flight time, and 3 core cycles from the top's input register to dsp_valid.

Memories
--------

The reorder buffer uses sixteen fakeram7_64x256 macros (64 words of 256 bits, 33.25 x 46.8 um). Their 520 signal pins and their supply pins are on the left edge on M4, and they obstruct M1 to M4. The macro has no write mask, so every write stores a whole word. Each sits behind an sram_64x256 wrapper. The platform ships only a stub for this macro, so the project writes its simulation model, which reads first (a write cycle returns the old word), registers its read data one cycle after the edge that samples the address, and holds its output while not enabled.

A bank is four macros, and one row of the bank is one flit. Lanes 0 to 3 are held in the west column and lanes 4 to 7 in the east column, with words 0 and 1 in the lower macro of each column and words 2 and 3 in the upper one. Each half-flit therefore splits into a west and an east part, and no half-flit bit has to cross the bank. The bit layout is in the interface specification (Reorder buffer).

The macro has a typical Liberty view only (0.70 V, 25 C). Every timing path through an SRAM carries a 10% derate for it, and every figure that rests on that view is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Clock (SDC)
     - Port
     - Period
     - Source and relation
   * - core_clk
     - core_clk
     - 888.89 ps
     - Chip PLL, shared with the DSP
   * - cfg_clk
     - cfg_clk
     - 1777.78 ps
     - Same generator, synchronous divide-by-two, rising edges aligned with core_clk at the pins
   * - rxclk0 to rxclk3
     - phy0_rxclk to phy3_rxclk
     - 1000 ps
     - Forwarded by each PHY module, asynchronous to every other clock. In the partition the clock is rxclk on port rxclk
   * - scan_clk
     - scan_clk
     - 10 ns
     - Tester, shift only

Setup uncertainty is 3% of each period (26.67, 53.33, 30 and 300 ps) and hold uncertainty is 8 ps. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets.

cfg_clk and core_clk are related and timed together. Their insertion targets (350 and 595 ps) allow about 250 ps between them at the registers, with core_clk later. The few cfg_clk to core_clk bits (the lane enables to the tracker and the counter clears) therefore take hold buffers, and the core_clk to cfg_clk paths (register reads) keep about 540 ps for setup.

The receive data changes between 100 and 350 ps after the rxclk edge at the pins and is stable until 1,100 ps. Capture on the falling edge puts the sampling point at 500 ps plus the clock insertion from the pin to the capture flop, so setup needs an insertion above about 0 ps and hold allows up to about 590 ps. The 350 ps target keeps about 250 ps from the hold limit and more from the setup limit.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Crossing
     - From, to
     - Scheme
   * - Elastic buffer write pointer
     - rxclk to core_clk
     - 4-bit Gray code, sync_cell per bit
   * - Elastic buffer read pointer
     - core_clk to rxclk
     - 4-bit Gray code, sync_cell per bit
   * - Elastic buffer entries
     - rxclk to core_clk
     - Stored on rxclk, read through a mux qualified by the synchronized write pointer
   * - Lane enables
     - cfg_clk to rxclk
     - sync_cell per bit
   * - status_aligned
     - rxclk to core_clk
     - sync_cell
   * - event_realign, event_overflow
     - rxclk to core_clk
     - Toggle through sync_cell, pulse on core_clk
   * - Resets
     - pin to each domain
     - reset_sync

Every crossing has set_max_delay -ignore_clock_latency of at most 0.8 ns with set_false_path -hold. The Gray pointer buses are held to 120 ps bit-to-bit spread at the first synchronizer flop and 800 ps launch to capture, reported from extracted parasitics for all four partitions.

Resets
~~~~~~

Each domain has its own active-low reset port: phy0_rst_n to phy3_rst_n, core_rst_n and cfg_rst_n. Each is asserted asynchronously and acted on through a reset_sync in every domain it clears, which makes both assertion and release synchronous. An elastic buffer is cleared on both sides when either of its domains is reset, and each side stays in reset until both are released. Flops other than the reset synchronizers use synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. Datapath registers that a valid bit qualifies have no reset. What each reset does, and its minimum length of 8, 8 and 12 ns, are derived in the interface specification (Resets).

Modes
~~~~~

The modes are func and shift. In shift, scan_mode = 1 switches every functional clock to scan_clk through clock_mux cells at the top, placed at the clock pins, so the partitions receive scan_clk on their rxclk and core_clk pins. The clock_mux select is static, so scan_mode changes only while the clocks are stopped. A synchronous reset acts through the functional data input of a scan flop, so the resets do not disturb shifting.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 20

   * - Interface
     - Ports
     - Pins
     - Side
   * - PHY receive, m = 0 to 3
     - phy{m}_rxclk, phy{m}_rst_n, phy{m}_rx_data[255:0], phy{m}_rx_valid
     - 4 x 259
     - south, each group under its partition
   * - Retransmit sideband
     - retx_valid, retx_seq[11:0]
     - 13
     - south, between module 3 and the DSP output
   * - DSP output
     - dsp_block[927:0], dsp_valid, dsp_erasure
     - 930
     - south, east end, sample 0 west
   * - AXI4-Lite
     - s_axil_* (AW, W, B, AR and R channels, 32-bit data, 8-bit address)
     - 98
     - north, over the tracker channel
   * - Core and configuration clocks
     - core_clk, core_rst_n, cfg_clk, cfg_rst_n
     - 4
     - north, over the tracker channel
   * - Scan
     - scan_clk, scan_mode, scan_en, scan_in[47:0], scan_out[47:0]
     - 99
     - west

Port budgets, all in func, are PHY inputs from 100 to 350 ps against the rxclk edge at the pin, DSP outputs 445 ps, retransmit outputs 400 ps, and AXI4-Lite inputs and outputs 980 ps on cfg_clk. Inputs are timed with a BUFx4 driver and outputs with a 10 fF load. The port tables of both levels are in the interface specification, and the pin orders in the integration notes.

Floorplan
---------

The floorplan is set from the real areas of the syntheses at DESKEW_DEPTH 4. The partition is sized from its own placement database before repair, and the top from its synthesized cells, the SRAMs and the partitions at that size.

Outline
~~~~~~~

The partition's die is 125.064 x 54.0 um, with a core of 123.984 um by 196 rows (52.92 um) inside a margin of two rows. Its width is fixed near 125 um by the bank above it. The first core (208 rows) had been sized at depth 6, and at depth 4 the placement database before repair holds 3,802 um² of cells and taps, 54.6% of it. At 58% these need 6,555 um², 52.87 um of height at the same width, which 196 rows give at 57.95%. The die is 6,753.5 um², within the 6,800 um² that the limits allow.

The top's core is sized from its contents at a utilization of 53%, at 4:1 with the long side south. Synthesis with the per-bank select registers gives 3,715.2 um² of standard cells, the SRAMs take 24,897.6 um² (16 x 33.25 x 46.8) and the partitions 27,013.8 um² (4 x 125.064 x 54.0), 55,626.6 um² in all, which at 53% needs 104,956 um². The width is the square root of four times this area, rounded up to the 0.432 um site grid, and the height a quarter of the width, rounded up to the 0.27 um row grid. The floorplan was set from an estimate of 3,790 um² of standard cells ahead of that synthesis, which gives a core of 648.432 x 162.270 um (105,221 um², 52.9% used by the synthesized cells). A margin of 2.16 um on every side gives a die of 652.752 um wide and 166.590 um high, 108,742 um², within the 109,500 um² that the limits allow. The block has no ring and takes its supplies from bumps on M9.

This outline is the one given to chip integration, so the floorplan sets it as fixed figures instead of sizing it again from each synthesis.

Regions
~~~~~~~

Coordinates are on the die.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Region
     - x (um)
     - y (um)
   * - South port band (top port buffers)
     - 2.16 to 650.592
     - 2.16 to 8.64
   * - Partition 0
     - 6.48 to 131.544
     - 8.64 to 62.64
   * - Partition 1
     - 141.696 to 266.76
     - 8.64 to 62.64
   * - Partition 2
     - 276.912 to 401.976
     - 8.64 to 62.64
   * - Partition 3
     - 412.128 to 537.192
     - 8.64 to 62.64
   * - Gap between partitions and banks
     - 2.16 to 537.192
     - 62.64 to 69.12
   * - Bank 0 macros
     - 35.762 to 102.262
     - 69.12 to 164.016
   * - Bank 1 macros
     - 170.978 to 237.478
     - 69.12 to 164.016
   * - Bank 2 macros
     - 306.194 to 372.694
     - 69.12 to 164.016
   * - Bank 3 macros
     - 441.41 to 507.91
     - 69.12 to 164.016
   * - Tracker channel (tracker, axil_regs)
     - 237.478 to 306.194
     - 69.12 to 164.43
   * - Release output register region
     - 515.91 to 527.91
     - 69.12 to 164.016
   * - East region (retransmit and DSP pins)
     - 537.192 to 650.592
     - 2.16 to 164.43

The core's height is the south port band (6.48 um), the partitions (54.0 um), the gap (6.48 um), two macro rows (2 x 46.8 = 93.6 um) 1.296 um apart, and a north margin of 0.414 um. The lower macro row starts on the 2.16 um grid. The gap between the rows is a multiple of 0.144 um, so that the upper row's pins keep the M2 and M4 tracks of the lower row; with the rows abutted, the lowest pin of each upper macro touched the obstruction of the macro below, and detailed routing left one M4 spacing violation there for each upper macro (top_route_3). The width is a west margin of 4.32 um for the scan port buffers, four partitions of 125.064 um with three channels of 10.152 um (the statement of work allows 12 um), and the east region of 113.4 um. Partition origins sit on a 0.432 x 2.16 um grid, so that the partition's pins stay on the top's tracks.

Partitions and banks
~~~~~~~~~~~~~~~~~~~~

The partitions sit in module order along the south edge, each directly above its PHY pins, with the capture flops along its south edge. They are 135.216 um apart. Bank m is centred above partition m (x = 69.012 + 135.216m um) as two rows of two macros. In each row the west macro is R0 with its pins west and the east macro MY with its pins east, back to back, so both columns face outward into the channels. Banks are 66.5 um wide, which leaves 68.716 um between neighbours, shared by the two banks as channels of about 34.4 um. Bank 0's west channel runs from the core edge to x = 35.762 um, and bank 3's east channel (29.282 um) opens into the east region. Each bank's writer registers and read-select gates sit in its two channels, beside the macro pins they drive, with the west half handling lanes 0 to 3 and the east half lanes 4 to 7.

The tracker and axil_regs share the channel between banks 1 and 2 with those banks' writer halves, under the AXI and clock pins. This channel is centred at x = 271.8 um, about 59 um west of the die's centre, which lies over bank 2.

The partition's hf_data pins are in two groups on its north edge. The west group (lanes 0 to 3) lies in the 29.282 um between the partition's west edge and the bank's west macros, under the bank's west channel, and the east group (lanes 4 to 7) in the same width on the east side. Each group has 256 pins, which at every second M5 track (0.096 um) take 24.6 um. The partition's control and status pins sit between the two groups. The gap above the partitions carries about 84 control and status wires to the tracker and the lane enables back, on M4 and M6 (about 235 tracks in 6.48 um).

Release path
~~~~~~~~~~~~

SRAM read, bank select and the 928-bit output register share one core cycle, and the register then has the 445 ps output budget to the DSP pins, of which about 417 ps remain after its clock to output delay. The 928-bit bus is merged bank by bank from bank 0 eastwards, so the register stands where the merge ends, in the SRAM band just east of the read-select strip beside bank 3's east column (the release output register region). The run from there south to the DSP pins, about 100 um down and up to 130 um east, falls into the register to pin budget. The region must not stand further west than bank 3's east pins, since lanes 4 to 7 of bank 3 would then cross bank 3 westwards and all 928 bits cross it again eastwards, about 1,400 wires on M6 over one bank. In the first layout the register stood beside the DSP pins in the south-east corner, so the whole run from bank 0 (about 620 um across and 100 um down) fell into the core cycle while the register to pin budget went nearly unused (top_route_4).

The bank select is registered once for each bank and each group of 32 bus bits, 116 registers in all, each in its bank's read-select strip beside the 32 merge gates that it drives (groups 0 to 13 carry lanes 0 to 3 and stand in the west strip, groups 14 to 28 in the east strip). Each copy is a module of its own (release_select_copy) in synthesis, which would otherwise merge them. In top_route_4 one select register per bank drove 928 gates across the field and started the worst path.

The delay of a repeated wire at SS was measured with scripts/repeated_wire.tcl, a chain of RVT buffers on placement parasitics with each layer's resistance and capacitance from the kit's RC table. With BUFx12f repeaters it gives about 49 ps per 100 um on M6 and 45 ps on M7 at spacings from 135 to 200 um, the optimum, and about 52 ps at 100 um. BUFx8 gives about 64 ps per 100 um on M6 at the same spacings, and BUFx4 about 87 ps. Nothing can be placed over a macro, so the bus is repeated only in the channels between banks, where the merge gates of each bank stand. Their spacing is the bank pitch of 135.2 um, which lies at the optimum, and each segment crosses one bank (66.5 um) on M6. From bank 0 the bus runs four segments, about 540 um, to the register, about 270 ps of repeated wire at the measured rate, which leaves the SRAM's clock to output delay and the select gates the rest of the 888.9 ps cycle. The register to pin run of up to about 230 um costs about 115 ps on M5 and M7.

The placement and tree stages estimate every signal wire with the kit's average signal RC (32.3 ohm and 0.173 fF per um), about 2.7 times M6's resistance, so they see the bus as slower than it routes. The release path is therefore judged at global route, on the parasitics of the routed layers, within 5% of the period at SS with no overflow before detailed routing starts.

East region
~~~~~~~~~~~

The east region holds the retransmit output registers and the DSP and retransmit pins. The 13 retransmit pins are on M5 at a pitch of 0.384 um from x = 538.2 um. The 930 DSP pins follow, alternating between M5 and M7 at a step of about 0.113 um (about 0.226 um on each layer) up to x = 649.6 um, about 105 um in all.

Routing
~~~~~~~

The partitions route up to M6, so the top crosses them only on M7, which is vertical. The 928-bit read bus is merged bank by bank (AND with the bank select, OR into the bus) and runs east on M6 over the SRAM band, where the macros block only M1 to M4. The band is 93.6 um high, which gives 1,462 M6 tracks, and the read bus with the few control wires that run beside it takes about 950 of them, 65%. No M6 strap of the top grid runs over the macros, apart from the via stacks from the M7 mesh down to the M5 straps. With the lane split the write data cross no macro, so M6 over a bank carries the read bus alone. The top's global routes give the timing-critical fifth of the nets preference in their rounds of rip-up and assign critical nets to layers by their resistance: without that, about a third of the long nets across the SRAM band ran partly on M2 to M4 around the banks, through the gap above the partitions (design review F11, top_groute_4).

The macro's 256 read data pins all lie in its lowest 12.3 um, so merge gates beside their pins would put the whole bus on two bands of about 12 um, some 390 M6 tracks, over each bank. The flow therefore spreads each strip's gates evenly over the band's height after global placement, four rows clear of either end, in the order of the pins that they read, and moves each select copy to the centre of its gates. Every bank reads the same pins for the same bits, so each bus bit keeps one height from bank to bank and runs straight along M6. The pin to gate wires run vertically in the strip, up to about 42 um long.

Power grid
----------

The partition has M1 rails with M2 followpins, M5 (vertical) straps 5.4 um apart and M6 (horizontal) straps 4.32 um apart, each set centred across the core so that every edge row lies within about 2.4 um of a strap, and its supply pins on M6. The top has the same grid in its own rows, M5 straps over the macros to reach their M4 supply pins, and an M7, M8 and M9 mesh fed from bumps on M9. The M7 straps (0.544 um) stand 10.8 um apart and land on the partitions' M6 supply pins. The M8 and M9 straps are 1.6 um wide and also 10.8 um apart. They carry no signals, and a strap on either layer may be at most 2.0 um wide, so their copper was doubled by the pitch.

The bumps are 16 um pads on a regular pattern: in each rail's columns 43.2 um apart, VDD and VSS columns alternating 21.6 um apart, in rows 40 um apart from 20 um above the core's south edge. Each pad sits on one M9 strap of its net and feeds it over the length of the pad, which the PDN stage writes out for sign-off as ten points 1.6 um apart. M9 is thin in the extraction rules (0.401 ohm a square), so a pad stated as one point would overstate the drop. The integration notes give the same pattern.

The static drop of 2.5% per rail is shared out between the levels, since their drops add. The partition takes 0.5% (3.5 mV at the 0.70 V typical supply) from its M6 pins to its cells, from the measured 0.39% of module_receiver_route_2, and the top 2.0% (14.0 mV) from the bumps to the partition pins, the macro pins and its own cells. Each SRAM macro is counted at 3 mW, so the sixteen draw 48 mW, 68.6 mA, and one bank 17.1 mA. With the M8 and M9 straps 21.6 um apart the top read 2.23% on VDD and 2.26% on VSS on the routed layout of top_route_4, and with twice that copper 1.75% and 1.64% (top_ir_1). On the routed layout of top_route_7, with the straps 10.8 um apart and each bump stated as ten points of its pad, sign-off read 1.57% on VDD and 1.43% on VSS. The drop is analysed at the activity of the workload run. The power and drop figures come from the runs recorded in runs/.

Clock trees
-----------

core_clk enters at the north edge over the tracker channel, where its port buffer, the scan clock_mux and a BUFx24 driver stand beside the pin. One tree of BUFx24 and BUFx12 buffers, spaced at most 80 um apart, runs from there to the top registers and the clock gates. Each clock_gate of the RTL is copied once for every cluster of at most 24 of its registers, and each copy stands at the centre of its cluster and drives it without buffers, so that a gated register sits one gate below a leaf of the tree. Once the tree is built, each gate copy or ungated register that arrives early takes a delay buffer of its own, round by round, until every register is within a few tens of ps of the latest.

The 16 SRAM clock pins and the four partitions' core_clk pins are kept off the tree while it is built. Each then takes a buffer beside its pin, fed from a branch buffer beside a tree buffer, and is balanced in the same way. The SRAMs are clocked 35 ps ahead of the registers, for the hold of their inputs, and the partitions' flops, counted with the partitions' own insertion delay, are centred 10 ps after them. The targets are an insertion of at most 595 ps from the pin and a skew of at most 100 ps across the hierarchy, SRAM clock pins included. cfg_clk serves only axil_regs, with an insertion of at most 350 ps.

Each rxclk goes from its pin, in the middle of its module's pin group, through the scan clock_mux into its partition, whose rxclk pin is directly above. Inside the partition the insertion is at most 350 ps from the partition pin and the skew at most 80 ps, with the capture flops along the south edge.

Routed wires spread the core_clk leaves again, because the top crosses the partitions on M7 only and the tree's long nets run around them and along the channel between the partitions and the banks. A stage after the shift-mode repair (grt_balance.tcl) therefore routes the top globally, balances the register groups and the macro clock pins once more on global-route parasitics to the 99th percentile of their ends, with the same offsets, and leaves the placement to a fresh global route.

Every later global route lays the clock nets anew, and with the overflow that each leaves for detailed routing the leaves move by up to 90 ps from one route to the next, so a balance made on one route does not hold on the next. The routed top is therefore balanced once more on its extracted parasitics, in the ECO stage (flow/salmon_gbx/eco.tcl, with the procedures in eco_clock.tcl), after the clock drivers whose slew the route broke are resized. There the wires of every clock net that the ECO does not touch stay as routed. Most leaves end in chains of the delay buffers that the tree and balance stages added. A late sink loses the deepest chain buffer on its path whose other sinks stay inside the window without it. An early sink gains a buffer of the same kind in the deepest chain net whose sinks stay inside the window with it, or ahead of its own pin where its path has no chain. A late sink with no chain buffer to spare has the buffers that it shares with no early sink moved to the SLVT flavour, which keeps their outline and wires. The window is 88 ps wide at SS and at FF, 12 ps inside the skew target, and ends by 575 ps at SS. Nothing on a partition's clock paths changes. Then each register that ends a failing setup path takes a delay buffer ahead of its clock pin (useful skew), where its clock stays inside the window and the paths that it launches keep the buffer's delay as slack, and a register that starts one loses the deepest chain buffer on its path where every sink below it stays inside the window and keeps that delay as slack on the paths it captures. Setup repair by repeaters and threshold flavour and hold repair follow. On the filled top of top_route_9, in a probe without routing, the balance took the sinks from 436.9 to 589.9 ps at SS (after the clock driver sizing) to 453.5 to 536.5 ps, and from 270.5 to 414.9 ps at FF to 285.4 to 374.1 ps, with 22 chain buffers out, 21 in and 14 flavour changes (runs/top_route_9.rst). The clock driver sizing leaves the buffers on the partitions' clock paths alone too. The ECO's route of every signal net on top_route_9 then undid the balance: one repeater that the sizing had resized on a long branch (wire24617) was routed again through the overflowing release merge field and came out 79 ps slower, so the final stage read 185.7 ps of skew at SS. The ECO's route therefore gives every clock net that it touches the corridors of the route stage: the net takes the route stage's guides of each clock net that its pins stood on, a pin outside them on M1 (a resized, moved or new cell) takes a bridge from its gcell to the nearest guide on every layer up to that guide's, and only a net with a pin more than 10 um from every such guide keeps the ECO's own global route (eco_keep_clock_guides in flow/common/eco.tcl). The launch side of the useful skew treats an SRAM as it treats a register, so that an SRAM that starts a failing path can lose a chain buffer on its clock path within the window; the partitions' paths stay as they are. A setup repeater whose straight and L-shaped midpoints lie on an SRAM stands on the net's routed wire, at the sample off the macros that splits the run most evenly, which is where the wire crosses a channel between banks (eco_route_point in flow/common/eco_repeaters.tcl). The extracted parasitics know only the routed nets, so after each step of the repair every net that it made or whose pins it changed takes a placement estimate (eco_estimate_changed in flow/common/eco.tcl). Its slew repair may not use BUFx2 to BUFx4, and on paths with less than 50 ps of slack every combinational driver with more than 75 ps of output slew takes the size with twice its drive (eco_setup_drive), because the estimates fall short of long routed wires on the release bus (design review F9). The slew that counts is the worst of the driver's output and its net's load pins. A repeater whose only place off the macros leaves less than a quarter of the wire on one side is left out. The port registers take useful skew buffers only within 34 ps of their mean arrival at SS and 30 ps at FF, for sign-off's port skew. The signal nets that the ECO's route lays again keep the route stage's guides wherever their pins are as before, with the same bridges for a resized cell's pin, so that the final wires are the ones that the repair timed (design review F10).

Each clock_mux is an AO21 that takes scan_clk AND scan_mode at one input and NOT scan_mode at another. Both nets run from the west edge in two lines of repeaters, one every 60 um: one line along the channel south of the partitions to the four rxclk muxes, and one along the channel between the partitions and the banks and then north between banks 1 and 2 to the core_clk and cfg_clk muxes. scan_clk has no insertion target. In shift every tree carries scan_clk, and the core_clk tree is the deepest, so each other mux takes a chain of delay buffers at its scan input until the mean scan_clk arrival at its tree's registers, the partitions' flops counted with the partitions' own insertion, is within 15 ps of that of the core_clk registers at SS. Shift data then launch and capture on one balanced clock, and hold repair in shift needs far fewer buffers. The functional clocks do not pass these chains.

The rxclk muxes keep that scan input only up to the ECO stage. A partition's crossings between its rxclk and core_clk flops are timed in shift across its two pins, and with paths that share only the port buffer and the AND gate, the 5% derating of each side took more than their hold margin (design review F7). The shift clock stage after the ECO (flow/salmon_gbx/shift_clock.tcl) therefore takes each rxclk mux's scan input from the partition's own core_clk branch: an inverter on a net of the branch beside the core_clk pin drives a wire over the partition to a NOR2 beside the mux, whose other input is the mux's select (NOT scan_mode). The NOR2 gives the branch's clock AND scan_mode, so the mux passes phy_rxclk in the functional mode and scan_clk in shift as before, and the two pins share the scan_clk path down to the branch. The branch net is chosen so that the rxclk pin arrives within a few ps of the core_clk pin at SS, and delay buffers behind the NOR2 take up any rest. The south scan clock line and the rxclk muxes' delay chains then drive nothing and are removed; the south select line stays. The same stage repairs hold in shift on the top's own paths, which the ECO's functional hold repair does not see. In the functional mode the case analysis on scan_mode holds each NOR2's output at 0, but the timer's clock network passes constants and would count core_clk as a second clock at the partitions' rxclk pins, so constraints/salmon_gbx_func_final.sdc disables the NOR2's arc from the branch clock in that mode, on the final database only.

Scan
----

Scan is inserted by the project's own scripts, with a flop swap after the floorplan and stitching by location after global placement, because the stock DFT flow crashes on ASAP7. The scan ports are declared in the RTL with their outputs tied low. Chains never cross a clock domain and hold at most about 900 flops. Synchronizer and reset synchronizer flops are left off the chains. The clock_gate test enables take scan_en. At the top, scan_en reaches the four partitions' scan_en pins through a line of repeaters of its own, down the west edge and along the channel south of the partitions, and the top's own flops through the buffers that placement repair builds. Each scan output of the top's chains leaves through a buffer of its own beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 20 36

   * - Level
     - Domain
     - Chains
     - Ports
     - Content
   * - module_receiver
     - rxclk
     - 9
     - scan_in[8:0]
     - About 6,500 flops at depth 4 (capture 514, deskew FIFOs 1,280, buffer entries 4,168, CRC, framing and packing about 580), so about 725 per chain. The synthesis at depth 6 had 7,017
   * - module_receiver
     - core_clk
     - 1
     - scan_in[9]
     - halfflit_out and the read side of the buffer, a little over 520 flops
   * - salmon_gbx
     - core_clk
     - 7
     - scan_in[46:40]
     - Writers, tracker, release stage and counters, up to about 6,300 flops
   * - salmon_gbx
     - cfg_clk
     - 1
     - scan_in[47]
     - axil_regs

The top holds 40 partition chains and 8 of its own, 48 in all. The falling-edge capture flops use SDFL cells and stand at the head of each rxclk chain, because a rising-edge flop followed by a falling-edge one passes a bit through both in one shift cycle. The rxclk chains therefore sample scan_in on the falling edge of scan_clk. The top RTL mapped in Yosys has 6,452 flops, below the about 7,200 at which the top's chains would exceed the 900-flop target. The scan target script checks the chains after placement.

Sign-off targets
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Target
     - salmon_gbx
     - module_receiver
     - Checked by
   * - Clock periods
     - core_clk 888.89 ps, cfg_clk 1777.78 ps, rxclk0 to rxclk3 1000 ps, scan_clk 10 ns
     - rxclk 1000 ps, core_clk 888.89 ps, scan_clk 10 ns
     - signoff timing
   * - Uncertainty
     - setup 3% of each period, hold 8 ps
     - same
     - signoff timing
   * - Corners
     - setup SS with 5% OCV, hold SS and FF, 10% on the SRAMs
     - same
     - signoff timing
   * - Crossings
     - max delay 0.8 ns
     - max delay 0.8 ns
     - signoff timing
   * - Port budgets
     - PHY 100 to 350 ps at the pin, DSP 445 ps, retransmit 400 ps, AXI 980 ps
     - derived from the top (integration notes)
     - signoff timing
   * - Routing layers
     - M1 to M7
     - M1 to M6
     - signoff routing
   * - Static IR drop
     - 2.0%, 3 mW per SRAM
     - 0.5%
     - signoff drop
   * - Die area
     - at most 109,500 um²
     - at most 6,800 um²
     - signoff goals
   * - Cell ceiling (locked)
     - 30,000
     - 40,000
     - signoff
   * - Planned size
     - 28,000 cells at synthesis, 53,000 routed with taps
     - 21,600 cells at synthesis, 31,800 routed with taps
     - project cell count
   * - Utilization
     - 53%
     - 58%
     - floorplan target script
   * - Channels, outline
     - at most 12 um (10.152 um as placed), about 4:1, long side south
     -
     - floorplan target script
   * - SLVT share
     - at most 25% of cells
     - at most 25% of cells
     - project script
   * - Skew
     - core_clk 100 ps across the hierarchy
     - rxclk 80 ps
     - project script
   * - Insertion delay
     - core_clk 595 ps, cfg_clk 350 ps from the block pin
     - rxclk 350 ps from the partition pin
     - project script
   * - Gray pointer buses
     -
     - 120 ps spread, 800 ps launch to capture, all four instances, extracted
     - project script
   * - Throughput
     - at least 814 blocks per 1,000 core cycles
     -
     - bench run workload
   * - Latency
     - at most 18 core cycles
     -
     - bench run latency
   * - Scan
     - 48 chains, at most about 900 flops each
     - 10 chains
     - scan shift simulation, floorplan target script
   * - Reset
     - no control output unknown after reset
     -
     - four-state reset simulation
   * - Flat timing
     - across the hierarchy
     -
     - project script
   * - DRC and LVS
     - no class of error beyond a stock ASAP7 block
     - same
     - signoff decks

The measured figures come from the runs recorded in runs/.
