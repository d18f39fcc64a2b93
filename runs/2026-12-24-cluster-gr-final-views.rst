Top on the routed engine views: global route
============================================

The top was rebuilt from synthesis on the routed engine's views (``make BLOCK=ppe_cluster global_route``, 4 threads,
same commit as the engine record of this date). The clock tree stage ended with setup -19.2 ps and hold +8.9 ps. The
global route of the tree's database had no overflow:

::

  global route overflow 0 in 0 congested gcells, 0 nets above M7
  global route before repair
    setup SS  wns   -213.4 ps  tns   -11478.5 ps
    hold  FF  wns    -54.3 ps  tns   -13231.6 ps
  global route after repair, placement parasitics
    setup SS  wns    -18.1 ps  tns      -21.9 ps
    hold  FF  wns     10.0 ps  tns        0.0 ps
  global route after repair overflow 11 in 10 congested gcells
  full route again: overflow 11 in 10 congested gcells

The buffers and delay cells of the repair leave an overflow of one track in ten gcells of the spine, beside the
collector's order queue, where each of the 256 three-bit entries has its own clock gate and the tree builder puts two
buffers under each. A full route does not clear it, so the stage stops before detailed routing, as it must. On the
placed engine views the same stage had left 6 such gcells.

The top therefore has no routed database, GDS or sign-off run yet. The next change is to keep the order queue's
gated nets without their own buffers (they drive three flops each) and to give the spine's centre a lower placement
density, then judge it at global route again.
