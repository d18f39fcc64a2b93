Top routed by make: detailed route to zero violations and a routed ECO
=====================================================================

This run continues the top's rebuild (:doc:`2026-12-25-cluster-rebuild`) from the clock tree stage of 4f20425,
which holds the port gate step, to a routed and repaired database, all built by make with consistent stamps. The
engine is unchanged.

Route in two stages
-------------------

The route stage held the detailed route, the repair of the router's last markers and the fill in one script, so a
change to the repair routed the top again. The repair was also written for one marker of an older build
(rsp_valid[7] against u_engine_5) and stopped on any other. Since 7efacc7 the top's detailed route is a stage of its
own (flow/ppe_cluster/route_wires.tcl, ``make ... route_wires``), which saves the router's wires and its marker count
whatever the count. The route stage (flow/ppe_cluster/route_finish.tcl) reads them, repairs, fills and saves
route.odb. In the repair a column move now applies only where a marker names its net, and markers on other signal
nets have those nets routed again from their guides among the kept wires. On the routed database of bdd6a0f the old
marker was moved (0 left), a marker that names only a supply and an instance was left and counted, and the route
stage ran through fill. The reroute branch was started on one net of that database and stopped after 20 minutes,
in the router's first pass over every tile, without a result.

Global route and detailed route
-------------------------------

``make BLOCK=ppe_cluster BUILD=build/ppe_cluster global_route``, then ``route_wires`` and ``finish``, on 8 threads
(12 for the detailed route). The global route needed five extra congestion rounds and ended with no overflow before
and after repair. Its figures against the build of ff09159, whose route was stopped:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, ff09159
     - Global route, 4f20425
   * - Setup at SS before repair (ps)
     - -141.6
     - -220.8 (188 endpoints)
   * - Hold at FF before repair (ps)
     - -62.3 (873 endpoints)
     - -64.8 (1,005 endpoints)
   * - Setup at SS after the rounds (ps)
     - +0.3
     - -1.4 (1 endpoint)
   * - Hold at FF and SS after the rounds (ps)
     - +17.2, +25.7
     - +16.7, +29.2
   * - Cells, area
     - 42,665, 6,185.6 um2
     - 43,185, 6,239.0 um2
   * - Utilization, SLVT share
     - 68.9%, 2.4%
     - 68.9%, 2.4%

The detailed route (flow/ppe_cluster/route_wires.tcl at 7efacc7) took 2 h 44 min in the router and peaked at 25.2
GB, and ended with no violation. The route stage then had nothing to repair, and filled the rows.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 7
     - 8 to 10
     - 11
   * - Violations after it
     - 19,920
     - 2,363
     - 1,656
     - 48
     - 13, 9, 8, 8
     - 2, 2, 2
     - 0
   * - Time
     - 48 min
     - 56 min
     - 22 min
     - 11 min
     - 5 min
     - 19 min
     - 2 min

The first pass left as many violations as on the builds of 42d31ed (19,834) and ff09159 (19,339). Their places have
not moved either: after pass 1, 1,029 of the 2,363 were on M2 and 649 on M3, and the 50 um squares with the most lay
in the spine between x 200 and 350 um, along its south and north edges (y 150 and 250), where the collector's order
queue and the arbiter sit. The last markers of the previous build were M2 spacing between the order queue's entry
registers and their clock gates' outputs. So the congestion behind C-11 is local to the spine's centre, and the
route's length has not changed.

The routed top, extracted
-------------------------

The ECO stage extracts the routed wires before it changes anything (runs/excerpts/ppe_cluster_routed_eco.txt):

::

  routed, before the ECO
    setup SS  wns   -113.6 ps  tns    -2271.8 ps
    hold  SS  wns     -3.8 ps  tns       -5.4 ps
    setup FF  wns    172.5 ps  tns        0.0 ps
    hold  FF  wns     -7.2 ps  tns      -69.8 ps
    failing endpoints  setup 92  hold 31

The worst setup path runs from u_table_arb.granted[14] through _22218_, an INVx1 that drives 53.6 fF with 597 ps
of slew, into u_table_arb.g_request[1].key[46]. report_check_types finds 1,129 pins over the 320 ps slew limit and
2 drivers over their capacitance limit. Most are gate and buffer inputs in the spine (481 gate pins, 255 placement
buffers, 94 engine pins, 85 pass-through registers), and output ports driven across the spine (45 scan_out, worst
1,294.8 ps at scan_out[85]; 24 ring_out_data; 42 table request ports). The global route stage had repaired slew only
on placement estimates. Loaded again and timed on its global routes, the same database shows 276 slew misses on
placement estimates and 719 on the global routes, so most of the routed misses were visible before the detailed
route.

ECO on the routed top
---------------------

The first ECO run stopped on its own check: the swap session's repair sized _22218_ up to INVx2, which moves its pins.
The swap list now keeps only changes of threshold (552652d). 84 swaps took setup to -43.6 ps on 4 endpoints. The
stage's new cell repair then added 727 buffers in 923 nets for slew and capacitance, sized 81 cells and added 219 hold
cells:

::

  ECO repair, new nets without wires
    setup SS  wns    -12.9 ps  tns      -12.9 ps
    hold  SS  wns     10.7 ps  tns        0.0 ps
    setup FF  wns    172.5 ps  tns        0.0 ps
    hold  FF  wns     10.1 ps  tns        0.0 ps
    failing endpoints  setup 1  hold 0

The detailed route of the changed nets, among every other wire, walks every tile in its first pass, and that pass
had 15,386 violations at half way after 27 minutes on 8 threads. A route of about 950 new cells spread over the
spine costs as much as the whole route, so it was stopped, and the repair of slew goes ahead of the detailed route
instead. No figure after the ECO exists.

Slew repair on the global routes
--------------------------------

A trial on the stage's saved database ran repair_design inside an incremental route with global-route parasitics.
It took 239 s, and the slew misses went from 719 to 100, with setup from -40.3 to -45.9 ps and hold from +20.0 to
+9.2 ps on those parasitics, which the timing rounds that follow repair. The global route stage now runs this repair
before its rounds (ff60f94).

``make BLOCK=ppe_cluster BUILD=build/ppe_cluster global_route`` at ff60f94 rebuilt the stage from the tree of
4f20425 in 59 min (37 min before the new step). Its new lines:

::

  slew repair on the global routes: 737 pins over the slew limit before, 101 after, overflow 0 in 0 congested gcells
  global route after repair
    setup SS  wns     -1.3 ps  tns       -1.3 ps
    hold  SS  wns     29.3 ps  tns        0.0 ps
    setup FF  wns    143.7 ps  tns        0.0 ps
    hold  FF  wns     16.7 ps  tns        0.0 ps
    failing endpoints  setup 1  hold 0
    pins over the slew limit 101, over the capacitance limit 0

The repair added 730 buffers and sized 33 cells, and the hold round that followed added 1,072 hold cells against the
slower paths, for 43,914 cells in all (6,414.7 um2, 69.0% utilization, SLVT 2.4%). Setup and hold on the global
routes are as before. The detailed route of this global route has not run, so whether the routed slew misses fall
with the estimated ones is not yet known, and 101 pins remain over the limit on the global routes.
