r12e: the kit-update ECO on r12's frozen database
==================================================

r12e is the ECO level of the same ``make signoff SIGNOFF_FLAGS=--record`` as r12 (fresh clone at 74f0a39):
after the frozen level's sign-off and own checks, make ran the kit update, the ECO on r12's ``6_final.odb``
(SHA-256 352fe478), its final report and GDS, the ECO level's sign-off with ``--record`` and the own checks on
the ECO's database. The ECO ran at 8 threads from 13:33 to 13:41.

Kit update
----------

.. code-block:: text

   kit_update: LVT: 211 cells in 8 Liberty files, 35 rated x0.33 or weaker, 0 sequential banned
   kit_update: RVT: 211 cells in 8 Liberty files, 35 rated x0.33 or weaker, 0 sequential banned
   kit_update: SLVT: 211 cells in 8 Liberty files, 35 rated x0.33 or weaker, 42 sequential banned

147 banned masters, the layer RC scaled by 1.10 on M1 to M3 and 1.06 on M4 to M7, and the extraction rules
scaled the same way, all written under ``build/kit_update``.

ECO stage
---------

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 1.1 ps hold 27.5 ps
   eco slack, frozen, updated kit's extraction, fast: setup 194.4 ps hold 4.8 ps
   eco 13:34:00: clock tree: 826 cells, 9666 sinks kept
   eco 13:34:07: window 2 skipped: no cell replaced, setup and hold met on the updated kit's extraction
   eco 13:34:17: 0 nets touched, their wires destroyed
   eco cells moved:      0
   eco 13:34:17: no net touched, detailed routing skipped
   eco 13:34:18: 0 nets routed by the ECO, 0 nets with new wiring
   eco slack, routed, slow: setup 1.1 ps hold 27.5 ps
   eco slack, routed, fast: setup 194.4 ps hold 4.8 ps
   eco 13:36:03: worst hold slack 4.8 ps, no repair under the 2 ps margin

The frozen database holds no banned cell (the banned-cell script passes on it, 0 of 182,951 instances), and on
the updated kit's extraction it has no setup, hold, slew or capacitance miss. So window 1 replaced nothing,
window 2 was skipped, no cell was added, re-mastered or moved, no net was rerouted, and the clock tree kept its
826 cells and 9,666 sinks. The update cost 14.9 ps of setup at the slow corner (16.0 to 1.1 ps on the flow's
extraction, 16.0 to 1.5 ps at sign-off) and raised hold at both corners. The final report's hook found no
slew or capacitance miss and no hold under 2 ps. ECO database SHA-256 80cea244, GDS 37a39e01.

Sign-off
--------

.. code-block:: text

   figures: ... cell_area_um2=10884 wire_length_um=3.2609e+05 power_mw=76.177 period_ns=1 setup_slack_ns=0.001527 hold_slack_ns=0.004788 ...
   SIGNOFF PASS hdr_to_sdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off slack on the ECO's database, ps (func; shift in brackets; hold is the same in both)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +1.5 (+6,001.5)
     - +27.5
   * - TT
     - +143.2 (+6,281.0)
     - +16.3
   * - FF
     - +194.6 (+6,435.3)
     - +4.8

The ``frozen`` group (ports, pins, pin order, outline, clock tree) passed. Power 76.2 mW (1.19 mW leakage,
14.9 mW clock). Drop VDD 1.29% at ``clkbuf_leaf_107_clk_regs``, VSS 1.32% at ``u_hist_bank[0]``'s memory clock
buffer. Clock-pin slew 29.7 ps at TT over 8,524 register pins.

Own checks on the ECO's database
--------------------------------

.. code-block:: text

   vt_mix SLVT share: 1.27% of 78564 standard cells (limit 35.0%)
   scan shift: PASS, 16 chains in two passes of 723 cycles
   reset xcheck: PASS, every control output known for 3000 cycles after the resets
   mode   corner  sinks  earliest    latest      skew      slew
   func   slow     8534     225.4     291.6      66.2      42.3
   func   typical   8534     177.8     231.9      54.1      31.2
   func   fast     8534     152.8     204.5      51.7      29.1
   clock tree: PASS
   banned cells: 0 of 182951 instances in 6_final.odb have one of 147 banned masters
   banned cells: PASS
   macros: 8 macros in 6_final.odb, 8 in the reference
   macros: PASS

The clock script read the scaled extraction rules. The shift mode gives the same clock figures. Against the
frozen database the update added 1.6 to 3.2 ps to the latest arrival, changed skew by 0.4 ps at most, and left
clock-pin slew at TT unchanged (31.2 ps).

Hand-off
--------

``make handoff-frozen HANDOFF_SIGNOFF=build/signoff/hdr_to_sdr`` and ``make handoff-eco
ECO_SIGNOFF=build/signoff/hdr_to_sdr_eco`` wrote GDS, LEF, Liberty at the slow, typical and fast corners (each in
a session with that corner alone), the netlist, SPEF per corner, SDC per mode and the timing, drop and Vt-mix
reports of each level into ``build/handoff``, in 537 and 536 s. The views' own checks (abstract, Liberty,
read-back, GDS) passed on both. The hand-off's timing equals sign-off's in the functional mode at every corner:

.. code-block:: text

   hdr_to_sdr_eco
   corner   mode     setup_ps    hold_ps
   slow     func          1.5       27.5
   slow     shift      6060.3       44.2
   typical  func        143.2       16.3
   typical  shift      6327.1       26.5
   fast     func        194.6        4.8
   fast     shift      6466.2       15.2
   handoff liberty typical: 363 pins, clocks cfg_clk, clk, 265 inputs with setup and 265 with hold, 91 outputs with clock to output (median 282.4), ...

The frozen level's summary gives +16.0 / +24.4 ps (slow, func), +147.0 / +15.9 ps (typical) and
+197.0 / +4.6 ps (fast). Shift-mode slack in the hand-off differs from sign-off's, as in earlier runs, because
the hand-off times shift with the functional port budgets.

Release
-------

After both levels' figures were committed (0da06de) and the clone was brought to that commit,
``signoff run signoff/hdr_to_sdr.toml --release`` and ``signoff run signoff/hdr_to_sdr_eco.toml --release`` ran
on the same databases, each into a folder of its own:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hdr_to_sdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hdr_to_sdr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
