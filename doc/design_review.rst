Design review
=============

The plan was reviewed against the statement of work before design work began, by working concrete cases through it and recomputing its budgets. The first round found R1 to R14 and the plan was corrected for all of them but R7. A second round on the corrected plan found C1 to C6, which are fixed in the specification. The Murphi models then found L1 to L5, P1 and P2. Each finding names the bench run, Murphi model or flow run that covers it. The bench runs are workload, latency, skew, errors, rxstop, race, enable, resets, axil, header, counters and link_rules, and all twelve pass on the RTL as built.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With the four rxclks in phase, all four banks are written in the same cycle every four or five cycles. With writes first, each such cycle stalls the release, which then manages about 0.78 blocks per cycle against up to 0.89 arriving, so the window fills and good flits are erased.
     - serious
     - A release read has priority and the writer holds its row one cycle. A bank is read at most once in four cycles, so a write waits at most one cycle and the release never stalls.
     - bench run workload (blocks_per_kcycle at least 814, no erasure after start-up), Murphi model tracker_pipeline.m
     - Built. Bench run workload passes (861 blocks per 1,000 core cycles)
   * - R2
     - Module 2's rxclk stops. Head + 256 is then a module 2 number that never comes, a single forced release per arrival cannot make room, and within about 0.8 us every arrival is dropped until core reset. Holding all PHY resets for 1 us locks up the same way.
     - serious
     - Distance classes: window 0 to 239, guard 240 to 255 with missing heads released one per cycle, jump 256 to 2047 with resynchronization, behind 2048 and up.
     - bench run rxstop, Murphi model link.m
     - Built. Bench run rxstop passes
   * - R3
     - A retransmission of h that reaches the writer in the cycle h is erased is checked against the old head, sets the bit and is read out 256 numbers later as h + 256 with dsp_erasure low.
     - serious
     - The classes and the bitmap update use the head and bitmap as after the cycle's release, and a released row is busy until its read has been issued.
     - bench run race, Murphi model tracker_pipeline.m
     - Built. Bench run race passes
   * - R4
     - Re-enabling module 1 after 10 us issues about 240 requests for numbers long erased, which delay a real CRC request past 200 ns. The module also counts as enabled before it is aligned, so each of its numbers at the head waits the full timer.
     - serious
     - Only numbers inside the window with their bit clear are requested, retransmissions move nothing, the expected number is reloaded without requests, and a module is enabled only while status_aligned is set.
     - bench run enable
     - Built. Bench run enable passes
   * - R5
     - A depth of D words tolerates only D - 1 ns. At depth 6 and 6 ns of skew the earliest lane's marker is overwritten one edge before the aligned read, so the module never aligns.
     - serious
     - Each lane FIFO holds DESKEW_DEPTH + 1 words, and a skew beyond DESKEW_DEPTH leaves status_aligned low.
     - bench run skew
     - Built at depth 4. Bench run skew passes
   * - R6
     - Splitting a flit by half sends all 512 write bits of each half to both columns, across the macros on M6 beside the 928-bit read bus, about 1,440 wires on 1,467 tracks.
     - serious
     - The bank columns are split by lane, the partition's hf_data pins are ordered to match, and the read bus is merged bank by bank.
     - top global route congestion map (runs/)
     - Built in the RTL (bank-by-bank release chain) and the floorplan. The trial route at placement fell from 57,186 to 461 overflow (top_groute_2), and the global route after the second tree left 21 gcells, 20 of them on M6 over the banks (top_cts_2). On the rebuilt top, with the SRAM rows 1.296 um apart, the global route leaves no overflow and detailed routing ends with no violation (top_route_4)
   * - R7
     - The locked cell counts (40,000 and 30,000) are twice the planned 20,000 and 15,000, so a netlist three times the plan would pass.
     - serious (as reported)
     - None to the locked figure, which is a ceiling at twice each estimate because synthesis settings alone move the count by half. The planned size is held by the project's own count, and DESKEW_DEPTH is set to come nearest it.
     - cell count at first synthesis and at placement (runs/)
     - Accepted. Depth 4 chosen (Size record). The partition synthesizes to 21,562 cells and the top to 28,034
   * - R8
     - The rxclk domain of a partition holds about 7,050 flops, so seven chains would hold about 1,000 each, above the 900 target.
     - minor
     - Ten chains per partition (nine on rxclk, one on core_clk), 48 at the top.
     - floorplan and scan target script, scan shift simulation
     - Built in the flow. The scan shift simulation passes on the final netlists of the routed top and its partitions, 48 chains (top_route_3, and top_route_4 on the partition of module_receiver_route_2)
   * - R9
     - Bank 3 ended near x = 558, which left about 86 um of the east region for 943 pins.
     - minor
     - Partitions of 125.064 x 57.24 um with 10.152 um channels, the east region from x = 537.192 um, and the DSP pins on two vertical layers over about 114 um.
     - pin placement in the floorplan run (runs/), floorplan target script
     - Placed in top_place_1
   * - R10
     - cfg_clk (insertion up to 350 ps) and core_clk (up to 595 ps) are timed together, so the cfg_clk to core_clk bits see about 290 ps of late capture clock at SS with OCV.
     - minor
     - Those bits take hold buffers, and the specification states the skew and margins.
     - sign-off hold timing at SS and FF, both levels
     - The own check of the routed top of top_route_4 passes at SS (38 endpoints, at least +51.8 ps) and fails at FF (-49.1 ps on all 38), since core_clk now arrives about 290 ps after cfg_clk there; top_route_3 passed at SS with +321.3 ps. Open until sign-off's hold at SS and FF passes
   * - R11
     - A lane 0 CRC failure on a retransmitted flit requests the module's expected number, so the flit itself is never requested again and is erased at 200 ns.
     - minor
     - A lane 0 failure also requests the module's oldest missing number in the window, and with L4 every missing number of the module up to its expected number.
     - bench run errors
     - Built, with L4. Bench run link_rules passes
   * - R12
     - Counters clocked on cfg_clk miss single-cycle core_clk events.
     - minor
     - The counters count on core_clk and are read over the synchronous path.
     - bench run errors (counters read back equal to the number injected)
     - Built. Bench run errors passes
   * - R13
     - Stitching by location can put a rising-edge flop ahead of a falling-edge one, which passes a bit through both in one shift cycle.
     - minor
     - The falling-edge SDFL flops stand at the head of each rxclk chain.
     - scan shift simulation
     - Built in the flow. The scan shift simulation passes on the final netlists of the routed top and its partitions, 48 chains (top_route_3, and top_route_4 on the partition of module_receiver_route_2)
   * - R14
     - The first accepted flit set the head, so flits already in flight on the other modules fell behind it and were dropped, in about three starts out of four.
     - minor
     - The head is set three below the first accepted flit, and the distance classes decide the rest.
     - bench run resets (core_rst_n alone, no loss after the first accepted flit)
     - Built. Bench run resets passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A bit error in lane 0's header turns the sequence number into one 256 to 2047 past the head. The flit was taken as a jump, the head was resynchronized and every flit held in the window was lost.
     - serious
     - A flit whose lane 0 CRC fails has no trusted number and only raises requests. A jump needs a second good jump-class flit within 16 numbers of the first.
     - bench run header, Murphi model link.m
     - Built. Bench run passes
   * - C2
     - Sample data can hold the marker pattern. A data flit next to a marker that carries it on one lane aligned that lane four words off, and since each lane's CRC covers only its own words, the misframed data passed the check and reached the DSP.
     - serious
     - Markers match on all 128 bits, an alignment must be confirmed on all eight lanes one marker period later (CHECK) before LOCKED, and in LOCKED only the marker slot counts.
     - bench run header
     - Built. Bench run passes
   * - C3
     - A core reset between the two halves of a flit left the writer or the elastic buffer starting with a second half, which was merged with an unrelated first half and written as a good flit.
     - serious
     - The writer keeps a first-half-held flag, cleared by resets, by status_aligned low and after each merge, and discards a second half without a first. The buffer discards half-flits after its reset until a first half.
     - bench run resets
     - Built. Bench run passes
   * - C4
     - With every module disabled and nothing held, no turn begins and the head stays put. After re-enabling, the numbers have moved on by the time spent disabled (about 2,900 after 3 us), land in the behind class and are dropped until core reset.
     - serious
     - When no module is enabled and for 32 core cycles nothing is held, checked or released, the head stops and becomes unsynchronized, and the first accepted flit after an enable sets it again.
     - bench run enable (all modules disabled for 5 us, and every lane enable cleared at full rate in 40 trials)
     - Built. Bench run passes
   * - C5
     - reset_sync asserted its output asynchronously into logic with synchronous reset. A reset near a clock edge then reached some flops of a pipeline a cycle before others and its path could not be timed, so a reset in mid-traffic could leave a valid bit beside a cleared pointer.
     - serious
     - Two plain flops follow the synchronizer, so every reset asserts and releases synchronously in its domain. The minimum reset lengths are derived from this.
     - bench run resets (minimum lengths from a random state and in each cycle of a crossing), four-state reset simulation
     - Built. Bench run passes
   * - C6
     - The request queue held 16 entries. A 20 ns burst on all modules loses 20 flits at once, the last four requests found the queue full, and those flits were erased after 200 ns.
     - serious
     - A request-pending bit for each of the 256 window entries, one request per cycle, nearest the head first.
     - bench run errors (20 requests at once)
     - Built. Bench run passes

Model findings and open items
-----------------------------

The Murphi counterexamples are described in the protocol model. The traces of the rules that the RTL implements are bench cases at full size, listed in the verification reference. L2, L4 and O1 are built in the RTL, and their traces are cases of bench run link_rules.

.. list-table::
   :header-rows: 1
   :widths: 6 44 22 28

   * - ID
     - Rule and built behaviour
     - Covered by
     - Status
   * - L1
     - Requests cover the window and the guard (d from 0 to 255). Built.
     - Murphi model link.m, bench run rxstop
     - Built. Trace is a bench case in run rxstop
   * - L2
     - When the head releases a module's expected number, the expected number moves on to the module's next number, so a module enabled with no flits for more than 2,047 numbers keeps its gap requests. Built, as in the model.
     - Murphi model link.m, bench run link_rules
     - Built. Trace is a bench case in run link_rules
   * - L3
     - The PHY ignores requests for numbers it has not sent or no longer holds. A requirement on the PHY (integration notes), kept by the bench's sender model.
     - Murphi model link.m, bench run errors
     - Built in the bench's sender. Trace is a bench case in run errors
   * - L4
     - A lane 0 failure requests every missing number of the module from the head up to its expected number, so a retransmission that fails on lane 0 while an older number of its module is missing for good is requested again. Built, as in the model.
     - Murphi model link.m, bench run link_rules
     - Built. Trace is a bench case in run link_rules
   * - L5
     - Only window and guard flits move or load an expected number, behind-class flits never. Built.
     - Murphi model link.m, bench run resets
     - Built. Trace is a bench case in run resets
   * - P1
     - hf_valid is never high in two consecutive core cycles, so a writer that holds its row never meets a new half-flit. A half-flit arriving in a hold cycle would be dropped and counted.
     - Murphi model tracker_pipeline.m, bench run race
     - Built. Trace is a bench case in run race
   * - P2
     - The window check uses the head after the cycle's release (R3). Built.
     - Murphi model tracker_pipeline.m, bench run race
     - Built
   * - O1
     - A lane 0 failure while the module's expected number is unloaded (after reset, a head setting or a re-enable, before the module's first trusted flit) requests the oldest missing number of the module at d from 0 to 239. Built, as in the message model.
     - Murphi model link.m, bench run link_rules
     - Built. Bench cases in run link_rules (after a re-enable and after a core reset)
   * - O2
     - The tracker did not drop a flit whose number belongs to another module (s[1:0] differs from m). It was stored in its module's bank at row s[7:2] and released in place of that row's number.
     - bench run errors (flit on the wrong module)
     - Fixed. Such a flit is dropped before any check and counted in DROPPED
   * - O3
     - Every partition figure rested on depth 6. The partition has since been synthesized, placed and routed at depth 4 and sized from it (F5).
     - module_receiver_route_2, module_receiver_route_3
     - Closed

Layout findings
---------------

The routed tops (top_route_3 to top_route_12) brought findings that the plan had not foreseen. Each names the case that failed, the fix and the run that judged it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 22 28

   * - ID
     - Finding and fix
     - Failing case and run
     - Status
   * - F1
     - The release output register stood beside the DSP pins in the south-east corner, so the whole run from bank 0 (about 620 um across and 100 um down) fell into the one cycle of SRAM read, bank select and output register, while the 417 ps that the output budget leaves for the register to pin path went nearly unused. The register now stands in the SRAM band just east of bank 3's east strip, where the bus ends (specification, Release path).
     - top_route_4: setup -379.6 ps at SS on the release chain
     - Built. At global route with ideal clocks the bus path read -162.5 ps before repair, limited by the strip buffers' drive, and the register to pin path +22.0 ps (top_groute_3)
   * - F2
     - One bank select flop a bank drove 928 merge gates across the field and started the worst path. It is now registered once for each bank and group of 32 bus bits (116 copies, release_select_copy), each in its bank's read-select strip. This is an RTL change under the freeze.
     - top_route_4: the worst path starts at a select flop
     - Built. The copies start paths no longer than the SRAM's (top_groute_3)
   * - F3
     - The static drop of 2.5% per rail is shared as 0.5% inside the partition and 2.0% at the top, from the partition's measured 0.39%. The top's grid then needed about a sixth less drop. The bumps are stated as ten points along each 16 um pad, and the M8 and M9 straps carry twice the copper (10.8 um pitch, since a strap may be at most 2.0 um wide). Inside the partition the M5 and M6 straps are centred and M6 stands 4.32 um apart, because the rows along the north edge read 0.512%.
     - top_route_4: 2.33% VDD, 2.38% VSS; module_receiver_route_3: 0.512%
     - Built. top_ir_1 on top_route_4's layout: 1.75% VDD, 1.64% VSS with the copper doubled; the rebuilt partition and top are yet to be analysed
   * - F4
     - The plan counted 15,000 placed instances at the top. The function needs about 28,000 cells at synthesis (6,456 flops, about 5,700 QN inverters of the scan flops, the rest logic, most of it in the tracker's window banks, the flit writers and the release chain) and about 44,000 placed without taps, 53,000 with them. The specification states the corrected plan by unit and the growth from synthesis to routing by kind.
     - top_route_4: 44,163 cells routed without taps against 15,000 planned
     - Corrected in the specification (Size by unit and kind)
   * - F5
     - The partition's core had been sized at DESKEW_DEPTH 6, so at depth 4 it started at 54.6% against 58%. It now has 196 rows (125.064 x 54.0 um), and the top's outline was derived again from it (core 648.432 x 162.270 um). This closes O3.
     - module_receiver_route_2: 54.6% at the start
     - Built. 58.4% at detailed placement (module_receiver_route_3)
   * - F6
     - Each fresh global route with overflow lays the core_clk nets anew, so the leaves move by up to 90 ps from one route to the next, and a balance or hold repair made on one route does not hold on the next. Balancing on the routed top's extracted parasitics, where the clock nets that the ECO leaves alone keep their wires, removes the dependence. The ECO stage now trims and lengthens the leaves' delay chains there, with useful skew at failing setup endpoints (specification, Clock trees).
     - top_route_9: core_clk skew 166.9 ps at SS routed, insertion 603.8 ps; top_cts_3: 76.7 ps after the balance, 142.3 ps after the next global route
     - Built and routed once, not met. The ECO's repair on top_route_9 gave 84.6 ps at SS and 88.7 ps at FF on extracted parasitics ahead of its route. Its route of every signal net ended clean, but the final stage read 185.7 ps at SS and 159.8 ps at FF: the clock driver sizing had resized a repeater on a long branch (wire24617), whose net was then routed again through the congested release merge field and came out 79 ps slower at both corners (runs/top_route_9.rst, ECO with every signal net routed again). Since 0eefbfd the clock nets that the ECO touches keep the route stage's guides; on top_route_10 the latest registers still came 44 ps later through the ECO's route (runs/top_route_10.rst)
   * - F7
     - In shift each partition's rxclk and core_clk pins take scan_clk through different clock muxes and separate lines from the scan_clk port, so they share only the port buffer and one AND gate. The shift stage aligned their mean arrivals within 15 ps at SS on placement estimates, and later stages moved the core_clk branches. With both pins carrying the 5% derating on about 500 ps of unshared path each, the crossings between the partition's rxclk and core_clk flops fail hold in both directions, so no delay at the rxclk mux meets both. Fix built (c28839c): the shift clock stage after the ECO (flow/salmon_gbx/shift_clock.tcl) takes each rxclk mux's scan input from the partition's own core_clk branch beside its core_clk pin, through an inverter and a NOR2 with the mux select, so that the two pins share the path down to the branch, and repairs hold in shift on the top's own paths.
     - top_route_9: flat timing in shift, hold on these paths -81.6 ps at SS and -110.3 ps at FF without the ECO, -54.1 and -94.4 ps with it. top_route_14: -86.6 ps at SS in u_receiver_3 (write pointer to its first synchronizer stage), and in u_receiver_2, whose pins stood within 1.6 ps at SS, -26.3 ps that way and -18.4 ps the other way; -93.3 ps at FF (1,630 endpoints). The fix on top_route_14's ECO database (top_route_16; top_route_15 stopped before its route ended): rxclk pins 1.3 to 5.4 ps from their core_clk pins at SS and 1.6 to 5.3 ps at FF, shift hold in the stage's timing on the partitions' views +8.8 ps at SS and +8.0 ps at FF after 132 hold buffers, and in flat timing of the final database +11.2 ps at SS and -0.6 ps at FF, on 2 endpoints outside the partitions (u_axil_regs.s_axil_rdata[22] and [16] to their ports)
     - Built (c28839c, 64e131d) and met: no shift hold miss is left on the partitions' crossings in flat timing of top_route_16 at SS or FF (runs/top_route_16.rst). Sign-off reads the partitions as timing views and does not see these paths; only the own flat timing does
   * - F8
     - The ECO's balance chose the 88 ps window that holds the most sinks, and each partition counted as one sink, although its flops cannot move, since its clock paths stay as the shift stage aligned them. The balance was also blind to the data paths: an early SRAM took delay buffers that its failing read path then paid for. The window now holds the partitions' flops, and an early register or SRAM that starts a failing setup path stays early. Meeting the 100 ps skew with the SRAM clock pins counted and the release path's setup at once is not possible on this layout: the SRAM reads that start the release path would have to be delayed into the window by up to 50 ps.
     - top_route_10, first ECO run: u_receiver_0's flops 24 ps above the window, spread 112.3 ps at SS, setup -106.5 ps from bank 0's SRAM after two delay buffers
     - Built (ed2b262), not met. The repair of top_route_10's ECO gave setup -18.5 ps at SS and hold met ahead of its route, with a spread of 138.5 ps at SS and 118.3 ps at FF; after its route the final read 151.2 ps of skew at SS, setup -186.7 ps and hold -49.8 ps at FF (runs/top_route_10.rst)
   * - F9
     - The ECO's repair timed every net that it made or changed with no wire: the extracted parasitics know only the routed nets, and the estimator is off once they are read. Its slew repair put BUFx2 repeaters on long release bus wires and its useful skew stacked delay buffers over loads in two banks, and neither showed until the final database. Every such net now takes a placement estimate after each step of the repair, the slew repair may not use the smallest buffers, and drivers with more than 75 ps of output slew on paths under 50 ps of slack take a larger size. The estimates still fall short of long routed wires (1.17 times in sum over the signal nets, 1.7 and 2.3 times on the worst path's two new nets).
     - top_route_10 final: 2,555 unannotated drivers after the repair; worst path through two BUFx2 repeaters of the slew repair at 204 and 270 ps of slew, -186.7 ps at SS; latest register 578.0 ps behind two stacked useful skew buffers
     - Built (8a81a66), not met. Its ECO on top_route_10's routed stages (top_route_11) took the final database from setup -186.7 to -100.4 ps at SS and hold from -49.8 to -5.1 ps at FF, with skew 136.3 ps at SS among the registers and partition flops (runs/top_route_11.rst)
   * - F10
     - The ECO routes every signal net again, on a global route of its own. The nets that its repair had not touched came out on other corridors: release bus segments that the route stage had laid straight on M6 came back with vertical runs on M5 and M2 to M3, up to twice as long, so the final database fell behind what the repair had timed. The ECO's global route also held M6 at an adjustment of 0.10 where the route stage holds 0.05. The nets whose pins the repair leaves alone now keep the route stage's guides, with a bridge for a pin that a resized cell moved out of them, the ECO holds M6 at 0.05, drive sizing reads the slew at a net's loads as well as at its driver, and a repeater whose only place off the macros splits its wire less evenly than a quarter is left out. Port registers take useful skew buffers only within 34 ps (SS) and 30 ps (FF) of their mean arrival, since those buffers had put 18 of them over sign-off's port skew.
     - top_route_11: repair -17.6 ps at SS, final -100.4 ps; net17108 23.0 fF of wire before the ECO's route, 31.4 fF after; eco_repeater_1136610 beside the release register, 2.9 fF and 44.4 ps
     - Built (737629a; the port band 7f9ee21; resized cells' nets 0c99505), not met. top_route_12 ran the ECO of 737629a: the nets that kept their guides came back as they were (4 of 198 over 60 um on the worst paths more than 20% longer), but the nets of resized cells took the new route (41 of 178), and the final read -113.8 ps at SS against -57.3 ps at the repair, hold -12.9 ps at FF; output setup met and 9 slew pins at SS (runs/top_route_12.rst). Since 0c99505 the nets of resized cells keep their guides with pin bridges; not yet routed
   * - F11
     - Over the macros only M5 to M7 are free, and M6 carries the 928-bit bus. The global route laid about a third of the long two-pin nets across the SRAM band with more than 30% of their length on M2 to M4, around the banks through the gap above the partitions, where M2 has 3.9 and M4 1.7 times M6's resistance. The top's global routes now give the timing-critical fifth of the nets preference in the rounds of rip-up and assign critical nets to layers by their resistance.
     - top_route_10: 1,267 of 3,432 such nets in the routed top; a segment of g_merge[2] 98.2 um between its pins on 104.8 um of M2 and 59.8 um of M3, 86.1 ps of wire
     - Built (4be51a4). Judged at the global route stage of top_route_10 (top_groute_4): -112.7 ps at SS against -137.6 ps, overflow 103 against 119. In the release clone top_route_13 the global route stage read -105.6 ps and 73 gcells, and the routed, extracted top ahead of the ECO -100.0 ps at SS against -196.1 ps for top_route_10 (runs/top_route_13.rst); its ECO is still to run

Items left open by the first review
-----------------------------------

The first review did not reach the power density behind the top's IR-drop share (1.5% then, 2.0% since the layout findings below), which the top's drop analysis covers, nor the one-cycle write decision between flit_writer and tracker, which the top's setup timing covers. The marker period and realignment rule, AXI access in the first cycle after reset and the cfg_rst_n defaults are now specified in the interface specification, and the scope of the Murphi models in the protocol model.
