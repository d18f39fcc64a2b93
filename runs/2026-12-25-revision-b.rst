Revision B: patches, tests and the first engine ECO runs
=========================================================

Revision B is specified in the Interface and programming model chapter, section Revision B, and its review rows E1
to E5 are in the design review. This record covers the two RTL patches, the tests written from the specification,
and the first runs of the engine's functional ECO on revision A's routed engine (build of ea4b09c).

Patches and tests
-----------------

ECO 1 (eco/eco1_engine.patch) changes one line of the scheduler: a context whose lookup response is held in the
engine's response register joins the candidates of that cycle's issue select, ``(ready | wake) & ~issuing``. ECO 2
(eco/eco2_cluster.patch) adds the 6-bit DISPATCH_LIMIT register to the dispatcher, its read-back, and the limit on
the round robin's candidates. The ring node already accepts address 0x000C.

The tests (eco/eco1_tests.patch, eco/eco2_tests.patch) were written from the specification alone. ``make bench-b``
builds revision A and revision B with their test patches and runs the 12 bench runs of the sign-off configuration
on revision B, the new cases on revision A with its own expectations (``+revision=a``), and compares the header bus
of both revisions at the reset value of DISPATCH_LIMIT:

::

  bench-b: 0 of 16 checks failed

On revision B, ECO 1's 50 cases (no other context ready, one and two others ready, a program word in the select
cycle, each for every context and with the response one cycle early, on time and one cycle late) and every ECO 2
case pass. Against revision A's RTL with revision B's expectations, eco_issue fails 35 cases ("third lookup picked in
r + 2 (or r + 3), expected r + 1") and eco_dispatch 19, which is the run that shows the tests fail on a bad design.

.. list-table::
   :header-rows: 1

   * - Workload, 2,000 headers, seed 1
     - Header interval (cycles)
     - Result latency, mean (cycles)
     - Result latency, max (cycles)
   * - Revision A
     - 2.43
     - 583.14
     - 757
   * - Revision A with ECO 2 at its reset value
     - 2.43
     - 583.14
     - 757
   * - Revision B
     - 2.49
     - 599.92
     - 762

Seeds 3 to 6 give 2.44 to 2.49 cycles on revision A and 2.43 to 2.48 on revision B, so the difference lies within
the spread of the seeds. Both meet the 3.0 cycle goal. The new cases read the engines' pins by hierarchical name;
whether sign-off's bench check accepts that was not tried, since ``signoff run`` has not run revision B's bench.
Revision A's bench holds each reset for 4 ring clock edges, while the interface specifies 8; the new cases use 8.

Engine ECO
----------

``make eco-engine-b`` synthesizes the patched RTL with revision A's synthesis script, compares the two netlists
register by register (scripts/eco_diff.py), copies the changed registers' input cones into revision A's final
database (flow/lib/eco_function.tcl), sweeps the dead gates, places the new cells in free sites with every other cell
locked, and routes. For ECO 1 it found 49 changed register and macro inputs (issuing, 20 ahead bits, the X stage's
valid, one-hot, PC and limit, and the instruction memory's address and enable), added 140 cells and removed 158,
with none resized or moved (scripts/eco_count.tcl and sign-off's frozen figures agree). On the placed but unrouted
result, ``signoff run signoff/ppe_engine_b.toml --only frozen,equiv`` passed both checks.

.. list-table::
   :header-rows: 1

   * - Route attempt
     - Stage time
     - Result
   * - 1
     - 2,430 s
     - DRT-1231 in pass 2 at the scan input of context 4's window_high[18]
   * - 2
     - 1,732 s
     - ended by the machine running out of memory beside the top's detailed route
   * - 3
     - 2,066 s
     - DRT-1231 at the same register of context 0
   * - 4
     - none
     - ended with the session that started it, before the ECO began
   * - 5
     - 2,569 s
     - the scan input nets of window_high[18] in all five contexts routed again; router violations 0, but 29 nets
       that the change did not touch got new wires (first _00017_), and the stage stopped on its own check
   * - 6
     - 2,811 s
     - untouched clock and port nets held as fixed wires; router violations 0, no clock or port net changed, 43
       neighbours rerouted, but a short was left on M2 and setup at SS missed by 146.7 ps (see below)
   * - 7
     - 2,690 s
     - new cells sized before legalization and the window clock leaf of context 0 routed again; router violations
       0, no short, no clock or port net changed, 46 neighbours rerouted

The router went from 1,331 violations after its first pass to 97 after the second in runs 1 and 3, and in run 5 to
none. Run 5's summary: 49 register inputs changed, 140 cells added, 158 dead cells swept, 120 nets routed again, 29
untouched nets changed, 25,915 cells at 45.6% utilization.

Since the router moves neighbouring wires as it routes, the stage now tells the nets that may move from those that
must not. An untouched net whose wires differ from the start, compared exactly as the database encodes them, stops
the stage if it belongs to the clock network (from a register's, clock gate's or macro's clock pin back through
buffers, inverters and clock gates to the port), is a supply or special net, or is on an engine port. Every other
such net is a neighbour that the router moved, and is counted and listed in eco_summary.txt, as the frozen check
counts rerouted nets. Compared this way, run 5's database had 4 changed clock nets (the root of
u_window_load.job_clk, a leaf of u_execute.operand_clk and the window clock leaves of contexts 0 and 4, each moved
by about one track near a pin) and 37 neighbours, so it would have failed. From run 6 on, the untouched clock and
port nets (2,480, and 2,479 in run 7) go to the router as fixed wires and get their routed type back after it.
``make eco-wires-bad`` runs the checks on revision A's routed engine: a copied clock wire on another net is found as
a short, a data net without its wires is counted as a neighbour, and the comparison fails on a clock leaf without its
wires, as it must.

In run 6 the router reported no violation, yet sign-off found a short on M2 at (48.84, 80.51) um between the window
clock leaf of context 0 and eco_net_112, the output of eco_cell_114, whose only pin access lies under that leaf. The
router had cleared the short by moving the fixed leaf in its own model, and never wrote the leaf back. The stage now
looks for overlaps between every routed net and the fixed ones after the route (it finds this short on run 6's
database and none on revision A's), and that leaf is routed again on purpose, listed with its reason in the ECO
settings.

Run 6 also missed setup at SS by 146.7 ps on 14 endpoints, all on the instruction memory's address. The copied cells
keep synthesis' sizes (an INVx1 drove 21.5 fF to the macro pin in 139 ps), and the estimate of 213.5 ps before
routing had timed the new nets without wires. On placement estimates the same cells give -131.1 ps. The stage now
sizes the new cells on placement estimates for the 200 ps reserve before they are legalized, with every other cell
and net held. In run 7 this resized 54 of the 140 new cells, most of them to SLVT, for +131.5 ps in the estimate.
Routed and extracted, the issue select meets the period with 115.0 ps left at SS
(runs/excerpts/ppe_engine_b_reserve_slack.txt). The 200 ps reserve belongs to revision A, where the final database
keeps 239.3 ps, so ECO 1 took 124.3 ps of it. The largest steps of that path are revision A's own cells that now
drive the new logic (place1492, a BUFx5, 70.7 ps, and _33271_, an AND2x2, 102.3 ps), which the stage holds. The stage's lines are in
runs/excerpts/ppe_engine_b_eco.txt. Run 7's ``make eco-engine-b`` took 3,018 s, 308 s of it for the final
database, stream and views, and ``make eco-count-engine-b`` passed with 140 cells added or moved.

.. list-table::
   :header-rows: 1

   * - Engine, routed and extracted
     - Revision A
     - Revision B, run 6
     - Revision B, run 7
   * - Setup at SS, worst
     - +12.4 ps
     - -146.7 ps (14 endpoints)
     - +10.1 ps
   * - Issue select at SS
     - +239.3 ps
     - -146.7 ps
     - +115.0 ps
   * - Hold at FF, worst
     - +3.5 ps
     - +3.5 ps
     - +3.6 ps
   * - Cells added or moved (eco_count)
     - none
     - 140
     - 140
   * - Neighbours rerouted
     - none
     - 43
     - 46
   * - SLVT cells
     - 1.0%
     - 1.0%
     - 1.2%
   * - Utilization
     - 45.6%
     - 45.6%
     - 45.6%

``signoff run signoff/ppe_engine_b.toml -j 4`` ran in full on the final database of each run
(runs/excerpts/ppe_engine_b_signoff.txt). On run 7 it took 5,413 s and gave ``SIGNOFF FAIL`` with 28 checks passed.
Frozen passed with no change to ports, pins, pin order, outline or clock tree, and counts 140 cells added, 158
removed, none resized or moved, and 461 nets rerouted. That figure is larger than the stage's own 121 nets routed
again and 46 neighbours, and the difference was not traced.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6 (4,906 s)
     - Run 7 (5,413 s)
     - Cause
   * - slack, setup func SS
     - -146.7 ps, 14 endpoints
     - pass, +10.1 ps
     - the new cells kept synthesis' sizes, now sized in the stage
   * - electrical, slew
     - eco_cell_95/Y at 327.9 ps
     - pass
     - the same weak new cells
   * - lvs and routing, shorts
     - 1 short on M2
     - pass
     - a fixed clock leaf that the router moved only in its own model, now routed again and looked for by the stage
   * - design, bench/inside
     - 9 places
     - 9 places
     - the ECO 1 test patch reads engine 0's lookup and header pins by hierarchical name (dut.u_engine_0), which
       the bench may not do
   * - record
     - error
     - error
     - runs/signoff.csv has no row for ppe_engine_b, and no run was made with ``--record``

The bench check passed all 15 runs on revision B, gatesim 24 of 24, and DRC, IR drop and mutants passed, so the two
misses that stand lie outside the layout. After ECO 1 the issue select still meets the period, with 115.0 ps
left at SS. The 200 ps reserve of the specification applies to revision A. The stage made no layout picture of revision B, and none was taken.

Top ECO
-------

The top's comparison found 6 new registers (u_dispatch.dispatch_limit), 11 changed register inputs and 171 cells to
copy. The patch it made is wrong: scripts/eco_diff.py decides by random simulation which logic changed and which
existing nets can be reused, and random patterns never reach a 16-bit register address, so the control clock gate's
enable and the ring node's read data were missed. Reuse must be proven formally before the top's ECO can run, so
``make eco-cluster-b`` has not been run, and its stream and views are not built.

The comparison now proves what it claims. Random patterns still find differences and candidates, but every input
that they show unchanged, every reused net and every constant is proven by Yosys's SAT (equiv_simple) on both
netlists cut at registers, macros and ports, with the cells modelled from the Liberty files, and a pair without a
proof, a timed-out one included, counts as changed. Revision A's final top of 25 December, 14:32 was compared with
revision B synthesized with revision A's top settings, since revision B's engine views do not exist yet and the top
sees the engine only by its unchanged pins. Of 13,735 inputs, 11 differ in the patterns, the proof shows 7 more
different (the enable of u_dispatch.u_control_gate.u_icg and u_ring_node.read_hold[0] to [5], the DISPATCH_LIMIT
read-back at ring address 0x000C), and 13,717 are proven unchanged, none undecided. The patch adds 6 registers,
rewires 18 inputs, copies 236 cells and reuses 35 nets, and 2 of the 20 nets that the earlier patch reused are not
equal. The run took 207 s on one thread, 128 s of it in the proofs. With the forced registers of the top's ECO
settings, which are no longer needed, the patch grows to 45 inputs and 323 cells, over the limit of 300.
``make eco-diff-bad`` shows the proof finding a change at one 16-bit address that the patterns miss.
``make eco-cluster-b`` has still not been run.

::

  BLOCK=ppe_cluster ECO_NETLIST=final.v ECO_JSON=eco_before.json yosys -q -c flow/lib/eco_json.tcl
  BLOCK=ppe_cluster ECO_NETLIST=synth.v ECO_JSON=eco_after.json yosys -q -c flow/lib/eco_json.tcl
  python3 scripts/eco_diff.py --before eco_before.json --after eco_after.json --top ppe_cluster \
    --liberty (the SS Liberty files of LVT, RVT and SLVT) --macros ppe_engine --nets eco_nets.txt \
    --ignore 'scan_out*' --force --out eco_patch.txt

Sign-off with the port-only cases
---------------------------------

With the revision B cases observing the cluster's ports (30d8217), ``signoff run signoff/ppe_engine_b.toml -j 2
--record`` on run 7's database passed 29 checks: lock, size, structure, design, frozen, lvs, grid, crossings, equiv,
electrical, parasitics, corners, slack, rtl, placement, exceptions, clocks, constrained, sdc, macros, power, routing,
bench, ir, coverage, gatesim, mutants, drc and goals. It failed only record, on the pending row ppe_engine_b:record,
which the run itself made stale. The row was removed and its figures are in runs/signoff.csv (43367fd). A repeat
without --record passed the 25 checks it reached and was stopped at the end of the working session before drc,
gatesim, mutants, goals and record, so SIGNOFF PASS is not yet shown. Both runs' lines are in
runs/excerpts/ppe_engine_b_signoff_record.txt.
