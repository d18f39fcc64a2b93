# Handbelle-PPE

Handbelle-PPE is the packet-header parser cluster of a 400G DPU. Headers of 128 bytes arrive at the west edge, are
spread over eight microcoded parse engines, and leave at the east edge as one 256-bit result per packet, in arrival
order. Each engine runs its parse program from a 256 x 128 instruction memory, holds 32 headers in two 64 x 256 banks
and parses five packets at once, yielding while a context waits on a table lookup. The cluster is built in ASAP7 at
892.9 MHz as two levels: ppe_engine, hardened once and placed eight times, and the top ppe_cluster.

![Placed engine: header banks west and east near the south pin edge, instruction memory north](runs/ppe_engine_place.png)

The design is not signed off. It is placed at both levels; the clock trees, routing and GDS are the next stage.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Packet clock at SS, placed engine | 1.120 ns, WNS no worse than -56 ps at placement | WNS +5.3 ps, TNS 0 | place stage at commit 005929b; runs/excerpts |
| Packet clock at SS, placed top | 1.120 ns, WNS no worse than -56 ps at placement | WNS -23.2 ps, TNS -33.3 ps; with global-route parasitics -545.2 ps on the table ports | place stage at commit 005929b; runs/2026-12-23-cluster-placement.rst |
| Issue select reserve | at least 200 ps | 295.9 ps | scripts/reserve_slack.tcl on the engine placed at 005929b |
| Dispatcher engine choice reserve | at least 150 ps | 283.4 ps | scripts/reserve_slack.tcl on the top placed at 005929b |
| Header interval (workload) | at most 3.0 cycles | 2.43 | sign-off bench run at 2bb8719 and again in CI |
| Contexts per engine | 3 to 5, nearest 26,000 cells meeting the goal | 5 (3.41, 2.87, 2.50 cycles at 3, 4, 5) | runs/2026-12-23-sizing.rst |
| Cells per engine | about 26,000 | 22,357 synthesized, 22,221 placed | synthesis and place reports |
| Top cells | about 18,000 | 19,077 synthesized, 30,845 placed | synthesis and place reports |
| Cells in total | about 226,000 | 197,933 synthesized | 8 x 22,357 + 19,077 |
| SRAM macros | 24 | 24 (3 an engine) | synthesis |
| Engine utilization | 46% on the routed database | 42.8% at placement | place report |
| Channels between engines | at most 12 um | 10.368 um | cluster floorplan |
| SLVT share | at most 25% a level | engine 0.9%, top 3.0% at placement | place reports |
| Scan chains | at most 800 flops, 10 an engine | engine 10 of 694 or 695, top 8 of 782 or 783 and 1 of 152 | place reports |
| Routing layers | engine M6, top M7 | not routed | |
| Static IR drop | 0.5% engine, 2.5% top | not run | |
| Setup and hold, extracted, both modes | met at SS and FF | not run | |
| Own checks | pass, and fail on a bad input | four-state reset simulation, scan shift simulation of both placed levels and the floorplan check pass | scripts/fourstate.sh, scripts/scan_shift.sh, scripts/check_floorplan.tcl at 005929b |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels; nothing else has run | signoff runs listed in runs/index.rst |

The locked limits give the planned size as 52,000 cells for the engine and 36,000 for the top, twice the
specification's estimates of 26,000 and 18,000. Sign-off allows 1.5 times that figure after synthesis, so its size
check is looser than the specification; the table above holds the design to the specification's figures.

Figures from placement rest on estimated wires and ideal clocks, and every figure that involves the fakeram
macros rests on their typical-only timing views, so these are estimates.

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
| `make ci` | sign-off's lock, design, bench and mutants checks at both levels, the engine through placement with its checks, the floorplan check and its bad input, the early sign-off of both levels, and the reserve slack of the issue select |
| `make BLOCK=ppe_engine place` | the engine through synthesis, floorplan, scan, global placement and placement (build/ppe_engine) |
| `make BLOCK=ppe_cluster place` | the top, with the engine's views built first |
| `scripts/size_contexts.sh` | trial synthesis and workload run at 3, 4 and 5 contexts |

`build/` may be a link to a scratch folder. Each stage saves its database there and runs again only when the content
of its inputs changes. THREADS pins the thread count (default 4).
