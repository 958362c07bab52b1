# salmon-gbx

salmon-gbx is the die-to-die ADC sample receiver of one 212.5 Gb/s PAM4 lane of a 1.6T optical DSP, in ASAP7. It receives flits from a chiplet-attached ADC over four D2D modules of eight lanes, each on its own forwarded 1 GHz clock, deskews the lanes on a periodic marker, checks a CRC-8 per lane, crosses into the 1.125 GHz core clock through elastic buffers, reorders the flits in sixteen SRAM macros, requests retransmission of damaged or missing flits, and delivers 116-sample blocks in sequence order to the DSP. The top level `salmon_gbx` holds four copies of the hardened partition `module_receiver`.

![Routed top level, top_route_9](runs/pictures/top_route_9_layout.png)

![Routed partition, module_receiver_route_4](runs/pictures/module_receiver_route_4_layout.png)

The routed top level of top_route_9 (final database without the ECO) and partition of module_receiver_route_4, drawn by flow/common/picture.tcl with wires, fill and taps hidden. Cells are shaded by unit as the legend under each picture gives. Registers are known by their RTL names, the release strips and output register by their placement regions, and the cells that synthesis or the flow numbered take the unit of most of their neighbours. The SRAM macros, the four partitions and the placement regions are outlined in grey.

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking ([specification](doc/specification.rst)), the [interface](doc/interface.rst) at every port and register, the [protocol model](doc/protocol_model.rst), the [integration notes](doc/integration.rst), the [verification reference](doc/verification.rst) and the [design review](doc/design_review.rst). The flow's runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `module_receiver` is signed off: module_receiver_route_4 gives SIGNOFF PASS under the current limits, recorded in runs/signoff.csv. The limits now give each level a die area goal (6,800 um² for the partition, 109,500 um² for the top) and share the static drop as 0.5% inside the partition and 2.0% at the top. The partition was resized to 196 rows (125.064 x 54.0 um, 57.9% at the start), and its grid has centred M5 straps and M6 straps 4.32 um apart, which took its drop from 0.512% (module_receiver_route_3) to 0.252%. The top level is not signed off.

Its best layout is top_route_9 (runs/top_route_9.rst): top_route_8's placement, with the read bus gates spread over the SRAM band, routed in detail with no violation on module_receiver_route_4 (1 h 49 min on 8 threads). The database signed off is that routed top without the ECO. The full sign-off run on it (recorded in runs/signoff.csv) passes drc, lvs, grid, routing, placement, power, levels, goals and the function checks, and ir with a static drop of 1.69% on VDD and 1.48% on VSS against the top's 2.0%; it fails on setup (-150.5 ps at SS, -261.7 ps on top_route_7), hold (-58.6 ps at FF, -84.0 ps), slew (54 pins at SS, 103), output setup (13 of 980 bits by up to 10.1 ps) and the clock checks (clock slew 246.3 ps at TT at one bank select copy, port skew 49.2 ps at SS against 44.4 ps), each listed in [signoff/pending](signoff/pending), and on crossings, which took the scan inputs for asynchronous once the func constraints timed no setup from them; the entry that lists them came after the run, and `signoff run --only crossings` passes with it on the same layout. The func constraints now time no setup from the scan inputs, which sign-off lists as a crossing and `make scan-func-check` proves on the final netlists.

The cause that is left is the core_clk tree on the routed top: each fresh global route with overflow lays the clock nets anew among the signal detours and moves the leaves by up to 90 ps, so that a balance or a hold repair made on one route does not hold on the next (skew 166.9 ps at SS routed; runs/top_cts_3.rst was the fourth balance that did not hold). The ECO stage now balances the leaves on the routed top's extracted parasitics, where the untouched clock nets keep their wires, by trimming and lengthening the delay chains, with useful skew at failing endpoints (specification, Clock trees). On top_route_9 its repair gave core_clk sinks at 452.1 to 536.7 ps at SS and 285.4 to 374.1 ps at FF, within the 100 ps skew and the 595 ps insertion, setup -65.9 ps at SS (-150.5 ps routed) and hold met at SS and FF, before its route. Routing only the changed nets stalled at 681 violations, so the stage now routes every signal net again, with the root and trunk clock nets, and keeps the other clock wires. That route ended clean (2 h 06 min on 8 threads), but the clock driver sizing had resized one repeater on a long branch, whose net was routed again through the overflowing release merge field and came out 79 ps slower. The final stage then read core_clk skew 185.7 ps at SS, setup -214.9 ps at SS and hold -66.1 ps at FF, with slew (30 pins at SS) and clock slew (75.2 ps) better than without the ECO. The database handed on therefore stays the final one without the ECO; the ECO run's sign-off and own checks are in runs/top_route_9.rst. In shift, flat timing also misses hold inside the partitions, since each partition's two clock pins take scan_clk by separate paths (design review F7).

The ECO's route now gives every clock net that the ECO touches the route stage's guides, so that the balance holds through the route, and the balance's window holds the partitions' flops, while an early register or SRAM that starts a failing setup path stays early (design review F8). The release run (`make signoff` from a clean clone, top_route_10 on module_receiver_route_5) routed the top with no violation, and its ECO's repair on that routed top gave setup -18.5 ps at SS on 4 endpoints and hold met at SS and FF ahead of its route, with core_clk sinks 395.7 to 534.1 ps at SS (138.5 ps of spread, against the 100 ps target, from 22 sinks that start failing paths) and 251.8 to 370.1 ps at FF (runs/top_route_10.rst). Its route then ended clean (2 h 51 min), but the final stage read core_clk skew 151.2 ps at SS (latest registers 44 ps later than at the repair), setup -186.7 ps at SS, worst through small repeaters and a merge gate on the release bus that were not on the repair's worst paths, and hold -49.8 ps at FF. That database was not signed off, and the one handed on stays top_route_9's final without the ECO.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_blocks_per_kcycle) | at least 814 | 861 | bench run workload (signoff bench check) |
| Latency (bench_latency_cycles) | at most 18 core cycles | 12 | bench run latency (signoff bench check) |
| Bench runs on RTL | all pass | 12 of 12 (make sim on the merged RTL with L2, L4 and O1 built) | make sim |
| Mutants caught | 85% of 30, 70% of 20 more | salmon_gbx 30 of 30 and 20 of 20 with link_rules; module_receiver passes | signoff mutants check, doc/verification.rst |
| Coverage of lines and branches | 90% each | salmon_gbx 100% of lines, 99.5% of branches; module_receiver 100% and 100% | signoff coverage check |
| Partition size | about 20,000 placed instances by the statement of work, planned at 21,600 cells at synthesis and 31,800 routed with taps | 21,562 cells at synthesis, 31,197 routed with 788 taps, DESKEW_DEPTH 4 | module_receiver_route_4 |
| Top size | about 15,000 placed instances by the statement of work (95,000 in all), planned at 28,000 cells at synthesis and 53,000 routed with taps | 28,586 cells at synthesis, 48,254 routed with 8,772 taps (39,482 without), 173,042 in all with four partitions | top_route_9 (without the ECO) |
| Partition utilization | 58% | 57.9% at the start, 71.5% routed | own check targets, module_receiver_route_4 |
| Die area | at most 6,800 um² partition, 109,500 um² top | 6,753.5 um² partition, 108,741.9 um² top | module_receiver_route_4, top_route_9 |
| Top utilization | 53% | 53.6% at the start, 55.6% routed | own check targets, top_route_9 |
| Channels between partitions | at most 12 um | 10.152 um | top_place_3 |
| Top global route | no overflow over the SRAM band | 65 gcells (M6 53) with the read bus gates spread (144 on top_route_7), 61 after the hold buffers; routed in detail with no violation; open | top_route_8, top_route_9 |
| rxclk insertion and skew | 350 ps, 80 ps | at most 270.3 ps, 49.7 ps skew at SS | own check clock_targets on top_route_9 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | routed and extracted: 603.8 ps at SS (551.2 on top_route_7); skew 166.9 ps at SS and 149.3 ps at FF with the SRAM clock pins (639.1 ps and 186.7 ps at SS after the ECO's route); open | own check clock_targets on top_route_9 |
| cfg_clk insertion | 350 ps | 339.3 ps mean, routed | own check clock_targets on top_route_9 |
| SLVT share | at most 25% of cells | 4.1% partition, 15.8% top | own check targets, module_receiver_route_4, top_route_9 |
| Gray-bus spread and flight | 120 ps, 800 ps | all four instances at the top: at most 28.0 ps and 188.2 ps at SS and FF | make gray-bus-report on top_route_9 (doc/salmon_gbx.gray_bus.txt) |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.252%; top 1.69% VDD, 1.48% VSS | module_receiver_route_4, sign-off on top_route_9 |
| Partition setup and hold at sign-off | met in both modes, 6 ps hold margin kept | setup +80.1 ps; hold +9.2 ps (worst of modes and corners) | module_receiver_route_4 |
| Top setup and hold | met in both modes | routed, flat: func setup -150.5 ps at SS (cfg_clk and rxclks met), hold -58.6 ps at FF; shift setup met, hold -81.6 ps at SS and -110.3 ps at FF; open | own check flat_timing on top_route_9 (without the ECO) |
| Partition routing | no overflow, no DRC | 0 overflow, 0 router and deck violations | module_receiver_route_4 |
| Scan chains | 10 a partition, 48 at the top, each shifts | all 48 shift on the top's final netlist with the partition's (34,420 flops, 1,091 cycles); the top's seven core_clk chains hold 915 flops against the 905 of the floorplan check | make scan-shift-top on top_route_9, make check-floorplan-top on top_route_7 |
| Four-state reset | no control output unknown after reset | passes | make fourstate |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS, recorded (module_receiver_route_4); top SIGNOFF FAIL on top_route_9 without the ECO (slack, clocks and electrical open; crossings failed before the scan inputs' entry), recorded | module_receiver_route_4, top_route_9 |

## RTL freeze

The RTL is frozen at commit c08f3f2. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. The last changes before the freeze were the bank-by-bank release stage (R6, from top_groute_1) and the tracker's turn count after a resynchronisation (from the open branch of the coverage report). The release path from the bank select flops to the output register misses setup by about 115 ps after the top's clock tree (top_cts_1), together with 180 ps of core_clk skew; it is a candidate for a change under the freeze rule if the tree alone does not close it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from it counts. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | Does |
|---|---|
| `.ci/run` | the test command: signoff's lock, design, bench, coverage and mutants checks on both levels, the four-state simulation, the own checks' bad cases and the release run's reading of sign-off verdicts (`make release-verdict-selftest`), the partition flow through detailed placement, `signoff run --early` on both levels and the floorplan and scan target check on the partition's legal placement |
| `make sim` | the twelve bench runs in Verilator |
| `make model` | the two Murphi models |
| `make partition-place`, `make partition-route`, `make partition-gds`, `make partition-views-final` | the partition's flow, stage by stage, and its views for the top |
| `make top-place`, `make top-grt-balance`, `make top-cts`, `make top-groute`, `make top-route`, `make top-eco`, `make top-gds` | the top level's flow, stage by stage; the clock trees are balanced again on global-route parasitics ahead of the shift-mode stage, and the ECO stage repairs slew and clock slew on the routed and filled top, balances the core_clk leaves on its extracted parasitics with useful skew, and repairs setup by repeaters and flavour and hold, ahead of the final database |
| `make own-checks` | flat timing, the Gray-bus report, and the clock and floorplan targets on the final databases |
| `make scan-shift-partition`, `make scan-shift-top`, `make fourstate` | the scan shift simulations and the four-state reset simulation |
| `make scan-func-check` | the proof, on the final netlists of both levels, that with scan_en low no scan input sets a register, which the func constraints' false path from the top's scan inputs rests on |
| `make signoff` | the release run: both levels from the checkout to GDS, `signoff run` on each, the own checks and the simulations |

Every stage saves its database under `build/`, and a stage is redone only when the content of its inputs changes.

## Views for chip integration

`make views` writes the views of both levels that chip integration takes into `build/handoff/LEVEL/`, from the final databases. The runs that built those databases must be named, for example `make views PARTITION_RUN=module_receiver_route_2 TOP_RUN=top_route_4`. Each openroad session runs on four threads, so the target is run without `-j`. A final database whose stages must not be checked again is named with `-o` (`make -o build/salmon_gbx/6_final.odb views ...`).

| File | Contents and use |
|---|---|
| `LEVEL.gds` | merged layout, in which the top holds the partitions and the SRAMs as empty cells |
| `LEVEL.lef` | abstract for placement and routing at the level above (`write_abstract_lef -bloat_occupied_layers`) |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF, written one corner a session from the functional constraints without `set_driving_cell` |
| `LEVEL.v` | final netlist, without fill, tap and decap cells |
| `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | parasitics extracted from the final database for each sign-off corner, all three equal because ASAP7 has one set of extraction rules |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, read from `constraints/` on the final layout at SS and FF and written out by OpenSTA, with each port budget tied to its reference register |
| `LEVEL.pins.txt` | pin order, one line a pin with its layer, edge, offset along the edge in um and name (supply pins are left out) |

The top's models and constraints are built on the partition's views in `build/handoff/module_receiver/`, not on those in `build/module_receiver/views/`. The written constraints carry no comments, so the reasons for each exception are read in `constraints/`. The clock insertion arcs of the top's models do not measure its tree. On top_route_4 the slow model gives core_clk 466.3 ps at least and 420.4 ps at most, where the final stage reports 521.6 to 601.9 ps at the top's registers, so insertion and skew are taken from the final stage's reports.

The pin orders are also copied to `doc/pins/`, where they are committed. `make check-floorplan-top` fails when the top's final database differs from its committed pin order, so `make views-pins` is run again after every final run of the top. The partition's committed pin order is not compared by any check.

`make gray-bus-report`, with the same run names, writes `build/handoff/salmon_gbx/salmon_gbx.gray_bus.txt`: every Gray pointer bit of the four partition copies, timed flat at SS and FF, with its flight from launch to the first synchronizer stage, its clock latencies, its arrival and its skew within the bus. A figure whose path crosses a net that also loads an SRAM pin rests on the SRAM's typical view and is marked as an estimate. The report of top_route_7, on the partition of module_receiver_route_4, is committed as [doc/salmon_gbx.gray_bus.txt](doc/salmon_gbx.gray_bus.txt): all 34 checks pass at SS and FF.
