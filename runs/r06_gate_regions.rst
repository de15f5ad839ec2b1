r06: clock gate regions, routed and signed off but for two checks
==================================================================

r06 took r05's placement (flow dacc164, RTL 435f303) from the clock tree to GDS, with each clock gate split into
regions of 60 um and early sinks delayed to within 55 ps of the latest one. The whole ``signoff run`` (12 jobs)
ran on its database, and so did ``make own-checks``. The routed picture is ``doc/layout.png``.

Clock tree
----------

On the placed database, with the placement estimate at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest
     - 1%
     - 99%
     - Latest
     - Spread
   * - r05 (gates moved, SLVT buffers)
     - 249.4
     - 275.2
     - 322.8
     - 361.8
     - 112.4
   * - 23 gates split into 40 by region, as built
     - 242.9
     - 261.0
     - 299.9
     - 323.3
     - 80.4
   * - with 14 delay buffers ahead of early sinks
     - 262.1
     - 265.3
     - 299.9
     - 323.3
     - 61.1

The frame copy's gate became three gates, the color matrix's and grain synthesis's four. On the routed database
the own check (``make clock-tree``, flow's SPEF) gave:

.. code-block:: text

   mode   corner  sinks  earliest    latest      skew      slew
   func   slow     8534     234.3     304.2      69.9      88.9
   func   fast     8534     159.0     221.4      62.4      79.2
   shift  slow     8534     234.3     304.2      69.9      88.9
   shift  fast     8534     159.0     221.4      62.4      79.2

Timing repair
-------------

Hold repair after the tree inserted 12,627 buffers and stopped at -45.7 ps at ``u_scale_bank[1]`` ``addr_in[7]``
(``RSZ-0064``). That pin needs 50 ps of hold and ends both a register-to-mux short path and a setup path with
41 ps of slack. Repair after global routing then inserted 3,237 more and reached the 25 ps margin everywhere,
with setup at +0.55 ps, and 0 overflow. Detailed routing went from 18,990 markers after the first pass to 0
after 19 passes, at up to 26 GB of memory.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              636965        207475           32.57%             0 /  0 /  0
   M3              804565        226092           28.10%             0 /  0 /  0
   M4              665667         71418           10.73%             0 /  0 /  0
   M5              628155         24676            3.93%             0 /  0 /  0
   M6              534191         18784            3.52%             0 /  0 /  0
   M7              464357           289            0.06%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 18990.
   [INFO DRT-0199]   Number of violations = 4202.
   [INFO DRT-0199]   Number of violations = 0.

A hold ECO ahead of the filler cells (``flow/hold_eco.tcl`` at ea69f11) found 15 endpoints under 15 ps and put
14 delay buffers in. Its ``detailed_route`` in the new session routed every net again over the existing wires
and reached 1,921,294 markers in the first pass, so it was stopped, and the database went to fill and GDS
without it. Sign-off then met hold at every corner, so the ECO was removed (d9d30f4).

Sign-off
--------

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 259 s
           fail slew/func/TT: 82.227 ps (at most 60), u_frame_sequencer.u_curve.scale_write_addr[0]$_SDFFCE_PN1P_/CLK; 2 of 8524 pins over
   FAIL  ir           1 of 2 items passed, 357 s
           fail drop/VSS: 2.082 % (at most 2), 14.6 mV at clkbuf_4_12__f_u_pixel_pipe.u_grain_synth.gclk (207.306, 83.16)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hdr_to_sdr: run once with --record, and commit it
   SIGNOFF FAIL hdr_to_sdr (not signed off): 26 passed; failed: ir, clocks, record

Every other group passed: lock, size, placement, structure, grid, design, crossings, coverage, bench, equiv
(with ``scan_en`` at 0), electrical, parasitics, corners, slack, macros, lvs, power, exceptions, constrained, sdc,
gatesim, routing, drc (65 of 325 windows, 42,859 markers in 17 rules that stock blocks also break) and mutants.
The run was not made with ``--record``, which is why the record check has no row to compare.

.. list-table:: Worst slack in sign-off's reports (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +17.0
     - +23.3
   * - func
     - TT
     - +143.9
     - +15.8
   * - func
     - FF
     - +201.5
     - +10.6
   * - shift
     - SS
     - +6,019.8
     - +23.3
   * - shift
     - TT
     - +6,290.5
     - +15.8
   * - shift
     - FF
     - +6,439.3
     - +10.6

Static IR drop was 1.38% on VDD and 2.08% on VSS. The VSS drop peaks in the 10 um channel between the two
template macros. There the M7 straps (one of each net every 8 um) put a VDD strap over the channel and the VSS
strap just over the east macro, so the channel's VSS rails had no via stack of their own. r07 puts an M7 strap
of each net every 6 um, which leaves both nets over every channel's 8 um of rail (a scratch check on r07's
floorplan found 112 VSS stacks in that channel).

The two slow clock pins are on the leaf that also took both scale memories' clock pins. r07 gives each memory
a leaf of its own.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 1.17% of 86,966 cells (1,015 SLVT), pass
   * - utilization from the cells, placed
     - 51.42%, pass
   * - scan shift, 16 chains
     - 8,524 flops, every pattern back after its chain length, pass
   * - four-state reset simulation
     - every control output known for 3,000 cycles after the resets, pass
   * - insertion and skew
     - 304.2 ps and 69.9 ps at the slow corner, pass

Area: 16,404 um2 of cells and macros, 57% of the core, with 17,985 repair buffers; 190,105 instances with 98,429
fillers and 4,702 taps.
