# salmon-gbx

salmon-gbx is the die-to-die ADC sample receiver of one 212.5 Gb/s PAM4 lane of a 1.6T optical DSP, in ASAP7. It receives flits from a chiplet-attached ADC over four D2D modules of eight lanes, each on its own forwarded 1 GHz clock, deskews the lanes on a periodic marker, checks a CRC-8 per lane, crosses into the 1.125 GHz core clock through elastic buffers, reorders the flits in sixteen SRAM macros, requests retransmission of damaged or missing flits, and delivers 116-sample blocks in sequence order to the DSP. The top level `salmon_gbx` holds four copies of the hardened partition `module_receiver`.

![Routed top level, top_route_16](runs/pictures/top_route_16_layout.png)

The routed top level of top_route_16, drawn by flow/common/picture.tcl (`make top-picture`) with wires, fill and taps hidden. Cells are shaded by unit as the legend gives, and the SRAM macros, the four partitions and the placement regions are outlined in grey. Its partition (module_receiver_route_6) is drawn in [runs/pictures/module_receiver_route_6_layout.png](runs/pictures/module_receiver_route_6_layout.png) (`make partition-picture`). Release 1.0's top (top_route_10) is drawn in [runs/pictures/top_route_10_layout.png](runs/pictures/top_route_10_layout.png), its partition (module_receiver_route_5) in [runs/pictures/module_receiver_route_5_layout.png](runs/pictures/module_receiver_route_5_layout.png).

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking ([specification](doc/specification.rst)), the [interface](doc/interface.rst) at every port and register, the [protocol model](doc/protocol_model.rst), the [integration notes](doc/integration.rst), the [verification reference](doc/verification.rst) and the [design review](doc/design_review.rst). The flow's runs are recorded in [runs/](runs/runs.rst).

## Status

The tracker's head stop was mended at 5bd2c90 (see RTL freeze). The top is being laid out again on that RTL as top_route_18 (runs/top_route_18.rst), whose ECO's route had ended clean and which was in its shift clock stage when this status was written, so it has no final database, sign-off or hand-off views yet. The last finished layout of the top is top_route_16, of commit 8f8e5eb, whose RTL is from before the mend: the figures below, the hand-off views and signoff/pending are of that layout and that RTL, and the sign-off equivalence check of top_route_16's netlist against the current RTL would fail. The first try on the mended RTL, top_route_17, was stopped after its placement spread out, and the top's global placement now stops at an overflow of 0.3 (runs/top_route_17.rst). The partition is unchanged; its rebuild on the new build machine reproduced module_receiver_route_6's final figures.

The RTL changed at e4c6589 (three port faults, see RTL freeze), so both levels were built again from it by `make signoff` in a clean clone whose build folder started empty (module_receiver_route_6 and top_route_14, runs/top_route_14.rst). The top then took the shift clock stage (design review F7) on top_route_14's ECO database: top_route_16 (runs/top_route_16.rst), in a copy of that build folder, where every stage up to the ECO kept its digest.

- `module_receiver` (module_receiver_route_6): SIGNOFF PASS. The partition is signed off. The shift clock stage changes only the top.
- `salmon_gbx` (top_route_16, the final database after the shift clock stage): not signed off. SIGNOFF OPEN: 28 checks pass, among them drc, lvs, routing, grid, ir (1.54% against 2.0%), crossings, clocks and every function check; only setup is open. Setup misses by 114.5 ps at SS on 94 endpoints (TT +81.2 ps and FF +149.2 ps meet it). Hold is met in both modes at every corner (+5.0 ps at worst, shift at SS), and the register clock slew is met. The miss stands in [signoff/pending](signoff/pending). The first sign-off run of this database read SIGNOFF FAIL only because the pending rows of hold and clock slew from top_route_14 matched nothing; a second run on the same database, with them removed, reads SIGNOFF OPEN.
- Own checks: 13 of 16 pass. Flat timing in shift meets hold at SS (+11.2 ps, against -86.6 ps on top_route_14) and misses it at FF by 0.6 ps on two top-level paths from the AXI read data registers to their ports; in func it meets hold and misses setup by 114.5 ps at SS. The top's core_clk skew is 111.9 ps at SS against 100 ps (88.5 ps at FF), with an insertion of 503.7 ps against 595 ps. The scan shift simulations of the top and of the partition and the scan func proof pass on the netlists of top_route_16 and module_receiver_route_6, and the four-state simulation of the RTL passes. The floorplan check of the top fails only on the length of its seven core_clk scan chains.
- The hand-off views (`make views`), the pin orders in doc/pins, the Gray-bus report in doc/ and the top's layout picture are those of top_route_16 on module_receiver_route_6, on the RTL before the mend at 5bd2c90.

Release 1.0 (78ef6b6, runs/release_1_0.rst) was built on the RTL before the fix, with the partition signed off and the top at setup -186.7 ps and hold -49.8 ps. The runs that followed it worked on the ECO stage (top_route_11 to top_route_13): placement estimates for the ECO's new nets, no smallest buffers in its slew repair, drive sizing on near-failing paths, the route stage's guides kept for every net that the repair left alone or only resized (design review F9 and F10), and global routes that take critical nets first on layers chosen by resistance (design review F11). top_route_14 carries all of them, and top_route_16 adds the shift clock stage (flow/salmon_gbx/shift_clock.tcl, `make top-shift-clock`): each rxclk mux takes scan_clk from its partition's own core_clk branch, so that the partition's two clock pins share their path, and hold is repaired in shift. The worst setup path ends at a clock gate enable of a flit writer's input copy in module 3, not on the release bus, and was not traced.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_blocks_per_kcycle) | at least 814 | 861 | signoff bench check, both levels, top_route_14 and module_receiver_route_6 (release clone at 48c79e7, RTL of e4c6589) |
| Latency (bench_latency_cycles) | at most 18 core cycles | 12, also after rx_valid pauses of 1 to 70 rxclk cycles | signoff bench check, both levels, top_route_14 and module_receiver_route_6 (release clone at 48c79e7, RTL of e4c6589) |
| Bench runs on RTL | all pass | 12 of 12 on the RTL of 5bd2c90 (the head stop mended), with the enable run's 40 trials of lane enables cleared at full rate | make sim at 61356b5 |
| Mutants caught | 85% of 30, 70% of 20 more | salmon_gbx 100% and 95%; module_receiver 93.3% and 85% in the release run, 100% and 90% with the overflow and reset cases added after it (survivors in doc/verification.rst) | signoff mutants check, top_route_14 and module_receiver_route_6 (release clone at 48c79e7, RTL of e4c6589); salmon_gbx the same on the RTL of 5bd2c90 in .ci/run at 61356b5 |
| Coverage of lines and branches | 90% each | salmon_gbx 100% of lines, 99.5% of branches; module_receiver 100% and 100% | signoff coverage check, top_route_14 and module_receiver_route_6 (release clone at 48c79e7, RTL of e4c6589); salmon_gbx the same on the RTL of 5bd2c90 in .ci/run at 61356b5 |
| Partition size | about 20,000 placed instances by the statement of work, planned at 21,600 cells at synthesis and 31,800 routed with taps | 21,562 cells at synthesis, 31,197 routed with 788 taps, DESKEW_DEPTH 4 | module_receiver_route_4 |
| Top size | about 15,000 placed instances by the statement of work (95,000 in all), planned at 28,000 cells at synthesis and 53,000 routed with taps | 28,586 cells at synthesis, 48,254 routed with 8,772 taps (39,482 without), 173,042 in all with four partitions | top_route_9 (without the ECO) |
| Partition utilization | 58% | 57.9% at the start, 71.5% routed | own check targets, module_receiver_route_5, release 1.0 (78ef6b6) |
| Die area | at most 6,800 um² partition, 109,500 um² top | 6,753.5 um² partition, 108,741.96 um² top | sign-off goals, release 1.0 (78ef6b6) |
| Top utilization | 53% | 53.6% at the start, 55.9% routed | own check targets, top_route_10, release 1.0 (78ef6b6) |
| Channels between partitions | at most 12 um | 10.152 um | top_place_3 |
| Top global route | no overflow over the SRAM band | 109 gcells at the global route stage of top_route_14 (73 on top_route_13); routed in detail with no violation, and the shift clock stage's route of top_route_16 too; open | top_route_14, top_route_16 |
| rxclk insertion and skew | 350 ps, 80 ps | at most 244.7 ps, 46.6 ps skew at SS | own check clock_targets on top_route_16 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | routed and extracted: 503.7 ps at SS; skew 111.9 ps at SS and 88.5 ps at FF with the SRAM clock pins (94.1 and 71.9 ps in the final stage's report); skew open at SS | own check clock_targets and final stage, top_route_16 |
| cfg_clk insertion | 350 ps | 337.7 ps mean, 339.5 ps at most, routed, at SS | own check clock_targets on top_route_16 |
| SLVT share | at most 25% of cells | 3.5% partition, 15.3% top | own check targets, module_receiver_route_5 and top_route_10, release 1.0 (78ef6b6) |
| Gray-bus spread and flight | 120 ps, 800 ps | all four instances at the top: at most 21.4 ps and 155.1 ps at SS and FF (70 of 70 checks pass) | make gray-bus-report on top_route_16 and module_receiver_route_6, doc/salmon_gbx.gray_bus.txt |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.229%; top 1.54% (worst of VDD and VSS) | sign-off ir check, top_route_16 and module_receiver_route_6 |
| Partition setup and hold at sign-off | met in both modes, 6 ps hold margin kept | setup +69.7 ps; hold +9.6 ps (worst of modes and corners) | module_receiver_route_6 |
| Top setup and hold | met in both modes | sign-off: setup -114.5 ps at SS (TT +81.2 ps, FF +149.2 ps), hold met (+5.0 ps at worst); flat: func setup -114.5 ps at SS, func hold met, shift hold +11.2 ps at SS and -0.6 ps at FF (2 endpoints); open | sign-off and own check flat_timing on top_route_16 |
| Partition routing | no overflow, no DRC | 0 overflow, 0 router and deck violations | module_receiver_route_6 |
| Scan chains | 10 a partition, 48 at the top, each shifts | all 48 shift on the top's final netlist with the partition's (34,425 flops, 1,091 cycles); the top's seven core_clk chains hold 914 or 915 flops against the 905 of the floorplan check | make scan-shift-top and make check-floorplan-top on top_route_16 |
| Four-state reset | no control output unknown after reset | passes | make fourstate on the RTL of e4c6589 |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF OPEN (slack open, its miss in signoff/pending; the first run's FAIL came from stale pending rows), both recorded in runs/signoff.csv | module_receiver_route_6 and top_route_16 |

## RTL freeze

The RTL is frozen at commit c08f3f2. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. The last changes before the freeze were the bank-by-bank release stage (R6, from top_groute_1) and the tracker's turn count after a resynchronisation (from the open branch of the coverage report). The release path from the bank select flops to the output register misses setup by about 115 ps after the top's clock tree (top_cts_1), together with 180 ps of core_clk skew; it is a candidate for a change under the freeze rule if the tree alone does not close it.

Three faults seen at the ports were mended under the freeze at e4c6589. Each has a check in the testbench that fails on the RTL before it (48c79e7).

- The deskew FIFOs read each word in the cycle after its write, so a pause of rx_valid no longer holds back the last word of a flit.
- A lane 0 CRC failure is handled as the module's own whatever its header bits 1:0 read. Only a flit whose lane 0 CRC passes is dropped as another module's.
- A restart of the request scan moves both of its stages to the head's group, so the requests of one group leave in consecutive cycles.

The partition was laid out again from that RTL and signed off (module_receiver_route_6, SIGNOFF PASS). The top's layout on it is top_route_14, with the shift clock stage top_route_16.

A fourth fault was mended under the freeze at 5bd2c90. The tracker's head stopped in the first cycle with no module enabled and nothing held, even while flits were being checked, a release was decided, or flits were still to arrive before status_aligned fell. The release then still took place, a later flit set the head behind numbers already released, and those numbers left again as erasures, while flits held under the old head were lost. The head now stops only after 32 consecutive cycles with nothing held, presented, released or decided. The enable run's phase with the lane enables cleared at full rate fails on the RTL before it (61356b5). The tracker lies in the top only, so the partition does not change.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from it counts. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | Does |
|---|---|
| `.ci/run` | the test command: signoff's lock, design, bench, coverage and mutants checks on both levels, the four-state simulation, the own checks' bad cases and the release run's reading of sign-off verdicts (`make release-verdict-selftest`), the partition flow through detailed placement, `signoff run --early` on both levels and the floorplan and scan target check on the partition's legal placement |
| `make sim` | the twelve bench runs in Verilator |
| `make model` | the two Murphi models |
| `make partition-place`, `make partition-route`, `make partition-gds`, `make partition-views-final` | the partition's flow, stage by stage, and its views for the top |
| `make top-place`, `make top-grt-balance`, `make top-cts`, `make top-groute`, `make top-route`, `make top-eco`, `make top-shift-clock`, `make top-gds` | the top level's flow, stage by stage; the clock trees are balanced again on global-route parasitics ahead of the shift-mode stage, the ECO stage repairs slew and clock slew on the routed and filled top, balances the core_clk leaves on its extracted parasitics with useful skew, and repairs setup by repeaters and flavour and hold, and the shift clock stage gives each rxclk mux its partition's core_clk branch as scan clock and repairs hold in shift, ahead of the final database |
| `make own-checks` | flat timing, the Gray-bus report, and the clock and floorplan targets on the final databases |
| `make scan-shift-partition`, `make scan-shift-top`, `make fourstate` | the scan shift simulations and the four-state reset simulation |
| `make scan-func-check` | the proof, on the final netlists of both levels, that with scan_en low no scan input sets a register, which the func constraints' false path from the top's scan inputs rests on |
| `make signoff` | the release run: both levels from the checkout to GDS, `signoff run` on each, the own checks and the simulations |

Every stage saves its database under `build/`, and a stage is redone only when the content of its inputs changes.

## Views for chip integration

`make views` writes the views of both levels that chip integration takes into `build/handoff/LEVEL/`, from the final databases. The runs that built those databases must be named, for example `make views PARTITION_RUN=module_receiver_route_6 TOP_RUN=top_route_16`, which wrote the current views (release 1.0 wrote its own with module_receiver_route_5 and top_route_10). Each openroad session runs on four threads, so the target is run without `-j`. A final database whose stages must not be checked again is named with `-o` (`make -o build/salmon_gbx/6_final.odb views ...`).

| File | Contents and use |
|---|---|
| `LEVEL.gds` | merged layout, in which the top holds the partitions and the SRAMs as empty cells |
| `LEVEL.lef` | abstract for placement and routing at the level above (`write_abstract_lef -bloat_occupied_layers`) |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF, written one corner a session from the functional constraints without `set_driving_cell` |
| `LEVEL.v` | final netlist, without fill, tap and decap cells |
| `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | parasitics extracted from the final database for each sign-off corner, all three equal because ASAP7 has one set of extraction rules |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, read from `constraints/` on the final layout at SS and FF (for the top's functional mode with `constraints/salmon_gbx_func_final.sdc` after `salmon_gbx_func.sdc`) and written out by OpenSTA, with each port budget tied to its reference register |
| `LEVEL.pins.txt` | pin order, one line a pin with its layer, edge, offset along the edge in um and name (supply pins are left out) |

The top's models and constraints are built on the partition's views in `build/handoff/module_receiver/`, not on those in `build/module_receiver/views/`. The written constraints carry no comments, so the reasons for each exception are read in `constraints/`. The slow model of top_route_10 gave core_clk clock tree arcs of 388.2 to 581.2 ps, where its final stage reported 426.7 to 578.0 ps at the top's registers; the models of top_route_16 were not read for this, nor were the typical and fast models. Insertion and skew for chip timing are taken from the tables of the integration notes.

The pin orders are also copied to `doc/pins/`, where they are committed. `make check-floorplan-top` fails when the top's final database differs from its committed pin order, so `make views-pins` is run again after every final run of the top. The partition's committed pin order is not compared by any check.

`make gray-bus-report`, with the same run names, writes `build/handoff/salmon_gbx/salmon_gbx.gray_bus.txt`: every Gray pointer bit of the four partition copies, timed flat at SS and FF, with its flight from launch to the first synchronizer stage, its clock latencies, its arrival and its skew within the bus. A figure whose path crosses a net that also loads an SRAM pin rests on the SRAM's typical view and is marked as an estimate. The report of top_route_16, on the partition of module_receiver_route_6, is committed as [doc/salmon_gbx.gray_bus.txt](doc/salmon_gbx.gray_bus.txt): all 35 checks pass at SS and at FF.
