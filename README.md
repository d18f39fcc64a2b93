# Handbelle-PPE

Handbelle-PPE is the packet-header parser cluster of a 400G DPU. Headers of 128 bytes arrive at the west edge, are
spread over eight microcoded parse engines, and leave at the east edge as one 256-bit result per packet, in arrival
order. Each engine runs its parse program from a 256 x 128 instruction memory, holds 32 headers in two 64 x 256 banks
and parses five packets at once, yielding while a context waits on a table lookup. The cluster is built in ASAP7 at
892.9 MHz as two levels: ppe_engine, hardened once and placed eight times, and the top ppe_cluster.

![Routed engine: header banks west and east near the south pin edge, instruction memory north](runs/ppe_engine_route.png)

The design is not signed off: the engine is, and the top is not. The engine is routed with no router violation,
extracted, streamed to GDS and has its LEF and Liberty views, built by make at commit ea4b09c
(runs/2026-12-24-engine-input-budget.rst). Its full sign-off run at commit 769aebb gives SIGNOFF PASS, with setup
+12.4 ps at SS and hold +3.5 ps at FF in both modes, IR drop 0.35% on VDD and 0.36% on VSS, and every other check
passed (runs/2026-12-24-engine-signoff-budget.rst). The run before it, at ea4b09c, had failed only on the project's
configuration: stale rows of signoff/pending and the port budgets, which had not yet been given the functional inputs'
60 ps minimum that the engine's constraints now take.

The top is not signed off. Its first full sign-off run, on the build of 42d31ed, failed on slack, electrical limits,
clock slew and port skew, one unbounded crossing, VSS drop (6.59%), routing rules, DRC and LVS
(runs/2026-12-25-cluster-route-repair.rst). Each class was traced to its cause and fixed in the flow
(runs/2026-12-25-cluster-rebuild.rst), and the top was rebuilt by make from synthesis and routed twice since. On the
routed rebuild of cb3c8e9, checked as a measurement database outside make, IR drop now passes (1.03% on VDD and 1.15%
on VSS against 2.5%), the crossing and constraint checks failed only on a stale scan_out crossing entry and a stale
pending row, both now removed, and the clocks check still fails on clock-pin slew (259.1 ps at TT against 60 ps) and
port skew (63.7 ps at SS against 56 ps). The clock tree's leaves are cut to 40 um and 20 registers since 6f1bac7,
which reads 36.2 ps and 34.0 ps on placement estimates, but that tree has not been routed. The global route of
c6a3b71 buffers the output ports over the engines and repairs slew with a wider margin, leaving 13 slew misses on the
global routes with setup +4.1 ps and hold +30.0 ps (47,373 cells), and its detailed route by make ends with no
violation in 2 h 46 min. Extracted by the ECO stage, it reads setup -29.8 ps at SS (18 endpoints) and hold -2.1 ps at
FF (1 endpoint), against -56.5 ps and -9.6 ps on the previous build. The ECO stage's own route, which had routed the
whole top again, now takes the global route stage's layer settings (runs/2026-12-26-ports-tree-eco-guides.rst). No
routed top of the rebuild has a final database made by make yet, and signoff/pending lists each miss with its figure.

The gap between the engine's timing views and flat timing is explained (runs/2026-12-26-views-flat-timing.rst).
The flat timing script had dropped the engines' part of every net across their edges, so engine outputs drove no
wire; it now keeps them and checks all 8,228 boundary nets (cf54fb6). Against the corrected flat timing, the bare views
were still optimistic, by up to 55 ps for setup into the engines at SS and 11 ps for hold out of them at FF, because
write_timing_model applies no derate to check arcs, models inputs at an ideal transition and gives each delay arc
its latest arrival. The views are now computed again with the engine's derates, at stated transition and load
limits, and with the earliest arrivals at FF and TT (a63de4d, f4c5700, 3f80d5d): hold out of the engines reads 27.6 ps
through the views against 29.4 ps flat at FF, and into them 3.6 against 14.6 ps. The top is being built again from
synthesis on these views, with engine outputs over their limit buffered at its global route; its ECO now routes in
a session of its own, since the ECO session on a copy of the routed top of c6a3b71 reached 7 router violations and
was stopped by the kernel at 45 GB (8ac9b95). That new build of the top (make, started at 18:40 on 2026-12-26 at
3f80d5d's flow and resumed at b69c8b2 with the same stage scripts) ended its global route stage at 02:22 on
2026-12-27 with no overflow, setup +14.4 ps at SS and hold +30.0 ps at FF on the global routes, 14 pins over the slew
limit and 2 over capacitance, and 55,686 cells, 5,553 of them buffers in front of engine pins for the views' 100 ps
transition limit (runs/2026-12-27-cluster-global-route-views.rst). Its detailed route was started and then stopped by
its id at landing, 70% into its second pass (first pass 20,536 violations in 48 min, as many as the route of
c6a3b71), so it has no routed figures yet.

Revision B is specified (doc/interface.rst, section Revision B) and reviewed (doc/design_review.rst, rows E1 to E5).
Its RTL changes and tests are patches in eco/. The new cases observe the cluster's ports only (30d8217), and make
bench-b passes every old and new case on revision B while the new cases fail on revision A (doc/verification.rst).
The engine's ECO (make eco-engine-b, scripts at e0c7413, its seventh run) adds 140 cells to revision A's routed engine
and routes them with no violation. Its full sign-off run on 2026-12-26 gives SIGNOFF PASS with 30 checks passed,
among them timing (setup +10.1 ps at SS, hold +3.6 ps at FF), equivalence, the frozen layout, gate-level simulation,
mutants, DRC, LVS and IR drop (runs/excerpts/ppe_engine_b_signoff_pass.txt). Its issue select meets the period with
115.0 ps left at SS, so ECO 1 took 124.3 ps of the 239.3 ps that revision A kept for it. The top's ECO is tried to its
sizing on an older routed top (71f200d): the dispatcher's choice keeps +58.4 ps and the ring-to-packet paths +59.0 ps
on placement estimates with 276 of the 300 cells. It has not been routed, since revision A's top has no final
database.

The RTL is frozen at commit 98b0fb1. From then on an RTL change needs a reason from a report, a review or a failing
test. At freeze the engine holds 25,335 standard cells of 4,693.0 um2, 2,564 tap cells of 74.8 um2 and three
fakeram macros of 4,516.7 um2 (global route at 98b0fb1). At 46% utilization that gives a core of 142.560 x 142.560 um
and a die of 144.720 x 144.720 um, which flow/ppe_engine/setup.tcl now fixes.

Since freeze the RTL has changed once, at commit c48e7a8, for a failing test: sign-off's gate-level runs start from
random register values, and the assertions fired before their domain's reset had been seen. The assertions now start
after four reset edges in a row (the port checks after their clock's first edge). These lines are left out of
synthesis, and the synthesized netlists of both levels are unchanged.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Packet clock at SS, engine | 1.120 ns, met after extraction | sign-off +12.4 ps | full sign-off runs of the engine built at ea4b09c; runs/2026-12-24-engine-signoff-budget.rst |
| Hold at FF, engine | met after extraction | sign-off +3.5 ps in both modes | same run |
| Packet clock at SS, top | 1.120 ns, met after extraction | sign-off -1.5 ps at one output port (tbl1_req_key[16]) at 42d31ed; the rebuild routed at cb3c8e9 and extracted by its ECO stage, -56.5 ps before the ECO (41 endpoints); the global route of c6a3b71 +4.1 ps on the global routes and -29.8 ps (18 endpoints) routed and extracted before its ECO; the global route of b69c8b2, on the engine views with margins, +14.4 ps on the global routes | full sign-off run of the top built at 42d31ed; runs/2026-12-26-port-wires.rst; runs/2026-12-26-ports-tree-eco-guides.rst |
| Issue select reserve | at least 200 ps | 239.3 ps on the final database (300.7 ps placed); revision B keeps 115.0 ps after ECO 1 on its final database (e0c7413, run 7); the 200 ps reserve is revision A's | scripts/reserve_slack.tcl with RESERVE_STAGE=final on the engine built at ea4b09c, run on 2026-12-25 |
| Dispatcher engine choice reserve | at least 150 ps | 283.4 ps | scripts/reserve_slack.tcl on the top placed at 005929b |
| Header interval (workload) | at most 3.0 cycles in steady state | 2.69 over headers 3,000 to 5,800 of 6,000; revision B 2.71; four contexts 3.10 (revision B 3.07), which misses the goal | `signoff run signoff/ppe_cluster.toml --only design,bench` at 994d0e2; `make bench-b` at 994d0e2; runs/2026-12-23-sizing.rst |
| Contexts per engine | 3 to 5, nearest 26,000 cells meeting the goal | 5 (3.70, 3.10, 2.70 cycles at 3, 4, 5 over headers 3,000 to 5,800) | `scripts/size_contexts.sh 4` at 0f22075; runs/2026-12-23-sizing.rst |
| Cells per engine | about 26,000 | 25,933 routed | engine built at ea4b09c |
| Top cells | about 18,000 of function; about 43,000 with repeaters and hold cells (corrected plan) | function 17,952; 37,925 routed at 42d31ed; 43,914 routed at cb3c8e9 before its ECO; 47,373 at the global route of c6a3b71 (1,160 more repeaters, 2,205 more hold cells, 94 port wire buffers); 55,686 at the global route of b69c8b2 (26,444 repeaters, 5,553 of them in front of engine pins for the views' 100 ps limit; 9,123 hold cells), against about 56,000 planned with views at that limit | scripts/cell_classes.tcl; the specification's count by class; runs/2026-12-27-cluster-global-route-views.rst |
| Cells in total | about 226,000 | 245,389 (8 x 25,933 + 37,925, both routed); 263,150 with the top at the global route of b69c8b2 | the engine and top builds above |
| SRAM macros | 24 | 24 (3 an engine) | synthesis |
| Engine utilization | 46% on the routed database | 45.6% | engine sign-off run |
| Channels between engines | at most 12 um | 10.368 um | cluster floorplan |
| SLVT share | at most 25% a level | engine 1.0%, top 2.7%, both routed | area reports of the final databases |
| Scan chains | at most 800 flops, 10 an engine | engine 10 of 694 or 695, top 8 of 782 or 783 and 1 of 152 | scan shift simulation on the final databases at 42d31ed |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.6% | engine sign-off run; top at 21a2792 and in CI |
| Mutants | 26 of 30 and 14 of 20 | engine 28 and 19, top 29 and 20 | engine sign-off run; top at 21a2792 and in CI |
| Routing layers | engine M6, top M7 | engine routed on M2 to M6 with 0 router violations; top routed on M2 to M7 with 0 router violations (stamps of cb3c8e9, and again from the global route of c6a3b71 in 2 h 46 min) | runs/2026-12-26-port-wires.rst; runs/2026-12-26-ports-tree-eco-guides.rst |
| Static IR drop | 0.5% engine, 2.5% top | engine VDD 0.35%, VSS 0.36%; top VDD 1.03%, VSS 1.15% on the measurement database of the rebuild routed at cb3c8e9 (final written outside make; 6.59% on VSS at 42d31ed, before the straps of ff09159) | engine sign-off run; runs/excerpts/ppe_cluster_meas_checks.txt |
| Setup and hold, extracted, both modes | met at SS and FF | engine met: func setup +12.4 ps, shift setup +5.52 ns, hold +3.5 ps in both modes; top: setup -1.5 ps at one output port, hold -16.4 ps at FF (38 endpoints) and -61.1 ps in shift at the ring crossing at 42d31ed; routed from ff60f94's global route, func only, the ECO stage's extraction: setup -56.5 ps, hold -9.6 ps at FF; routed from c6a3b71's global route (make, 2026-12-26), before its ECO: setup -29.8 ps (18 endpoints), hold -2.1 ps at FF (1 endpoint) | sign-off runs of both levels; runs/2026-12-26-port-wires.rst; runs/2026-12-26-ports-tree-eco-guides.rst |
| Own checks | pass, and fail on a bad input | four-state reset simulation passes (c48e7a8); scan shift passes on the final databases of both levels (42d31ed); floorplan check passes on the engine placed at ea4b09c; flat timing (corrected at cf54fb6) fails in all eight sessions on the measurement database of the rebuild routed at cb3c8e9, on that database's own misses (func setup -90.1 ps at SS into an engine, hold -9.6 ps at FF); its boundary check fails on a doubled SPEF as it should; against it the engine views with margins err on the safe side for hold at FF (27.6 against 29.4 ps out of the engines, 3.6 against 14.6 ps into them) | scripts/ and Makefile targets; doc/verification.rst; runs/2026-12-26-views-flat-timing.rst; runs/excerpts/ppe_cluster_meas_flat_timing_corrected.txt |
| Sign-off | SIGNOFF PASS at both levels | engine: SIGNOFF PASS (28 checks, repeated on 2026-12-25 on the same GDS); revision B engine (e0c7413, run 7): SIGNOFF PASS, 30 checks (2026-12-26); top: first full run (42d31ed) fails on slack, electrical, clocks, constrained, crossings, routing, ir, drc and lvs; on the measurement database of the rebuild routed at cb3c8e9, ir, grid, power, crossings and constrained pass and clocks fails; no final top from make | full sign-off runs; runs/excerpts/ppe_cluster_meas_checks.txt; signoff/pending |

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
