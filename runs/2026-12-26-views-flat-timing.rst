Engine views against flat timing: two causes of the gap, and views that err on the safe side
==============================================================================================

The engine's timing views read the top's paths out of the engines 63 to 101 ps later than flat timing did on the
measurement database of the build routed at cb3c8e9 (routed, swaps only, outside make; the database keeps its routed
misses). This record traces the gap to a fault of the flat timing script and to five properties of the views, and
gives the figures before and after each fix. All figures here are from that measurement database, the engine's
final database as make builds it from the committed files (its stamps are current) and the committed constraints.

Flat timing lost the engines' part of every boundary net
---------------------------------------------------------

scripts/flat_timing.tcl read the top's SPEF, then each engine's SPEF below its instance, and after the constraints
read the top's SPEF again (a port load set by the SDC is timed only once parasitics are read after it). A probe in
sta on the same files showed what the second read did to the net from u_engine_1/port_buffer_5503188 (the engine's
output buffer behind lkp_req) to the top's OA21 in u_table_arb:

.. list-table::
   :header-rows: 1

   * - Parasitics read
     - Wire capacitance seen by the timer
   * - the top's SPEF only
     - 0.00 fF
   * - the top's, then the engine's
     - 20.25 fF (the top's SPEF holds 19.01 fF for its part, the engine's 1.69 fF)
   * - the top's again, as the script did
     - 0.5 fF at the buffer in the script's path report (pins only)

So every net across an engine's edge was timed with only one level's wire or none: engine outputs drove no wire
(flat hold out of the engines -22.9 ps at FF), and the top's long wires into the engines lost their delay and slope at
the engines' input buffers (flat setup into the engines +1.8 ps at SS). The script now reads each engine's SPEF again
after the top's, and checks every net that touches an engine: scripts/spef_boundary.py lists the 8,228 such nets of
the top's SPEF with their totals, and each must read at least 95% of its top total as wire in the timer (report
<mode>_<corner>_boundary.txt). make flat-timing-bad shows the check failing on a top SPEF whose nets' totals are
doubled (7,540 of 8,228 nets short, run on the measurement database).

Flat timing, all eight sessions, on the measurement database (make flat-timing with CLUSTER_BUILD set to it):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - func SS before
     - func SS after
     - func FF before
     - func FF after
   * - setup, all paths
     - -9.9
     - -90.1
     - 168.4
     - 168.4
   * - hold, all paths
     - -13.0
     - -7.2
     - -22.9
     - -9.6
   * - setup into the engines
     - 1.8
     - -90.1
     - 370.0
     - 322.1
   * - hold into the engines
     - 79.2
     - 91.2
     - 10.7
     - 14.6
   * - setup out of the engines
     - 158.6
     - 49.0
     - 531.4
     - 442.3
   * - hold out of the engines
     - -13.0
     - 73.6
     - -22.9
     - 29.4

After the fix, hold at FF is the top's own (-9.6 ps on 33 endpoints, the same as with the views), and the worst
setup path runs into the engines: u_dispatch.bus_data[399] to u_engine_3/u_hdr_buffer.data[399], -90.1 ps at SS,
where a chain of seven placement buffers on the header bus delivers 190 ps of transition at the engine's pin and the
engine's input buffer takes 127 ps. All eight sessions still fail on this database, which keeps its routed misses
(shift mode: hold -20.3 ps at SS and -20.2 ps at FF on the top's own paths).

The views were optimistic
-------------------------

Against the corrected flat timing, the views written by write_timing_model (bare arcs, as before) were still
optimistic: setup into the engines -34.8 ps against -90.1 at SS, hold out of them 40.5 against 29.4 ps at FF and
87.7 against 73.6 ps at SS. Each cause was read in the view's arcs against the timer's paths on the engine's final
database (flow/lib/views.tcl's session, FF):

- Check arcs carry no derate. write_timing_model applies none (a view written with the engine's derates in its SDC
  was byte for byte the bare one), and the top's set_timing_derate acts on delay arcs only, so the engine's 5% on
  its internal data and clock paths, and 10% on its memories, were lost for every setup and hold into it.
- Check arcs are single values at an ideal input transition, while the top's slow transitions slow the engine's
  input buffers (127 ps at 190 ps of transition at SS, against about 20 ps at an ideal one).
- A delay arc holds one value for both checks, and write_timing_model writes the latest arrival: res_data[13] at
  FF arrives between 212.9 and 223.7 ps at 5 fF, and the view holds 223.7, so the top's hold checks out of the
  engines read it 11 ps late.
- A delay arc's table is indexed by the load outside the pin, while the top adds the pin's own capacitance (the
  engine's wire behind its port buffer, 1.7 to 2.6 fF) to that load: another 3 ps late at FF.
- A view lumps the load that it drives: behind a BUFx2 port buffer, 31.7 fF of the top's wire made flat timing read
  the next cell 14.7 ps later at SS than the view (u_engine_3/lkp_req_key[6]). About a third of the engines'
  outputs drove more than 15 fF.

flow/lib/view_margins.tcl now computes every arc again in the view's session and rewrites the view. Setup arcs come
with the engine's derates (read from its functional SDC), at the largest input transition that the view allows and
an ideal clock; hold arcs with the derates, an ideal input transition and the clock pin's largest transition. The
view states those limits as max_transition on its data and clock pins (100, 80 and 65 ps on data, 40, 30 and 25 ps on
the clock at SS, TT and FF), and max_capacitance on its outputs of 15 fF beyond each pin's own capacitance (the
timer holds the limit against the whole net, and the engine's wire behind a scan output alone reaches 14.3 fF), so
the top's repairs and sign-off's electrical check keep the top inside the range where the arcs hold. The resizer
leaves a net that a macro drives as it was (at placement it found 259 capacitance misses and put 4 buffers in 510
nets), so the top's global route stage now puts a BUFx6f just outside the engine beside each engine output over its
limit (flow/ppe_cluster/port_wires.tcl, buffer_engine_outputs); tried on the clock tree database of this rebuild with
placement estimates, it buffered 28 outputs and left 4 over the limit, all scan_out[9] pins, which the per-pin limit
above clears. Delay arcs move to the earliest arrival at FF and TT, where
hold binds, and to the latest (with the slowest clock) at SS, where setup binds, at the load that the top looks up.
Before anything changes, the script computes the bare arcs the same way and stops the stage if any check arc differs
from the written view by more than 0.5 ps, or a delay arc lies more than 2 ps after the latest arrival found. On
the engine's final database every check arc matched within 0.5 ps at each corner, and all but 19 to 20 of the 802
delay arcs within 2 ps; those lay earlier in the view than the latest arrival found here (most on scan outputs, up to
30.2 ps on scan_out[9] at SS) and take the arrival found. On the placed engine with ideal clocks, which
CI's early check of the top uses, 792 delay arcs did not match (the view 3.5 to 7.6 ps later), and CI at 8ac9b95
stopped there; the margins now apply only to a routed block's views (a24f4b3).

Views against flat timing on the measurement database, func mode (flat figures after the script's fix; views by
flat_timing.tcl with ENGINE_MODEL=liberty, before and after the margins):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS flat
     - SS bare views
     - SS views now
     - FF flat
     - FF bare views
     - FF views now
   * - setup into the engines
     - -90.1
     - -34.8
     - -77.4
     - 322.1
     - 357.8
     - 333.6
   * - hold into the engines
     - 91.2
     - 92.7
     - 67.2
     - 14.6
     - 17.4
     - 3.6
   * - setup out of the engines
     - 49.0
     - 54.7
     - 54.2
     - 442.3
     - 452.3
     - 468.0
   * - hold out of the engines
     - 73.6
     - 87.7
     - 93.2
     - 29.4
     - 40.5
     - 27.6

Hold now errs on the safe side at FF, where it binds (into the engines by 11.0 ps, out of them by 1.8 ps). The
views still read setup into the engines 12.7 ps (SS) and 11.5 ps (FF) better than flat, and setup out of them 5.2 ps
better at SS, on paths that break the views' new limits in this database: the worst path into the engines reaches
u_engine_3/hdr_data[399] with 190 ps of transition against the 100 ps that the SS view allows, and the worst path out
of them leaves u_engine_3/lkp_req_key[6] into 31.7 fF against the 15 fF allowed. A top built on these views is held to
the limits by its repairs and by sign-off's electrical check; flat timing on such a top is the comparison that
decides whether the views err on the safe side there, and it has not been run yet. Out of the engines the slow
view is late for hold (93.2 against 73.6 ps at SS) and the fast view early for setup (468.0 against 442.3 ps at FF),
by design, where the slack is large.

The views of the engine changed, so the top is built again from synthesis on them (make finish, started after this
record's runs).

ECO stage on a copy of the routed top of c6a3b71
------------------------------------------------

To measure the routing, LVS and DRC checks on a routed top of the rebuild, the ECO, final and stream stages of make
ran on a copy of the build folder of c6a3b71 (THREADS=6, with its route database marked up to date, at nice 10
beside the views and the top's new build). Its extraction read setup -29.8 ps at SS (18 endpoints) and hold -2.1 ps
at FF (1 endpoint). Threshold swaps took setup to -12.6 ps on one endpoint; the repair then put in 1 buffer, resized
4 cells and added 21 hold buffers, for -10.7 ps of setup (one endpoint, tbl1_req_key) and +10.0 ps of hold at FF
before the route. The detailed placement of the 152 new and resized cells moved one of them 115 um. The ECO route
then ran from 6,662 violations in its first pass through 2,405, 2,334, 31 and 7, and in its stubborn-tiles pass the
ECO session grew to 45 GB and was stopped by the kernel (the top's global route stage beside it held 3.5 GB). So
this session has no final top, and the routing, LVS and DRC checks were not run.

The ECO session holds the timer with both corners' extracted wires while it routes. The route now runs in a second
session on the database that the first saves with its guides (8ac9b95); on the same routed database, a buffer put
in by hand inside an incremental global route kept 7 guides for its new net and 9 for the old one in the saved
database, which the router of the second session reads. The split stage has not yet run end to end.

The top's own views
-------------------

The same step ran on the top's views of the measurement database (views.tcl at each corner, outside make). The first
try stopped on 14 arcs: the setup arcs of pkt_rst_n, ring_rst_n, scan_en and scan_mode, whose paths end in recovery
checks or reach both clocks under the crossings' maximum delays, and the delay arc of pt_out_data[5], 2.5 ps later in
the view than any arrival found. Those four inputs now keep their check arcs as written (the resets enter through the
reset synchronizers; scan_en and scan_mode are constants in the functional mode and timed at the 10 ns shift
period), and a delay arc that the view gives later than any arrival keeps the view's value at the slow corner
(0bd6146). The second try wrote all three views: 5,628 check arcs reproduced within 0.5 ps and moved by 13.0 to 84.2
ps, 44 arcs kept as written (those inputs' and 10 combinational arcs from the resets and scan_mode, each edge), and
of 2,484 delay arcs, 1,926 at SS lay earlier in the bare view than the timer's arrival at the pin (median 9.4 ps, up
to 123.4 ps on tbl0_req_key, where the last wire is long). The fast and typical views moved delay arcs by up to
-413.7 ps to the earliest arrival, on outputs that several registers reach. Those views are of the measurement
database and are not delivered.

The top built again on the new views
------------------------------------

make finish started at 18:40 from synthesis on the engine views with margins (3f80d5d; the views regenerated after
a24f4b3 were byte for byte the same). Synthesis to the clock tree database took 19 minutes. The placement stage's
first repair found 1,157 slew and 676 capacitance misses on estimates and put in 2,063 buffers; its second found
254 and 73 and put in 3 buffers in 327 nets. On the placed database (estimates, read outside make) no engine output
is over its capacitance limit; the slew misses left are the scan enable net, the engines' scan_en pins against their
new 100 ps limit, and 253 output ports (tbl0_req_key, tbl1_req_key, ring_out_data, scan_out, table tags), which the
global route stage buffers. (The start before, on views that held each output's whole net to 15 fF, had 28 engine
outputs over the limit on its clock tree database, which the global route stage's new step buffered in a trial.) The global route stage's first route had no overflow;
before its repairs it read setup -201.8 ps at SS (372 endpoints) and hold -34.3 ps at FF (391) with global-route
parasitics, and +1.5 ps and +20.0 ps after its repair on placement parasitics. It was still in its hold round on the
global routes (which took 1 h 40 min in the build of c6a3b71 for 134 hold buffers) when it was stopped by its id at
22:04, before landing; its end figures, the engine output buffers it would put in and the detailed route were not
reached, and the stage runs again from the clock tree database.
