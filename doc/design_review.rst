Design review
=============

Each row below is a fault shown by working a concrete case through the design before its RTL was written. The DR rows
come from the review of the design, the SR rows from a second reading of it, and the AR rows from later changes of
the architecture, which get the same review. Every fix is part of the
specification. A row stays open until the test or run that covers it has passed. The status gives the runs of the sign-off bench and the project's own checks at the commit that last changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A packet holds a context for about 86 cycles, 40 of them issuing, and the contexts share one issue slot. Four
       contexts give 24.6 cycles a packet, or 3.07 cycles a header against the goal of 3.0.
     - serious
     - Five contexts are expected. The count within 3 to 5 nearest 26,000 cells among those that meet the goal is
       built.
     - Sizing run (cells and header_interval_cycles at 3, 4 and 5 contexts), workload run
     - passed: sizing run at 0f22075 (2.70 cycles at five contexts and 3.10 at four, over headers 3,000 to 5,800
       of 6,000) and workload run (2.69 under sign-off at 994d0e2)
   * - DR-2
     - In one engine slot 11 waits 20 cycles on its lookup and slot 10 waits 40, so slot 11 ends first. The collector
       receives header 11's result for header 10, and freeing slot 11 early lets a new header overwrite slot 10.
     - serious
     - An engine stages only its oldest slot's result, once that packet has ended, and frees slots in order.
     - ordering run
     - passed: ordering run
   * - DR-3
     - The collector learned of a result only by selecting the engine, and the select, bank read and return took three
       to four cycles, so results could not leave every three cycles.
     - serious
     - Each engine stages its oldest result and signals res_ready. The collector selects only engines with a result,
       the data returns two cycles after a one-cycle select, and selects can go out every cycle.
     - workload run, backpressure run
     - passed: workload and backpressure runs
   * - DR-4
     - The lookup port held one request. Context 1 issues a lookup two cycles after context 0 while the port is busy,
       and since X cannot stall it waits with no request sent, never wakes, and blocks in-order collection.
     - serious
     - A request-pending bit for each context. The port picks a pending context and reads the key from that context's
       own key register.
     - protocols run (two contexts of one engine look up in consecutive issue slots)
     - passed: ordering run
   * - DR-5
     - A level request crossing registered pins stays high for two cycles after its grant, so a lone requesting engine
       is granted twice and the table sees one tag twice. Both ports picking one engine, or a level res_sel, do the
       same.
     - serious
     - Every request, grant and select between the levels is a one-cycle pulse, the granting side keeps the pending
       flag, and one engine never gets both ports in one cycle.
     - Assertion "no tag outstanding twice", ordering run with one engine enabled
     - passed: ordering run and the tag assertion in every run
   * - DR-6
     - A VLAN-tagged IPv4 header with a header length of 15 words puts TCP at byte 78, which needs a window base of 76,
       beyond the first limit of 64.
     - minor
     - Window bases from 0 to 124 in 4-byte steps, with bytes past the header reading zero.
     - protocols run (VLAN, QinQ, IPv4 options of every length, IPv6)
     - passed: protocols run
   * - DR-7
     - A packet reset cleared the credit counters while the table, not reset, returned no credits, so the first lookup
       after the reset was never granted. Responses to older requests would land in new packets.
     - serious
     - The table shares the packet reset and discards older requests. Counters reset to 32 without credit pulses,
       credits and responses are ignored in reset, and a response for a context with no lookup outstanding is dropped.
     - pkt_reset run
     - passed: pkt_reset run
   * - DR-8
     - The ring side samples the read acknowledge, and a packet reset then clears the read-data hold register before
       the data is captured, so the read completes with good status and data zero.
     - serious
     - The hold register has no reset and is loaded only by an access. Each reset's minimum length covers a full round
       trip of the crossing.
     - reset_min run
     - passed: reset_min run
   * - DR-9
     - A clock-gated register group whose enable stays low during reset sees no clock edge and leaves reset in its
       power-up state.
     - serious
     - Every clock gate's enable includes its domain's reset (registers without a reset are covered by SR-4).
     - Four-state reset simulation (Icarus), gate-level simulation by sign-off from random starts
     - four-state simulation passed; gate-level runs not yet run
   * - DR-10
     - The reset reaches the flops through the synchronizer, the fan-out and the engine pin register, so hdr_ready and
       the table request valids stay live for up to three edges after pkt_rst_n falls, and beats taken then are lost.
     - minor
     - Every ready and valid output is forced low by the synchronizer's asynchronously asserted output, and inputs are
       ignored until the logic leaves reset.
     - Assertion "no ready or valid while in reset", pkt_reset and ring_reset runs
     - passed: the assertion in every run
   * - DR-11
     - With one source point per bump at a 50 um pitch, the drop is about 2.3% in the top and 3.2% over the engines
       against a top share of 2.0%, while an engine's own drop is near 0.2% against its 1.0%.
     - serious
     - Each bump is taken as a 16 um pad on the M9 straps under it. The 3% is shared as 0.5% in an engine and 2.5% in
       the top.
     - ir check of sign-off at both levels
     - open: the engine passes, at 0.35% on VDD and 0.36% on VSS, since its rows beside the banks' pin edges start at
       an M5 strap pair (full sign-off run of the engine built at ea4b09c). Its earlier runs read 0.77% and 0.76% on
       VSS at the start of a row with no strap. The top's first full sign-off run (top built at 42d31ed) gives 6.59%
       on VSS at the clock buffer of u_engine_3's clock pin, against its 2.5%, and VDD within its limit
   * - DR-12
     - The table ports carry 414 signals, and a 10 um channel has about 440 usable vertical tracks on M3, M5 and M7
       and only 208 M5 pin sites at its mouth.
     - serious
     - Table pins on the north edge over E1 and E2, ring, scan, clock and reset pins on the south edge over E5 and E6,
       both routed on M7. The spine starts at 90 um and is 124.2 um since the first detailed route.
     - Floorplan check in CI (pin sides, layers), first global route of the cluster (overflow)
     - passed: pin sides and layers held by the floorplan check, and the top's global route ends with no overflow
       before and after repair, on the 124.2 um spine with 35% of M2 and 25% of M3 held back (make BLOCK=ppe_cluster
       at bcdd4de). The table nets cross the engines on M7. The detailed route ends with one violation, a short of
       one spine net with an engine's M6 obstruction at a channel's mouth, which the route stage's repair moves into
       the channel (runs/2026-12-25-cluster-route-repair.rst)
   * - DR-13
     - An engine holds about 6,500 flops with five contexts, more than eight chains of 650 can take.
     - minor
     - Chains of at most 800 flops, and 10 chains an engine.
     - Floorplan check in CI (chain count and length), scan shift simulation
     - passed: floorplan check (10 chains of at most 695) and scan shift simulation, on the placed engine and on
       the engine's final database (commit dcaaca6)
   * - SR-1
     - Only engine 3 is enabled. A registered res_ready is still high one cycle after the select, and the collector
       selects the same engine a second time.
     - serious
     - res_ready is a one-cycle pulse for each staged result. The collector keeps a pending flag for each engine, set
       by the pulse and cleared by the select.
     - ordering run with only engine 3 enabled
     - passed: ordering run
   * - SR-2
     - A packet reset falls between the two beats of a header. The ingress buffer is not reset and offers the second
       beat, which is taken as a first beat and misaligns the header stream.
     - serious
     - A beat with hdr_last high that arrives when a first beat is expected is discarded without a slot or an order
       entry, and DROP_COUNT counts it.
     - pkt_reset run, whose header source is not reset
     - passed: pkt_reset run
   * - SR-3
     - The ring has no backpressure. A request arriving in the ring cycle after another, or a reply ready while a
       message must be forwarded, is lost.
     - serious
     - A request that arrives while the node is busy is answered at once with the busy status in its own slot. A reply
       waits for a ring cycle with nothing to forward, which can be the slot of a request to this node; that request
       is then kept as the next access, so retries in every slot cannot hold a reply back.
     - ring_busy run with its retry case
     - passed: ring_busy run with its retry case, in sign-off's bench check of both levels and in make bench-b on
       revision B (commit b4263b8)
   * - SR-4
     - The rule that a clock gate's enable includes the reset opens the gate of the read-data hold register during a
       packet reset, and a read becomes a good-status zero.
     - serious
     - Registers without a reset are exempt. The hold register's gate uses its load enable alone, which is blocked
       while the packet domain is in reset.
     - reset_min run, with a packet reset in each cycle of a ring read
     - passed: reset_min run
   * - SR-5
     - Synchronous resets that sample the synchronizer's asynchronously asserted output can see a partial reset edge,
       and an instruction memory write is corrupted.
     - serious
     - Two more flops without asynchronous reset follow the synchronizer before it drives the synchronous resets, the
       fan-out and the clock-gate enables. The asynchronous output only forces the port outputs low.
     - Crossings check of sign-off (reset scheme), pkt_reset and reset_min runs
     - runs passed; the crossings check needs the routed netlist
   * - AR-1
     - Register, key and base writes were planned at the end of X. An ADD on an extracted field then forms in the same
       cycle as the extract, and placed timing missed by about 400 ps. Moving those writes one cycle later (a W stage)
       opens a hazard: the window loader could read a base that is still being written.
     - serious
     - Register, key and base writes take a W stage after X. A context issues at most every other cycle, so its next
       instruction still sees them. State and PC stay in X. The window loader skips a context whose base is written
       in that cycle.
     - protocols run (WIN after ADD on every IPv4 header length), workload run
     - passed: protocols and workload runs

Revision B
----------

The E rows come from working cases through the two changes of revision B, as the Interface and programming model
chapter specifies them in its section Revision B and this specification in its section ECO readiness. The tests named
are the Revision B tests of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Context 2 is picked in r, context 4 is ready and context 1 wakes in r + 1. Context 1 issues in r + 2, as the
       specification's own example shows, although the specification names r + 1 its issue-select cycle and the
       requirement says that it issues in that cycle. With responses for contexts 1 and 2 on both ports in r, only one
       of them can issue in r + 1, so the unconditional reading cannot be met at all.
     - minor
     - The Interface and programming model chapter no longer uses the term. A response makes its context a candidate
       of the issue select in r + 1, the cycle in which the engine's response pin register holds it, where revision A
       makes it one in r + 2. The unchanged round robin decides, and the context issues in r + 1 when it is picked.
       ECO readiness takes r + 1 as the requirement's issue-select cycle, and this reading awaits the customer's
       confirmation.
     - No other context ready, Two others ready (odd d, where the waking context loses in r + 1)
     - open: tests pass in make bench-b on 30d8217, observed at the cluster's ports, customer's confirmation
       awaited
   * - E2
     - Context 0 wakes in r + 1 while contexts 1 to 4 spin and context 4 was picked in r. Revision B picks context 0 in
       r + 1. Revision A picks contexts 1, 2, 3 and 4 in r + 1 to r + 4 and context 0 in r + 5. The specification says
       that a waking context that wins issues one cycle earlier, but here it issues four cycles earlier, and in the case
       Two others ready two cycles earlier (r + 1 against r + 3).
     - minor
     - A waking context picked in r + 1 now issues there instead of in the cycle in which revision A picks it, which
       is r + 2 or any later cycle, and the other contexts can then issue later. The example with four ready contexts
       is given. The expectations of Two others ready were right and are restated for even and odd d.
     - Four others ready (d from 19 to 22, f3 = r + 1 against r + 5 for d = 20), Two others ready
     - passed: Four others ready (20 runs) and Two others ready (15 runs) pass on revision B in make bench-b on
       30d8217, observed at the cluster's ports, and fail in the 5 runs each with d = 20 on revision A with revision
       B's expectations. signoff run --only design,bench passes the bench of both revision B levels
   * - E3
     - Responses for contexts 1 and 2 are at the pins in r, one on each port, context 0 was picked last and no other
       context is ready. The rule makes "the context whose response arrives" a candidate, in the singular, so a
       testbench cannot tell whether both are candidates in r + 1. If both are, revision B picks context 1 in r + 1 and
       context 2 in r + 2, and revision A picks them in r + 2 and r + 3. Context 2 then loses in r + 1 and still issues
       a cycle earlier, against the statement that after a loss the winner and every later pick are those of revision A.
     - minor
     - Every context whose response arrives in the cycle is a candidate, so two responses in one cycle give two
       candidates. When one of them is picked the later order differs from revision A, and the other can issue earlier
       although it lost. The statement that the picks stay those of revision A is limited to a cycle in which no waking
       context is picked.
     - Two responses, no other ready, and Two responses, one spinner, with each context's response on each port
     - passed: Two responses, no other ready and Two responses, one spinner (80 runs each, every ordered pair, d
       of 30 and 31, both port assignments) pass on revision B in make bench-b on 30d8217, observed at the cluster's ports, and all
       160 runs fail on revision A with revision B's expectations. signoff run --only design,bench passes the bench
       of both revision B levels
   * - E4
     - Engine 6 took the previous header, so the pointer is 7, and every engine is a candidate. "The first candidate
       at or above the pointer" gives engine 7, but "the lowest candidate when there is none above it" gives engine 0,
       since no candidate lies above 7. Separately, ECO readiness states the choice with no exception for a limit of
       0, so with the limit at 0, the pointer at 3, engine 3 holding one header and engine 4 none, it sends the header
       to engine 4, where the Interface and programming model chapter sends it to engine 3.
     - minor
     - Both chapters give the round robin of the revision A dispatcher in the same words. The pointer is the number
       of the engine that took the previous header plus one, modulo 8, and the lowest-numbered candidate at or above
       it wins, or the lowest-numbered candidate of all when none is. ECO readiness states that a limit of 0 disables
       the rule.
     - Reset value (header 8 goes to engine 7), Write in mid-traffic (engine 3 takes its turn at limit 0)
     - open: Reset value and Write in mid-traffic pass in make bench-b on 30d8217, but their expectations
       for a limit of 0 have not been checked against this row
   * - E5
     - ENGINE_ENABLE is 0x0F and the limit 1. Header 9 goes to engine 0, which holds two queued headers, although the
       requirement says that the dispatcher skips an engine holding more queued headers than the limit. The
       specification gives no reason for this departure from a plain skip. It also says that the change affects
       dispatch latency and awaits approval, while by its rule no header is ever accepted later, so it does not say
       which latency the customer is asked to approve.
     - serious
     - The plain round robin is kept when every enabled engine with credit is over the limit. ECO readiness gives the
       reason, that a dispatcher that waited would put the limit compare into the path of hdr_ready and hold headers
       while engines have free slots. It names the latency that changes, the time from a header's acceptance to its
       result through the choice of engine, never the cycle of acceptance, and states that both await the customer's
       approval.
     - Every engine over the limit
     - open: Every engine over the limit passes in make bench-b on 30d8217, customer's approval awaited
