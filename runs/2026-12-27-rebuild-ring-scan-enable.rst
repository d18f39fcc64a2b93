Rebuild with the ring node repair and the scan enable timed in shift
====================================================================

The build folder was empty on 2026-12-27, so both levels were built again by make from synthesis. The builds take
three changes with them: the ring node's repair for the retry livelock (d83b8c9), the scan enable timed in the shift
mode at both levels (2de3bb4), and engine views whose data inputs allow 200 ps of transition at SS (5aa6cb0).

Engine
------

``make BLOCK=ppe_engine BUILD=build/ppe_engine finish views`` ran from 10:34 to 11:35 at 12 threads. Every stamp of
the build matches the files of 5aa6cb0 and later commits: the ring node does not enter the engine, whose synthesis ran
again after d83b8c9 and wrote the same netlist. The
detailed route took 16 min and the ECO stage 24 min, most of it routing every net again.

.. code-block:: text

   routed, before the ECO
     setup SS  wns      3.3 ps  tns        0.0 ps
     hold  FF  wns      3.9 ps  tns        0.0 ps
   routed and extracted
     setup SS  wns      9.6 ps  tns        0.0 ps
     hold  SS  wns     22.3 ps  tns        0.0 ps
     setup FF  wns    133.4 ps  tns        0.0 ps
     hold  FF  wns      9.3 ps  tns        0.0 ps
   routed
     standard cells         25990      4673.6 um2
     SLVT cells               272    1.0%
     utilization             45.6%

The issue select keeps 234.3 ps at SS on the final database (scripts/reserve_slack.tcl, RESERVE_STAGE=final), and
the scan shift simulation on the final netlist passes (71 s).

Scan enable in the shift mode
-----------------------------

Until 2de3bb4 the shift constraints held scan_en at 1 and every repair step false-pathed it, so no path from scan_en
was timed anywhere. It now keeps its 4 ns input delay and minimum of 0 in the shift mode (at the top against both
clocks), and the repair steps time its hold at a minimum of 0 from each clock's mean arrival with its setup left to
the shift mode. On the final engine, one corner a session with the shift constraints:

.. code-block:: text

   FF  hold   g_context[0].u_context.g_word[2].key_value[9]$_DFF_P_/SE   required 194.82  actual 208.50  slack 13.67
   SS  hold   g_context[3].u_context.g_word[0].key_value[9]$_DFF_P_/SE   required 331.12  actual 367.49  slack 36.36
   SS  setup  g_context[4].u_context.window_high[48]$_DFF_P_/SE          required 9929.32 actual 5655.38 slack 4273.94

The scan enable tree takes about 1.4 ns at SS from the port to the farthest scan flop, well inside the tester's
cycle. The engine's full sign-off run (below) reads the shift mode's setup at +4.27 ns at SS, on these paths.

Engine sign-off, first run
--------------------------

``signoff run signoff/ppe_engine.toml -j 4`` on the new engine (11:36 to 12:28) failed on bench, gatesim, coverage,
mutants and record. The bench and gate-level runs failed only in ring_busy, whose expectations still followed the ring
node's former rule; coverage and mutants follow the bench. The record failed on two figures that the scan enable
change moves: one exception fewer (the case analysis on scan_en) and 37,311 timed endpoints against 30,210. Timing,
clocks, constraints, IR drop, DRC and LVS passed, with setup +9.56 ps at SS and hold +9.27 ps at FF in both modes.

Top
---

``make BLOCK=ppe_cluster BUILD=build/ppe_cluster finish`` started at 11:35 and reached its global route stage at
11:46 (synthesis to the clock tree in 11 min). Every stamp of the build matches the files of 0d3534e. The clock tree
stage ends with setup +3.8 ps at SS and hold +16.2 ps at FF on placement estimates, and 6,429 registers (the ring
node's kept request adds one, on chain 8, now 153 flops).

.. code-block:: text

   global route overflow 0 in 0 congested gcells, 0 nets above M7
   output port wires buffered: 72, engine outputs buffered: 250, pins over the slew limit 1008
   slew repair on the global routes: 1079 pins over the slew limit before, 39 after
   rounds 1 to 3 of setup and hold repair on the global routes, no overflow
   global route after repair
     setup SS  wns      4.0 ps  tns        0.0 ps
     hold  SS  wns     44.6 ps  tns        0.0 ps
     setup FF  wns    146.0 ps  tns        0.0 ps
     hold  FF  wns     30.0 ps  tns        0.0 ps
     pins over the slew limit 63, over the capacitance limit 0

The stage took 2 h 54 min (11:46 to 14:40). The slew repair on the global routes inserted 4,073 repeaters in 3,386
nets (3,115 pins over the limit with its 25% margin) and took 1 h 28 min; the three timing rounds took 1 h 13 min, the
first adding 2,564 hold cells. A debugger's stack of the running stage showed the cost: after each repeater the
resizer asks for the new nets' parasitics, and the estimator routes the changed nets again with the whole FastRoute
pass (GlobalRouter::updateDirtyRoutes under EstimateParasitics::ensureWireParasitic). The same repair run on the
clock tree database outside an incremental route, in a scratch session, showed the same stack and was stopped after
22 min, so the incremental route is not the cause.

.. list-table::
   :header-rows: 1

   * - Global route of the top
     - b69c8b2 (views at 100 ps)
     - 0d3534e (views at 200 ps)
   * - Setup at SS (ps)
     - +14.4
     - +4.0
   * - Hold at FF (ps)
     - +30.0
     - +30.0
   * - Pins over the slew limit
     - 14
     - 63
   * - Cells
     - 55,686
     - 54,191
   * - Repeaters
     - 26,444
     - 24,620
   * - Hold cells
     - 9,123
     - 9,424
   * - Engine input pins driven by a buffer
     - 5,553
     - 5,321 (3,876 of 4,096 hdr_data)
   * - Stage time
     - 3 h 46 min
     - 2 h 54 min

The 200 ps limit took 1,824 repeaters off the top, not the 5,553 that were counted in front of engine pins at
100 ps: most of those buffers are the bus's own taps to each engine, not a cost of the limit. The setup arcs into the
engines are 16 to 18 ps later at 200 ps, and the global routes read 10.4 ps less setup at SS than the build of
b69c8b2, whose repairs also left scan_en untimed; which paths account for it was not traced.

The detailed route started at 14:40 at 12 threads (about 18.5 GB). Its first pass ended with 22,558 violations in
about 37 min (b69c8b2: 20,536 in 48 min on the earlier machine), and its second pass read 7,268 at 80%. It was
stopped by its id there, at the landing of this session, so this build has no routed figures.

Revision B's engine
-------------------

``make eco-engine-b`` on the rebuilt engine adds its 140 cells (49 register inputs changed, 158 dead cells swept,
121 nets routed again) and stops at its own check:

.. code-block:: text

   shorts with fixed nets      3
   short eco_net_15 and clknet_2_2__leaf_u_hdr_buffer.g_side\[1\].side_clk on M2 at (48.960, 36.360) um
   short eco_net_15 and clknet_leaf_14_u_result.staging_clk on M2 at (62.455, 28.458) um
   short eco_net_30 and clknet_2_2__leaf_u_hdr_buffer.g_side\[1\].side_clk on M2 at (49.068, 36.252) um

Two new cells (eco_cell_33 and eco_cell_20) have pins that only the M2 wires of those clock leaves reach. The router
counts 0 violations because it takes the fixed leaves up in its own model and does not write them back. Two repairs
were tried on scratch copies. Obstructions over the leaves' wires left 3 shorts, since a pin that only a fixed wire
reaches cannot be reached around it. Routing the two leaves again as ordinary nets, in a session of its own from the
failed database, ended with 0 violations and 0 shorts (17 min, 12.7 GB). The same step inside the ECO's session ran
to the end but left both leaves with no wires at all: the router's second call started from its own model of the
first. The ECO script also has no check for a net left without wires. Neither change is committed; revision B's
engine has no final database on this build.

Engine sign-off on the new ring rule
------------------------------------

Once the bench followed the ring node's new rule (b4263b8), ``signoff run signoff/ppe_engine.toml -j 4 --record`` on
the same engine (14:13 to 15:18) passed 27 checks, bench, gate-level simulation, coverage and mutants among them,
and failed on one (runs/excerpts/ppe_engine_signoff_rebuild.txt):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3252 s
           fail drop/VSS: 0.70843 % (at most 0.5), 4.96 mV at place2229 (141.723, 17.28)

VDD reads 0.35%. The first run of the day passed both rails on the same layout; what changed between them is the
workload run, which now streams 6,000 headers and gives the activity for power (25.76 mW against 24.59 mW). The
drop on the VSS rail of the row at y = 17.28 um, just below the east header bank (x 110.16 to 143.41 um, from y =
19.44 um), rises along the row from 0.1 mV at x = 80 um to 4.96 mV at the east edge, while the rows beside it stay
under 1 mV. That rail is fed from its west end only beside the bank, so the grid needs a connection to it there. That
is a change to the engine's layout, which moves every level above it, and it was not made in this session.

With that miss listed in signoff/pending, ``signoff run signoff/ppe_engine.toml --only ir`` reads the same figure and
marks the check open.
