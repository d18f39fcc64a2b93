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

Flat timing (``make flat-timing``) ran its eight sessions on the final databases of both levels, and all eight fail
(runs/excerpts/ppe_cluster_flat_timing.txt):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Engines as Liberty views
     - Engines flat (netlist and SPEF)
   * - func, SS
     - setup -1.5 ps (tbl1_req_key[16]), hold +2.2 ps
     - setup -1.5 ps, hold +2.2 ps
   * - func, FF
     - hold -16.4 ps, 38 endpoints
     - hold -30.3 ps, 329 endpoints
   * - shift, SS
     - hold -61.1 ps, 4 endpoints
     - hold -61.1 ps, 4 endpoints
   * - shift, FF
     - hold -50.3 ps, 48 endpoints
     - hold -50.3 ps, 63 endpoints

At FF the flat run finds hold into the engines at -30.3 ps, where the engines' Liberty views give +31.4 ps, a
difference of 61.7 ps. The worst flat path runs from the dispatcher's bus_sel[6] into u_engine_6's header buffer
(u_engine_6/u_hdr_buffer.prog_write), whose clock arrives 87 ps after the launching register's. Engines 0, 4, 5 and 6
miss, 1, 2, 3 and 7 do not. The cause of the difference between the views and the flat netlist has not been found.
The shift-mode misses are the ring crossing's synchronizer (u_ring_node.request into u_req_sync.stage[0]), which the
shift constraints timed for hold, and the same input registers as in the functional mode.

Sign-off
--------

The engine's full run was repeated on the same GDS and RTL, so that the top's levels check has a run to read, and
gave SIGNOFF PASS with the figures of commit 769aebb (setup +12.4 ps, hold +3.5 ps). The top's first full run
(``signoff run signoff/ppe_cluster.toml -j 8 --record``, patience 4) on the final database of 42d31ed took about
3 h. Its failing checks, from runs/excerpts/ppe_cluster_signoff.txt:

::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 1311 crossings with no [[crossing]] entry
  FAIL  lvs          6 of 7 items passed
        fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS
  FAIL  electrical   0 of 13 items passed
        fail slew/func/SS: 1107 pins over; worst place34452/A 0.6784 ns (at most 0.32)
  FAIL  slack        36 of 42 items passed
        fail output_setup/func/SS: -0.00152 ns, u_table_arb.g_request[1].key[16]$_SDFF_PN0_/QN to tbl1_req_key[16]
        fail hold/func/FF: -0.016363 ns, tbl1_rsp_data[50] to u_table_arb.rsp_pin_data[114]$_SDFF_PN0_/D; 38 of 18598
        fail hold/shift/SS: -0.061084 ns, u_ring_node.request$_SDFFE_PN0P_/QN to u_ring_node.u_req_sync.stage[0]$_DFF_P_/D
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/pkt_clk: 0.062011 ns (at most 0.056); 55 of 2353 port registers over
        fail slew/func/TT: 183.61 ps (at most 60), u_collect.res_sel[7]$_SDFF_PN0_/CLK; 90 of 6428 pins over
  FAIL  constrained  18 of 19 items passed
        fail crossings/func: pkt_clk to ring_clk: no bound on the paths to u_ring_node.ring_out_data[13]$_SDFF_PN0_/SI
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 6.5879 % (at most 2.5), 46.1 mV at clkbuf_u_engine_3 (541.35, 268.92)
  FAIL  drc          2 of 8 items passed
        fail rule/V1.M2.EN.2: 27082 of 'enclosure of V1 by M2 on one side : 5nm'; stock blocks have none
        fail rule/M3.S.6: 2081 of 'Min. corner-to-corner spacing between two M3 : 20nm'; stock blocks have none

  FAIL  routing      4 of 23 items passed
        fail rules/Corner_Spacing/M3: 2682 in .../routing/violations.txt
        fail rules/Corner_Spacing/M4: 1958 in .../routing/violations.txt
  SIGNOFF FAIL ppe_cluster (not signed off): 20 passed; failed: crossings, routing, ir, drc, lvs, slack, clocks,
  electrical, constrained

Lock, size, structure, design, equivalence, bench, coverage, gate-level simulation, RTL comparison, mutants, grid,
macros, placement, parasitics, corners, exceptions, SDC, power, levels and goals passed. The DRC deck ran on 521 of
the die's 2,604 windows, as the command draws them. The run's figures are in runs/signoff.csv (power 225.3 mW,
wire length 2,383,900 um).

What each miss means, and what follows from it:

- Crossings: the top's configuration listed no crossing. The ring access handshake (request and acknowledge, and
  each half's reset state, through ppe_sync), the held access registers and read data, the packet reset and the two
  scan paths are now listed with their schemes, and ``signoff run ... --only crossings`` with them passes (8 of 8).
- Constrained: scan_in[8] feeds the ring clock's chain, while the functional constraints give every scan_in port
  the packet clock and a false path. The fix is in the functional constraints, which every stage of the top reads,
  so it waits for the next rebuild of the top.
- Hold in shift mode: the shift constraints timed the ring crossing for hold. They now carry the same hold
  exception as the functional mode, with its reason. A run of the slack check with it
  (``--only slack,sdc,exceptions,constrained,crossings``) passes shift mode at SS and leaves in shift mode only the
  functional mode's input register misses at TT and FF.
- Hold at FF and TT, slew, capacitance, clock slew and port skew: the routed top against its global routes. The
  global route stage repairs setup and hold, but not slew, on global-route parasitics, and the worst nets run along
  the north pin edge (place34452's input net: 364 um of wire for a BUFx3 and two sinks, the farther 173 um away).
  These need repair before the detailed route, since the ECO keeps every wire.
- IR on VSS: 6.59% at the clock buffer of u_engine_3's clock pin, in the east half of the spine. Not yet analysed.
- DRC and the GDS comparison: 13 M2 shapes of the database are missing from the stream, and the top's own wiring
  breaks five rules that a stock block does not, most of them in the spine at x 275 to 290 um, y 249 to 259 um. The
  route database holds 74,304 patch rectangles of the router in 29,779 nets, and the ECO and final databases hold
  none: the ECO extracted its wires in the session that saved the ECO database, and extraction drops the patches
  (the final stage already writes its database ahead of its extraction for this reason). Without the patches the
  stream misses M2 around V1 cuts, which is the enclosure rule's 27,082 markers, and the routing check's corner
  spacing and end-of-line markers come from the same database. The ECO now extracts, times and chooses its swaps in
  a session of its own, and stops if the count of wires or patches changes. Rebuilt with it, the ECO and final
  databases keep all 74,304 patches, and the top cell of the stream holds 195,088 M2 shapes against 155,564 before
  (M3 268,912 against 259,811). Timing is unchanged (+2.0 ps setup at SS, -17.0 ps hold at FF). DRC, LVS and the
  routing check have not been run on the rebuilt database.

Not run in this session: a second full run with the crossing entries and the shift constraints, make signoff and
make handoff from a clean checkout, and a hold repair of the top (it needs new cells and a new detailed route of
about 3 h 40 min).
