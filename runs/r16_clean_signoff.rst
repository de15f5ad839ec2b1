r16: release 1.2 candidate on the frozen outline, frozen level
==============================================================

r16 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder at 3cceeae, at
8 threads, started at 13:42:56. Its RTL and flow are r15's, with the floorplan fix of 07d7f97 that keeps the
frozen outline. Placement, the tree and global routing repeated r16p exactly (316 lockup latches, 6,786 hold
buffers after the tree, no overflow, 6,358 hold buffers after global routing at 26 ps). Detailed routing ended
with 0 markers after 15 passes in 56 minutes, at 35.4 GB peak, and the final stage ended at 15:33.

Sign-off of the frozen level failed on one setup endpoint at the slow corner, and every other group passed,
the die area goal among them:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 143 s
           fail setup/func/SS: -0.00231 ns (at least 0), u_frame_sequencer.u_curve.point[0]$_SDFFCE_PN0P_/QN to u_frame_sequencer.u_curve.scale_step[15]$_DFFE_PP_/D; 1 of 18141 endpoints miss, by 0.00231 ns in all
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL hdr_to_sdr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was stopped after the frozen level's sign-off and its own checks, since a frozen level that fails is
no release. The ECO level, ``--release`` and the hand-off were not run, and the ``runs/signoff.csv`` that the
run wrote was not committed.

Setup
-----

The final stage's extraction already showed the miss, and that stage repairs only hold, slew and capacitance:

.. code-block:: text

   eco slack, routed, slow: setup -2.3 ps hold 36.6 ps
   eco slack, routed, fast: setup 190.1 ps hold 3.6 ps
   eco 15:29:24: worst hold slack 3.6 ps, no repair under the 2 ps margin

The failing path starts at the curve engine's ``point[0]`` register, whose output reaches 166 loads through two
placement buffers. The second of them (``place4731``, BUFx6f, 62 loads) takes 147.4 ps at 128.6 ps of slew, and
an eight-stage MAJ carry chain follows to ``scale_step[15]``. On r15's larger outline the worst setup slack was
+19.4 ps. At the frozen level no step works on setup once the block is routed, while the ECO level swaps
LVT stages to SLVT up to a 12 ps margin.

Hold
----

The worst hold is +3.6 ps at the fast corner, on the template bank's data pins, the same pins as in r15
(+8.3 ps there), and below release 1.2's 8 ps target:

.. code-block:: text

   0.0036 u_template_loader.bank_write_data[16] -> u_template_bank[1].u_sram.u_macro
   0.0046 u_template_loader.bank_write_data[16] -> u_template_bank[0].u_sram.u_macro
   0.0080 u_template_loader.bank_write_data[19] -> u_template_bank[1].u_sram.u_macro

Sign-off figures
----------------

.. list-table:: Sign-off figures, r15 against r16 (func; hold is the same in both modes)
   :header-rows: 1

   * - Figure
     - r15 (244.08 x 122.04 um)
     - r16 (243.54 x 121.77 um)
   * - setup slack, SS, TT, FF
     - +19.4, +148.0, +199.8 ps
     - **-2.3**, +135.1, +190.3 ps
   * - hold slack, SS, TT, FF
     - +35.9, +24.8, +8.3 ps
     - +36.6, +27.4, **+3.6** ps
   * - shift setup, SS
     - +4,740.2 ps
     - +4,729.0 ps
   * - ``power_mw`` (clock, sequential, combinational, macro, leakage)
     - 57.2 (14.7, 9.3, 6.4, 26.8, 1.2)
     - 57.8 (15.3, 9.4, 6.4, 26.8, 1.2)
   * - ``ir_drop_pct``
     - 1.26
     - 1.70
   * - cell area
     - 11,379.9 um2
     - 11,397.9 um2

The own checks ran on r16's final database after its sign-off, and all passed: SLVT share 1.26% of 84,791
cells, utilization 51.48% placed, the scan shift through all 16 chains, the four-state reset simulation, the
clock tree at every corner and mode, and the memory gate query (10 clock pins, each on a gate of its own).
The clock tree on the extraction, over 8,850 sinks of both clocks:

.. code-block:: text

   mode   corner  sinks  earliest    latest      skew      slew
   func   slow     8850     228.5     296.6      68.1      53.2
   func   typical   8850     179.0     240.3      61.4      51.1
   func   fast     8850     152.7     214.1      61.4      52.9

Skew at the slow corner is 68.1 ps (r15: 56.5), within the 80 ps limit and over the plan's own 60 ps. The
worst clock-pin slew at the typical corner is 51.1 ps at ``u_pixel_pipe.u_grain_side_delay.stages[429]``, a
register of the grain delay line as on r16p's estimate (57.0 ps there), against 36.7 ps on r15 and the 54 ps
limit. The tree
buffers' inputs read up to 113.4 ps at the typical corner (``clkbuf_4_11__f_u_pixel_pipe.u_peak_encoder.gclk/A``),
which the script reports and does not limit. Every ``cfg_clk`` sink lies inside the ``clk`` range at every
corner.
