The top's clock checks before its ECO, and the clock ECO
========================================================

The top built by make on the engine of ac1d7d4 was routed in the previous record
(:doc:`2026-12-28-engine-signoff-revision-b`), and its ECO stage had been stopped in its route. Before that stage was
run to its end, sign-off's timing checks were run on the routed database, so that the ECO could answer what they find.

Sign-off's timing checks on the routed top
------------------------------------------

``signoff run --only clocks,electrical,slack -j 2`` with a copy of signoff/ppe_cluster.toml whose [files] odb names
build/ppe_cluster/route.odb (05:05 to 05:52; the copy is not kept). Excerpt:
runs/excerpts/ppe_cluster_route_clock_checks.txt.

.. code-block:: text

   FAIL  slack        setup/func/SS -51.8 ps, u_dispatch.bus_data[406] to u_engine_7/hdr_data[406], 92 endpoints
                      removal/shift/FF -8.5 ps, pkt_rst_n to u_reset_ctrl.u_pkt_reset_sync.stage[1], 3 endpoints
                      removal/shift/TT -0.4 ps, 2 endpoints
   FAIL  clocks       port_skew/func/SS/pkt_clk 68.6 ps (at most 56), u_collect.res_tdata[31], 170 of 2353 port registers
                      port_skew at TT 62.7 ps (22 registers) and at FF 57.5 ps (12 registers)
                      slew/func/TT 160.0 ps (at most 60), u_ring_node.access_wdata[31], 7 of 6429 pins
   FAIL  electrical   slew at SS 87 pins, capacitance 22 pins (engine outputs up to 22.2 fF against 16.7 fF)

The setup misses and the electrical misses are those that the ECO's repair already takes. The other three are new to
this build and have causes that the ECO did not treat:

- Removal of pkt_rst_n. The shift mode drives pkt_rst_n around its synchronizer as a data input, at a minimum of 0 from
  the packet clock's mean arrival, so the synchronizer's own flops have a removal check there. The functional
  constraints give the port a false hold path, and every repair step reads only those, so no step saw the check. The
  synchronizer's flops sit on a branch 71 ps behind the mean at FF.
- Port skew. Each register's latency is taken midway between its early and late arrival, against the mean of all of
  the clock's registers. Measured that way with the same parasitics, the port registers lay from -66.7 ps (the
  dispatcher's header input registers on the ungated tree, leaves clkbuf_leaf_11 to _23_pkt_clk_regs and
  clkbuf_leaf_part_64) to +68.6 ps (the collector's result registers behind u_collect.u_out_gate, whose gate is fed
  over 116 um from its leaf buffer, and the table request registers behind their gates). Both ends lie out, so no
  shift of the whole tree mends it.
- Clock-pin slew. Leaf net56341 of the ring access registers spans 100 um between registers at y = 152 um and 250 um,
  driven by a buffer at one end; its far pins see 162 ps at SS.

Changes
-------

- d93f17a, flow/ppe_cluster/eco_clock.tcl and the ECO's sessions:

  - The swap session, on the route's extraction, first swaps threshold flavours of tree buffers and gates: faster ahead
    of late port registers, slower ahead of early ones, from the leaf upwards, keeping a swap only when the worst
    register gains and no port register behind the swapped cell leaves the window on the other side. No clock wire
    changes, so every trial is timed on the route's own parasitics. The data paths' swaps are chosen after it.
  - A clock pin over 60 ps at SS first tries a faster driver; where that is not enough, the main session puts a leaf
    buffer beside the pins, inside its incremental global route.
  - The main session removes the false hold path of pkt_rst_n and gives it the shift mode's minimum, so its hold repair
    sees the removal check.

- A first version of the clock ECO put buffers ahead of early leaves and moved late leaves one buffer up the tree, on a
  scratch session of route.odb. Its edited nets could only be timed on estimated wires, which read a moved leaf 80 to
  120 ps earlier than its extraction, and its second round chased the estimate: the port registers read -84.2 to +30.9
  ps after the first round. It was not kept.
- a3fb966: the top's ECO route session runs again on DRT-1231 with that pin's net routed again (below).

The ECO stage of d93f17a
------------------------

``make BLOCK=ppe_cluster BUILD=build/ppe_cluster finish`` from the saved route stage, started 07:02
(build/ppe_cluster/reports/eco_clock_swaps.txt, eco_clock.txt and eco_timing_*.txt):

.. code-block:: text

   clock tree swaps     33: 22 buffers slower (LVT to RVT) on the dispatcher's and pass-through's leaves and
                        branches, 11 faster (the collector's result gate and buffers, the table request branches);
                        pkt_clk port registers -66.7 .. +68.6 ps of the mean before, -48.0 .. +47.0 ps after
                        (window 56 - 8 ps), on the route's extraction at SS and FF
   slew                 table request leaf 69.6 ps at SS, still over with a faster driver: left to a leaf buffer
   data swaps           140; setup -31.1 ps at SS on 4 endpoints, hold -8.1 ps at FF on 3 (the reset removal)
   main session         3 clock leaf buffers (2 on the ring leaf, 1 on the table request leaf), 26 port wire
                        buffers, 24 engine output buffers, 209 slew and capacitance buffers, 2 setup buffers,
                        51 hold buffers; 315 cells added, 342 nets to route again
   before the route     setup 0.0 ps at SS, hold +10.5 ps at FF, new nets unrouted

The route's first attempt (12 threads, about 21 GB) left 12,012 violations after its first pass (34.7 min) and 2,490
after its second (31.5 min), and stopped in its third on u_table_arb.g_request[1].key[61]$_SDFF_PN0_/SI without an
access point (DRT-1231), a scan input on the table request leaf that took a leaf buffer. The second session now
reads eco_access_pins.txt and routes that pin's net again from its guides, and the recipe runs the session again at
most twice (a3fb966). The second attempt was started by hand as the recipe now runs it, after the stage's stamp was
written for the changed route script: the saved database and its first session are those of the same scripts.

The second attempt (09:11 to 10:55) passed through 12,012, 2,490, 2,338, 38, 12, 13, 10 and 0 violations, filled the
rows and saved build/ppe_cluster/eco.odb. Its report, on the route's old extraction with the 342 changed nets not
annotated: setup -29.8 ps at SS on 2 endpoints, hold -3.8 ps at FF on 1, 54,678 cells, utilization 69.9%, SLVT 4.6%.
The route script was edited (da3512f) while the session ran, and after saving its database the session stopped on a
fragment of the edited file ("invalid command name violations]"). The database is therefore not taken as the stage's
result: the stage's stamp no longer matches, and the next build runs the ECO stage again from the committed scripts,
with the pin listed in the route script from the first attempt.

Not run in this record: the top's final database and stream, and every sign-off check on
them; revision B's top. CI on a clean clone at d93f17a passed (run beside the ECO route at nice 10, about 60 min).
