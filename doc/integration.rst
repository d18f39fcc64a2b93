Integration notes
=================

The cluster is delivered as one hardened block, ppe_cluster, that contains eight placed copies of the hardened
ppe_engine. Both revisions are delivered. Revision A is ppe_cluster with ppe_engine, and revision B, which carries the
two ECOs, is signed off as ppe_cluster_b with ppe_engine_b. The two revisions share the outline, pins, pin order,
macros, clock tree and power grid, and a chip can take either without a change outside the cluster.

Hand-off views
--------------

Every view is delivered for both revisions and for both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The routed layout. The cluster's GDS includes the engines. The kit has no layout of the fakeram macros, so
       their cells are empty in both streams.
   * - LEF
     - Abstract with the outline, the signal pins, the supply pins and the routing blockages of the level's layers.
   * - Liberty
     - Timing model for each corner, SS, TT and FF, each written in a session of its own with that one corner, from
       the final database with its extracted parasitics and the clock tree built.
   * - Netlist
     - Final Verilog netlist with scan, without tap, end cap and filler cells.
   * - SPEF
     - Parasitics extracted from the final database, one file for each corner name.
   * - SDC
     - Standalone constraints for each mode, func and shift, for the built clock tree.
   * - Pin order
     - Every pin with its direction, edge, layer and centre, written from the final database.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Corner
     - Voltage, temperature
     - Use
   * - SS
     - 0.63 V, 100 C
     - Setup
   * - TT
     - 0.70 V, 25 C
     - Power and IR drop
   * - FF
     - 0.77 V, 0 C
     - Hold

The timing views are rewritten after write_timing_model (flow/lib/view_margins.tcl; the causes and figures are in
runs/2026-12-26-views-flat-timing.rst). Their check arcs carry the level's own derates, setup arcs at the largest
input transition that the view allows and an ideal clock, hold arcs at an ideal input transition and the clock pin at
its largest transition. Their delay arcs give the earliest arrival at FF and TT and the latest at SS, at the load that
the chip looks up. Each data input states its transition limit as max_transition (200, 160 and 130 ps at SS, TT and
FF), each clock pin 40, 30 and 25 ps, and each output max_capacitance of its own capacitance and 15 fF. A chip that
keeps to these limits times the level on the safe side of flat timing for the check that binds at each corner: hold
at FF and TT, setup at SS. The slow view is late for hold, and the fast and typical views early for setup, by the
spread between the earliest and latest arrival at an output (about 11 ps at FF in the engine). The chip applies its
derates to the delay arcs only, as the top does with the engine's views.

In the cluster's own views (tried on the measurement database of the build routed at cb3c8e9, all three corners),
the step reproduced all 5,628 check arcs within 0.5 ps, apart from those of pkt_rst_n, ring_rst_n, scan_en and
scan_mode, which it keeps as written: the resets enter through the cluster's reset synchronizers, scan_en is a
constant in the functional mode and timed at the 10 ns shift period, and scan_mode is a constant in both modes. Of its 2,484 delay arcs, 1,926
at SS lay earlier in the bare view than the latest arrival that the timer finds at the pin (median 9.4 ps, up to
123.4 ps on tbl0_req_key). The gap is largest on outputs whose last wire is long, so it reads as the wire behind
the last cell being left out of the bare arc; that reading was not traced in write_timing_model's code. The views
take the arrivals at the pins. The fast and typical views'
delay arcs move by up to 414 ps to the earliest arrival, on outputs that several registers reach.

The kit's extraction rules (rcx_patterns.rules of the ASAP7 platform) hold a single extraction model
(``DensityRate 1 0``), and every stage extracts with model index 0. The wires therefore have one set of parasitics at
every corner, and the sign-off runs report the same wire capacitance at SS, TT and FF (50.0 pF in the engine, 430.6 pF
in the cluster). The three SPEF files of a level are copies of that one extraction, and only the cells differ between
corners. A chip flow that times RC corners must add its own margin for wire variation inside the cluster.

The fakeram views exist only at the typical corner and are used at every corner with a 10% derate. Every figure in
this chapter that rests on them, or on the engine's abstract and timing views, is an estimate.

Hand-off folder
---------------

``make handoff`` runs both levels of revision A through their final stages and writes their abstract and timing
views from the final databases, and then builds revision B's levels by their ECO stages on those databases.
``make handoff-collect`` then gathers the views of every level in HANDOFF_LEVELS
(ppe_engine, ppe_cluster, ppe_engine_b and ppe_cluster_b) in build/handoff, one folder for each level, with every file
named after its level. Revision B's levels are built under build/ppe_engine_b and build/ppe_cluster_b by their ECO
stages. The collection stops, and writes nothing, when a level lacks one of its files, when its views were not
written from its final database, or when its views or stream are older than a database, view or stream that their
stamps record.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - LEVEL.gds
     - The routed layout.
   * - LEVEL.lef
     - The abstract.
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - The timing model of each corner.
   * - LEVEL.v
     - The final netlist.
   * - LEVEL_ss.spef, LEVEL_tt.spef, LEVEL_ff.spef
     - The extracted parasitics, identical at every corner.
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - The standalone constraints of each mode.
   * - LEVEL_pins.txt
     - The pin order, written by scripts/pin_order.tcl.

SHA256SUMS lists the checksum of every file, and the logs folder keeps the log of each constraint and pin order
session.

Constraints
-----------

The SDC files read without the sign-off installation. Each is written by scripts/handoff_sdc.tcl, which loads the
level's final database with its extracted parasitics at SS and FF, reads the mode's constraints with the clock tree
built, and writes them with ``write_sdc``. The clocks are propagated. Every port delay is a plain number in ps, the
budget itself, given with ``-reference_pin`` against the clock pin of one register of the level. That register is the
one whose clock arrives nearest the mean arrival of all the level's registers at both corners. The file names it in
its first lines with its arrival at SS and FF.

The reference pin is kept, and no absolute delay is written, because the budgets count from the mean clock arrival at
the port registers, and that arrival moves with the corner (284 ps at SS and 166 ps at FF in the engine). An absolute
delay would be right at one corner only. Taken from SS, it would give the ports about 120 ps of hold margin at FF that
they do not have. The reading tool must therefore accept ``-reference_pin`` on set_input_delay and set_output_delay.
The pin is named in full in the delivered netlist, and the file contains no procedure, variable or expression.

Before a file is kept, the script evaluates it with nothing but the SDC commands defined and fails when the file
sources anything, names the sign-off installation or its procedures, gives a port delay as anything but a number,
takes a reference from anything but one named pin, names an object that is not in the design, lacks a clock with its
period or its propagation, or lacks a kind of constraint that the mode's own file sets, such as an exception.
``make handoff-sdc-bad`` runs the check on a file with each of these faults (tests/cases/handoff_sdc_bad) and
passes only when the check fails on all of them.

Pins
----

The pin order files give the exact position of every pin. The cluster's pins stand on four edges.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Position
   * - West
     - hdr_*, pt_in_*
     - Where the spine meets the edge, on M4 and M6, facing the ingress buffer, which abuts
   * - East
     - res_*, pt_out_*
     - Where the spine meets the edge, on M4 and M6
   * - North
     - tbl0_*, tbl1_*
     - Above E1 and E2, on M7
   * - South
     - ring_*, scan_*, pkt_clk, ring_clk, pkt_rst_n, ring_rst_n, ring_node_id[1:0]
     - Above E5 and E6, on M7

The chip may route over the cluster only above M7. The supply pins are the cluster's M9 mesh. The engine's signal pins
all stand on its south edge on M5, and its supply pins are its M6 straps. The port list, directions and protocols are
given in the Interface and programming model chapter, section Cluster ports.

Clocks and latencies
--------------------

pkt_clk runs at 892.9 MHz (1.120 ns) in the func mode, and ring_clk at 100 MHz, asynchronous to it. Both run at 100 MHz
in the shift mode. The port budgets count from the mean clock arrival at the cluster's registers, so the chip's clock
to the abutting ingress buffer, the result receiver, the table and the far end of the pass-through bus must be balanced
to that arrival. The Liberty models give the insertion delay from the clock pin as min_clock_tree_path and
max_clock_tree_path.

.. list-table:: Insertion delay of the engine's pkt_clk, rising edge, from its Liberty views
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Least
     - Most
     - Mean at the registers
   * - SS
     - 169.7 ps
     - 301.3 ps
     - 284.3 ps
   * - TT
     - 128.5 ps
     - 225.7 ps
     -
   * - FF
     - 105.1 ps
     - 182.9 ps
     - 165.7 ps

These come from the engine's views written by ``make views`` from the engine's final database, the database that
passed the engine's sign-off, with the extracted parasitics read back. The means come from the constraint sessions of
the hand-off run on the same database and count the 5% OCV derate as midway between early and late.

.. list-table:: Clock arrival at the cluster's own registers, from the final database
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Corner
     - Late arrival, final stage
     - Mean, hand-off run
     - Reference register
   * - pkt_clk
     - SS
     - 382.8 to 643.1 ps
     - 538.8 ps
     - 538.9 ps
   * - pkt_clk
     - FF
     - 256.6 to 426.6 ps
     - 349.4 ps
     - 349.8 ps
   * - ring_clk
     - SS
     -
     - 392.3 ps
     - 392.3 ps
   * - ring_clk
     - FF
     -
     - 266.5 ps
     - 265.7 ps

The late arrivals are the final stage's report of every pkt_clk register with the 5% late derate. The means and the
reference registers come from a func session of scripts/handoff_sdc.tcl on the cluster's final database. The
cluster's Liberty views on hand at that run were written before the views session read the extracted parasitics back
and on the engine's earlier views, so the hand-off collection refuses them until they are written again. Their
clock tree figures (pkt_clk 92.5 to 353.2 ps at SS) are not given here for that reason.

The minimum external delay is 0 at every port, and hold is met at the boundary for any external path that is not
faster than that. Every input is budgeted with a BUFx4_ASAP7_75t_R driver and every output with a 5 fF load. A weaker
driver or a larger load at chip level takes time from the cluster's share of the cycle.

Port budgets
------------

Each budget is the time that the chip may use outside the cluster, counted from the mean clock arrival at the port
registers, as the maximum input or output delay.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 16 16

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - West
     - hdr_valid, hdr_last, hdr_data, hdr_side, hdr_ready
     - pkt_clk
     - 450 ps
     - 450 ps
   * - West to east
     - pt_in_data, pt_in_side, pt_out_data, pt_out_side
     - pkt_clk
     - 560 ps
     - 505 ps
   * - East
     - res_tvalid, res_tready, res_tdata
     - pkt_clk
     - 450 ps
     - 450 ps
   * - North
     - tbl0_*, tbl1_*
     - pkt_clk
     - 615 ps
     - 615 ps
   * - South
     - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, ring_rst_n
     - ring_clk
     - 4 ns
     - 4 ns
   * - All
     - every port in the shift mode
     - both
     - 4 ns
     - 4 ns

The north budget covers the path to the table across the die in each direction. The pass-through bus spends exactly
three pkt_clk cycles inside the cluster on every bit. pkt_rst_n is bounded to one pkt_clk period from the pin and has
no hold check, because it is released through the cluster's synchronizer. ring_node_id is static.

Resets
------

pkt_rst_n and ring_rst_n are active low and asserted asynchronously, and the cluster releases them through its own
synchronizers. Both must be asserted at power-up with both clocks running, and either may be asserted alone at any
time. Each must stay asserted for at least both counts below, with both clocks running, which is 80 ns at the nominal
frequencies.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Reset
     - pkt_clk rising edges
     - ring_clk rising edges
     - First use after release
   * - pkt_rst_n
     - 16
     - 8
     - hdr_ready first high at the ninth pkt_clk edge
   * - ring_rst_n
     - 8
     - 8
     - Messages taken from the fifth ring_clk edge

What each reset clears is given in the Interface and programming model chapter, section Clocks and resets. The table
must share the packet reset and discard every request issued before it. In the shift mode scan_mode bypasses the
synchronizers and the tester drives the resets directly.

Ring node id
------------

ring_node_id[1:0] is tied at chip level to a constant that is different for each of the four clusters on the ring. A
request whose node field equals it is taken by this cluster, and every reply carries it.

Programming
-----------

The parse programs are loaded over the ring. Each access is a request with this cluster's node field and is answered
by a reply, five ring_clk cycles after the request when the node is idle and within the bound given in the
Interface and programming model chapter, section Ring, otherwise. A reply with the busy status is retried. The node
keeps no record of senders and takes whichever request finds it free, so two senders whose retries fall into a fixed
pattern can leave one of them refused each time. A master should space or vary its retries. A reply with the error status
means that the packet domain was in reset, and a write that was answered so must be repeated after the reset.

ENGINE_ENABLE resets to all engines enabled, and the instruction memories hold no program at power-up, so the ingress
buffer must not offer headers until the programs are loaded. The load then runs as follows.

#. Write ENGINE_ENABLE with the bits of the engines to be loaded cleared. An engine that is disabled finishes the
   headers that it holds. When a loaded engine already runs traffic, wait until it holds no headers. With every
   engine disabled, that is when RESULT_COUNT equals HEADER_COUNT.
#. Write IMEM_MASK with the engines that take the program, and IMEM_ADDR with the first instruction address.
#. For each 128-bit word, write IMEM_DATA0, IMEM_DATA1 and IMEM_DATA2, then IMEM_DATA3, which sends the word. Bits
   127:75 of a word are written as zero.
#. Before the next word's first write, read STATUS until bit 0 is 0. A write to an IMEM register before then can
   change the word that waits. IMEM_ADDR increments after each word that is sent.
#. Write ENGINE_ENABLE with the engines that take headers.

A packet reset during a load clears the registers and drops a program word that has not gone out. Software then starts
again from the first step and sends again every word whose STATUS bit 0 it has not seen clear.

Ahead of a header's first beat, hdr_ready is low while a program word waits or is sent. Ahead of its second beat
it stays high, so a program word never splits a header. The register map is given in the Interface and programming
model chapter, section Registers.

Table
-----

The table is outside the cluster and must behave as follows.

* It shares the cluster's packet reset and discards every request issued before that reset.
* It accepts 32 outstanding requests on each port and returns one credit pulse for each request slot that it frees.
  It sends no credit pulses at reset, because the cluster's credit counters start at 32.
* It returns each response on the port that carried the request, with the request's tag ({engine[2:0],
  context[2:0]}), in any order.
* It may answer with any latency of one cycle or more. The reference workload assumes 20 to 40 cycles, and a longer
  latency lowers the throughput.

Ingress buffer
--------------

The ingress buffer sends each header as two beats on the hdr_* valid and ready stream, the first with hdr_last low and
the second with hdr_last high, and holds a beat while hdr_ready is low. hdr_side is read from the first beat. Frames
shorter than 128 bytes are padded by the buffer. Ahead of a first beat hdr_ready is low only in the cases listed in the
Interface and programming model chapter, section Header stream. The buffer need not share the packet reset. A second
beat that it offers after a packet reset is discarded and counted in DROP_COUNT, and the header stream realigns on the
next first beat.

Scan
----

The cluster has 89 chains (scan_in[88:0], scan_out[88:0]), nine of the top and ten in each engine, with at most 800
flops each. Chains 0 to 7 hold the top's pkt_clk flops and chain 8 its ring_clk flops. Each chain holds the flops of
one clock and inverts, because the ASAP7 scan flop has only an inverted output. In the shift mode scan_mode is 1, both
clocks run at 100 MHz and every scan port has a 4 ns budget, scan_en included, which is timed against both clocks.
In the func mode both are 0. The chain
numbering is given in the Interface and programming model chapter, section Cluster ports.

Power
-----

The cluster has one supply pair, VDD and VSS, with its supply pins on its M9 mesh. The static drop analysis feeds each
rail at the chip's bump sites over the cluster: a bump of each rail every 50 um in both directions, the two rails
offset by half a pitch, and each bump taken as a 16 um pad fed at four points on every M9 strap of its rail under it.
The sources are generated by scripts/bumps.tcl from the cluster's floorplan and listed in the cluster's sign-off
configuration. The analysis takes a 0.70 V supply (TT), 5 mW for each fakeram_256x128 and 4 mW for each
fakeram7_64x256.

The static drop limit is 3% of the supply on each rail, and because the drops of the levels add it is shared out in
full between them: 0.5% inside an engine and 2.5% in the top's own grid. No part of the 3% is left to the chip. The
drop from the chip's supply through the package and bumps to the bump sites is outside the cluster's analysis and must
be budgeted by the chip on its own.

.. list-table:: Static IR drop, estimates
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Limit
     - VDD
     - VSS
     - Power
   * - ppe_engine
     - 0.5%
     - 0.35%
     - 0.36%
     - 24.6 mW
   * - ppe_cluster
     - 2.5%
     - 1.13%
     - 6.59%
     - 225.2 mW

The engine's figures come from its sign-off run on its final database. The cluster's come from its first full
sign-off run, on the final database before the last ECO rebuild, and VSS misses its limit there. All are estimates,
because the macro power is fixed and the macro views are typical only.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - ECO
     - Level
     - Change in revision B
   * - 1
     - ppe_engine_b
     - A lookup response makes its context a candidate of the issue select in the cycle in which the engine's
       response register holds it, one cycle earlier than in revision A. The ports and their protocols are unchanged.
   * - 2
     - ppe_cluster_b
     - DISPATCH_LIMIT at ring address 0x000C holds a 6-bit limit. The dispatcher skips an engine that holds more
       queued headers than the limit, unless every enabled engine with credit does. The reset value 0 disables the
       limit, so revision B behaves as revision A until the register is written. In revision A the address is reserved, reads 0 and ignores writes with status 0.

Software that never writes DISPATCH_LIMIT, or writes 0 to it, runs unchanged on both revisions. The timing models of
the two revisions differ and must be taken from the revision's own folder. Revision B keeps revision A's design and
cell names (ppe_engine and ppe_cluster) in its LEF, Liberty, netlist and GDS, so one chip library can hold only one
revision at a time. ECO 2 awaits the customer's approval of its latency, and revision B is delivered with it in
place.

Status
------

The engine's final database has passed its sign-off, and so has revision B's engine, built by its ECO stage. The
cluster's has not, and its misses are listed in the sign-off's pending list. Revision B's cluster is not built yet,
since its ECO runs on revision A's final cluster, so ``make handoff-collect`` alone stops at its missing files.
