Full sign-off of the engine with the input budget
=================================================

``signoff run signoff/ppe_engine.toml -j 4 --record`` ran on the engine of runs/2026-12-24-engine-input-budget.rst,
in both modes and at SS, TT and FF, with the configuration of commit ea4b09c. It took 5,450 s. The verdict is
``SIGNOFF FAIL``, but no design check failed, and a second run with the configuration corrected passes. The run's lines are in runs/excerpts/ppe_engine_signoff_budget.txt.

Every check of the design passed: setup and hold in both modes at every corner, slew, capacitance and a buffer at every
switching port, IR drop on both rails, DRC, LVS, routing, gate-level simulation, equivalence, crossings, clocks, power,
coverage and mutants. The failures were the project's own configuration:

* ir, slack and electrical each failed only on a row of signoff/pending under which nothing failed any more, and
  record on the row that had waited for this run. The rows were taken out.
* sdc held the constraints' new 60 ps minimum at the functional inputs against the configuration's port budgets,
  which still gave 0 (below). The engine's port budgets are not the specification's limits but the split between the
  two levels, and signoff/ppe_engine.toml now gives the functional inputs the same 60 ps minimum in both modes, and
  the scan inputs 0.

::

  fail input_delay/func: hdr_data[0], hdr_data[100], hdr_data[101] and 684 more: [0.06, 0.85] ns against the mean
    clock arrival at SS (min at most 0, max at least 0.85)

.. list-table::
   :header-rows: 1

   * - Check
     - Port hold buffers (runs/2026-12-24-engine-signoff-port-hold.rst)
     - This run
   * - slack, setup func SS
     - -12.3 ps, 56 endpoints
     - +12.4 ps
   * - slack, hold FF (func and shift)
     - +9.3 ps
     - +3.5 ps
   * - slack, setup shift SS
     - not recorded there
     - +5.52 ns
   * - electrical
     - 29 slew pins, 17 ports unbuffered
     - passed
   * - ir, VDD and VSS
     - 0.41%, 0.76%
     - 0.35%, 0.36%
   * - clocks, port skew
     - 38.1 ps
     - 32.6 ps
   * - placed cells, utilization
     - 28,066, 46.5%
     - 25,933, 45.6%
   * - power, workload
     - not recorded there
     - 24.6 mW, 20.7 mW of it in the macros (estimate, typical-only macro views)
   * - drc
     - 0 in 45 windows
     - 0 (17,807 markers of the stock deck's kinds)

The run recorded its figures in runs/signoff.csv.

Second run
----------

``signoff run signoff/ppe_engine.toml -j 6`` ran again on the same database at commit 769aebb, with the updated port
budgets and an empty signoff/pending. It took about 3,700 s and ends with
``SIGNOFF PASS ppe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``. Its figures
match the recorded ones (record, 15 of 15 items). The lines are in runs/excerpts/ppe_engine_signoff_pass.txt.

The scan shift simulation (``SCAN_STAGE=final scripts/scan_shift.sh ppe_engine``) passes on this engine's final
database: 10 chains of 695 flops, no error, 148 s.
