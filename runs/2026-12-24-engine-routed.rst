Engine routed to GDS and views
==============================

The engine was taken from synthesis to a routed, extracted database, a GDS and its LEF and Liberty views by
``make BLOCK=ppe_engine finish views`` at 12 threads (commit d70ca20 with the ECO stage of the next commit). Setup is
at SS and hold at FF, with 5% OCV and the 10% derate on the fakeram views.

Global route stopped on the tree's trunks
-----------------------------------------

With the placement density back at 0.60, the global router stopped at once, before any rip-up round, on three
different layer adjustments:

::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (71, 45) usage=2610 limit=2600

The usage was the same on all three, so it did not come from the routed signal nets. The gcell lies at 40.5, 25.6 um
in front of the west bank, among the leaf buffers of the 32 slot sideband clock gates. With the double-spacing rules
that the tree builder puts on its trunk nets taken off, the same database routed with no overflow. The global route
stage now clears those rules. They change spacing only, not width.

Detailed route
--------------

Most first-pass violations of the earlier runs were on M2 (eolKeepOut 3,327 of 12,280), where the rails and every
cell pin sit. The global route now holds back half of M2 and 30% of M3 (25% before). The first pass then ended with
1,321 violations instead of 12,280, and the router converged:

::

  [INFO DRT-0199]   Number of violations = 1321.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 04:06:10, elapsed time = 00:24:44, memory = 11865.97 (MB), peak = 15544.21 (MB)

The first run stopped after routing at ``[ERROR DPL-0050] No fillers found for RVTN``: a filler must carry the
implant of its neighbours, so the fill now offers the fillers of every threshold flavor. The routed database is also
saved before fill.

ECO stage
---------

The ECO first left the routed nets' wires in place and rerouted the changed ones. The router took every net for
unrouted beside its own old wires (463,655 violations in the first pass) and then crashed in ``checkConnectivity
break, net hdr_data[0]``. The ECO now mends setup by sizing and threshold swaps only, to a 10 ps margin, runs hold
repair and the delay-cell pass for what it leaves, destroys every signal wire and routes again from the updated
guides. That route converged to 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route, after repair
     - Routed, extracted, before ECO
     - Final, extracted
   * - Setup WNS at SS (ps)
     - +7.2
     - +0.8
     - -62.8
     - -59.1
     - -25.9
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - -2,154.2
     - -2,082.6
     - -245.6
   * - Hold WNS at FF (ps)
     -
     - +4.1
     - -16.1
     - -10.9
     - -18.6
   * - Standard cells
     - 22,356
     -
     - 25,731
     - 25,731
     - 25,807 (4,707.9 um2)
   * - Utilization
     - 42.8%
     -
     - 45.7%
     - 45.7%
     - 45.8%

Final figures: 0 router violations, 0 antenna violations, SLVT 1.0% of cells, register clock insertion 249.5 to
343.8 ps at SS. The setup misses at the end are the fetch loop no longer (the ECO swaps cleared it) but header input
ports: ``hdr_data[132]`` enters with the 850 ps budget and now passes a 125.6 ps HB4 hold cell and a 66.1 ps HB1
delay cell from the mending pass. Its register is clocked about 50 ps ahead of the reference register at SS and
behind it at FF, so hold and setup squeeze the same port path. The hold misses at FF (15 endpoints) are input ports
of the same kind and the scan input of the header data registers. The layout is ``runs/ppe_engine_route.png``.
Excerpts: ``runs/excerpts/ppe_engine_final_timing.txt``, ``ppe_engine_final_worst_path.txt``,
``ppe_engine_final_hold_path.txt``.

Not done
--------

No sign-off run of the engine has been made on this database yet, and the slow-corner electrical report lists max
slew misses (``_26572_/C2`` 388 ps against 320 ps). The fix for the port paths is to clock the port registers from
one branch of the tree near the reference arrival, so that both checks keep room, instead of adding delay cells.
