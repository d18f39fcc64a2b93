Engine grid beside the banks, and the ECO's own route checks
============================================================

Engine VSS drop
---------------

The engine rebuilt at 0d3534e failed sign-off only on static IR drop: VSS 0.71% (4.96 mV) against the engine's 0.5%,
at place2229 (141.7, 17.3 um). The rows stop 2.16 um below the east header bank, so the VSS rail on the edge of the
last row lies at y = 17.28 um, exactly on the line of the macro grid's 2.16 um halo. pdngen put no via stack on that
rail from x = 109 um to the east edge, so the rail was fed over 40 um from its west end:

.. code-block:: text

   VSS M2 1.08 17.271 143.64 17.289                  rail, whole row
   VSS VIA45_1_2_58_58 103.92 17.257 ...             last stack on y = 17.28
   VSS VIA45_1_2_58_58 109.32 16.717 ...             at x = 109.32 only the rails below get stacks

The VSS rail below (y = 16.74 um) had its stacks, and VDD, whose rail of that row lies on its lower edge, read 0.35%. The
macro grid's halo in y is now half a row shorter than the rows' keep-out (flow/ppe_engine/floorplan.tcl), so that rail
gets its stacks. A probe rebuilt the grid on the final database of 0d3534e with three halos and ran sign-off's own
drop script of that run on each, with the same instance powers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro grid halo in y
     - VSS
     - VDD
     - Worst VSS place
   * - 2.16 um (as built)
     - 0.71%
     - 0.35%
     - (141.7, 17.3)
   * - 2.025 um (half a row less)
     - 0.37%
     - 0.35%
     - (59.0, 142.0), beside the instruction memory
   * - 0 um
     - 0.37%
     - 0.35%
     - same

The engine was then built again by make from its floorplan (synthesis is unchanged). Its detailed route and ECO ran
beside other jobs, so their times are not representative. It was killed once by the kernel when the machine ran out
of memory, and make resumed it from the route stage.

.. code-block:: text

   global route after repair   setup SS  -12.4 ps   hold FF  +7.1 ps   (0d3534e: -16.1 and +8.1)
   routed and extracted        setup SS   +9.6 ps   hold SS +25.4 ps   setup FF +124.9 ps   hold FF +10.0 ps
   routed                      26,009 cells, 4,675.4 um2, SLVT 267 (1.0%), utilization 45.6%
   issue select reserve        237.0 ps at SS on the final database (9 endpoints)
   scan shift, final netlist   PASS, 59 s

Its full sign-off run, ``signoff run signoff/ppe_engine.toml -j 4 --record`` (20:42 to 21:39,
runs/excerpts/ppe_engine_signoff_grid.txt), passed 27 checks. Drop is within the limit on both rails:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2854 s
           fail pending/drop/VSS: nothing fails under the pending row ppe_engine:ir:drop/VSS: remove the row
   VSS  Worstcase IR drop: 2.55e-03 V   Percentage drop  : 0.36 %
   VDD  Worstcase IR drop: 2.43e-03 V   Percentage drop  : 0.35 %
   SIGNOFF FAIL ppe_engine (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - 0d3534e
     - ac1d7d4 (new grid)
   * - Setup at SS, func
     - +9.56 ps
     - +9.82 ps
   * - Hold at FF, both modes
     - +9.27 ps
     - +10.01 ps
   * - Setup at SS, shift
     - +4.27 ns
     - +4.26 ns
   * - VSS drop
     - 0.71% (4.96 mV)
     - 0.36% (2.55 mV)
   * - VDD drop
     - 0.35%
     - 0.35%
   * - Power (steady-state workload)
     - 25.76 mW
     - 25.76 mW
   * - Cells
     - 25,990
     - 26,009

The ir check failed only on the pending row of the former drop, which was still in place during the run. The row is
removed, and a run without it has not been made, so the engine is not yet signed off.

Revision B's engine ECO
-----------------------

On the engine of 0d3534e the ECO's first route left 3 shorts between new nets and two fixed clock leaves. The router
counts no violation against a fixed wire, and a second route inside the same session left the two leaves without
wires. The ECO now ends its first session with the routed database and a list of the fixed nets to free, and a second
openroad session routes again with those nets as ordinary nets (flow/lib/eco_reroute.tcl). Any signal net of two pins
or more without wires stops the stage; ``make eco-wires-bad`` shows that check failing on a copy with one net cut.

On the engine of 0d3534e:

.. code-block:: text

   first route    0 violations, 3 shorts, frees clknet_2_2__leaf_u_hdr_buffer.g_side[1].side_clk and
                  clknet_leaf_14_u_result.staging_clk
   second route   0 violations, 0 shorts, 0 nets without wires, 0 untouched clock, supply or port nets changed,
                  39 neighbours rerouted, both leaves with changed wires
   eco_count      PASS, 140 cells added or moved (limit 300), 158 removed
   final          setup SS +9.8 ps, hold FF +9.2 ps; issue select reserve 119.8 ps (revision B's change)
   wall time      eco 2,491 s, second route 1,210 s, finish and views 522 s

Its sign-off run (``signoff run signoff/ppe_engine_b.toml -j 4``) failed on three checks. IR drop failed as
revision A's did (VSS 0.704%). Record compared against the row of an older revision A. Routing found one marker that
the ECO's own checks had missed:

.. code-block:: text

   rules/Corner_Spacing/M4: 1   _00104_ and u_window_load.data_clk at (47.026, 78.852) um

_00104_ was routed by the ECO, and data_clk was held fixed in both routes. The marker was already in the first route's
database, though both routes counted no violation. So each route is now followed by the router's rule checker in
windows around every net whose wires differ from revision A (a 10 um grid with a 1 um margin, in a session of its own
on the written database). A fixed net in a marker after the first route is freed like a net in a short, and any marker
after the last route stops the stage. The checker reports about 200 false markers in those windows where the edge of
one of its tiles parts a via from its wire, the same count on revision A's database, so a marker counts only when it
is found again with the tiles moved by half a tile.

.. code-block:: text

   database (copy)              windows  first pass  kept  time at 2 threads  peak
   first route of 0d3534e       82       202         4     584 s              1.68 GB
   after the second route       82       199         1     669 s              1.94 GB
   revision A, same windows     82       198         0     655 s              1.93 GB

The 4 kept after the first route are the sign-off marker and the 3 shorts. ``make eco-drc-bad`` adds one M4 wire to
_00104_ at corner distance from data_clk on a copy of revision A and fails as expected (25 s). The ECO with this check
has not run to its end on the engine of 0d3534e.

On the engine with the new grid, ``make eco-engine-b`` stopped 46 s into its first route:

.. code-block:: text

   [ERROR DRT-1231] Pin g_context\[2\].u_context.g_word\[2\].key_value\[1\]$_DFF_P_/SE does not have access point

The hand list of nets to route again (eco_reroute_nets) was found on an older layout. The make recipe now takes the
pin from the log and starts the stage again, at most twice, with that pin's net (net3791, a scan enable branch) routed
again. The second attempt stopped on g_context\[2\].u_context.lr\[59\]$_SDFF_PP0_/SE, and the third was past that
point, in its second route pass with 385 violations at 80%, when it was stopped by its id at landing. Both pins are scan enables
in context 2, beside the ECO's new cells, so a next step is to route again the nets of every pin next to a new cell
rather than one pin an attempt.

Top
---

The top built at 0d3534e was resumed at its detailed route. That route was killed twice by the kernel when the
machine ran out of memory (at 40 and at 102 min, the second at 5 violations in its stubborn-tile iterations), because
an engine build, revision B's ECO and full-level rule checks ran beside it: the route alone holds about 24 GB. The
third attempt was stopped by its id, because the new engine grid changes the engine's views, so that top would not be
the one signed off.

The top was started again from synthesis on the new engine at 20:42. Its global route had no overflow, and the repair
on placement estimates ended at setup +5.7 ps at SS and hold +20.0 ps at FF (21:03). It was in its repair on the
global routes when it was stopped at landing, so the next build resumes at that stage.

Not run in this record: the engine's sign-off without the stale pending row, revision B's engine to its end on the new engine and its sign-off, the top's route stages, the top's sign-off and flat timing, and revision B's top. CI on a clean clone at ac1d7d4 passed in 23.5 min.
