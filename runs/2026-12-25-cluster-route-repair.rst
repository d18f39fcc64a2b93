Top: last route marker, ECO, final database and first full sign-off
====================================================================

The detailed route of the top on the current engine's views
(:doc:`2026-12-25-cluster-current-engine`) ended with one marker after 20 passes, a short between rsp_valid[7] and
u_engine_5's M6 obstruction. This run repairs that net on the routed database, and takes the top through the ECO,
the final database, GDS and its first full ``signoff run``.

The last marker
---------------

The net's global route leaves the spine on M6, drops on M7 into the gcell at x 300.39 to 300.96 um and runs east on M6
through the channel between u_engine_5 and u_engine_6, below the engines' pin edge. u_engine_5 ends at x 300.912 um,
so the engine covers all but 48 nm of that gcell. The router put the M7 column at x 300.688 um, over the engine, and
its lower via's M6 landing reaches into the engine's obstruction:

::

  M6  (285.708, 147.152) - (300.688, 147.152)     spine
  M7  (300.688, 137.360) - (300.688, 147.152)     over u_engine_5
  M6  (300.688, 137.360) - (301.356, 137.360)     starts 0.251 um inside the engine
  M5  (301.356, 137.360) - (301.356, 143.568)     channel

The router does not read back earlier wires, so a detailed route of this one net in a new session routed the whole
top again (track assignment of 208,704 vertical wires), and it was stopped. The route stage now sources a level's own
repair when the router leaves markers (flow/lib/route.tcl), and the top's repair (flow/ppe_cluster/route_repair.tcl)
moves the M7 column and its two vias five M7 tracks east, to x 301.008 um in the channel. A search of every wire
within 1.6 um of the column found the M7 track at 301.008 free from y 137.36 to 147.15 um and no other M6 wire on
either landing row between the two columns. The next M7 track, 301.072 um, holds a stub of net39835 from y 145.30 to
146.13 um. The repair checks that it moves exactly the eight points it expects and that every router marker belongs
to a repaired net, and stops otherwise:

::

  route repair
    rsp_valid\[7\]: M7 column from x 300.688 to 301.008 um, 8 points
    router markers      1
    markers left        0

The router's own check was not run on the edited wire. The sign-off DRC of the top's GDS covers it.

The route database of this run was made by running the stage's steps after the detailed route on the saved
route_wires.odb of the route at bcdd4de, with the repair in place, and the stage's stamp was written for the new
scripts. A make from a clean checkout runs the detailed route again (3 h 37 min on 14 threads) and then the same
repair.

ECO
---

With extracted parasitics the routed top missed setup by 132.2 ps at SS, against +3.0 ps on the global routes. The
worst paths are the table arbiter's key registers of request 0, behind one select net:

::

  u_table_arb.granted[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)    77.7   635.8
  _23053_/Y (INVx2_ASAP7_75t_R)          45.3 fF  366.8 ps  142.0   777.8
  place37611/Y (BUFx2_ASAP7_75t_L)       17.4 fF  116.2 ps  146.2   923.9
  place37609/Y (BUFx6f_ASAP7_75t_L)      62.9 fF  122.3 ps   52.8   976.7
  place37608/Y (BUFx3_ASAP7_75t_L)       34.3 fF  159.8 ps  262.1  1238.8
  ...
  u_table_arb.g_request[0].key[20]$_SDFF_PN0_/D                       1699.1   slack -132.2

The ECO stage mends setup by threshold swaps alone, which keep every wire. Its first two runs crashed at the first
swap (signal 11 in grt::GlobalRouter::addDirtyNet, called from dbInst::swapMaster), also with the routing layers
set. The swaps mark their nets for the global router, which had not been started. The stage now starts an
incremental global route before the repair and ends it after, and reads the extracted parasitics again, since a swap
keeps the wires. Twelve swaps met setup:

.. list-table::
   :header-rows: 1

   * - Figure (extracted wires)
     - Routed, before the ECO
     - After 12 threshold swaps
     - Final database
   * - Setup at SS (ps)
     - -132.2 (26 endpoints)
     - +2.0
     - +4.9
   * - Hold at FF (ps)
     - -17.0 (39 endpoints)
     - -17.0 (39 endpoints)
     - -17.0 (39 endpoints)
   * - Hold at SS (ps)
     - +2.2
     - +2.2
     - +2.2
   * - SLVT share
     - 2.6%
     - 2.7%
     - 2.7%

The hold misses are register inputs at the table response ports, the collector's queues and the dispatcher's bus
registers. The worst is a table response input, where the capture register's clock arrives 68 ps after the port's
reference:

::

  tbl1_rsp_data[50] (in)                      26.4   351.6
  port_buffer_115945099/Y (BUFx2_ASAP7_75t_R)  25.1   376.6
  _20568_/Y (AND2x2_ASAP7_75t_R)               12.9   389.5
  u_table_arb.rsp_pin_data[114]$_SDFF_PN0_/D         389.6
  clock network delay (propagated)                   393.1   library hold time 5.5   slack -17.0

Hold repair needs new cells and their routes, which this stage does not make, because every wire would be routed
again. The final database also has 1,058 pins over the 320 ps slew limit, the worst 678 ps at place34452/A, from
long routed nets whose drivers were sized on global routes. Both stay open.

Final database and own checks
-----------------------------

The final stage wrote the database, DEF, netlist and SPEF, and the GDS merged the engine's stream (305.6 MB). The
scan shift simulation on the final netlists (``SCAN_STAGE=final scripts/scan_shift.sh ppe_engine ppe_cluster``)
passed at both levels: 10 chains of 694 to 695 flops in the engine, and 9 chains at the top, 8 of pkt_clk with 782
or 783 flops each and 1 of ring_clk with 152.
