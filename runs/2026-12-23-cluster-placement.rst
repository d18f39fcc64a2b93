Cluster placement, first runs
=============================

The cluster was synthesized with ppe_engine as the black box of its placed engine's Liberty view, floorplanned as
two rows of four engines around a 90.72 um spine (die 610.416 x 382.320 um, channels 10.368 um), and placed at
1.120 ns at 4 threads. Timing is at SS with 5% OCV and ideal clocks. The engines' insides are timed by their views.

Scan chain count
----------------

The first placement stopped at stitching: ``the scan flops need 9 chains of at most 800, and there are 8``. The top
has 6,413 scan flops, 152 of them on ring_clk, and a chain holds one clock's flops. The top now has nine chains,
eight of pkt_clk (782 or 783 flops) and one of ring_clk (152), so the cluster's scan ports are scan_in[88:0].

Repair over the engines
-----------------------

With nine chains, placement ended at ``wns -119.7 ps, tns -205.5 ps, failing endpoints 4``, all on
``tbl0_req_key`` and ``tbl1_req_key``. repair_timing had reached ``WNS 17.998`` before detailed placement. The
request registers sit at the north side of the spine, 145 um below their pins above engines 1 and 2, and the buffers
that repair had put along those wires lay over the engines. Detailed placement legalized them into the spine, so the
last stage was an INVx1 driving the whole wire (``299.05`` ps with a 299 ps slew). A second repair from the legal
places followed by detailed placement fixed it on that database (``wns 1.0 ps``), and the second pass is now part
of the place stage for both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - One repair pass
     - Two repair passes (place stage)
   * - Setup WNS at SS (ps)
     - -119.7
     - -23.2
   * - Setup TNS at SS (ps)
     - -205.5
     - -33.3
   * - Failing endpoints
     - 4
     - 3
   * - Dispatcher engine choice slack (ps)
     - not measured
     - 283.4

The two columns come from different engine views, since the engine was placed again in between. The placed top has
30,845 cells (4,995.2 um2), 11,096 taps and LVT 58.1%, RVT 38.8%, SLVT 3.0% of cells.

Global route
------------

A global route of each placement (flow/ppe_cluster/route_estimate.tcl) ended with no overflow on any layer (M2 41.4%,
M4 38.9%, M6 30.5%, M7 1.4% used on the two-pass placement), which covers the channel and spine capacity of the
floorplan. With global-route parasitics the table ports are far from met:

.. list-table::
   :header-rows: 1

   * - Figure
     - One repair pass
     - Two repair passes
   * - WNS, placement estimate (ps)
     - -119.7
     - -23.2
   * - WNS, global-route parasitics (ps)
     - -953.9
     - -545.2
   * - Failing endpoints, global-route parasitics
     - 76
     - 311

The worst endpoints are ``tbl1_req_key[60]`` (1,020 ps against 475), ``tbl0_req_valid`` and the key registers'
inputs, so the table wires are much longer or on thinner layers than the placement model assumes, and the key
steering into the request registers is also slow once its wires are real. This is the first item for the clock-tree
and routing pass: the table nets must reach their pins on M7 over engines 1 and 2, with their last driver at the
spine edge under the pins.

Not run: the clock trees, hold, routing, and timing with extracted parasitics.
