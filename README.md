# salmon-gbx

salmon-gbx is the die-to-die ADC sample receiver of one 212.5 Gb/s PAM4 lane of a 1.6T optical DSP, in ASAP7. It receives flits from a chiplet-attached ADC over four D2D modules of eight lanes, each on its own forwarded 1 GHz clock, deskews the lanes on a periodic marker, checks a CRC-8 per lane, crosses into the 1.125 GHz core clock through elastic buffers, reorders the flits in sixteen SRAM macros, requests retransmission of damaged or missing flits, and delivers 116-sample blocks in sequence order to the DSP. The top level `salmon_gbx` holds four copies of the hardened partition `module_receiver`.

![Routed top level, top_route_4](runs/pictures/top_route_4_layout.png)

![Routed partition, module_receiver_route_4](runs/pictures/module_receiver_route_4_layout.png)

The routed top level of top_route_4 and partition of module_receiver_route_4, drawn by flow/common/picture.tcl with wires, fill and taps hidden. Cells are shaded by unit as the legend under each picture gives. Registers are known by their RTL names, the release strips and output register by their placement regions, and the cells that synthesis or the flow numbered take the unit of most of their neighbours. The SRAM macros, the four partitions and the placement regions are outlined in grey.

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking ([specification](doc/specification.rst)), the [interface](doc/interface.rst) at every port and register, the [protocol model](doc/protocol_model.rst), the [integration notes](doc/integration.rst), the [verification reference](doc/verification.rst) and the [design review](doc/design_review.rst). The flow's runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `module_receiver` is signed off: module_receiver_route_4 gives SIGNOFF PASS under the current limits, recorded in runs/signoff.csv. The limits now give each level a die area goal (6,800 um² for the partition, 109,500 um² for the top) and share the static drop as 0.5% inside the partition and 2.0% at the top. The partition was resized to 196 rows (125.064 x 54.0 um, 57.9% at the start), and its grid has centred M5 straps and M6 straps 4.32 um apart, which took its drop from 0.512% (module_receiver_route_3) to 0.252%. The top level is not signed off.

The top's outline was derived again from the resized partitions (core 648.432 x 162.270 um, die 108,742 um²). The release output register stands in the SRAM band east of bank 3, and the bank select is registered for each bank and group of 32 bus bits. The tracker builds the link rules L2, L4 and O1 of the protocol model, with bench run link_rules. The M8 and M9 straps carry twice the copper, which on the routed layout of top_route_4 took the drop from 2.23% to 1.75% on VDD (runs/top_ir_1.rst). The shift-mode stage now follows the balance on global-route parasitics, and the ECO stage feeds the final database. On the resized partition's placement-stage views the release path read -162.5 ps at global route with ideal clocks, limited by weak strip buffers that the global-route stage's repair sizes (runs/top_groute_3.rst). A top built on module_receiver_route_3 (top_route_5) stopped in the balance on global-route parasitics, whose incremental route met 79 gcells of M6 overflow over bank 2, so the balance now routes the design afresh after each of two rounds. Wider read-select strips (top_route_6) broke the placement and were taken back. On module_receiver_route_4 the tree now reads 469.0 ps of core_clk insertion and 59.4 ps of skew on placement parasitics (531.2 ps and 52.8 ps in top_route_4), and at global route the bounded repair brought setup at SS from -180.6 to -65.7 ps; the fresh route after it read -261.5 ps with 158.9 ps of skew and 144 gcells of overflow, so that top (top_route_7) was not routed in detail. No top has been routed with these changes, so the top's figures below are still those of top_route_4, and every miss stands in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_blocks_per_kcycle) | at least 814 | 861 | bench run workload (signoff bench check) |
| Latency (bench_latency_cycles) | at most 18 core cycles | 12 | bench run latency (signoff bench check) |
| Bench runs on RTL | all pass | 12 of 12 (make sim on the merged RTL with L2, L4 and O1 built) | make sim |
| Mutants caught | 85% of 30, 70% of 20 more | salmon_gbx 30 of 30 and 20 of 20 with link_rules; module_receiver passes | signoff mutants check, doc/verification.rst |
| Coverage of lines and branches | 90% each | salmon_gbx 100% of lines, 99.5% of branches; module_receiver 100% and 100% | signoff coverage check |
| Partition size | about 20,000 placed instances by the statement of work, planned at 21,600 cells at synthesis and 31,800 routed with taps | 21,562 cells at synthesis, 31,197 routed with 788 taps, DESKEW_DEPTH 4 | module_receiver_route_4 |
| Top size | about 15,000 placed instances by the statement of work (95,000 in all), planned at 28,000 cells at synthesis and 53,000 routed with taps | 28,014 cells and 20 macros at synthesis, 53,033 routed with 8,870 taps (44,163 without), 180,089 in all with four partitions | top_route_4 |
| Partition utilization | 58% | 57.9% at the start, 71.5% routed | own check targets, module_receiver_route_4 |
| Die area | at most 6,800 um² partition, 109,500 um² top | 6,753.5 um² partition; top 111,609.9 um² on top_route_4, 108,741.9 um² by the new floorplan, open | module_receiver_route_4, top_route_4 |
| Top utilization | 53% | 53.0% at the start, 55.3% routed | top_place_3, top_route_4 |
| Channels between partitions | at most 12 um | 10.152 um | top_place_3 |
| Top global route | no overflow over the SRAM band | 0 overflow, and detailed routing with no violation (top_route_3: 21 and 8) | top_route_4 |
| rxclk insertion and skew | 350 ps, 80 ps | at most 271.5 ps, 51.8 ps skew at SS | own check clock_targets on top_route_4 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | routed and extracted at SS: 627.4 ps; skew 145.1 ps with the SRAM clock pins (105.4 ps over registers and partition flops), 108.9 ps at FF; open | own check clock_targets on top_route_4, final stage report |
| cfg_clk insertion | 350 ps | 337.0 ps mean, routed | top_route_4 |
| SLVT share | at most 25% of cells | 4.1% partition, 14.3% top | own check targets, top_route_4 |
| Gray-bus spread and flight | 120 ps, 800 ps | all four instances at the top: 27.5 ps, 183.3 ps at SS | own check gray_bus on top_route_4 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.252% (module_receiver_route_4); top 2.33% VDD, 2.38% VSS, open (top_route_4), 1.75% and 1.64% with twice the M8 and M9 copper in a trial on that layout (top_ir_1) | module_receiver_route_4, top_route_4, top_ir_1 |
| Partition setup and hold at sign-off | met in both modes, 6 ps hold margin kept | setup +80.1 ps; hold +9.2 ps (worst of modes and corners) | module_receiver_route_4 |
| Top setup and hold | met in both modes | routed, flat: func setup -379.6 ps at SS, hold -51.0 ps at FF (+19.6 ps inside the partitions); shift setup -2,447 ps, hold -233.5 ps at SS; open | own check flat_timing on top_route_4 |
| Partition routing | no overflow, no DRC | 0 overflow, 0 router and deck violations | module_receiver_route_4 |
| Scan chains | 10 a partition, 48 at the top, each shifts | all 48 shift on the top's final netlist with the partition's (34,340 flops, 1,079 cycles) | make scan-shift-top on top_route_4 |
| Four-state reset | no control output unknown after reset | passes | make fourstate |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS, recorded (module_receiver_route_4); top SIGNOFF FAIL on top_route_4 (electrical port buffer, and rows made stale by the new layout, since removed), with slack, ir and record open | module_receiver_route_4, top_route_4 |

## RTL freeze

The RTL is frozen at commit c08f3f2. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. The last changes before the freeze were the bank-by-bank release stage (R6, from top_groute_1) and the tracker's turn count after a resynchronisation (from the open branch of the coverage report). The release path from the bank select flops to the output register misses setup by about 115 ps after the top's clock tree (top_cts_1), together with 180 ps of core_clk skew; it is a candidate for a change under the freeze rule if the tree alone does not close it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from it counts. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | Does |
|---|---|
| `.ci/run` | the test command: signoff's lock, design, bench, coverage and mutants checks on both levels, the four-state simulation and the own checks' bad cases, the partition flow through detailed placement, `signoff run --early` on both levels and the floorplan and scan target check on the partition's legal placement |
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

`make gray-bus-report`, with the same run names, writes `build/handoff/salmon_gbx/salmon_gbx.gray_bus.txt`: every Gray pointer bit of the four partition copies, timed flat at SS and FF, with its flight from launch to the first synchronizer stage, its clock latencies, its arrival and its skew within the bus. A figure whose path crosses a net that also loads an SRAM pin rests on the SRAM's typical view and is marked as an estimate. The report of top_route_7, on the partition of module_receiver_route_4, is committed as [doc/salmon_gbx.gray_bus.txt](doc/salmon_gbx.gray_bus.txt): all 34 checks pass at SS and FF.
