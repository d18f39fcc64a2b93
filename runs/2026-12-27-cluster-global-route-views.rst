Top global route on the engine views with margins
==================================================

The top was built again by make on the engine views with margins (flow of 3f80d5d, unchanged since for these
stages). The build started from synthesis on 2026-12-26 at 18:40 and was stopped in its global route stage at the
landing of that day. On 2026-12-26 at 22:29 ``make BLOCK=ppe_cluster BUILD=build/ppe_cluster finish`` resumed it
from the clock tree database. It first wrote the engine's views again, since their stamp no longer matched the
committed view script. They came out byte for byte the same, so none of the top's stamps changed and make went on
at the global route stage. That stage ended at 02:22 on 2026-12-27. Its detailed route then started at 12 threads.

Global route
------------

.. code-block:: text

   global route overflow 0 in 0 congested gcells, 0 nets above M7
   output port wires buffered: 90, engine outputs buffered: 253, pins over the slew limit 599
   slew repair on the global routes: 673 pins over the slew limit before, 12 after
   round 1, setup repair on the global routes: overflow 0 in 0 congested gcells
   round 1, hold repair on the global routes: overflow 0 in 0 congested gcells
   round 2, setup repair on the global routes: overflow 0 in 0 congested gcells
   round 2, hold repair on the global routes: overflow 0 in 0 congested gcells
   round 3, setup repair on the global routes: overflow 0 in 0 congested gcells
   global route after repair
     setup SS  wns     14.4 ps  tns        0.0 ps
     hold  SS  wns     40.2 ps  tns        0.0 ps
     setup FF  wns    200.9 ps  tns        0.0 ps
     hold  FF  wns     30.0 ps  tns        0.0 ps
     pins over the slew limit 14, over the capacitance limit 2

.. list-table::
   :header-rows: 1

   * - Global route
     - c6a3b71 (bare engine views)
     - this build (views with margins)
   * - Setup at SS (ps)
     - +4.1
     - +14.4
   * - Hold at FF (ps)
     - +30.0
     - +30.0
   * - Pins over the slew or capacitance limit
     - 13
     - 14 and 2
   * - Engine outputs buffered
     - not run
     - 253
   * - Standard cells
     - 47,373
     - 55,686
   * - Utilization
     - not recorded
     - 69.6%
   * - SLVT share
     - not recorded
     - 3.5%
   * - Stage runtime
     - 2 h 49 min
     - 3 h 46 min

The router's congestion map of the stage's first route, before any repair, shows the spine's middle third as the
busiest part, in an X between the engines' pin edges. The engines themselves are blocked below M7 and show full.

.. image:: ppe_cluster_views_congestion.png

The stage took nearly an hour longer than the build of c6a3b71. About 1 h 40 min went to the slew repair on the
global routes and 1 h 45 min to the first hold round, which resized 25 cells and added 2 buffers for 3,375 endpoints
under the 30 ps margin and ended with RSZ-0064 at -18.8 ps. The second round then reached +30.0 ps with 14 buffers in
a few minutes. Each change that the repair makes is routed again inside the incremental global route, which is slow
in the spine.

Cells by class
--------------

scripts/cell_classes.tcl on the stage's database:

.. code-block:: text

   class               cells   area (um2)
   logic               11248       1043.2
   flops                6428       2342.3
   clock_gates           276         72.4
   tie_cells               1          0.0
   clock_tree            642        148.9
   hold_cells           9123        929.9
   port_buffers         1524        136.7
   design_repair       26417       3258.5
   timing_repair          27          2.8
   total               55686       7934.7

The repeaters grew from 17,856 to 26,444 (design and timing repair). A probe of what each repair buffer drives
found 5,553 buffers whose net reaches an engine pin, 4,068 of them on the 4,096 hdr_data pins of the eight engines.
The engine views now state a transition limit of 100 ps at SS on every data input, the transition at which their
setup arcs are computed, where the kit's 320 ps limit applied before. Nearly every header bus bit therefore gets its
own buffer at each engine. The hold cells fell from 9,793 to 9,123. Of them, 5,886 drive a scan flop's SI pin
directly and 3,179 drive another hold cell, so most of them pad the scan paths between neighbouring registers of a chain. Where
those two registers sit on different clock leaves was not measured.

The transition limit is a property of the views, not of the engine. The SS view was written once more from the
engine's final database with a limit of 200 ps (a scratch copy of the view script with that one value changed, run
outside make). Its setup arcs are later than the committed view's by 16.3 to 17.9 ps on every data input (mean
17.2 ps on the 512 hdr_data pins) and by 24.9 ps on scan_en. The buffer stage that now drives each engine pin takes 31 to
67 ps at SS (16 hdr_data pins of four engines sampled on the stage's database with placement-estimated wires, mean
41.5 ps, its wire to the pin included). By that reading a 200 ps limit should cost setup into the engines little and
spare most of the 5,553 buffers, but the trade was not built: it needs new views and a top built again from
synthesis.

Port registers on the global routes
-----------------------------------

A probe on the stage's database (placement-estimated clock wires with M5's resistance) puts the 2,314 registers on
the packet clock's data ports between 622.2 and 706.2 ps of insertion at SS, mean 648.5 ps. The latest are
pass-through registers placed mid-spine (u_passthru.east_data[0:49] near x = 300 um) on late leaves, 57.7 ps after
the mean against the 56 ps allowed. Sign-off's figure comes from the routed tree.

The ECO's second session
------------------------

The ECO's route now runs in a session of its own (8ac9b95). It was tried on the copy of the routed top of c6a3b71
from 22:38. The first session ran the threshold swaps, the repair and the incremental global route in about
13 minutes and saved eco_guides.odb and its counts. Because that database was built on the bare views, the repair
met the new views' limits as 4,599 slew and 312 capacitance misses. It added 6,228 cells (934 engine output buffers
among them) and routed 5,604 nets again, and the route's first pass ended with 50,775 violations. That trial was
stopped by its id after about an hour, since it would not end before this build's own detailed route needed the
memory. The steps after the route (fill, placement check, the extracted timing and the summary) were then run alone
on the saved database with the route left out, and completed.

.. code-block:: text

   ECO on the routed database
     threshold swaps     192
     pins over the slew or capacitance limit after the swaps  5146
     port wire buffers   20
     engine output buffers  934
     cells added         6228
     nets routed again   5604

An ECO that adds thousands of cells to the top costs a full detailed route, so the ECO stage can only serve a
routed database that was repaired against the same views. This build's is.

Detailed route
--------------

The detailed route started at 02:22 at 12 threads and was stopped by its id at 04:08, 70% into its second pass,
before landing. Its first pass, at 48 min 46 s and a peak of 23.3 GB, ended with about as many violations as the
route of c6a3b71, although the top now has 8,313 more cells.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20536.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    306      0    420      0    169      0     38      0
   EOL                  0    592      0    209      0    292      0     24      0     16      0      0
   Metal Spacing       14    770      0   1250      0   1101      0    101      0     44      0     14
   Recheck             18   1574      0   1219      0   1183      0    472      0    206      0     18
   Short                0   1451     50    505     20   1405     68    549     62    609     26     15
   eolKeepOut           0   3396      0    709      0   1400      0    153      0     66      0      0
   ...
       Completing 70% with 7413 violations.
       elapsed time = 00:52:23, memory = 24203.11 (MB).

.. list-table::
   :header-rows: 1

   * - Detailed route
     - c6a3b71
     - this build
   * - First pass violations
     - 20,739
     - 20,536
   * - First pass time
     - 47 min 2 s
     - 48 min 46 s
   * - Second pass at 70%
     - 7,357 after 43 min
     - 7,413 after 52 min
   * - Whole route
     - 2 h 46 min, 0 violations
     - stopped in the second pass

Not run
-------

The rest of the detailed route, the route stage, the ECO, final, views and sign-off of this build, flat timing, scan shift, four-state simulation,
DRC and LVS of any rebuilt top, and make handoff.
