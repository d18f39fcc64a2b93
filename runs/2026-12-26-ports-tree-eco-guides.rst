Top global route with port buffers and wider margins, the ECO's guides, and the clock tree's leaves
===================================================================================================

This record covers one rebuild of the top from its clock tree database (CTS unchanged, global route of c6a3b71 and
the detailed route after it), a cause found for the ECO route that routed the whole top again, the checks run on the
measurement database of the previous build, and a change to the clock tree that was tried at its own stage only.

Global route stage
------------------

The global route stage of c6a3b71 puts a BUFx6f at the first free row inward from each output port over the slew
limit (94 here; among the previous build's misses such ports were 41 scan_out, 32 table keys and 17 ring_out_data),
repairs slew on the global routes with a 25% margin instead of 10%, and repeats its setup and hold rounds until they
reach +20 ps and +30 ps. Its figures on the global routes, from the stage's reports, against the stage of ff60f94:

.. list-table::
   :header-rows: 1

   * - Figure
     - ff60f94
     - c6a3b71
   * - Pins over the slew limit, before the slew repair on the global routes
     - 737
     - 737
   * - Pins over the slew limit at the end of the stage
     - 101
     - 13
   * - Setup at SS
     - -1.3 ps
     - +4.1 ps
   * - Hold at FF
     - +16.7 ps
     - +30.0 ps
   * - Overflow
     - 0
     - 0
   * - Standard cells
     - 43,914 (6,414.7 um2)
     - 47,373 (6,910.8 um2)
   * - Stage time
     - 59 min
     - 2 h 49 min

The slew repair with the wider margin reported 1,363 pins and 1,872 buffers in 1,324 nets, with 107 cells resized.
Counted in the databases by name (scripts/cell_classes.tcl and a count of name prefixes), the stage of c6a3b71 has
94 port wire buffers, 1,156 more design repair buffers (wire and load_slew) and 2,205 more hold cells than the stage
of ff60f94, although its hold rounds reported only 141 insertions against 1,072 there. The reports and the databases
do not agree, and that was not traced. The utilization rose from 69.0% to 69.2%.

The stage took almost three times as long, mostly in its first hold round on the global routes, in which 3,474
endpoints were under the 30 ps margin. That round took about 1 h 40 min. Its cause was not traced either.

Detailed route
--------------

make then routed the top from this global route (route_wires, 12 threads). The router reached no violation in
2 h 46 min (peak 25.4 GB), against 2 h 35 min from the global route of ff60f94:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - Later passes
     - Router time
   * - Global route of ff60f94
     - 20,223
     - 2,569
     - 1,739
     - 64
     - 16, 11, 10, 10, 0
     - 2 h 35 min
   * - Global route of c6a3b71
     - 20,739
     - 2,645
     - 1,880
     - 87
     - 22, 22, 8, 0
     - 2 h 46 min

The first pass took 47 min and the second 57 min. The 3,459 added cells made the first-pass violations no fewer, so
the congestion behind them (C-11) is not changed by this stage. The route stage found no marker to repair, no
antenna violation and the same 47,373 cells at 69.2% utilization. The ECO stage started from it, and its extraction
reads, before any ECO change::

  routed, before the ECO
    setup SS  wns    -29.8 ps  tns     -221.7 ps
    hold  SS  wns     11.2 ps  tns        0.0 ps
    setup FF  wns    181.5 ps  tns        0.0 ps
    hold  FF  wns     -2.1 ps  tns       -2.1 ps
    failing endpoints  setup 18  hold 1

against setup -56.5 ps on 41 endpoints and hold -9.6 ps at FF on 33 for the routed top of cb3c8e9. The wider margins
of the global route kept about half of the setup loss and most of the hold loss out of the routed top. The pins
over the slew limit after the route were not counted, because the ECO stage reports them only at its end, and the
stage was stopped at the end of the session after its extraction.

The ECO's global route
----------------------

The ECO of the previous build kept every wire and yet found 20,934 violations in its first pass, as many as a route
from scratch, and its route added 46,000 vias to the 615,103 of the detailed route. Its global route ran with the
detailed router's layer settings (M2 to M7, no adjustments), while the global route stage uses M2 to M8 with M8 at
no capacity, because the global router takes M7 over an engine for blocked otherwise, and its own adjustments. The
guides that the ECO wrote for every net therefore missed the kept wires, and the router routed the nets again. The
ECO now sets up its global route as the stage does.

A trial on the routed database of cb3c8e9 reopened 59 nets, routed globally with the stage's settings and ran the
router's first pass (12 threads were not available, so 6; it was stopped at 60%). Violations as the pass went on:

.. list-table::
   :header-rows: 1

   * - Share of the first pass
     - 10%
     - 20%
     - 30%
     - 50%
     - 60%
   * - Route from scratch (route_wires of cb3c8e9)
     - 898
     - 6,052
     - 6,583
     - 11,201
     - 12,053
   * - ECO of b8f2129 (722 cells)
     - 233
     - 6,185
     - not printed
     - 11,167
     - 11,394
   * - Trial with the stage's settings (59 nets)
     - 61
     - 1,028
     - 1,035
     - 1,563
     - 1,572

The trial's violations are a seventh of the others, but still far more than 59 nets would explain, and the pass
still visits every tile, so an ECO route will not be short. The ECO stage with this change has not yet run.

Measurement database
--------------------

The measurement database of the previous build (routed at cb3c8e9, threshold swaps only, final and stream written
outside make, runs/2026-12-26-port-wires.rst) was signed off in part with a copy of the configuration that points at
it. The excerpt is runs/excerpts/ppe_cluster_meas_checks.txt.

- IR drop passes: 1.03% on VDD and 1.15% on VSS against the top's 2.5% (6.59% on VSS before the straps of
  ff09159). The grid and power checks pass.
- The crossings check failed only on the ring chain's scan_out entry. scan_out[8] has been timed on the ring clock
  since ff09159, so the last flop of the ring chain no longer crosses into another clock, and the entry matched
  nothing (a pattern over all of ring_out_data failed the same way). The entry is removed. constrained passed 19 of
  20 items and failed only on its stale pending row, which is removed.
- The clocks check failed on clock-pin slew and port skew (next section).
- The LVS and routing checks were started and stopped to keep memory for the detailed route.

make flat-timing was run on the same database (CLUSTER_BUILD pointing at it, FLAT_THREADS=2). All eight sessions
fail, as the database keeps its routed misses, but the comparison of flat timing with the engine views shows where
the views are wrong. The figures are slacks in ps, flat against the views:

.. list-table::
   :header-rows: 1

   * - Paths
     - func SS
     - func FF
   * - Setup into the engines
     - 1.8 against -34.8
     - 370.0 against 357.8
   * - Hold into the engines
     - 79.2 against 92.7
     - 10.7 against 17.4
   * - Setup out of the engines
     - 158.6 against 54.7
     - 531.4 against 452.3
   * - Hold out of the engines
     - -13.0 against 87.7
     - -22.9 against 40.5
   * - Hold, all paths
     - -13.0 against -7.2
     - -22.9 against -9.6

Out of the engines the views put the outputs about 100 ps later at SS and 63 to 79 ps later at FF than flat timing
does, so they hide hold misses there and overstate setup. The worst flat path at FF runs from
u_engine_1/u_lookup_port.lkp_req to u_table_arb.pending[1] (-22.9 ps), captured on a top leaf of 30 registers with
77.2 ps of buffer delay. The cause of the views' late outputs was not found in this session. The view constraints
set no load and no driving cell, and each corner's view is written in a session of its own.

Clock tree leaves
-----------------

On the measurement database the clocks check reads 259.1 ps of clock-pin slew at TT against 60 ps, with 284 of
6,428 register clock pins over, and port skew of 63.7 ps at SS, 57.6 ps at TT and 59.6 ps at FF against 56 ps::

  fail slew/func/TT: 259.09 ps (at most 60), u_ring_node.access_wdata[28]$_SDFF_PN0_/CLK; 284 of 6428 pins over
  fail port_skew/func/SS/pkt_clk: 0.063726 ns (at most 0.056), u_dispatch.in_data[270]$_SDFF_PN0_/CLK at 0.5387,
  mean 0.6024; 25 of 2353 port registers over

The worst pins hang on one leaf of the ring access clock gate, clknet_2_0__leaf_u_ring_node.access_clk, whose eight
registers span 101 x 72 um, and most others on leaves of 30 registers that span about 80 um along the spine
(clknet_leaf_82_pkt_clk_regs, 78 x 9 um), although the tree builder was given a 40 um cluster diameter. Small gated
nets get no clustering at all, and a few port registers hung on tree nets one stage early (bus_sel[0] and bus_sel[3],
the early outliers of the port skew).

Since 6f1bac7 the tree builder gets leaves of at most 20 registers, and a step after it cuts every leaf wider than
40 um across its longer side until each part fits, with a BUFx8 at each new part's centre fed from the same net as
the old leaf buffer, so every register keeps its number of stages. Registers on a tree net get a leaf of their own.
The stage was run on the present placement outside make and measured on placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure (placement estimates)
     - Tree of this build
     - Tree of 6f1bac7
   * - Register clock-pin slew at TT
     - 206.4 ps, 191 pins over 60 ps
     - 36.2 ps, none over 45 ps
   * - Port skew at SS, TT, FF
     - 61.3, 45.1, 39.8 ps
     - 34.0, 29.8, 27.4 ps
   * - Leaves wider than 40 um
     - 57
     - 0
   * - Clock buffers
     - 492
     - 646
   * - Setup at SS and hold at FF after the stage's repair
     - +2.7 ps, +15.4 ps
     - +3.6 ps, +10.7 ps
   * - Standard cells after the stage
     - 42,040
     - 42,381

Estimated slew and skew read lower than routed ones (206 ps against 259.1 ps, and 39.8 ps against 59.6 ps at FF),
so the routed port skew may come to 50 to 55 ps. The nets that feed the new leaf buffers carry more wire, and the
ring access gate's feed reaches about 204 ps at TT at a clock buffer's input. That is within the 320 ps limit and
behind no port register. The tree has not been routed.

Testbench reset lengths
-----------------------

The bench's reset pulses held each reset for 4 ring_clk edges, while the specification's minimum is 8 for both
resets, so the reset_min run did not test at the minimum. With 8 edges the pkt_reset run failed: a read issued in the
same cycle that a packet reset meeting a ring write ended was answered with the error status, which the
specification allows for about five ring_clk edges after the release. The read now waits 8 ring_clk edges. Both
levels' bench runs then passed (signoff --only design,bench: 16 of 16 at the top, 15 of 15 at the engine) and make
bench-b failed none of its 16 checks.

Revision B's engine
-------------------

The full sign-off run of revision B's engine on its ECO database (e0c7413, run 7) gives SIGNOFF PASS with 30 checks
passed (setup +10.1 ps at SS, hold +3.6 ps at FF, 140 ECO cells, record within 2%), excerpt in
runs/excerpts/ppe_engine_b_signoff_pass.txt.

Not run
-------

The route stage, the ECO stage with its new global route settings, the final stage and every sign-off check of this
build did not run in this session. The clock tree of 6f1bac7 was run at its own stage only. DRC and LVS of the
measurement database were not run, and the cause of the engine views' late outputs was not traced.
