# Handbelle-PPE

Handbelle-PPE is the packet-header parser cluster of a 400G DPU. Headers of 128 bytes arrive at the west edge, are
spread over eight microcoded parse engines, and leave at the east edge as one 256-bit result per packet, in arrival
order. Each engine runs its parse program from a 256 x 128 instruction memory, holds 32 headers in two 64 x 256 banks
and parses five packets at once, yielding while a context waits on a table lookup. The cluster is built in ASAP7 at
892.9 MHz as two levels: ppe_engine, hardened once and placed eight times, and the top ppe_cluster.

![Routed engine: header banks west and east near the south pin edge, instruction memory north](runs/ppe_engine_route.png)

The design is not signed off. The build folder was empty on 2026-12-27, so both levels were built again by make from
synthesis, with three changes since the last builds: the ring node answers every access within a bound while
requests fill the ring (d83b8c9), scan_en is timed in the shift mode at both levels (2de3bb4), and the engine views
allow 200 ps of transition at the engine's data inputs (5aa6cb0). The figures of this rebuild are in
runs/2026-12-27-rebuild-ring-scan-enable.rst.

The engine was built by make from 10:34 to 11:35 at 12 threads (every stamp matches the files of 0d3534e). It is
routed with no router violation, extracted, streamed to GDS and has its LEF and Liberty views: 25,990 cells, setup
+9.6 ps at SS and hold +9.3 ps at FF, 45.6% utilization. The issue select keeps 234.3 ps on the final database and
the scan shift simulation passes on the final netlist. scan_en in the shift mode meets hold by 13.7 ps at FF and setup
by 4.27 ns at SS. Its full sign-off run on this build (14:13 to 15:18, with --record) passes 27 checks and fails
on one: static IR drop on VSS reads 0.71% against 0.5% (4.96 mV at the east end of the row just below the east
header bank, whose VSS rail is fed from its west end only), with the activity of the steady-state workload run; VDD
reads 0.35%. Timing passes with setup +9.56 ps at SS and hold +9.27 ps at FF in both modes, and so do equivalence,
gate-level simulation, coverage, mutants, DRC and LVS (runs/excerpts/ppe_engine_signoff_rebuild.txt). The engine is
therefore not signed off on this build; the earlier SIGNOFF PASS (769aebb) was on the build of ea4b09c.

The top was built by make from 11:35 (every stamp matches the files of 0d3534e). Its global route stage ended at
14:40 with no overflow, setup +4.0 ps at SS and hold +30.0 ps at FF on the global routes, 63 pins over the slew limit
and none over capacitance, and 54,191 cells (2,163 SLVT, 4.0%; 69.8% utilization). The stage took 2 h 54 min:
1 h 28 min in the slew repair on the global routes (4,073 repeaters, each followed by a global route of the changed
nets inside the resizer) and 1 h 13 min in the timing rounds on the global routes (2,564 hold cells in the first).
Its detailed route started at 14:40 at 12 threads and ended its first pass with 22,558 violations in about 37 min,
and its second pass read 7,268 at 80% when it was stopped by its id at the landing of this session, so the rebuild has
no routed figures yet.

The top's earlier builds and their sign-off runs are recorded in runs/ (runs/index.rst). The first full sign-off run
of the top, on the build of 42d31ed, failed on slack, electrical limits, clock slew and port skew, one unbounded
crossing, VSS drop, routing rules, DRC and LVS; each class was traced to its cause and fixed in the flow
(runs/2026-12-25-cluster-route-repair.rst, runs/2026-12-25-cluster-rebuild.rst, runs/2026-12-26-port-wires.rst,
runs/2026-12-26-ports-tree-eco-guides.rst). Until a top built by make gives its own figures, signoff/pending lists
each miss with the last figure measured.

The engine's timing views are computed again after write_timing_model with the engine's derates, at stated
transition and load limits, and with the earliest arrivals at FF and TT, because the bare views read up to 55 ps
better than flat timing (runs/2026-12-26-views-flat-timing.rst). The data inputs' transition limit was raised from
100 to 200 ps at SS, which moves the setup arcs into the engine 16.3 to 17.9 ps later. It took 1,824 repeaters off
the top's global route, not the 5,553 buffers counted in front of engine pins at 100 ps: 5,321 engine pins are still
driven by a buffer, most of them the bus's own taps to each engine.

Revision B is specified (doc/interface.rst, section Revision B) and reviewed (doc/design_review.rst, rows E1 to E5).
Its RTL changes and tests are patches in eco/, and make bench-b passes every old and new case on revision B while the
new cases fail on revision A (0 of 16 checks failed at b4263b8; doc/verification.rst). The engine's ECO (make
eco-engine-b) gave SIGNOFF PASS on the engine built at ea4b09c (e0c7413, run 7: 140 cells, setup +10.1 ps at SS,
hold +3.6 ps at FF; runs/excerpts/ppe_engine_b_signoff_pass.txt). On the engine rebuilt on 2026-12-27 the same ECO
adds its 140 cells but stops at its own check with 3 shorts between new nets and fixed clock leaves, so revision B's
engine has no final database on this build and its sign-off was not run again (signoff/pending, eco_engine_b). The
top's ECO is tried to its sizing on an older routed top (71f200d): the dispatcher's choice keeps +58.4 ps and the
ring-to-packet paths +59.0 ps on placement estimates with 276 of the 300 cells. It has not been routed, since revision
A's top has no final database.

The RTL is frozen at commit 98b0fb1. From then on an RTL change needs a reason from a report, a review or a failing
test. At freeze the engine holds 25,335 standard cells of 4,693.0 um2, 2,564 tap cells of 74.8 um2 and three
fakeram macros of 4,516.7 um2 (global route at 98b0fb1). At 46% utilization that gives a core of 142.560 x 142.560 um
and a die of 144.720 x 144.720 um, which flow/ppe_engine/setup.tcl now fixes.

Since freeze the RTL has changed twice, each for a failing test. At c48e7a8 the assertions were made to start after
four reset edges in a row, because sign-off's gate-level runs start from random register values; these lines are left
out of synthesis. At d83b8c9 the ring node was changed so that a waiting reply leaves in the slot of a request to the
node and that request becomes the next access: before, a reply left only in an empty slot, so requests retried in
every slot kept it waiting for as long as they went on (the retry case of ring_busy). The engine's netlist is
unchanged by either; the top gains one register.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Packet clock at SS, engine | 1.120 ns, met after extraction | sign-off +9.56 ps | full sign-off run of the engine rebuilt at 0d3534e; runs/2026-12-27-rebuild-ring-scan-enable.rst |
| Hold at FF, engine | met after extraction | sign-off +9.27 ps in both modes | same run |
| Packet clock at SS, top | 1.120 ns, met after extraction | no final top; the rebuild of 0d3534e reads +4.0 ps on its global routes; last routed and extracted figure -29.8 ps (18 endpoints), on the top routed from the global route of c6a3b71 before its ECO; last sign-off run -1.5 ps (42d31ed) | runs/2026-12-27-rebuild-ring-scan-enable.rst; runs/2026-12-26-ports-tree-eco-guides.rst |
| Issue select reserve | at least 200 ps | 234.3 ps on the final database of the engine rebuilt at 0d3534e; revision B kept 115.0 ps after ECO 1 on the engine of ea4b09c (e0c7413, run 7); the 200 ps reserve is revision A's | scripts/reserve_slack.tcl with RESERVE_STAGE=final |
| Dispatcher engine choice reserve | at least 150 ps | 283.4 ps | scripts/reserve_slack.tcl on the top placed at 005929b |
| Header interval (workload) | at most 3.0 cycles in steady state | 2.69 over headers 3,000 to 5,800 of 6,000; revision B 2.71; four contexts 3.10 (revision B 3.07), which misses the goal | `signoff run signoff/ppe_cluster.toml --only design,bench` at 994d0e2; `make bench-b` at 994d0e2; runs/2026-12-23-sizing.rst |
| Contexts per engine | 3 to 5, nearest 26,000 cells meeting the goal | 5 (3.70, 3.10, 2.70 cycles at 3, 4, 5 over headers 3,000 to 5,800) | `scripts/size_contexts.sh 4` at 0f22075; runs/2026-12-23-sizing.rst |
| Cells per engine | about 26,000 | 25,990 routed | engine rebuilt at 0d3534e |
| Top cells | about 18,000 of function; about 54,000 with repeaters and hold cells (corrected plan) | function 17,947; 54,191 at the global route of 0d3534e (24,620 repeaters, 9,424 hold cells, 1,460 port buffers); 37,925 routed at 42d31ed, the last routed count | scripts/cell_classes.tcl; the specification's count by class; runs/2026-12-27-rebuild-ring-scan-enable.rst |
| Cells in total | about 226,000 | 262,111 (8 x 25,990 routed + 54,191 at the top's global route) | the engine and top builds of 0d3534e |
| SRAM macros | 24 | 24 (3 an engine) | synthesis |
| Engine utilization | 46% on the routed database | 45.6% | engine sign-off run |
| Channels between engines | at most 12 um | 10.368 um | cluster floorplan |
| SLVT share | at most 25% a level | engine 1.0% routed, top 4.0% at its global route | area reports of the rebuild of 0d3534e |
| Scan chains | at most 800 flops, 10 an engine | engine 10 of 694 or 695, top 8 of 782 or 783 and 1 of 153 | chain reports of the rebuild of 0d3534e; scan shift simulation on its final engine |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.6% | CI at 0d3534e |
| Mutants | 26 of 30 and 14 of 20 | engine 29 and 19, top 29 and 20 | CI at 0d3534e |
| Routing layers | engine M6, top M7 | engine routed on M2 to M6 with 0 router violations (0d3534e); top: the rebuild of 0d3534e is in its detailed route on M2 to M7; the top routed from the global route of c6a3b71 ended with 0 router violations | runs/2026-12-27-rebuild-ring-scan-enable.rst; runs/2026-12-26-ports-tree-eco-guides.rst |
| Static IR drop | 0.5% engine, 2.5% top | engine VDD 0.35%, VSS 0.71% (the rebuild of 0d3534e, a rail fed from one end; 0.36% on the build of ea4b09c); top VDD 1.03%, VSS 1.15% on the measurement database of the rebuild routed at cb3c8e9 | engine sign-off run at 0d3534e; runs/excerpts/ppe_cluster_meas_checks.txt |
| Setup and hold, extracted, both modes | met at SS and FF | engine met: func setup +9.56 ps, shift setup +4.27 ns (on scan_en, now timed), hold +9.27 ps in both modes; top: no final top; last sign-off run (42d31ed) setup -1.5 ps at one output port, hold -16.4 ps at FF and -61.1 ps in shift at the ring crossing; routed from c6a3b71's global route before its ECO: setup -29.8 ps, hold -2.1 ps at FF | engine sign-off run at 0d3534e; runs/2026-12-26-ports-tree-eco-guides.rst |
| Own checks | pass, and fail on a bad input | four-state reset simulation and scan shift of the placed engine pass, and each fails on its bad input (CI at 0d3534e); scan shift passes on the final engine of 0d3534e and on the final top of 42d31ed; floorplan check passes on the engine placed at 0d3534e; flat timing fails in all eight sessions on the measurement database of cb3c8e9, on that database's own misses, and no final top of the rebuild has been timed flat | scripts/ and Makefile targets; doc/verification.rst; runs/2026-12-26-views-flat-timing.rst |
| Sign-off | SIGNOFF PASS at both levels | engine: full sign-off run on the rebuild of 0d3534e fails only on VSS drop (0.71% against 0.5%), 27 checks passed; the earlier SIGNOFF PASS was on the build of ea4b09c; revision B engine: SIGNOFF PASS on the engine of ea4b09c (e0c7413, run 7), and on the engine of 0d3534e its ECO stops at 3 shorts with fixed clock leaves, so no run; top: no final database from make; first full run (42d31ed) failed on slack, electrical, clocks, constrained, crossings, routing, ir, drc and lvs | full sign-off runs; runs/2026-12-27-rebuild-ring-scan-enable.rst; signoff/pending |

The locked limits give the planned size as 52,000 cells for the engine and 36,000 for the top, twice the
specification's estimates of 26,000 and 18,000. Sign-off allows 1.5 times that figure after synthesis, so its size
check is looser than the specification; the table above holds the design to the specification's figures.

Figures before extraction rest on estimated wires, and every figure that involves the fakeram macros rests on their
typical-only timing views, so these are estimates.

## Layout

```
                      north: tbl0_*, tbl1_*
   +---------+--+---------+--+---------+--+---------+
   |  E0     |ch|  E1     |ch|  E2     |ch|  E3     |   R0, pins south
   +---------+--+---------+--+---------+--+---------+
 W | hdr in, dispatch, pass-through | arbiter, ring node | collect, pass-through | E
   +---------+--+---------+--+---------+--+---------+
   |  E4     |ch|  E5     |ch|  E6     |ch|  E7     |   MX, pins north
   +---------+--+---------+--+---------+--+---------+
                      south: ring_*, scan_*, clocks, resets
```

![Placement density of the top](runs/ppe_cluster_place.png)

![Routed top: table nets on M7 over E1 and E2, ring, scan and clock nets over E5 and E6](runs/ppe_cluster_route.png)

![Global-route congestion of the engine, blue empty to red full](runs/ppe_engine_global_route_congestion.png)

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module a file |
| models/ | simulation models of the two fakeram macros |
| tb/ | reference model, stimulus package and the self-checking testbench; tb/cells holds a simulation model of the clock-gate cell |
| tests/cases/ | the reference parse program (assembly, image and its assembler) and the floorplan check's bad input |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | the Tcl flow library (flow/lib) and each level's setup, floorplan, clock and ECO files |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions read by sign-off |
| doc/ | the specification, interface, integration notes, review table and verification plan |
| scripts/ | the project's own checks and the context sizing run |
| runs/ | run records and their table |

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks at both levels, the engine through placement with its checks, the floorplan check and its bad input, the early sign-off of both levels, the reserve slack of the issue select, and the four-state and scan shift simulations with their bad inputs |
| `make BLOCK=ppe_engine finish views` | the engine through synthesis, floorplan, scan, placement, clock tree, global and detailed route, ECO, the final database and GDS, and its LEF and Liberty views, one session a corner (build/ppe_engine) |
| `make BLOCK=ppe_cluster finish` | the top on the engine's routed views, with the engine's GDS merged; it first runs the engine's own make. `ENGINE_VIEWS=` on the command line keeps the engine's views as they are, and leaves them out of the stage stamps |
| `make handoff` | the views of every level of both revisions in build/handoff (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF for each corner, a stand-alone SDC for each mode, pin order); it stops when a level's files are missing or older than their inputs, and `HANDOFF_LEVELS` picks levels |
| `make bench-b` | revision B's testbench (revision A's with the test patches) on the patched RTL, and the new cases on revision A |
| `make eco-engine-b`, `make eco-cluster-b` | revision B of each level as a functional ECO on revision A's final database, with its cell count against revision A |
| `make signoff` | both levels rebuilt, `signoff run` at each level, flat timing, the scan shift and four-state simulations and each own check's bad input |
| `scripts/size_contexts.sh` | trial synthesis and workload run at 3, 4 and 5 contexts |

`build/` may be a link to a scratch folder. Each stage saves its database there and runs again only when the content
of its inputs changes. Each level pins its thread count (12 for the engine, 8 for the top and 12 for the top's detailed route), which the
stamps record.
The global route stage draws its congestion map with `convert`.
