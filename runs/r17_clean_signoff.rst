r17: release 1.2 candidate with setup swaps in the final stage, frozen level
============================================================================

r17 is one clone of the project with an empty build folder, at 8 threads. ``make route`` ran at 564614d from
03:22 to 05:59, and ``make signoff SIGNOFF_FLAGS=--record`` then ran in the same folder at cc83532 from 06:03.
Between the two commits the flow changed only in the final stage (``flow/route_repair.tcl``, and
``ECO_VT_SWAP_TCL`` and ``ROUTE_SETUP_MARGIN`` in ``flow/config.mk``, which the stamps count from that stage),
so ``make flow-status`` at cc83532 gave every stage up to routing as up to date, and only the final stage and
what follows ran again. The other changes between the commits are the extra bench's case and monitor, the
fault patches and documents. ``make signoff`` ended at 07:24 with rc 0, both levels signed off.

Placement, the tree and global routing repeated r16 (6,786 hold buffers after the tree, 6,358 after global
routing, no overflow). Detailed routing ended with 0 markers after 15 passes, in 89 minutes at 34.6 GB peak.

Final stage
-----------

The routed block's extraction read what r16's did. Its setup paths under the 12 ps margin took the SLVT twins
of their slowest stages, and hold needed no repair:

.. code-block:: text

   eco slack, routed, slow: setup -2.3 ps hold 36.6 ps
   eco slack, routed, fast: setup 190.1 ps hold 3.6 ps
   eco 06:05:37: vt swap, slow, round 1: 2 paths under 12 ps (worst -2.3 ps), 3 cells to SLVT
   eco 06:05:38: vt swap, slow, round 2: 1 paths under 12 ps (worst 9.3 ps), 3 cells to SLVT
   eco 06:05:38: 6 cells swapped from LVT to SLVT for setup under 12 ps
   eco slack, routed, swapped, slow: setup 19.3 ps hold 36.6 ps
   eco slack, routed, swapped, fast: setup 190.1 ps hold 3.6 ps
   eco 06:05:39: worst hold slack 3.6 ps, no repair under the 2 ps margin

The six cells (``route_repair_vt_swaps.txt``) are the two placement buffers that carry the curve engine's
``point[0]`` to its 166 loads, ``place4731`` (BUFx6f) and ``place4734`` (BUFx10), and four stages of the carry
chain to ``scale_step[15]`` (OR2x2, OR3x1, OA211x2, MAJx2). No wire changed.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hdr_to_sdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed. The record was written to ``runs/signoff.csv`` (``--record``), so it was not judged.
Mutants: 30 of 30 and 19 of 20 with the extra bench, and 96.7% and 95.0% with the bench of ``design.json``
alone, which is what binds at a release.

.. list-table:: Sign-off figures, r16 against r17 (func; hold is the same in both modes)
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - setup slack, SS, TT, FF
     - -2.3, +135.1, +190.3 ps
     - +19.6, +135.1, +190.3 ps
   * - hold slack, SS, TT, FF
     - +36.6, +27.4, +3.6 ps
     - +36.6, +27.4, +3.6 ps
   * - shift setup, SS
     - +4,729.0 ps
     - +4,729.0 ps
   * - ``power_mw`` (clock, sequential, combinational, macro, leakage)
     - 57.8 (15.3, 9.4, 6.4, 26.8, 1.2)
     - 57.8 (15.3, 9.4, 6.4, 26.8, 1.2)
   * - ``ir_drop_pct``
     - 1.70
     - 1.70
   * - cell area
     - 11,397.9 um2
     - 11,397.9 um2

Hold at the fast corner stays +3.6 ps on the template banks' data pins, under release 1.2's 8 ps target, as on
r16: the final stage repairs hold only under 2 ps.

Own checks
----------

The own checks on the frozen database all passed: SLVT share 1.27% (1,074 of 84,791 cells), utilization
51.48% placed, the scan shift through all 16 chains with the 316 lockup latches, the four-state reset
simulation, the clock tree at every corner and mode, and the memory gate query. The clock tree read as on r16:
68.1 ps of skew at the slow corner, and 51.1 ps of clock-pin slew at the typical corner at
``u_pixel_pipe.u_grain_side_delay.stages[429]``, against the 54 ps limit.

Record
------

``runs/signoff.csv`` is the file that this run wrote. At 171a4bd, which commits it,
``signoff run signoff/hdr_to_sdr.toml --only slack,power,record`` on r17's build folder (``-D work=``) passed the
record's 5 items (power 57.845 mW, setup 19.557 ps, hold 3.56 ps, period 1 ns). The ECO level's record was not
run that way.
