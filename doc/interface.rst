Interface and programming model
===============================

This chapter specifies what is seen at the ports of ppe_cluster and ppe_engine, the register map, the ring messages and
the parse engine's instruction set. It is written to verify from. The reference model (ppe_model_pkg) follows it.

All signals are active high unless the name ends in ``_n``. A transfer on a valid/ready pair takes place at a rising
edge of its clock where both are high. A one-cycle pulse is high for exactly one cycle of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Direction
     - Description
   * - pkt_clk
     - in
     - Packet clock, 892.9 MHz (1.120 ns) in the func mode, 100 MHz in the shift mode.
   * - ring_clk
     - in
     - Configuration ring clock, 100 MHz, asynchronous to pkt_clk.
   * - pkt_rst_n
     - in
     - Packet-domain reset, asserted asynchronously, released through three pkt_clk synchronizer stages and two retiming flops.
   * - ring_rst_n
     - in
     - Ring-domain reset, asserted asynchronously, released through two ring_clk synchronizer stages.

Both resets must be asserted at power-up with both clocks running. Each reset may also be asserted alone at any time.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted for at least both counts below, with both clocks running. At the nominal frequencies the ring_clk count is the longer, 80 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Reset
     - pkt_clk rising edges
     - ring_clk rising edges
     - What the length covers
   * - pkt_rst_n
     - 16
     - 8
     - Synchronizer (3), retiming (2), fan-out and engine pin registers (2), one edge in reset, and one full request and
       acknowledge round trip of the ring crossing, seen by the ring side through its two ring_clk stages, so that an
       access in flight completes with the error status.
   * - ring_rst_n
     - 8
     - 8
     - Synchronizer (2), the packet side's view of the ring reset (three pkt_clk stages), which returns the packet
       side of the crossing to idle, and one full request and acknowledge round trip of the crossing.

Below these lengths the outcome is undefined.

Packet reset alone
~~~~~~~~~~~~~~~~~~

From the edge at which pkt_rst_n falls, hdr_ready, res_tvalid, tbl0_req_valid and tbl1_req_valid are low, through a
gate on the synchronizer's asynchronously asserted output. Inputs of the packet domain are ignored until its logic has
left reset.

A packet reset clears the dispatcher, the order queue, the collector and its output buffer, the table arbiter, the
configuration registers, the packet side of the ring crossing and every engine except the instruction memories, whose
contents are kept. Headers, results and lookups in flight are lost, and so is a program word that has not gone out,
although its write of IMEM_DATA3 was answered with status 0. The table ports' credit counters return to 32 with
no credit pulses, and credit pulses and responses that arrive while the packet domain is in reset are ignored. The
table is expected to share the packet reset and to discard every request issued before it. A response that names a
context with no outstanding lookup is dropped.

hdr_ready is low at the first eight pkt_clk rising edges after pkt_rst_n rises and high at the ninth, where a first
beat can be taken.

The ingress buffer is not assumed to be reset. If it offers the second beat of a header after the reset, that beat is
discarded (see Header stream).

A ring access whose packet side is in reset completes on the ring with the error status. An access whose acknowledge
reached the ring side before the reset completes normally, with its read data intact, because the read-data hold
register has no reset and is not loaded while the packet domain is in reset. So a read that completes with status 0
carries the value from before the reset, and a write that completes with status 0 reads back as the reset value
afterwards. A write that completes with the error status may or may not have taken effect. Because the ring side
sees the release through two ring_clk synchronizer stages, an access that arrives at one of the first three ring_clk
edges after pkt_rst_n rises may still answer with the error status at the nominal frequencies. From the fourth edge on
it is performed.

Ring reset alone
~~~~~~~~~~~~~~~~

ring_out_valid is low from the edge at which ring_rst_n falls. Messages that arrive in the first four ring_clk edges
after ring_rst_n rises, while the node is still in reset behind its synchronizer and retiming flops, are lost and not
forwarded; the node takes messages from the fifth edge on. The ring node drops any message it holds, any reply it
is waiting to send, any request it keeps and its side of an access in flight. A kept write, like a write in flight,
may or may not take effect, and its reply is lost. Packet traffic is not disturbed.

Both resets
~~~~~~~~~~~

Asserted together, or overlapping, they give the union of the two. The order of release is free.

The pass-through pipeline has no reset and carries its traffic through either reset.

Cluster ports
-------------

Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 5 fF. Budgets count from the mean clock arrival at
the port registers, with minimum delays of 0.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 14 40

   * - Port
     - Dir
     - Clock
     - Delay in/out
     - Description
   * - hdr_valid, hdr_last
     - in
     - pkt_clk
     - 450 ps
     - Header beat valid, last beat of a header.
   * - hdr_data[511:0], hdr_side[31:0]
     - in
     - pkt_clk
     - 450 ps
     - Header bytes (byte 0 at bits 7:0) and sideband.
   * - hdr_ready
     - out
     - pkt_clk
     - 450 ps
     - The dispatcher accepts a beat.
   * - pt_in_data[511:0], pt_in_side[47:0]
     - in
     - pkt_clk
     - 560 ps
     - The other port's receive bus.
   * - pt_out_data[511:0], pt_out_side[47:0]
     - out
     - pkt_clk
     - 505 ps
     - pt_in_* delayed by exactly three pkt_clk cycles.
   * - res_tvalid, res_tdata[255:0]
     - out
     - pkt_clk
     - 450 ps
     - Result stream (AXI4-Stream, one beat a packet, in header arrival order).
   * - res_tready
     - in
     - pkt_clk
     - 450 ps
     - The receiver accepts a result.
   * - tbl0_req_valid, tbl0_req_key[127:0], tbl0_req_tag[5:0]
     - out
     - pkt_clk
     - 615 ps
     - Table request, one cycle a request. Same for tbl1\_.
   * - tbl0_credit
     - in
     - pkt_clk
     - 615 ps
     - One-cycle pulse for each request slot that the table frees. Same for tbl1\_.
   * - tbl0_rsp_valid, tbl0_rsp_data[63:0], tbl0_rsp_tag[5:0]
     - in
     - pkt_clk
     - 615 ps
     - Table response, one cycle a response. Same for tbl1\_.
   * - ring_in_valid, ring_in_data[63:0]
     - in
     - ring_clk
     - 4 ns
     - Ring message from the upstream node.
   * - ring_out_valid, ring_out_data[63:0]
     - out
     - ring_clk
     - 4 ns
     - Ring message to the downstream node.
   * - ring_node_id[1:0]
     - in
     - static
     - none
     - This cluster's ring address, tied at chip level.
   * - scan_en, scan_mode
     - in
     - both
     - 4 ns in shift
     - Scan shift enable and test mode. Both are 0 in functional operation.
   * - scan_in[88:0], scan_out[88:0]
     - in, out
     - both
     - 4 ns in shift
     - Chains 0 to 7 hold the top's pkt_clk flops and chain 8 its ring_clk flops. Chain 9 + 10e + k is chain k of engine e.

Header stream
~~~~~~~~~~~~~

A header is 128 bytes in two beats. The first beat carries bytes 0 to 63 and has hdr_last low, the second carries
bytes 64 to 127 and has hdr_last high. hdr_side is taken from the first beat and ignored on the second. While
hdr_valid is high and hdr_ready is low, the source holds the beat.

hdr_ready is low in reset. Ahead of a first beat it is also low while no enabled engine has a free slot, while a
program word waits or is sent, and for one cycle after a write to ENGINE_ENABLE or IMEM_DATA3. Outside these cases it
is high, also ahead of a second beat, so that a waiting program word cannot hold up the header it would split.

When the dispatcher expects a first beat and accepts a beat with hdr_last high, it discards that beat, uses no slot
and writes no order entry. This realigns the stream after a packet reset that fell between the two beats of a header.
The beat after a first beat is always taken as the second beat.

Frames shorter than 128 bytes are padded by the source. The parse program sees all 128 bytes.

Results
~~~~~~~

res_tvalid stays high until res_tready is high, and res_tdata does not change while it waits. Results leave in the
order in which the headers' first beats were accepted. The collector's output buffer holds six results, so with
res_tready low the cluster takes 262 headers (32 slots in each engine and six results) before hdr_ready stays low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:0
     - Registers r0 (bits 15:0) to r7 (bits 127:112) of the context at the end of the program
   * - 191:128
     - The last lookup response (LR), zero if the packet made no lookup
   * - 223:192
     - hdr_side of the header's first beat
   * - 231:224
     - End code (the END instruction's imm[7:0], or 0xFF at the step limit)
   * - 239:232
     - Address of the END instruction, or of the instruction at which the step limit was reached
   * - 240
     - A lookup response was received for this packet
   * - 241
     - The step limit was reached
   * - 255:242
     - Zero

Table ports
~~~~~~~~~~~

The two ports lead to the same table and are used interchangeably. A tag is {engine[2:0], context[2:0]}. Each port has a
credit counter that starts at 32, falls by one for each request and rises by one for each credit pulse; no request is
sent on a port without credit. A response returns on the port that carried its request, in any order and with any
latency of one cycle or more. Each context has at most one lookup outstanding, so a tag is never outstanding twice. A
credit pulse that would take a counter above 32 is ignored.

The table returns a response only for a request that it has received. A response whose tag names a context that the
engine does not have (5 to 7) is dropped, as is one for a context with no lookup outstanding.

When both ports return a response in the same cycle, both are delivered in that cycle, to the same engine or to two. If
both name the same context, the tbl0 response is taken and the tbl1 response is dropped.

The arbiter grants at most one engine on each port in each cycle, round robin over the engines with a request pending,
and never one engine on both ports in the same cycle.

A response at tbl0_rsp\_ or tbl1_rsp\_ in cycle c is at the engine's lkp_rsp0\_ or lkp_rsp1\_ pins in cycle c + 1. A
request pulse on an engine's lkp_req in cycle q is at tbl0_req\_ or tbl1_req\_ in cycle q + 3 when its port has credit and
no other engine waits.

Ring
~~~~

The ring carries 64-bit messages, one a ring_clk cycle, with no backpressure. The node passes every message that is not
addressed to it from ring_in to ring_out with one cycle of delay.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 63:62
     - Kind: 0 write request, 1 read request, 2 reply, 3 other (forwarded unchanged)
   * - 61:60
     - Node: the destination cluster of a request, the answering cluster of a reply
   * - 59:58
     - Status of a reply: 0 done, 1 error (the packet domain is in reset), 2 busy (retry), 3 no such register
   * - 57:48
     - Zero
   * - 47:32
     - Register address
   * - 31:0
     - Write data, or read data in a reply (zero in a write reply and in every reply whose status is not done)

A request whose node field equals ring_node_id is taken off the ring, and the node makes one access at a time. If the
node is idle, the access starts in the cycle of the request. A reply waits in the node until a ring cycle with no
message to forward, which is an empty slot or the slot of a request to this node, and is sent in that slot. Forwarded
messages go first. A request whose slot the reply takes is kept by the node and starts as the next access once the
handshake is idle. Any other request that finds the node busy, with an access in progress, a request kept, a reply
waiting or the handshake not yet idle, is answered at once with the busy status in its own slot, and the access is
not made. The sender then retries. A reply carries the address of its request.

An access crosses into the packet domain through one request and acknowledge handshake, with three pkt_clk stages in
and two ring_clk stages back. The handshake is idle when the request is low and the acknowledge seen through those two
stages is low. Cycles here are ring_clk cycles, counted so that a message on ring_in in cycle c is forwarded on
ring_out in cycle c + 1, and they hold with pkt_clk at its func frequency. An access that starts in cycle s can reply
in the slot of cycle s + 4, which puts the reply on ring_out in cycle s + 5, and its handshake is idle from cycle
s + 6. A request on ring_in in cycle c that finds the node idle starts in cycle c and is answered on ring_out in
cycle c + 5. A request kept in cycle c starts in cycle c + 1 or c + 2, once the handshake of the access before it is
idle, and is answered by cycle c + 7. These bounds hold whatever requests to this node arrive, in any number and in
any slot. Each message forwarded while a reply waits adds one cycle to them. An access that meets a packet reset
replies earlier, with the error status (see Packet reset alone).

The node is idle again after a reply unless the reply took the slot of a request, which is then the next access. When
the reply leaves at its earliest, on ring_out in cycle s + 5, a request on ring_in in that same cycle is answered busy,
and requests are taken from cycle s + 6. A reply that waited behind forwarded messages is on ring_out in cycle s + 6 or
later, when the handshake is already idle, so a request on ring_in in the reply's cycle is taken.

Pass-through
~~~~~~~~~~~~

pt_out_data and pt_out_side equal pt_in_data and pt_in_side three pkt_clk cycles earlier, on every bit, in every cycle,
with no reset, enable or backpressure.

Registers
---------

The registers are 32 bits wide, at word addresses on the ring. They live in the packet domain and are reset by the
packet reset. An address that is not listed answers with status 3 and has no effect, unless the packet domain is in
reset, when the error status is given. A write to a read-only register is ignored and answers with status 0. Unused
bits read as zero and ignore writes. The data field of a read request is ignored. IMEM_DATA0 to IMEM_DATA3 keep their
values after a word is sent.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x50504501
     - Block identifier.
   * - 0x0001
     - ENGINE_ENABLE
     - RW
     - 0x000000FF
     - Bits 7:0. The dispatcher sends headers only to enabled engines. An engine that is disabled finishes the headers
       it holds.
   * - 0x0002
     - IMEM_ADDR
     - RW
     - 0
     - Bits 7:0. Instruction address of the next program word. It increments by one (modulo 256) after each word is
       sent.
   * - 0x0003
     - IMEM_MASK
     - RW
     - 0x000000FF
     - Bits 7:0. The engines that receive program words.
   * - 0x0004 to 0x0007
     - IMEM_DATA0 to IMEM_DATA3
     - RW
     - 0
     - Bits 31:0, 63:32, 95:64 and 127:96 of the next program word. A write to IMEM_DATA3 sends the word, and one
       while a word waits changes that word and sends no other. A write in the cycle before the word is on the header
       bus is too late for it and sends the next word.
   * - 0x0008
     - STATUS
     - RO
     - 0
     - Bit 0: a program word is waiting to be sent.
   * - 0x0009
     - HEADER_COUNT
     - RO
     - 0
     - Headers accepted, modulo 2\ :sup:`32`.
   * - 0x000A
     - RESULT_COUNT
     - RO
     - 0
     - Results sent on res_*, modulo 2\ :sup:`32`.
   * - 0x000B
     - DROP_COUNT
     - RO
     - 0
     - Lone last beats discarded, modulo 2\ :sup:`32`.
   * - 0x000C
     - DISPATCH_LIMIT
     - Revision A: reserved. Revision B: RW
     - 0
     - Revision A: reserved for the queued-header limit of the second stepping. Reads 0, writes are ignored, status 0.
       Revision B: bits 5:0, the queued-header limit of the dispatcher. 0 disables it (see Revision B).

A program word is on the header bus two pkt_clk cycles after the write of IMEM_DATA3 is performed. When a beat is
accepted in the cycle of that write, or a header's second beat is still awaited, the word follows three cycles after
that header's last beat is accepted instead, so it never splits a header. STATUS bit 0 clears and IMEM_ADDR moves on in
the cycle in which the word is on the bus. The word carries IMEM_DATA0 to IMEM_DATA3, IMEM_ADDR and IMEM_MASK as written
up to two cycles before that. A write to IMEM_ADDR wins over the increment in the same cycle. HEADER_COUNT counts a
header when its first beat is sent to an engine. Software loads a program only into engines that are disabled and hold
no headers, or rewrites words with their old values; an engine whose program changes while it parses gives undefined
results for the packets it holds, but still ends each of them (see the step limit).

Instruction set
---------------

Each engine runs the program in its instruction memory, 256 words of 128 bits. Every packet starts at address 0 with
its window at header byte 0, its registers, key and LR zero and its step count zero.

Context state
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Description
   * - window
     - 64 bytes, W[0] to W[63], equal to header bytes base to base + 63. Header bytes beyond 127 read as zero.
   * - base
     - Window base, a multiple of 4 from 0 to 124.
   * - r0 to r7
     - General registers, 16 bits.
   * - key
     - Lookup key, 128 bits, as eight 16-bit words K0 (bits 15:0) to K7 (bits 127:112).
   * - LR
     - Last lookup response, 64 bits.
   * - PC
     - Program counter, 8 bits.

Word format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Use
   * - 5:0
     - off
     - Byte offset of the field in the window
   * - 21:6
     - mask
     - Field mask
   * - 37:22
     - value
     - Compare value
   * - 39:38
     - cond
     - 0 never, 1 always, 2 taken if (field & mask) == value, 3 taken if (field & mask) != value
   * - 47:40
     - target
     - Branch target
   * - 51:48
     - op
     - Operation
   * - 54:52
     - rd
     - Destination register, or key word for KEY
   * - 58:55
     - src
     - Source operand
   * - 74:59
     - imm
     - Immediate
   * - 127:75
     - Zero
     - Ignored

Every instruction extracts the 16-bit field {W[off], W[off + 1]}, with W[off] as the upper byte and W[64] read as zero,
and forms f = field & mask. The next PC is target if the condition is taken, else PC + 1 modulo 256. LOOKUP and WIN
resume at that next PC once they complete.

The source operand s is r0 to r7 for src 0 to 7, LR bits 15:0, 31:16, 47:32 and 63:48 for src 8 to 11, f for src 12,
the window base for src 13, and zero for src 14 and 15.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - Name
     - Operation
   * - 0
     - NOP
     - None.
   * - 1
     - ADD
     - rd = s + imm, modulo 2\ :sup:`16`.
   * - 2
     - AND
     - rd = s & imm.
   * - 3
     - SHL
     - rd = s << imm[3:0].
   * - 4
     - SHR
     - rd = s >> imm[3:0], logical.
   * - 5
     - KEY
     - Key word rd = s.
   * - 6
     - LOOKUP
     - Sends the key to the table and waits. The response is written to LR and sets the lookup flag of the result.
   * - 7
     - WIN
     - base = 124 if s + imm > 124, else (s + imm) with bits 1:0 cleared, where s + imm is taken modulo 2\ :sup:`16`.
       The window is reloaded before the context issues again.
   * - 8
     - END
     - Writes the result with end code imm[7:0] and ends the packet.
   * - 9 to 15
     - NOP
     - Reserved, executed as NOP.

Register, key and base updates of one instruction are seen by the context's next instruction. The compare of an
instruction always uses the window as it was when the instruction issued.

Step limit
~~~~~~~~~~

A packet may issue 255 instructions. In place of its 256th, the packet ends as if by END with end code 0xFF, the step
limit flag set and the address of that instruction in bits 239:232. No register, key or base is changed by it.

Engine ports
------------

The engine's ports all lie on its spine-facing edge. Every input is registered at the pin and every output leaves from a
register at the pin. Cycle numbers below are at the engine's pins. Every request, grant and select between the top and
an engine is a one-cycle pulse, and the side that grants keeps the pending state.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Description
   * - pkt_clk, pkt_srst_n
     - in
     - Clock and synchronous reset (active low) from the top's timed fan-out.
   * - hdr_valid, hdr_sel, hdr_last, hdr_prog
     - in
     - Header bus control. The engine takes a bus cycle when hdr_valid and its own hdr_sel are high.
   * - hdr_data[511:0], hdr_side[31:0]
     - in
     - Header beat and sideband, or a program word (hdr_prog high): word in bits 127:0, address in bits 135:128.
   * - res_sel
     - in
     - Select pulse from the collector.
   * - res_ready
     - out
     - One-cycle pulse for each result that is newly staged.
   * - res_valid, res_data[255:0]
     - out
     - The staged result, in the second cycle after res_sel; zero in every other cycle.
   * - lkp_req, lkp_req_ctx[2:0], lkp_req_key[127:0]
     - out
     - Lookup request pulse. Context and key hold until the grant has been seen.
   * - lkp_grant
     - in
     - Grant pulse for the request that is held.
   * - lkp_rsp0_valid, lkp_rsp0_ctx[2:0], lkp_rsp0_data[63:0]
     - in
     - Response from table port 0. Same for lkp_rsp1\_.
   * - slot_free
     - out
     - One-cycle pulse for each header slot freed, which returns one dispatcher credit.
   * - scan_en, scan_in[9:0], scan_out[9:0]
     - in, out
     - Scan enable and ten chains.

A header takes one of 32 slots. The dispatcher sends a header only to an engine that has a free slot by its credit count,
which starts at 32, so the engine never refuses a beat. Within one engine, a beat with hdr_last low starts a new slot and
the next beat with hdr_last high completes it. A program word writes the instruction memory in the cycle after it is
taken, and no instruction is fetched in that cycle.

The engine stages the result of its oldest slot once that packet has ended, and pulses res_ready. The collector keeps a
pending flag for each engine, set by that pulse and cleared when it sends res_sel, so each staged result is taken
exactly once. When res_sel is high in cycle c, res_valid and res_data carry the result in cycle c + 2, the slot is freed
and slot_free pulses in the same cycle. A res_sel with no result staged is ignored.

A lookup is outstanding from the request pulse until its response arrives. lkp_req_ctx and lkp_req_key hold until the
cycle after the engine's pin register has seen lkp_grant, so with lkp_grant at the pin in cycle g they can change in
cycle g + 2 at the earliest, and the arbiter takes the key by cycle g + 1. A response at the pins in cycle r is written
to LR at the end of cycle r + 1. A new packet goes to the lowest-numbered idle context.

Bits 127:75 of a program word are stored by the engine as copies of the off field and zeros, to spread the load of the
extract's selects over more memory outputs. They are not visible at any port, and software writes them as zero.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting requests
     - Outcome
   * - Header write against window load, result write or result staging in the header banks
     - The header write takes the banks. The others wait and repeat in a later cycle. Header writes never wait.
   * - Window load against result staging against result write
     - Fixed priority in that order. Each waits without loss.
   * - Two contexts need the window loader
     - Served one at a time, round robin over the contexts.
   * - Two contexts end in one cycle
     - Impossible, since one instruction issues a cycle.
   * - Program word against fetch
     - The program word writes the instruction memory; no context issues in that cycle.
   * - Both lookup responses in one cycle
     - Both are written. The same context on both ports: port 0's is taken.
   * - Two contexts request a lookup
     - The engine's lookup port sends them one at a time, round robin over the contexts.
   * - Two engines request a table port
     - Round robin, at most one grant a port a cycle, and never one engine on both ports.
   * - Ring access during traffic
     - Register writes take effect in the cycle the access is performed. Writes to ENGINE_ENABLE apply to the next
       header whose first beat is accepted; program words wait for a gap between headers.
   * - Ring request while a reply waits
     - The reply is sent in the slot of the request, and the request is kept as the next access. It is answered
       within the bound given under Ring.
   * - Ring request while the node is busy and no reply waits
     - Answered at once with the busy status, in the slot of the request.
   * - Reply ready while a message is forwarded
     - The forwarded message goes first, the reply waits for the first slot that is empty or holds a request to the
       node.

Scan
----

In the shift mode, scan_mode is 1, both clocks run at 100 MHz and each chain shifts one bit a cycle from scan_in to
scan_out while scan_en is 1. scan_en falls before the capture edge and rises before the first shift edge, each within
the 4 ns budget that the Cluster ports table gives it. The chains are built from ASAP7 scan flops, whose output is inverted, so a bit may leave a chain
inverted. The synchronizer stages are not on any chain. scan_mode bypasses both reset synchronizers so that the tester
drives the resets, and every clock gate is open while scan_en is high.

Revision B
----------

Revision B is revision A with the two changes below. Both revisions ship, and whatever this section does not mention is
the same in both.

Issue of a waking context
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle numbers here are at the engine's pins. A lookup response is at the pins in cycle r when lkp_rsp0_valid or
lkp_rsp1_valid is high in r and the matching lkp_rsp0_ctx or lkp_rsp1_ctx names a context with a lookup outstanding. The
engine's response pin register holds it in r + 1, and LR is written at the end of r + 1. In this section the response
arrives in r + 1. The two ports can deliver responses for two contexts in the same cycle, and both then arrive in
r + 1.

The issue select is made in every cycle except one in which a program word writes the instruction memory, and the
context that it picks issues in that cycle (its instruction is fetched there, in F). The candidates are the ready
contexts, less the context picked in the previous cycle. In revision B every context whose response arrives in the
cycle is also a candidate. In revision A such a context becomes a candidate one cycle later, in r + 2, as a ready
context. Let p be the context picked most recently. The candidate that comes first in the order p + 1, p + 2 and so on,
modulo the number of contexts, is picked. After a packet reset p is the highest-numbered context, so context 0 comes
first. A waking context has no priority of its own. When it is picked in r + 1 it issues in r + 1. When it loses, it is
ready from r + 2 and competes there like any other ready context. When a program word writes the instruction memory in
r + 1, no context is picked and the waking context is ready from r + 2, as in revision A.

If no waking context is picked in r + 1, the pick of r + 1 is the one that revision A makes, and the responses leave no
other difference behind. For example, with context 2 picked in r, context 4 ready and context 1 waking, the candidates
in r + 1 are 1 and 4 and the order runs 3, 4, 0, 1, so context 4 is picked in r + 1 and context 1 in r + 2 in both
revisions.

A waking context that is picked in r + 1 issues there instead of in the cycle in which revision A picks it, which is
r + 2 or any later cycle, because in revision A the contexts picked from r + 1 on move the order along. The other
contexts can then issue later than in revision A. With context 4 picked in r, contexts 1 to 4 ready and context 0
waking, revision B picks contexts 0, 1, 2, 3 and 4 in r + 1 to r + 5, and revision A picks 1, 2, 3, 4 and then 0.
Context 0 issues four cycles earlier and every other context one cycle later.

When two contexts wake in the same cycle, both are candidates in r + 1. If one of them is picked, the order of later
picks differs from revision A, and the other can issue earlier than in revision A although it lost in r + 1. With
context 0 picked last, no other context ready and responses for contexts 1 and 2 arriving in r + 1, one on each port,
revision B picks context 1 in r + 1 and context 2 in r + 2, and revision A picks them in r + 2 and r + 3.

The instruction picked in r + 1 reads the new LR in its X stage. Everything else is unchanged: the write of LR, the
lookup port, the window loads, the rule that a context issues at most every other cycle, every port's protocol, and
every result and its order. Only the cycles of later lookup requests and results can move. Issue is seen at the ports
through lookups: a LOOKUP picked in cycle f makes its request pulse in f + 3 when the lookup port holds no earlier
request.

The reference model is unchanged by this change, because it predicts results, keys and register reads, and none of them
depends on the cycle in which an instruction issues.

Dispatch limit
~~~~~~~~~~~~~~

In revision B, DISPATCH_LIMIT (address 0x000C) holds a 6-bit limit in bits 5:0, RW, with the reset value 0. A read
returns the limit in bits 5:0 and zero in bits 31:6. A write stores bits 5:0, ignores bits 31:6 and answers with status
0, or with the error status while the packet domain is in reset, as for every register. A write to DISPATCH_LIMIT does
not lower hdr_ready.

The dispatcher counts the queued headers of engine e as 32 less its credit counter for e. The counter is 32 after a
packet reset, falls by one for each header sent to e and rises by one for each slot_free pulse of e. A header whose
first beat is accepted at the cluster's pins in cycle a has its engine chosen in cycle a, from the state of that cycle,
and that first beat is on the chosen engine's hdr_* pins in cycle a + 2. A header counts for its engine from cycle a + 2
on, and a slot_free pulse in cycle u is reflected from u + 2. The choice for a header therefore counts every header
accepted before it and not the header itself.

With the limit L not 0, engine e is over the limit when its queued headers exceed L (queued > L, or equally a credit
counter below 32 - L). An engine with exactly L queued headers is not over it, and a limit from 32 to 63 never excludes
an engine.

Revision A chooses among the enabled engines with credit. Revision B chooses among those of them that are not over the
limit, and among all of them when every one is over it. Both use the same round robin. Its pointer is the number of the
engine that took the previous header plus one, modulo 8, and 0 after a packet reset. The lowest-numbered candidate at or
above the pointer wins, or the lowest-numbered candidate of all when none is at or above the pointer. The limit thus
changes only which engine takes a header, never whether or when a header is accepted, because hdr_ready is formed as in
revision A. Every accepted header still goes to an engine with a free slot, so none is lost, and its engine enters the
order queue in the cycle its first beat is sent, so the results leave in arrival order whatever engine was chosen.

A write of DISPATCH_LIMIT performed in packet cycle w applies to every header accepted in w + 1 or later. A header
accepted in w or earlier keeps the engine chosen with the old value. Seen at the ring, the write is performed after its
request arrives on ring_in_* and before its reply leaves on ring_out_*. A packet reset returns the limit to 0. A ring
reset alone leaves it unchanged, and a write in flight across either reset may or may not take effect, as for every
register.

At the value 0, and at any value from 32 to 63, the candidates are those of revision A in every cycle, so revision B's
dispatcher accepts and sends headers and fills the order queue exactly as revision A's, cycle for cycle, from the same
state.

For revision B the reference model's register model keeps bits 5:0 of DISPATCH_LIMIT, reads them back and clears them on
a packet reset. The testbench predicts each header's engine from the rule above, with the count of each engine taken
from the headers sent to it, since the dispatch cases hold every table response back until they end. The results and
their order are predicted as before.
