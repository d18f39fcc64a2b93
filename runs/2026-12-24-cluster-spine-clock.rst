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
