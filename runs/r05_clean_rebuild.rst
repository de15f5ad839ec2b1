r05: clean rebuild with one supply grid and a new clock tree
=============================================================

The build machine was replaced after r03, so r05 rebuilt the block from the committed files (RTL 435f303, flow
0331be6 and 6efbacd), synthesis first. It carried two changes against r03: the supply grid as one grid, and a
clock tree built for insertion and skew. It was stopped during global routing, once the clock-tree database had
shown a better tree (r06), because two detailed routes of this size do not fit in memory side by side.

Supply grid
-----------

r03's sign-off found VDD shorted to VSS on M8, V8 width and spacing errors and 2.10% of VSS drop (see
``r03_main.rst``). The grid is now one pdngen grid: M1 and M2 rails, M7 straps of 0.544 um under each M9 strap,
M8 straps of 1.6 um at 12 um, and M9 straps of 1.92 um at 8 um. The connections run M2 to M7 (two cut columns,
V6 cuts 0.34 um apart), M7 to M8, and M8 to M9 (cut pitch 0.114 um). The memory grid adds M5 and M6 straps and
joins the M7 straps one cut layer up, so that none of its stacks passes a core strap. A scratch script that
lists overlapping VDD and VSS shapes on every layer of ``2_floorplan.odb`` found none on M1 to M9 and V1 to V8.
It was not kept, because sign-off's LVS and DRC judge the grid.

Clock tree
----------

Insertion and skew of both clocks together, memories in, on the placed database with the placement estimate at
the slow corner (the r03 estimate was about 30 ps above the routed figures at the top end). Each row is a
tree built by ``clock_tree_synthesis`` on the same placement, with the project's hooks.

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest
     - 1%
     - 99%
     - Latest
     - Spread
   * - r03 settings, LVT buffers
     - 304
     - 310
     - 365
     - 418
     - 114
   * - gates moved to their sinks' middle, LVT, 30 um clusters of 16
     - 279.1
     - 306.9
     - 358.7
     - 401.3
     - 122.2
   * - the same with SLVT buffers
     - 249.4
     - 275.2
     - 322.8
     - 361.8
     - 112.4
   * - SLVT, early sinks delayed (window 70 ps), the r05 tree
     - 283.0
     - 283.6
     - 322.9
     - 360.2
     - 77.3

Moving each clock gate to the middle of its registers moved 23 gates by 2.6 to 131 um. The placer had put
them next to their enable logic. The latest sinks stayed 20 ``u_frame_sequencer.copy`` registers at x = 229 um.
The frame copy's gate clocks 593 registers from x = 21 to 231 um, and its tree reached those two leaves over an
unbuffered branch of 127 um:

.. code-block:: text

   max_length4797/Y (BUFx16f_ASAP7_75t_SL)           6   37.2 fF   23.3 ps
   clkbuf_leaf_31_u_frame_sequencer.copy_clk/A              slew 115.4   wire 33.9 ps
   clkbuf_leaf_31_u_frame_sequencer.copy_clk/Y      16    8.0 fF   43.5 ps

A buffer half way along such wires did not help (a stage costs what the wire saves), so r06 splits the gates
instead. Early sinks, mostly registers that the tree builder hangs on upper tree nets, get ``BUFx4f`` delay
buffers ahead of them (``flow/clock_balance.tcl``); 122 went in.

Hold repair after the tree inserted 12,841 hold buffers with a 25 ps margin and stopped at -47 ps
(``RSZ-0064``) at ``u_frame_sequencer.copy[363]/SI``, on that late leaf, fed by a register on an early leaf.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05 after the tree
   * - cells after hold repair
     - 80,048
     - 83,922
   * - hold buffers
     - 9,857
     - 12,841
   * - worst hold after the tree's repair (placement estimate, with the 25 ps margin)
     - 
     - -47.0 ps
   * - supply shorts in the floorplan's grid
     - (found only at sign-off)
     - 0

Not run: routing, fill, GDS and sign-off.
