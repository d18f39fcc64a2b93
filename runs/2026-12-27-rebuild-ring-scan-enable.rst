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
