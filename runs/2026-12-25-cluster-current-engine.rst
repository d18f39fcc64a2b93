Top: rebuilt on the current engine's views
==========================================

The top had been built on the views of the engine with port hold buffers (runs/2026-12-24-engine-port-hold.rst). The
current engine (runs/2026-12-24-engine-input-budget.rst) asks for 60 ps of hold at its functional inputs instead, so
the top was built again with ``make BLOCK=ppe_cluster finish`` from synthesis, on the engine's final views of commit
ea4b09c in build/ppe_engine.

Stage dependencies
------------------

The first make with the new views ran synthesis, the floorplan and the global route again, and kept the placement and
the clock tree. Only the synthesis and floorplan stamps listed the engine's LEF and Liberty files, although every later
stage of the top reads them: placement repair and the clock tree's balance against the engines' insertion delay both
take their figures from the Liberty views. Every stage stamp of the top now lists the views (commit 085143b), and the
run was started again from synthesis.

Repair on the global routes
---------------------------

The global route stage repairs setup and then hold once more on global-route parasitics. On the new views the setup
round ended at +3.0 ps, and the hold round inserted 444 delay cells, most of them at the engines' header inputs. Their
legalization and the incremental route that followed moved a header bus buffer that drives two engines, so the
stage's own report ended with:

::

  global route after repair
    setup SS  wns   -100.3 ps  tns     -151.9 ps
    hold  FF  wns    -15.7 ps  tns      -15.7 ps
    failing endpoints  setup 3  hold 1

  u_dispatch.bus_data[336] -> place35420/Y (BUFx2_ASAP7_75t_SL)  34.94 fF  180 ps slew  456.12 ps
                           -> u_engine_3/hdr_data[336]   library setup time 110.71 ps   slack -100.32

The hold miss was a table response input (tbl1_rsp_data[61]). The rounds now repeat, each inside its own incremental
route, until setup and hold both meet or three rounds have run (commit bcdd4de). Here one more setup round and one
more hold round (3 cells) were enough:

::

  round 1, setup repair on the global routes: overflow 0 in 0 congested gcells
  round 1, hold repair on the global routes: overflow 0 in 0 congested gcells
  round 2, hold repair on the global routes: overflow 0 in 0 congested gcells

.. list-table::
   :header-rows: 1

   * - Figure (global route after repair, global-route parasitics)
     - Earlier engine views, 086ba41
     - Current views, one round
     - Current views, repeated rounds (bcdd4de)
   * - Setup at SS (ps)
     - 0.0
     - -100.3 (3 endpoints)
     - +3.0
   * - Hold at FF (ps)
     - +10.0
     - -15.7 (1 endpoint)
     - +10.0
   * - Standard cells
     - 38,924
     - 37,922
     - 37,925
   * - SLVT share
     - 2.6%
     - 2.6%
     - 2.6%
   * - Overflow
     - 0
     - 0
     - 0

The clock tree stage on the new views reads the engines' insertion delay as 222.2 ps (207.5 ps on the earlier
views), and the engine registers end 4.2 to 5.7 ps behind the top's mean. Placement meets setup at +1.8 ps, and the
tree stage ends at -15.1 ps on 2 endpoints, which the global route stage repairs.

Detailed route
--------------

The detailed route of this global route ran on 14 threads, pinned in its stamp (commit a2ab459), for 3 h 37 min
(the first 70 min beside other runs). It ended with one violation, so the stage stopped and saved route_failed.odb:

::

  [INFO DRT-0199]   Number of violations = 19834.     (first pass, 81.7 min)
  [INFO DRT-0199]   Number of violations = 2301.      (second pass, 63.0 min)
  [INFO DRT-0199]   Number of violations = 1493.      (18.7 min)
  [INFO DRT-0199]   Number of violations = 61.        (9.7 min)
  [INFO DRT-0199]   Number of violations = 18.        (24.0 min)
  [INFO DRT-0199]   Number of violations = 2.         (and in every later pass)
  Error: route.tcl, 35 detailed route left 1 violations, see build/ppe_cluster/reports/route_drc.rpt

After the second pass the violations lie in two bands, within about 25 um of the engines' pin edges (y 144 to
182 um along the south row and 248 to 270 um along the north row), and mostly between x = 210 and 390 um, in front of
E1, E2, E5 and E6. The markers by 30 um bin after the second pass:

::

  y 240:  14  .  1  1  1  3  8 52 161 138 165 65 73 27  3  .  3  .  .  1
  y 150:   9 20 15  .  4  2 11 10 171 144  7  9  7 21 105 39 56  .  1  .

The last marker is one net of the table arbiter's response valids, rsp_valid[7], which joins two cells in the spine
near the south engines' pin edge (_27374_ at y 149.9 um and the buffer place33212 at y 148.8 um). Its M6 wire turns
inside the outline of u_engine_5 and meets the engine's M6 obstruction:

::

  violation type: Short
    srcs: inst:u_engine_5 net:rsp_valid\[7\]
    bbox = (300.6610, 137.3440) - (300.9120, 137.3760) on Layer M6

Why the router took that net into the engine's outline has not been found. Nothing after the detailed route ran:
the ECO, the final database, extraction, GDS, views and the full sign-off run of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass at 086ba41 (earlier views, 8 threads)
     - This run (bcdd4de, 14 threads)
   * - Violations after the first pass
     - 19,527
     - 19,834
   * - Violations at the end
     - not reached
     - 1 (2 markers, one net)
   * - Wire length (um)
     - 2,384,175 after the first pass
     - 2,383,890
   * - Router time
     - 84 min a pass
     - 3 h 37 min, 20 passes
