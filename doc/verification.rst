Verification plan
=================

The cluster is verified by one self-checking testbench of ppe_cluster against a reference model. The testbench is
written from the specification (the Design specification and the Interface and programming model chapters) without
reading the RTL. Sign-off then repeats its runs on the netlists, measures their coverage and injects mutants into the
RTL. A few scripts of the project cover what sign-off does not.

Reference model and scoreboard
------------------------------

The reference model (ppe_model_pkg) implements the Interface and programming model chapter at the level of
transactions. It holds each engine's instruction memory and the registers as the ring leaves them, runs the parse
program on every accepted header and predicts its result, its lookup keys and the register reads. The testbench's
table model answers each lookup after 20 to 40 cycles with data derived from the key, so the model can predict the
lookup response that the program sees.

The scoreboard compares every res_tdata with the model's prediction, in the order in which the headers' first beats
were accepted. It compares every ring reply with the model's registers, every table request with the predicted key and
tag, and pt_out_* with pt_in_* three cycles earlier. After a reset it drops the predictions that the specification
declares lost and expects the outcome that the specification states.

Bench runs
----------

Each run is selected by a plusarg (``+test=NAME``), ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.
Sign-off repeats every run on netlists and for every mutant, so all runs together are meant to take less than 40
seconds. pkt_clk runs at 1.120 ns and ring_clk at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - 2,000 minimum-size headers back to back with the reference program (20 instructions and one lookup a packet) and
       a table latency from 20 to 40 cycles. Prints ``FIGURE header_interval_cycles`` and gives the activity for power.
   * - protocols
     - Headers with VLAN, QinQ, IPv4 options of every length and IPv6, window moves to every base, and two contexts of
       one engine issuing lookups in consecutive issue slots.
   * - backpressure
     - res_tready held low and released at random, so that every engine holds results waiting, with gaps on hdr_valid
       and credits held back by the table model.
   * - program_load
     - Programs loaded through the ring into disabled engines, program words between headers, a write to IMEM_DATA3
       while a word waits, every register, unlisted addresses and the step limit.
   * - pkt_reset
     - A packet reset alone in mid-traffic with lookups outstanding, including one between the two beats of a header
       from a source that is not reset, an access in the first cycle after the reset ends, and full traffic after it.
   * - ring_reset
     - A ring reset alone in mid-traffic and during an access, with packet traffic checked as undisturbed, and an access
       in the first cycle after the reset ends.
   * - reset_min
     - Both resets at their minimum lengths, alone and together, from a random start state, and a packet reset placed
       in each cycle of a ring read and of a ring write.
   * - ordering
     - One engine in which a younger packet always finishes first, and a run with only engine 3 enabled and a single
       requesting engine, checked against arrival order.
   * - ring_busy
     - Requests to this node in consecutive ring cycles, and replies that meet forwarded messages, checked for the busy
       status and for no lost message.
   * - passthru
     - Random data on pt_in_* in every cycle, through both resets, checked on every bit three cycles later.
   * - instruction_set
     - Register operations of every kind on header fields, registers and lookup responses, then a chain of compares
       in which most fields differ from the value in one masked bit, or the value has a bit outside the mask, so that
       a wrong match ends the packet early. Then packets that end normally after 99 to 251 instructions, and packets
       that reach the step limit.
   * - arbitration
     - With every table credit held back, ten bursts of five headers into engine 0. Once credits return, the
       lookups after the first must leave in round-robin order of contexts, and in a burst whose packets all look up
       at once the first must come from context 0. Then a packet that moves its window while the engine's four other
       contexts spin on window moves, whose lookup must reach the table within 250 cycles of its header.

The sizing run synthesizes the engine with 3, 4 and 5 contexts and runs workload at each, to give the cell count and
header_interval_cycles for every count.

Assertions
----------

The assertions are active in every run, once their reset has been low on four edges in a row, which is longer than
any pulse that the power-up values of the reset path's retiming and fan-out flops can give. The two
checks on the cluster's ports start after their clock's first edge, because a reset that is low from time zero has no
edge and reaches the synchronizers only at that clock edge in simulation. These guards are left out of synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Assertion
     - Rule
   * - no tag outstanding twice
     - A tag is never sent on either table port while a request with the same tag awaits its response.
   * - no ready or valid while in reset
     - hdr_ready, res_tvalid, tbl0_req_valid and tbl1_req_valid are low from the edge at which pkt_rst_n falls until
       the packet domain has left reset, and ring_out_valid is low in the same way for ring_rst_n.

Sign-off
--------

Sign-off runs every bench run on the RTL. Its gate-level simulation repeats every run on the synthesized and the
final netlists, from three random start states and from all ones. Coverage requires 90% of the RTL's lines and
branches over all runs. The mutant check requires the runs to catch 26 of 30 mutants drawn over all modules and 14 of
20 drawn in control logic. CI runs the bench, the coverage and the mutants of both levels on every landing. Sign-off
also proves the netlists equivalent and checks the clock-domain crossings, including the reset scheme.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Script
     - What it checks
   * - Scan shift simulation (scripts/scan_shift.sh)
     - Shifts a pattern through every chain in the shift mode at 100 MHz, allowing for each chain's inversion, and
       checks each chain's length.
   * - Four-state simulation (scripts/fourstate.sh)
     - Simulates the cluster in Icarus from an unknown state through both resets, and fails if any control output is
       unknown after reset.
   * - Flat timing (scripts/flat_timing.tcl)
     - Links the routed netlists of the cluster and the engine in sta, so that the eight engines are flat, with the
       extracted parasitics of the top and of each engine copy and the cluster's constraints, and times setup and hold
       with propagated clocks in both modes at SS and at FF, one session each. It fails on negative slack, on a
       missing input and on a loaded net without parasitics. The memories inside the engines take the derate of the
       engine's own constraints, since the cluster's constraints do not name them, and the port budgets count from
       the mean clock arrival at the top's own registers, as they do when the engines are macros. Each session
       reports the worst slack into, out of and inside the engines and compares it with the same top timed with the
       engine's Liberty views.
   * - Floorplan check (scripts/check_floorplan.tcl)
     - Holds the placed design and the flow's settings to the floorplan and scan targets in CI: utilization,
       keep-outs, pin sides, macro orientation, routing layers, chain count and chain length.

Each script must be seen to fail once on a bad input before it is relied on, and a script that cannot run fails.

Status
------

All twelve bench runs pass under sign-off at both levels. The bench, coverage and mutant figures here come from the
function run of each level (lock, design, bench, coverage and mutants, as CI runs them) on the RTL and bench of this
revision. The twelve runs took 52 s in all in the engine's function run and 70 s in the top's, over the 40 s that is
meant for them, so gate-level simulation and the mutants take longer than planned. program_load takes 14 to 22 s of
that, most of it loading programs over the ring.

Coverage passes at both levels. The engine reaches 100% of its lines (324) and branches (135). The top reaches 100%
of its lines (670) and 259 of 260 branches (99.6%). The branch not taken is the scan_mode arm of the reset
synchronizer's bypass, which only the shift mode selects. It has no exclusion, since scan_mode is a legal input.

Mutants pass at both levels. At the top 29 of 30 and 20 of 20 in control logic are caught, and one more was proved
to change no output. The survivor inverts the clock of one key register's gate, which moves a write by half a cycle
and is not visible at the ports in a zero-delay simulation. At the engine 28 of 30 and 19 of 20 in control logic
are caught. Each check written for an earlier survivor fails on it: instruction_set catches bit 13 of the compare's
match term stuck at 1, and arbitration catches the frozen pointer of the lookup port and the window loader's pointer
held at context 1. Three mutants survive. By the reasoning below no input at the cluster's ports shows any of them,
but this is not proved:

* The lost reset of the result valid register. The engine's res_valid feeds only an assertion in the collector
  that is off in reset, and the register differs only in the first cycle of a reset.
* Bit 1 of the write-stage operation stuck at 0 in the decode of SHR. Only LOOKUP then decodes as SHR, and LOOKUP
  writes no register.
* Bit 7 of context 0's step count inverted. The count then reads 128 high after an even number of instructions and
  true after an odd number, so it reaches all ones at the same instruction, and the step limit falls where it did.
  instruction_set, whose packets end after up to 251 instructions or at the limit, passes with it on.

Sign-off's bounded proof leaves each of the three undecided.

The bench is run with zero start values. Sign-off's gate-level runs of the engine start from random values and
from all ones, with the rest of the cluster as RTL, and in the engine's first full sign-off run (commit dcaaca6)
every one of them stopped at the first clock edge on the collector's one-hot select assertion, before any reset had
been seen. The guards above were added for this, and the assertions' rules are unchanged. Gate-level simulation
(24 of 24 runs), equivalence (with scan_en at 0) and crossings pass on the routed engine built at commit ea4b09c. The
four-state simulation passes (5,045 checks) and fails on its faulty RTL. The scan shift simulation passes on the
final databases of both levels built at commit 42d31ed (10 engine chains of 694 or 695 flops, and 9 top chains), and
fails on its three broken netlists. The floorplan check passes on the placed engine and fails on its bad input. Flat
timing has run on the final databases of both levels at 42d31ed, and all eight sessions fail: the top's own hold and
port misses, and hold into the engines at FF that is 61.7 ps worse flat than with the engines' views
(runs/2026-12-25-cluster-route-repair.rst). Its bad inputs have not been run on these files.

Icarus does not evaluate the RTL's concurrent assertions, so the four-state run checks the outputs only. The scan
shift simulation is zero-delay on placed netlists, and shift timing is left to the timing analysis of the shift mode.
