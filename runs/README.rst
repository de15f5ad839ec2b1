Runs
====

Each run that reached a stage is a row. Slacks are at the slow corner in ps, from the flow's own reports unless
the record says otherwise. Hold is the worst hold slack of either corner after the stage's repair. Overflow is
the global router's. A record (``.rst``) exists for every run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - 0cd7b67
     - synthesis
     -
     -
     -
     -
     -
     - 72,585 cells, 14,139 um2 with macros
     - ``r01_trial_synthesis.rst``
   * - r02
     - 0cd7b67, cd96426
     - placement
     - +25
     - 0
     - not repaired before the tree
     - 0.12% of tiles (placer's estimate)
     -
     - utilization 51.3%
     - ``r02_trial_placement.rst``
   * - r03
     - 435f303, 9703b70 and 8bfd004's pin rule
     - GDS
     - 0 (worst +38.2 at the final report)
     - 0
     - +7.8 at the fast corner; 9,857 hold buffers
     - 0
     - 0 router markers
     - 15,955 um2, 55% utilization; SLVT 4.16% after the tree
     - ``r03_main.rst``
   * - r04
     - 435f303, 8bfd004
     - placement (CI flow from a clean build)
     -
     -
     -
     -
     -
     - utilization 51.94% at the start of placement, 51.42% placed
     - ``r04_ci_rebuild.rst``
