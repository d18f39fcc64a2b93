Engine placement, first runs
============================

The engine was taken from synthesis through placement at 1.120 ns with the flow's placement stages, at 4 threads,
from the RTL of each step below. Timing is at SS with 5% OCV, the 10% derate on the fakeram views, ideal clocks and
wire parasitics estimated from placement.

Placement repair
----------------

The first real netlist (22,095 cells, 6,890 flops) placed with ``wns -342.2 ps, tns -221986.5 ps, failing endpoints
1017`` after global placement. The worst path ran from ``u_fetch.u_imem.u_ram/rd_out[0]`` (fanout 42, 239.8 ps with
the derate) through the extract logic into a context's window base. repair_design alone left ``wns -260.6 ps``.
repair_timing was added to the place stage ahead of detailed placement.

Port registers
--------------

Without a fence the output registers sat up to 122 um from their pins. One fence along the whole pin edge let
registers slide sideways (89 of 1,078 ports beyond 20 um). Seven fences of 21.6 x 8.64 um, each holding only the
registers behind the data pins of its stretch of the edge, left one port beyond 20 um.

Issue select reserve
--------------------

The issue select path into the instruction memory kept 185.3 ps against the 200 ps reserved for the first change of
the next stepping. It started at ``u_fetch.x_onehot[0]``, which synthesis had merged with the scheduler's own copy, so
the fanout to the window muxes put four buffers (250 ps) on the path. The scheduler's copy is now written so that it
stays separate, and the path keeps 295.9 ps (scripts/reserve_slack.tcl on build/eng_try).

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - With repair_timing
     - With the port fences
     - With the separate issue register
   * - Setup WNS at SS (ps)
     - -260.6
     - -3.7
     - +10.3
     - +2.4
   * - Setup TNS at SS (ps)
     - -160,213.9
     - -47.4
     - 0
     - 0
   * - Ports beyond 20 um of their register
     - 112
     - 15
     - 1
     - 2
   * - Issue select slack (ps)
     - not measured
     - not measured
     - 185.3
     - 295.9

The placed engine has 21,925 cells (4,075.7 um2), 6,943 scan flops in 10 chains of 694 or 695, 2,587 taps and a
utilization of 42.8% (cells, taps and macros over the core), with LVT 38.4%, RVT 60.9% and SLVT 0.7% of cells.
Hold, the clock tree and routing were not run here.
