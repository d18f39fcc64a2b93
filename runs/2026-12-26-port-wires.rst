Top routed from the global route with slew repair, port wires and the ECOs' placement
====================================================================================

This run routes the top from the global route of ff60f94, which repairs slew on the global routes, and takes the
routed database through the ECO stage. The engine is unchanged. All stages were built by make with consistent
stamps: global route at ff60f94, detailed route and route stage at cb3c8e9 (the scripts of 7efacc7), and the ECO
stage at b8f2129, which stopped (below).

Detailed route
--------------

``make BLOCK=ppe_cluster BUILD=build/ppe_cluster finish`` started from the saved global route. The router's passes
against those of the previous build (from the global route of 4f20425, which repaired slew on placement estimates
only):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 8
     - Router time
   * - Global route of 4f20425
     - 19,920
     - 2,363
     - 1,656
     - 48
     - 13, 9, 8, 8, 2, then 2, 2, 0
     - 2 h 44 min
   * - Global route of ff60f94
     - 20,223
     - 2,569
     - 1,739
     - 64
     - 16, 11, 10, 10, 0
     - 2 h 35 min

The first pass took 39 min 41 s and the second 53 min 51 s on 12 threads, with a peak of 24.5 GB. The first-pass
violations did not fall with the slew repair, since the 730 buffers it adds sit in the same spine. The route stage
moved one marker's M7 column (rsp_valid[7], as before) and left none. The layout picture of this route stage is
runs/ppe_cluster_route.png.

Routed and extracted, before the ECO, the top reads setup -56.5 ps at SS on 41 endpoints and hold -9.6 ps at FF on
33, against -113.6 ps and -7.2 ps on the previous build. The ECO's threshold swaps (45 cells) take setup to -34.8 ps
on 3 endpoints.

Output ports over the engines
-----------------------------

The global route stage of ff60f94 left 101 pins over the slew limit on its global routes. Read from that database,
94 of them are output ports: 41 scan_out, 32 tbl0_req_key and tbl1_req_key, 17 ring_out_data and a few others. The
north and south pins stand over the engines, so each of these nets ends in an M7 run of about 147 um across an
engine with no row below it. repair_design found 94 slew violations there and repaired none (one buffer in 94 nets):
the resizer's Steiner estimate of such a net can bend over the engine, where it finds no site for a repeater.
Examples from that database:

.. list-table::
   :header-rows: 1

   * - Port
     - Driver
     - Driver at (um)
     - Pin at (um)
     - Wire (fF)
     - Slew (ps)
   * - scan_out[7]
     - BUFx24
     - (611, 148)
     - (249, 0)
     - 91.9
     - 1,701.6
   * - ring_out_data[15]
     - BUFx2 (LVT)
     - (299, 147)
     - (410, 0)
     - 43.9
     - 693.7
   * - tbl1_req_key[5]
     - BUFx2
     - (310, 270)
     - (314, 416)
     - 23.4
     - 330.9

A port over the limit now gets a BUFx6f at the first free row inward from its pin, two microns clear of the macro
halo, and the net back to its driver lies in the spine, where repair_design can buffer it. On the global-route
database this took the misses from 101 to 14 with one repair_design on placement estimates, and to 7 with a second
on the global routes, with setup and hold unchanged (-40.3 ps and +20.0 ps as read back from that database). The
buffers are put in by hand, because insert_buffer stops with a floating-point exception in the detailed placer's
macro test (SIGFPE in Opendp::pointOffMacro) when the placer has not run in the session.

The ECO stage (flow/ppe_cluster/eco.tcl at b8f2129) does this ahead of its repair. The global route stage does not
yet, so the next rebuild should take it there too.

ECO on the routed top
---------------------

On the routed database, after 110 port buffers, repair_design found 472 pins over the slew limit and 3 over
capacitance and inserted 395 buffers, resizing 26 cells. repair_timing then left setup at -14.4 ps on one endpoint
and hold repair inserted 217 hold cells, giving hold +10.0 ps at FF before the new nets were routed.

The ECO's route (12 threads) kept every unchanged wire, yet its first pass found as many violations as a route
from scratch, and it took 2 h 20 min to reach none:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 19
     - 20
   * - Violations
     - 20,934
     - 2,900
     - 2,564
     - 33
     - 5, 5, then 1 for 14 passes
     - 0
   * - Time
     - 41 min
     - 47 min
     - 21 min
     - 16 min
     - 15 min in all
     - 5 s

The stage then stopped at its final placement check with five overlaps, for example::

  [WARNING DPL-0005] Overlap check failed (5).
   place43465 (BUFx3_ASAP7_75t_R) overlaps place39278 (BUFx3_ASAP7_75t_L)
   port_buffer_107149812 (BUFx3_ASAP7_75t_R) overlaps port_buffer_106549806 (BUFx2_ASAP7_75t_R)
  [ERROR DPL-0033] detailed placement checks failed.

The stage's repair figures, router passes and these lines are in runs/excerpts/ppe_cluster_eco_port_wires.txt.
repair_design had resized these cells, and the stage held every cell that existed before the repair in place while
it legalized the new ones, so a grown cell kept its place over its neighbour. The routed result was not saved, and
an ECO of this size cannot be run again inside this working session. Since 8964608 a resized cell is legalized with
the new cells, the placement is checked before the route, and the routed database is saved ahead of the final
checks. The ECO's size is the larger problem: 722 new cells spread over the top make its route as long as the
top's own, so the global route stage has to leave the routed top with little to repair (next section).

Measurement database
--------------------

To measure the checks that the ECO's cells hardly change (clocks, crossings, IR drop, routing, LVS), the routed
database was taken through the ECO's threshold swaps alone, the final stage and the stream, in a scratch folder and
outside make, and signed off there with a copy of the configuration that points at it. This database is not the
design, since it keeps the routed slew, setup and hold misses, and no figure below stands for the top's sign-off.

Of ``signoff run ... --only clocks,constrained,crossings -j 8`` on it, only the crossings check finished before the
working session ended. It passed 7 of 8 items and failed one::

  FAIL  crossings    7 of 8 items passed, 478 s
        fail other/u_ring_node.ring_out_data[57]: u_ring_node.ring_out_data[57], scan_out: matches no crossing
        that an earlier entry has not taken

The configuration's entry for the end of the ring clock's chain names the flop that ended it in the build of
42d31ed. In the rebuild no crossing from that flop to scan_out is found, so the entry has to name the chain's present
last flop, found from the database. The unbounded scan_in[8] crossing of 42d31ed does not appear. The clocks,
constrained, IR drop, DRC and LVS checks were not run on this database.

ECO 2 placement
---------------

ECO 2 was run up to its sizing on an older routed revision A top (the final database of 2026-12-25 14:32), to try
the script before revision A's new final database exists. Its 236 copied cells and 6 registers gave the dispatcher's
engine choice -946.6 ps at SS before sizing and -337.8 ps after, with hold -201.2 ps at FF on 218 endpoints. The new
DISPATCH_LIMIT registers had been placed at the mean of their data pins and hung on a clock leaf far from it: 450.7 ps
of clock slew at their clock pins, 149.8 ps of leaf wire and 233.2 ps of clock-to-output. The stage now places a new
register beside the register whose leaf it joins and places its logic again after it, which gave -347.0 ps before
sizing and -3.8 ps after.

A closer look found that the copied cells read each new register's QN before the register's own line was applied,
so six fanout buffers of the limit were left undriven and the figures above did not time the limit's compares. With
that fixed, the register's scan neighbour chosen after it moves, its drive chosen from SDFHx1 to SDFHx4, the gate
before each new register placed beside it, revision A gates that now drive new logic allowed to resize, new loads of
revision A nets more than 40 um from their driver moved behind a buffer beside it, and repeaters on nets whose loads
are all new, the trial start gave:

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate, SS)
     - Before the fixes
     - After
   * - Dispatcher engine choice
     - +2.3 ps (compares not timed)
     - +58.4 ps
   * - Ring to packet paths through the new decode
     - -215.6 ps
     - +59.0 ps
   * - Hold at FF
     - -24.2 ps, 208 endpoints (as the start)
     - the same
   * - Cells added and moved
     - 292 and 0
     - 275 and 1

The one failing setup endpoint left there is revision A's res_tready into u_collect.u_result_count_gate (-25.3 ps on
the estimate, -5.9 ps extracted on that start), which the ECO does not touch. The route, extraction and cell count of
ECO 2 were not run: revision A's new final database does not exist yet.
