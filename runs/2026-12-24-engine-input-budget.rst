Engine: an input minimum for the top, rows at the straps, slew repair with margin
===================================================================================

The engine with plain hold buffers at its input ports met hold and missed setup by 13.8 ps on header input ports,
whose registers are clocked about 60 ps ahead of the mean at SS and near it at FF
(runs/2026-12-24-engine-port-hold.rst). Its sign-off run also failed IR on VSS (0.76%) and slew (29 pins). This run is
``make BLOCK=ppe_engine BUILD=/var/cache/ppe-eng/ppe_engine finish views`` at 12 threads, from synthesis, with the
flow of commit ea4b09c. The build folder is kept apart so that the top, still routing on the earlier engine's views,
is not disturbed.

Three changes went in:

* The functional inputs are budgeted from 60 ps after the engine's mean clock arrival instead of 0, in both modes
  (scan_en and scan_in keep 0). The top meets the minimum against the engine's timing view, where its paths to the
  engine pins are long, and on the header bus once for all eight engines. The derivation is in the specification's
  Interfaces section.
* The rows beside the header banks' pin edges start 4.5 um out instead of 5.4 um, so that each begins just before an
  M5 strap pair. At 5.4 um the first 4.6 um of each row beside the west bank had M1 and M2 rails with no via to a
  strap, and the worst VSS drop (0.76%) was at two BUFx12f clock buffers at x = 40.554 um on such a rail.
* The ECO's slew repair keeps a 15% slew and 10% capacitance margin for the route that follows. It still runs
  ahead of the setup sizing. Moved after it, it stopped twice, the second time with the changed nets routed again
  first:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_30422_/Y' and net '_16855_' at grid
  (58425, 74955): found route to 1 pins, expected 2

.. list-table::
   :header-rows: 1

   * - Figure
     - Port hold buffers (e7dd0a2 flow)
     - This run (ea4b09c)
   * - Placement, setup SS (ps), cells
     - not rebuilt
     - +2.6, 23,334 (1,097 port buffers)
   * - Clock tree, setup SS / hold FF (ps)
     - +2.1 / +8.0
     - +1.7 / +7.4
   * - Port hold buffers (clock tree, global route, ECO)
     - 2,728, 292, 1
     - 22, 5, 1
   * - Global route after repair (ps)
     - -9.2 / +6.5
     - -16.2 / +7.4 (40 endpoints, the fetch loop)
   * - Router, first pass and end
     - 8,925, then 0 (54 min)
     - 9,581, then 0 (31 min)
   * - Routed and extracted, before the ECO (ps)
     - -14.4 / +4.9
     - -25.3 / +5.2 (5 endpoints)
   * - ECO
     - 6 slew nets
     - 40 buffers on 34 slew nets, 3 threshold swaps, every net routed again (0 violations, 40 min)
   * - Final, extracted, setup SS / hold FF (ps)
     - -13.8 / +9.3 (77 endpoints)
     - +12.4 / +3.5 (none failing)
   * - Slew, capacitance and fanout over the limits (final_electrical.txt)
     - 29 pins
     - none
   * - Standard cells, final
     - 28,066
     - 25,933 (4,669.5 um2)
   * - Utilization, SLVT share
     - 46.5%, 0.8%
     - 45.6%, 1.0%

Setup and hold are met at the flow's own corners with extracted wires, and the remaining worst setup path is the fetch
loop. The port hold buffers are gone, so the engine is back near the specification's estimate of 26,000 cells. The
engine's full sign-off run of this database is recorded in runs/2026-12-24-engine-signoff-budget.rst.

The top has not yet been built on these views. Its hold repair must now give every engine input 60 ps after the
engine's mean clock, which the top's run on the earlier views did not ask of it. As a first check, the top's
global-route database of commit 086ba41 was timed with these views in place of the earlier ones, with global-route
parasitics: no engine input misses hold, hold is +6.9 ps at FF over the whole top, and setup is -26.1 ps on 6
endpoints at SS. The top's own wires to the engine pins already give the 60 ps.
