Engine sign-off, revision B's engine, and the top's global route on the new engine
===================================================================================

Engine
------

The engine built by make at ac1d7d4 (every stamp matches) was signed off again, now without the stale pending row of
the former VSS drop. ``signoff run signoff/ppe_engine.toml -j 4 --record`` at aff978f (23:05 to 00:12) gives SIGNOFF
PASS with 28 checks passed (runs/excerpts/ppe_engine_signoff_pass.txt). The recorded figures in runs/signoff.csv are
unchanged from the run of ac1d7d4.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2884 s
   PASS  slack        36 of 36 items passed, 604 s
   PASS  drc          3 of 3 items passed, 3050 s
   PASS  mutants      2 of 2 items passed, 3274 s
   SIGNOFF PASS ppe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     ir drop/VSS: 0.36457 % (at most 0.5), 2.55 mV at clkbuf_u_fetch.u_imem.u_ram (58.968, 142.02)
     slack setup/func/SS: 0.009822 ns, scan_in[2] to u_hdr_buffer.side[31]$_DFF_P_/SI
     slack hold/func/FF: 0.010014 ns, g_context[0]...reg_value[15] to g_context[3]...reg_value[7] (SI)
     slack setup/shift/SS: 4.264 ns, scan_en to g_context[4].u_context.window_high[48]$_DFF_P_/SE

Revision B's engine
-------------------

The ECO settings listed nets to route again by name (_04874_ and others), found on an earlier engine. Synthesis renames
nets from one build to the next, so on the engine of ac1d7d4 these names meant unrelated nets, and the route stopped
twice on scan enables in context 2 without an access point (DRT-1231). The settings now name pins by their cell
(eco_reroute_pins), read the same way as the pins that the make recipe takes from a stopped attempt, and the engine's
list holds the two scan enables (03918c2). ``make eco-engine-b`` then finished in one attempt:

.. code-block:: text

   first route    0 violations, 1 short: eco_net_112 and clknet_leaf_1_g_context\[0\].u_context.u_cg_window_high.gated_clk on M2
   second route   that leaf freed; 0 violations, 0 shorts, 0 nets without wires, 0 rule markers in 71 windows
                  (162 tile-edge markers set aside), 21 neighbours rerouted
   eco_count      PASS, 140 cells added or moved (limit 300), 160 removed, 55 new cells resized
   final          setup SS +9.3 ps, hold FF +10.0 ps, 25,989 cells, SLVT 1.2%, utilization 45.6%
   reserve        issue select into the instruction memory 102.1 ps after the ECO (237.0 ps before)
   wall time      eco 2,223 s, second route 1,464 s, finish and views 389 s

``signoff run signoff/ppe_engine_b.toml -j 4 --record`` (00:13 to 01:25) gives SIGNOFF PASS with 29 checks passed,
frozen and goals included (runs/excerpts/ppe_engine_b_signoff_grid.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Revision A (ac1d7d4)
     - Revision B on it
   * - Setup at SS, func
     - +9.82 ps
     - +9.56 ps
   * - Hold at FF, both modes
     - +10.01 ps
     - +10.01 ps
   * - Setup at SS, shift
     - +4.26 ns
     - +4.26 ns
   * - VSS and VDD drop
     - 0.36%, 0.35%
     - 0.36%, 0.35%
   * - Power (steady-state workload)
     - 25.76 mW
     - 25.79 mW
   * - Cells added or moved
     - not applicable
     - 140 (at most 300)

Revision B's issue select keeps 102.1 ps against the 200 ps reserve that revision A holds. ECO 1 lengthens that loop
by design, and the reserve is revision A's target. ``make eco-drc-bad`` and ``make eco-wires-bad`` were run again on
the engine of ac1d7d4 and fail as expected (27 s and 35 s).

Top
---

``make BLOCK=ppe_cluster BUILD=build/ppe_cluster finish`` resumed the top at its global route stage from the clock
tree saved at 20:45 on 2026-12-27 (22:59 to 01:52, 2 h 53 min). No overflow. The slew repair on the global routes
took the misses from 1,052 to 32, and three rounds of setup and hold repair followed:

.. code-block:: text

   global route before repair     setup SS -240.1 ps (726 endpoints)   hold FF -61.1 ps (445)
   after repair on placement      setup SS   +5.7 ps                   hold FF +20.0 ps
   after the rounds               setup SS  -35.6 ps (4, tns -54.3)    hold FF +30.0 ps   slew 58, capacitance 1
   cells                          54,363: logic 11,242, flops 6,429, clock gates 276, clock tree 645, hold 9,659,
                                  port buffers 1,437, repeaters 24,541, timing repair 133
   area                           8,545.5 um2, utilization 69.9%, SLVT 4.4%

The worst path ends at tbl0_req_valid. It starts at the packet reset synchronizer's last stage, whose output gates the
table request valid low in reset. A NOR2x2 on that path drives 28.6 fF at 165 ps of slew, and the last wire to
the north edge adds 68 ps. The other three misses are the header bus into u_engine_3 (-9.4 and -3.6 ps) and
res_tready into the result count's clock gate (-5.7 ps). The three rounds left the worst path where the first round
left it, so rounds two and three cost time and gained nothing on setup. The ECO stage on the routed wires is
the next repair of these paths. The build of 0d3534e read +4.0 ps here.

The detailed route (12 threads, 01:52 to 04:01, 2 h 9 min, about 24 GB) ended with no violation and no antenna
violation. Nothing else ran beside it. Its passes left 22,371, 3,694, 2,437, 82, 21, 18, 18 and 0 violations. The
route stage then had nothing to repair and filled the rows (runs/excerpts/ppe_cluster_route_engine_grid.txt).

The ECO stage extracts the routed wires first:

.. code-block:: text

   routed, before the ECO
     setup SS  wns    -51.8 ps  tns    -1295.0 ps
     hold  SS  wns     13.8 ps  tns        0.0 ps
     setup FF  wns    123.1 ps  tns        0.0 ps
     hold  FF  wns      0.2 ps  tns        0.0 ps
     failing endpoints  setup 92  hold 0

Setup lost 16 ps from the global routes, on 92 endpoints, the worst into u_engine_7/hdr_data[406]. The swap
session's threshold swaps (143 cells) took it to -17.1 ps on one endpoint, the enable of the result count's clock
gate behind res_tready. Read back in the stage's main session, 140 swaps left -31.1 ps on 4 endpoints, and 155 pins
were over the slew or capacitance limit. The repair with sized and new cells then added 333 cells (26 port wire and
24 engine output buffers, 209 for slew and capacitance, 2 for setup, 72 for hold) and resized 16, so that 361 nets
lose their wires:

.. code-block:: text

   ECO repair, new nets without wires
     setup SS  wns      0.0 ps  tns        0.0 ps
     hold  SS  wns     13.8 ps  tns        0.0 ps
     setup FF  wns    123.1 ps  tns        0.0 ps
     hold  FF  wns     10.0 ps  tns        0.0 ps
     failing endpoints  setup 0  hold 0

The route of those nets among the kept wires walks every tile. Its first pass read 5,779 violations at 40% after
13.5 min, and it was stopped by its id at landing. The route stage's database is saved, so the next build resumes at
the ECO stage.

Not run in this record: the top's ECO to its end, its final database, sign-off, flat timing, scan shift and
four-state simulation on it, and revision B's top. CI on a clean clone at 6a0e735 passed in 21 min.
