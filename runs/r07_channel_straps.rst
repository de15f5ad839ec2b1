r07: an M7 strap of each net over every macro channel
=====================================================

r07 rebuilt the block from the supply grid on (synthesis of r05 kept, flow d9d30f4, RTL 435f303) with the two
fixes that r06's sign-off called for: an M7 strap of each net every 6 um instead of 8, and a register leaf of its
own for each memory's clock pins. The whole ``signoff run`` was made with ``--record``, which wrote
``runs/signoff.csv``, and once more after ``signoff/pending`` was brought up to date.

Supply grid
-----------

On r06 the VSS drop peaked at 14.6 mV (2.08%) in the 10 um channel between the template macros. The
grid there had 113 VDD rail stacks and no VSS stack, because the VSS M7 strap lay just inside the east macro's
edge.
With a 6 um pitch each net has a strap within every 8 um of channel rail. A scratch script found 112 stacks of
each net in that channel on r07's floorplan, and no VDD to VSS overlap on any layer.

.. list-table::
   :header-rows: 1

   * - Static drop (sign-off)
     - r06
     - r07
   * - VDD
     - 1.38%
     - 1.87%
   * - VSS
     - 2.08%
     - 1.20%

VDD's worst point rose by 3.4 mV. It stays under the 2% limit, and where it sits was not examined.

Clock tree
----------

The scale memories now hang on leaves 104 and 105 and the template memories on 95 and 96, where r06 put each
pair on one leaf. On the placed database the tree was built with 242.9 to 307.8 ps of insertion and one delay
buffer took the earliest sink to 256.4 ps (placement estimate, slow corner). Routed, with the flow's SPEF:

.. code-block:: text

   mode   corner  sinks  earliest    latest      skew      slew
   func   slow     8534     229.9     293.6      63.7      68.5
   func   fast     8534     153.9     212.8      58.9      57.1
   shift  slow     8534     229.9     293.6      63.7      68.5
   shift  fast     8534     153.9     212.8      58.9      57.1

At the typical corner one clock pin is still 0.6 ps over sign-off's 60 ps of slew. It is
``u_histogram.write_valid``, on leaf 21, which also clocks both ports of ``u_hist_bank[0]``.

Routing
-------

Hold repair inserted 12,534 buffers after the tree and 3,143 after global routing, which ended at +25.0 ps
against the 25 ps margin, with setup at +0.74 ps and 0 overflow (M7 at 0.04%, M2 at 32.5%). Detailed routing
went from 21,463 markers after the first pass to 0. The flow's final report, with the SPEF read for each corner:

.. code-block:: text

   slow corner, setup   clk 19.1   cfg_clk 20.6
   slow corner, hold    clk 34.7   cfg_clk 54.4
   fast corner, setup   clk 202.5  cfg_clk 446.1
   fast corner, hold    clk 10.3   cfg_clk 19.5
   Design area 16389 um^2 57% utilization.

Sign-off
--------

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 298 s
           fail slew/func/TT: 60.634 ps (at most 60), u_histogram.write_valid$_SDFF_PP0_/CLK; 1 of 8524 pins over
   FAIL  ir           2 of 3 items passed, 486 s
           fail pending/drop/VSS: nothing fails under the pending row hdr_to_sdr:ir:drop/VSS: remove the row
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hdr_to_sdr (not signed off): 26 passed; failed: ir; open: clocks

The ``ir`` failure was only the stale pending row, which was then removed. The second run (12 jobs, same
database, compared with the record) ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 487 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN hdr_to_sdr (not signed off): 28 passed; open: clocks

 All 26 other groups passed, among them
slack, lvs, drc (65 of 325 windows), routing, gatesim, equiv (``scan_en`` at 0), power and mutants.

.. list-table:: Worst slack in sign-off's reports (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +19.1
     - +38.6
   * - func
     - TT
     - +141.1
     - +25.7
   * - func
     - FF
     - +198.9
     - +12.0
   * - shift
     - SS
     - +6,021.1
     - +38.6
   * - shift
     - TT
     - +6,295.7
     - +25.7
   * - shift
     - FF
     - +6,446.4
     - +12.0

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 1.18% of 86,766 cells, pass
   * - utilization from the cells, placed
     - 51.42%, pass
   * - scan shift, 16 chains
     - pass, in two passes of 723 cycles
   * - four-state reset simulation
     - every control output known for 3,000 cycles after the resets, pass
   * - insertion and skew
     - 293.6 ps and 63.7 ps at the slow corner, pass

Area: 16,389 um2 of cells and macros, 57% of the core, with 17,798 repair buffers; 189,957 instances with 98,481
fillers and 4,702 taps.

Not done: the last clock pin's slew. Moving ``u_histogram.write_valid`` to another leaf, or giving the memory
pins a buffer of their own, needs a change to the tree and another run.
