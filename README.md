# salmon-gbx

salmon-gbx is the die-to-die ADC sample receiver of one 212.5 Gb/s PAM4 lane of a 1.6T optical DSP, in ASAP7. It receives flits from a chiplet-attached ADC over four D2D modules of eight lanes, each on its own forwarded 1 GHz clock, deskews the lanes on a periodic marker, checks a CRC-8 per lane, crosses into the 1.125 GHz core clock through elastic buffers, reorders the flits in sixteen SRAM macros, requests retransmission of damaged or missing flits, and delivers 116-sample blocks in sequence order to the DSP. The top level `salmon_gbx` holds four copies of the hardened partition `module_receiver`.

![Routed top level, top_route_4](runs/pictures/top_route_4_layout.png)

![Routed partition, module_receiver_route_2](runs/pictures/module_receiver_route_2_layout.png)

The routed top level of top_route_4 and partition of module_receiver_route_2, drawn by flow/common/picture.tcl with wires, fill and taps hidden. Cells are shaded by unit as the legend under each picture gives. Registers are known by their RTL names, the release strips and output register by their placement regions, and the cells that synthesis or the flow numbered take the unit of most of their neighbours. The SRAM macros, the four partitions and the placement regions are outlined in grey.

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking ([specification](doc/specification.rst)), the [interface](doc/interface.rst) at every port and register, the [protocol model](doc/protocol_model.rst), the [integration notes](doc/integration.rst), the [verification reference](doc/verification.rst) and the [design review](doc/design_review.rst). The flow's runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `module_receiver` is signed off: its full signoff run from the committed files gives SIGNOFF PASS, recorded in runs/signoff.csv (module_receiver_route_2). The top level is not signed off. The RTL is frozen at commit c08f3f2 (see below). The top's first complete full signoff run (runs/top_signoff_2.rst), on the layout of top_route_3, which was built on the earlier partition views, ends SIGNOFF FAIL: 23 checks pass, routing (8 spacing violations at the SRAM rows), ir (2.41% static drop on VDD, 2.48% on VSS, against the top's 1.5%) and record fail, and slack, clocks, electrical and levels stay open. The top has since been rebuilt from synthesis on the signed-off partition (runs/top_route_4.rst), with the SRAM rows apart, bounded clock gate clusters, repeater lines for the scan clock, a scan clock balance in shift, and the clock leaves balanced again on global-route parasitics. It routes with no overflow and no violation; extracted, the core_clk skew across the hierarchy is 105.4 ps (was 201.8) and the insertion 627.0 ps (was 656.7), hold at FF -51.0 ps (was -89.8) and setup at SS -379.6 ps, on the release chain's long wires. Its full signoff run ends SIGNOFF FAIL with 24 checks passing, levels and routing among them: electrical failed on one scan output without a port buffer (338 slew pins remain, all on the release bus), and electrical, clocks and routing on pending rows that the new layout had made stale; clocks stays open only on the port registers' skew at FF (48.4 ps against 44.4), and slack, ir (2.33% and 2.38%) and record stay open. The stale rows have been removed and the port buffer listed, so every miss stands in signoff/pending (runs/top_route_4.rst). Since top_route_4 the flow repairs setup and slew on global-route parasitics (-192.1 ps at global route in a trial on its placement), buffers each of the top's scan outputs, and gives the partitions' scan enable a line of repeaters; no top has yet been routed with these changes. Every miss stands in [signoff/pending](signoff/pending). Figures below come from the runs named in the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_blocks_per_kcycle) | at least 814 | 861 | bench run workload (signoff bench check) |
| Latency (bench_latency_cycles) | at most 18 core cycles | 12 | bench run latency (signoff bench check) |
| Bench runs on RTL | all pass | 12 of 12 (make sim on the merged RTL with L2, L4 and O1 built) | make sim |
| Mutants caught | 85% of 30, 70% of 20 more | salmon_gbx 29 of 30 and 20 of 20; module_receiver passes | signoff mutants check, doc/verification.rst |
| Coverage of lines and branches | 90% each | salmon_gbx 100% of lines, 99.5% of branches; module_receiver 100% and 100% | signoff coverage check |
| Partition size | about 20,000 placed instances by the statement of work, planned at 21,600 cells at synthesis and 31,800 routed with taps | 21,562 cells at synthesis, 31,764 routed with 836 taps (30,928 without), DESKEW_DEPTH 4 | module_receiver_route_2 |
| Top size | about 15,000 placed instances by the statement of work (95,000 in all), planned at 28,000 cells at synthesis and 53,000 routed with taps | 28,014 cells and 20 macros at synthesis, 53,033 routed with 8,870 taps (44,163 without), 180,089 in all with four partitions | top_route_4 |
| Partition utilization | 58% | 54.6% at the start (core sized at depth 6), 67.8% routed, open | own check targets, module_receiver_route_2 |
| Top utilization | 53% | 53.0% at the start, 55.3% routed | top_place_3, top_route_4 |
| Channels between partitions | at most 12 um | 10.152 um | top_place_3 |
| Top global route | no overflow over the SRAM band | 0 overflow, and detailed routing with no violation (top_route_3: 21 and 8) | top_route_4 |
| rxclk insertion and skew | 350 ps, 80 ps | at most 271.5 ps, 51.8 ps skew at SS | own check clock_targets on top_route_4 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | routed and extracted at SS: 627.4 ps; skew 145.1 ps with the SRAM clock pins (105.4 ps over registers and partition flops), 108.9 ps at FF; open | own check clock_targets on top_route_4, final stage report |
| cfg_clk insertion | 350 ps | 337.0 ps mean, routed | top_route_4 |
| SLVT share | at most 25% of cells | 4.1% partition, 14.3% top | own check targets, top_route_4 |
| Gray-bus spread and flight | 120 ps, 800 ps | all four instances at the top: 27.5 ps, 183.3 ps at SS | own check gray_bus on top_route_4 |
| Static IR drop | 0.5% partition, 2.0% top | 0.39% partition; top 2.41% VDD, 2.48% VSS, open | module_receiver_route_2, top_signoff_2 |
| Partition setup and hold at sign-off | met in both modes, 6 ps hold margin kept | setup +86.7 ps; hold +19.2 ps SS, +9.5 ps FF | module_receiver_route_2 |
| Top setup and hold | met in both modes | routed, flat: func setup -379.6 ps at SS, hold -51.0 ps at FF (+19.6 ps inside the partitions); shift setup -2,447 ps, hold -233.5 ps at SS; open | own check flat_timing on top_route_4 |
| Partition routing | no overflow, no DRC | 0 overflow, 0 router and deck violations | module_receiver_route_2 |
| Scan chains | 10 a partition, 48 at the top, each shifts | all 48 shift on the top's final netlist with the partition's (34,340 flops, 1,079 cycles) | make scan-shift-top on top_route_4 |
| Four-state reset | no control output unknown after reset | passes | make fourstate |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS, recorded; top SIGNOFF FAIL on top_route_4 (electrical port buffer, and rows made stale by the new layout, since removed), with slack, ir and record open | module_receiver_route_2, top_route_4 |

## RTL freeze

The RTL is frozen at commit c08f3f2. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. The last changes before the freeze were the bank-by-bank release stage (R6, from top_groute_1) and the tracker's turn count after a resynchronisation (from the open branch of the coverage report). The release path from the bank select flops to the output register misses setup by about 115 ps after the top's clock tree (top_cts_1), together with 180 ps of core_clk skew; it is a candidate for a change under the freeze rule if the tree alone does not close it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from it counts. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | Does |
|---|---|
| `.ci/run` | the test command: signoff's lock, design, bench, coverage and mutants checks on both levels, the four-state simulation and the own checks' bad cases, the partition flow through global placement, `signoff run --early` on both levels and the floorplan and scan target check |
| `make sim` | the twelve bench runs in Verilator |
| `make model` | the two Murphi models |
| `make partition-place`, `make partition-route`, `make partition-gds`, `make partition-views-final` | the partition's flow, stage by stage, and its views for the top |
| `make top-place`, `make top-grt-balance`, `make top-cts`, `make top-groute`, `make top-route`, `make top-eco`, `make top-gds` | the top level's flow, stage by stage; the clock trees are balanced again on global-route parasitics ahead of the shift-mode stage, and the ECO stage repairs slew and hold on the routed and filled top ahead of the final database |
| `make own-checks` | flat timing, the Gray-bus report, and the clock and floorplan targets on the final databases |
| `make scan-shift-partition`, `make scan-shift-top`, `make fourstate` | the scan shift simulations and the four-state reset simulation |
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

`make gray-bus-report`, with the same run names, writes `build/handoff/salmon_gbx/salmon_gbx.gray_bus.txt`: every Gray pointer bit of the four partition copies, timed flat at SS and FF, with its flight from launch to the first synchronizer stage, its clock latencies, its arrival and its skew within the bus. A figure whose path crosses a net that also loads an SRAM pin rests on the SRAM's typical view and is marked as an estimate.
