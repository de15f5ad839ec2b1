r17e: release 1.2 candidate, the kit-update ECO on r17's frozen database
========================================================================

r17e is the ECO level of the same ``make signoff SIGNOFF_FLAGS=--record`` as r17 (cc83532): after the frozen
level's sign-off and own checks, make ran the kit update, the ECO on r17's ``6_final.odb``, its final report
and GDS, the ECO level's sign-off and the own checks on the ECO's database.

ECO stage
---------

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 6.0 ps hold 38.5 ps
   eco slack, frozen, updated kit's extraction, fast: setup 187.0 ps hold 6.5 ps
   eco 06:44:27: clock tree: 872 cells, 10065 sinks kept
   eco 06:44:33: vt swap, slow, round 1: 26 paths under 12 ps (worst 6.0 ps), 12 cells to SLVT
   eco 06:44:34: 12 cells swapped from LVT to SLVT for setup
   eco 06:44:35: window 2 skipped: no cell replaced, setup and hold met on the updated kit's extraction
   eco 06:44:44: no net touched, detailed routing skipped
   eco 06:44:49: wiring: 85226 nets, 0 with other wiring, 0 new, 0 gone, 85226 unchanged

The update cost 13.3 ps of setup at the slow corner on the flow's extraction (19.3 to 6.0 ps), and the swap of
12 cells (``eco_vt_swaps.txt``: four placement buffers and eight AND, NAND, AOI21 and OA222 stages) took every
path above the ECO's 12 ps margin in one round. The frozen database held no banned cell. No net was touched or
rerouted, and no hold buffer was added.

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 225 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hdr_to_sdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every group passed, the frozen group among them (ports, pins, pin order, outline and clock tree equal r17's).

.. list-table:: Sign-off slack, ps (func; shift setup in brackets; hold is the same in both modes)
   :header-rows: 1

   * - Corner
     - Setup, r17
     - Setup, r17e
     - Hold, r17
     - Hold, r17e
   * - SS
     - +19.6 (+4,729.0)
     - +14.2 (+4,719.0)
     - +36.6
     - +38.5
   * - TT
     - +135.1 (+4,785.9)
     - +132.9 (+4,779.1)
     - +27.4
     - +29.2
   * - FF
     - +190.3 (+4,814.5)
     - +187.5 (+4,808.6)
     - +3.6
     - +6.5

Power at TT over the bench workload is 58.0 mW (clock 15.4, sequential 9.4, combinational 6.4, macros 26.8,
leakage 1.2), and the static drop 1.18% on VDD and 1.71% on VSS. Hold at the fast corner is +6.5 ps, on the
updated kit's extraction, under release 1.2's 8 ps target.

Own checks
----------

Every own check passed on the ECO's database: the SLVT share (1.28%, 1,086 of 84,791 cells), the scan shift
through all 16 chains with the 316 lockup latches, the four-state reset simulation, the memory gate query (10
clock pins, each on a gate of its own), the banned-cell check (0 of 188,162 instances) and the macro check
against the frozen database. The clock tree, read with the scaled extraction rules:

.. list-table:: Clock tree over every sink, own script, func, ps
   :header-rows: 1

   * - Corner
     - Latest, r17
     - Latest, r17e
     - Skew, r17
     - Skew, r17e
     - Clock-pin slew, r17
     - Clock-pin slew, r17e
   * - slow
     - 296.6
     - 298.8
     - 68.1
     - 67.8
     - 53.2
     - 53.9
   * - typical
     - 240.3
     - 242.2
     - 61.4
     - 61.0
     - 51.1
     - 52.7
   * - fast
     - 214.1
     - 215.7
     - 61.4
     - 61.1
     - 52.9
     - 54.3

The clock-pin slew limit of 54 ps binds at the typical corner, where r17e reads 52.7 ps at
``u_pixel_pipe.u_grain_side_delay.stages[429]``. Every ``cfg_clk`` sink lies inside the ``clk`` range at every
corner.
