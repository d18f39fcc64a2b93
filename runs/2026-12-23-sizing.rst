Context count
=============

scripts/size_contexts.sh synthesized the engine with 3, 4 and 5 contexts by the flow's synthesis script and ran the
bench's workload run on each. The counts are ASAP7 cells after synthesis, before scan, tree and repair; the area
column includes the 4,516.7 um2 of the three macros.

.. list-table::
   :header-rows: 1

   * - Contexts
     - Cells
     - Area (um2)
     - Flops
     - header_interval_cycles
   * - 3
     - 17,789
     - 7,160
     - 5,150
     - 3.41
   * - 4
     - 19,996
     - 7,570
     - 6,044
     - 2.87
   * - 5
     - 22,329
     - 7,990
     - 6,943
     - 2.50

Three contexts miss the goal of 3.0 cycles a header. Four and five meet it, and five comes nearest the planned
26,000 cells, so the engine has five contexts. Four contexts meet the goal with 0.13 cycles to spare, against the
closed-queue estimate of 3.07; the measured packet spends less time outside the issue slot than the estimate assumed.
The bench runs at an arbitrary phase between the two clocks, so the figure moves by a few hundredths between
simulators (2.43 under sign-off's build of the same run).
