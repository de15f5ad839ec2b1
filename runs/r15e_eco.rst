r15e: release 1.2 candidate, the kit-update ECO on r15's frozen database
========================================================================

r15e is the ECO level of the same ``make signoff SIGNOFF_FLAGS=--record`` as r15 (fresh clone at 7b6d90e):
after the frozen level's sign-off and own checks, make ran the kit update, the ECO on r15's ``6_final.odb``,
its final report and GDS, the ECO level's sign-off and the own checks on the ECO's database. The ECO stage ran
from 05:04:29 to 05:05:08, and ``make signoff`` ended at 05:36 with rc 2, 3 hours 20 minutes after it started,
because both levels failed the die area goal (see r15).

ECO stage
---------

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 12.3 ps hold 37.3 ps
   eco slack, frozen, updated kit's extraction, fast: setup 198.8 ps hold 10.8 ps
   eco 05:04:43: clock tree: 820 cells, 9935 sinks kept
   eco 05:04:49: 0 cells swapped from LVT to SLVT for setup
   eco 05:04:51: window 2 skipped: no cell replaced, setup and hold met on the updated kit's extraction
   eco 05:05:08: wiring: 85277 nets, 0 with other wiring, 0 new, 0 gone, 85277 unchanged

The update cost 7.1 ps of setup at the slow corner on the flow's extraction (19.4 to 12.3 ps), against 14.7 ps
on r14, and left it above the ECO's 12 ps goal, so no cell was swapped. The frozen database held no banned
cell: the memory gates are LVT ``ICGx5`` and the lockup latches LVT ``DLLx1``. No net was touched or rerouted,
and no hold buffer was added. The clock tree kept its 820 cells and 9,935 sinks.

Sign-off
--------

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 29788 (at most 29660)
   SIGNOFF FAIL hdr_to_sdr_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen group, which holds ports, pins, pin order, outline and clock tree to r15's frozen database, passed.
The die area goal failed as on r15, because the frozen database carries the wrong outline.

.. list-table:: Sign-off slack, ps (func; shift setup in brackets; hold is the same in both modes)
   :header-rows: 1

   * - Corner
     - Setup, r14e
     - Setup, r15e
     - Hold, r14e
     - Hold, r15e
   * - SS
     - +13.4 (+6,013.4)
     - +12.3 (+4,728.0)
     - +27.0
     - +35.7
   * - TT
     - +140.9 (+6,294.9)
     - +142.4 (+4,793.7)
     - +19.6
     - +25.2
   * - FF
     - +193.2 (+6,445.4)
     - +198.2 (+4,826.3)
     - +6.6
     - +10.8

.. list-table:: Sign-off power at TT, bench workload, mW
   :header-rows: 1

   * - Figure
     - r14e
     - r15e
   * - ``power_mw``
     - 76.5
     - 57.4
   * - ``clock_power_mw``
     - 14.9
     - 14.8
   * - ``sequential_power_mw``
     - 9.2
     - 9.4
   * - ``combinational_power_mw``
     - 6.4
     - 6.4
   * - ``macro_power_mw``
     - 45.9
     - 26.8
   * - ``leakage_power_mw``
     - 1.2
     - 1.2

Own checks
----------

Every own check passed on the ECO's database: the SLVT share (1.19%), the scan shift through all 16 chains with
the 275 latches in, the four-state reset simulation, the memory gate query (10 of 10 pins on a gate of their
own), the banned-cell check (0 of 189,073 instances) and the macro check against the frozen database. The
clock tree, read with the scaled extraction rules:

.. list-table:: Clock tree over every sink, own script, ps
   :header-rows: 1

   * - Corner
     - Latest, r15
     - Latest, r15e
     - Skew, r15
     - Skew, r15e
     - Clock-pin slew, r15
     - Clock-pin slew, r15e
   * - slow
     - 294.8
     - 297.1
     - 56.5
     - 55.5
     - 54.0
     - 54.1
   * - typical
     - 234.6
     - 236.2
     - 47.7
     - 46.8
     - 36.7
     - 36.8
   * - fast
     - 208.6
     - 210.0
     - 53.2
     - 53.0
     - 31.9
     - 32.6

IR drop is 1.18% on VDD and 1.27% on VSS. Not run: ``--release`` and the hand-off.
