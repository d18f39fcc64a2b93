Top: taller spine and the engine clock branch
=============================================

The top's first detailed route pass had ended with 31,570 violations, 13,295 of them on M2
(runs/2026-12-24-cluster-route-first-pass.rst). Its spine was 90.72 um high and the global route held back only 15% of
every layer, so M2 carried 48% of the global route's demand and the detailed router had little room at the cell pins.
Utilization was not the cause: the cells fill about 11% of the spine's rows, and the 74.8% of the area reports counts
the engines. These runs are ``make BLOCK=ppe_cluster ENGINE_VIEWS= global_route`` and then ``finish`` at commits
34638e3 to 91a38ab, on the engine views of runs/2026-12-24-engine-port-hold.rst. The empty ``ENGINE_VIEWS`` keeps make
from rebuilding the engine, whose flow has changed since those views were written.

Spine and route settings
------------------------

The spine went from 90.72 um to 124.2 um, and the cluster's die from 612.198 x 382.320 um to 612.198 x 415.800 um.
With the engine's hold-back (M2 0.5, M3 0.3, M4 0.2) the first global route overflowed and had not cleared after six
extra rounds (14 min). The router's figures show why: the taller spine adds 30% of M2 tracks, but holding back half of
them leaves the spine's horizontal capacity only 4% above the old one.

::

  Layer     Direction    Resources     Resources    Reduction (%)
  M2         Horizontal    3393198       1621514          52.21%
  M4         Horizontal    3141545       2355152          25.03%
  M6         Horizontal    2118372       1638948          22.63%

The route now holds back 35% of M2, 25% of M3 and 15% of M4 to M6, which gives 2,053,128 M2 resources.

Header bus band, tried and taken out
------------------------------------

The worst setup path of the earlier run went from the dispatcher's header bus register beside the west pins to
u_engine_7, 500 um away. The bus registers were therefore fixed in a band 10.8 um wide across the middle of the spine
before global placement. A fence region was tried first, but the placement check stopped on it with a range error
(``vector::_M_range_check: __n (which is 597) >= this->size() (which is 461)``), since the top's rows start above the
core's edge. With the band the global route overflowed in 3,255 gcells (5,365 tracks), in the upper middle of the
spine and over the north engines beside it, where the horizontal capacity is 0:

::

  overflow by 20 um bin, x from 220 to 360 um
    y 280:   201  758  892 1058  389  617  341   16
    y 240:     1   68   74   68  170   46   68    1
    y 220:     2  128   74   29   80    1    3    .

From the middle of the spine the bus crosses the west half twice, once from the west pin registers to the band and
once back to the west engines, about 512 more horizontal wires at every cut there. The band was taken out and the bus
registers are placed freely again.

Engine clock branch
-------------------

The clock tree stage had fed each engine clock pin from the register tree by a buffer at the pin alone. Six of the
eight buffers hung on one net, and the engines' registers were clocked from 454 to 700 ps after the clock port, against
the top's mean of 537 ps. A header bus that all eight engines share cannot meet setup at the early engines and hold at
the late ones. The engines now take the clock from a branch of their own, laid out as an H over the spine (a buffer in
the middle, one in each half, one for each column of two engines, and a BUFx24 at each pin), tapped from the trunk
between the clock port and the tree's first fork. The engines sit 207.5 ps behind their pins, so the top's own tree is
delayed behind the tap by clock buffers until the two meet:

::

  engine latency from its view (final): 207.5 ps, so engine pins are due at 335.8 ps
  tapped net53832 at 130.6 ps, branch 239.5 ps, engine registers 26.6 ps behind the top's mean
  1 delay buffers ahead of the top's tree and 0 ahead of the branch: engine registers 4.8 ps behind the top's mean
  u_engine_0: pin 368.0 ps, registers 575.5 ps against the top's 570.0 ps
  u_engine_3: pin 366.5 ps, registers 574.0 ps against the top's 570.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c48e7a8)
     - This run (91a38ab)
   * - Engine registers against the top's mean (ps)
     - -83 to +163
     - +4.0 to +5.5
   * - Clock tree, setup SS / hold FF, placement parasitics (ps)
     - +2.9 / +7.2
     - -0.4 / +8.2
   * - Standard cells after the clock tree
     - 37,164
     - 38,471
   * - Global route overflow, first route and after repair
     - 0 and 0 (nine extra rounds)
     - 0 and 0 (six extra rounds)
   * - Global route after repair, global-route parasitics (ps)
     - -173.0 / -88.7 (112 and 573 endpoints)
     - -173.8 / -37.2 (68 and 121 endpoints)

Detailed route
--------------

The detailed route of that database ran its first pass in 72 min at 8 threads and ended with 19,670 violations,
against 31,570 at the old spine. M2 holds 7,147 of them (13,295 before), and its end-of-line keep-outs fell from
5,403 to 3,288:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    344      0    796      0    172      0     43      0
  EOL                  0      0    552      0    123      0    244      0     25      0      5      0      0
  Metal Spacing       18      0    719      0    924      0    963      0    103      0     23      0      8
  Recheck              9      0   1282      0   1112      0   1295      0    608      0    176      0     15
  Short                0      1   1306     57    417     34   1143     96    988     61    641     13     15
  eolKeepOut           0      0   3288      0    512      0   1218      0    282      0     39      0      0

The second pass stood at 15,053 after 20% and 16 min, so the route would not have ended in this session. It was
stopped, because the router writes where its violations lie only every tenth pass, and because the global route stage
had meanwhile gained a repair on the global routes (below). Without the places of the violations the next floorplan
change cannot be judged, so the top's router now reports after every pass from the second on.

Repair on the global routes
---------------------------

The global route stage repaired on placement estimates, since with global-route parasitics repair_design had not
finished its first pass in 30 minutes on the old spine. On a copy of this run's global-route database, setup repair
and then hold repair on the global routes, each inside an incremental route, took 131 s and left no overflow:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Setup SS (ps)
     - Hold FF (ps)
     - Failing endpoints (setup, hold)
   * - after the repair on placement estimates
     - -173.8
     - -41.1
     - 67, 83
   * - after setup repair on the global routes
     - -36.9
     - -41.1
     - 3, 84
   * - after hold repair on the global routes
     - -36.9
     - -2.0
     - 3, 1

The stage now ends with those two repairs. Run again through make at commit 086ba41, it found 68 setup and 439 hold
endpoints on the global routes, resized 214 cells, added 10 buffers and 406 hold buffers, and left no overflow:

::

  global route after repair
    setup SS  wns      0.0 ps  tns        0.0 ps
    hold  SS  wns     22.0 ps  tns        0.0 ps
    setup FF  wns    142.0 ps  tns        0.0 ps
    hold  FF  wns     10.0 ps  tns        0.0 ps
    failing endpoints  setup 0  hold 0

The top then holds 38,924 standard cells (5,929.0 um2), 2.6% of them SLVT. Its detailed route started from this
database. The first pass took 84 min and ended with 19,527 violations, about as many as from the earlier global route,
in the same kinds (M2 end-of-line keep-outs 3,264, M2 shorts 1,362, M4 shorts 1,149). The router wrote no report for
that pass, since it writes from the second pass on, and the route was still running at this landing. The repair on
the global routes therefore fixed the timing but not the routability, which still needs the places of the
violations.
