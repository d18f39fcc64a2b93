Context count
=============

scripts/size_contexts.sh synthesized the engine with 3, 4 and 5 contexts by the flow's synthesis script and ran the
bench's workload run on each. The counts are ASAP7 cells after synthesis, before scan, tree and repair; the area
column includes the 4,516.7 um2 of the three macros. The table is from ``scripts/size_contexts.sh 4`` at commit
0f22075, run on 2026-12-27 in 17 minutes, whose workload run streams 6,000 headers and takes header_interval_cycles
over headers 3,000 to 5,800.

.. list-table::
   :header-rows: 1

   * - Contexts
     - Cells
     - Area (um2)
     - Flops
     - header_interval_cycles
   * - 3
     - 17,768
     - 7,160
     - 5,153
     - 3.70
   * - 4
     - 19,993
     - 7,572
     - 6,048
     - 3.10
   * - 5
     - 22,357
     - 7,992
     - 6,948
     - 2.70

Three and four contexts miss the goal of 3.0 cycles a header, and five meet it with 0.30 to spare, so the engine has
five contexts. Four contexts read 3.10 against the closed-queue estimate of 3.07.

The first run of the script, on 2026-12-23, averaged the interval over headers 100 to 1,899 of 2,000. The source
offers a header every 2 cycles and the cluster holds 256 headers, so the cluster took headers faster than the engines
finish them until the slots had filled, and that window took in the fill. In the present run the first header held
back by hdr_ready is header 475, 592 and 751 at 3, 4 and 5 contexts. In the seeded builds described at the end of
this record, the interval over 250-header bins settles by about header 1,000 at four and five contexts.

.. list-table::
   :header-rows: 1

   * - Contexts
     - Headers 100 to 1,899 (2026-12-23)
     - Headers 3,000 to 5,800 (0f22075)
   * - 3
     - 3.41
     - 3.70
   * - 4
     - 2.87
     - 3.10
   * - 5
     - 2.50
     - 2.70

The earlier window read four contexts as meeting the goal with 0.13 cycles to spare, and a packet as spending less
time outside the issue slot than the estimate assumed. Neither holds in steady state. The choice of five contexts
stands. The 2026-12-23 run, made before the RTL freeze, gave 17,789, 19,996 and 22,329 cells and 5,150, 6,044 and
6,943 flops.

The bench runs at an arbitrary phase between the two clocks and draws its header mix and table latencies at random,
so the figure moves by several hundredths between builds and seeds. Sign-off's build of the workload run reads 2.69
at five contexts (``signoff run signoff/ppe_cluster.toml --only design,bench`` at 994d0e2). Built as make bench-b
builds revision A, with the bins printed, the same window reads 2.69 to 2.76 at five contexts and 3.01 to 3.10 at
four over seeds 1 to 5.

Revision B was checked the same way. Its testbench and RTL as make bench-b builds them at 0f22075, with
NUM_CONTEXTS set to 4 in a copy of the package, read 3.07 with seed 1 and 3.01 to 3.14 with seeds 2 to 5, and the
workload run fails on the goal in each. At five contexts make bench-b reads 2.71 on revision B and 2.69 on
revision A.
