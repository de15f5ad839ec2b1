r12: one make signoff from an empty build folder
=================================================

r12 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at 74f0a39 with an empty build folder, at
8 threads, unattended from synthesis to the ECO level's own checks. 74f0a39 changed three things against r11:
slew and capacitance are repaired before routing to 85% and 90% of the Liberty limits (``SLEW_MARGIN`` 15,
``CAP_MARGIN`` 10), the final stage repairs hold on the routed block under 2 ps instead of 5 ps, and its slew
mend leaves registers and clock gates to the repair. The causes are in ``r10_clean_signoff.rst``,
``r11_final_stage.rst`` and ``r11e_eco.rst``.

The run started at 10:35. Synthesis ended at 10:38, placement at 10:48, the tree at 10:53 and global routing at
11:02. Detailed routing then waited 41 minutes for the routing lock, held by the r11e ECO on the same machine,
and routed from 11:43 to 13:01 (74 minutes; 2 markers from the 7th to the 27th pass, 0 after the 28th). The
final stage, the GDS, sign-off and the own checks followed, and the ECO started at 13:33.

Flow
----

.. code-block:: text

   3_4_place_resized  [INFO RSZ-0034] Found 2 slew violations.       [INFO RSZ-0038] Inserted 5 buffers in 1 nets.
   4_1_cts            [INFO RSZ-0046] Found 4623 endpoints with hold violations.   [INFO RSZ-0032] Inserted 7147 hold buffers.
   5_1_grt            [INFO RSZ-0034] Found 21 slew violations.      [INFO RSZ-0038] Inserted 37 buffers in 18 nets.
   5_1_grt            [INFO RSZ-0046] Found 292 endpoints with hold violations.    [INFO RSZ-0032] Inserted 294 hold buffers.
   global route report_worst_slack: worst slack max -0.10
   eco slack, routed, slow: setup 15.8 ps hold 24.4 ps
   eco slack, routed, fast: setup 196.8 ps hold 4.6 ps
   eco 13:03:27: worst hold slack 4.6 ps, no repair under the 2 ps margin

With the slew margin the repair after global routing buffered 18 nets (8 in r10), and the extracted block had
no slew or capacitance miss, so the final stage neither mended nor repaired, and the block was routed once.
Hold buffers: 7,441 (7,147 after the tree, 294 after global routing, none on the routed block), against
7,354 in r11. Utilization 51.42% placed, 55% final.

Sign-off
--------

.. code-block:: text

   figures: ... cell_area_um2=10884 wire_length_um=3.2609e+05 power_mw=76.004 period_ns=1 setup_slack_ns=0.016044 hold_slack_ns=0.00456 ...
   SIGNOFF PASS hdr_to_sdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off slack, ps (func; shift in brackets; hold is the same in both modes)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +16.0 (+6,016.0)
     - +24.4
   * - TT
     - +147.0 (+6,290.7)
     - +15.9
   * - FF
     - +197.0 (+6,442.4)
     - +4.6

Power 76.0 mW (1.19 mW leakage, 14.8 mW clock). Drop VDD 1.28% at the leaf buffer ``clkbuf_leaf_107_clk_regs``,
VSS 1.32% at ``u_hist_bank[0]``'s memory clock buffer. Clock-pin slew 29.1 ps at TT over 8,524 register pins.
Cell area 10,884 um2. The 6_final.odb has SHA-256 352fe478.

Own checks
----------

.. code-block:: text

   vt_mix SLVT share: 1.27% of 78564 standard cells (limit 35.0%)
   utilization 3_place.odb: 51.42%
   scan shift: PASS, 16 chains in two passes of 723 cycles
   reset xcheck: PASS, every control output known for 3000 cycles after the resets
   mode   corner  sinks  earliest    latest      skew      slew
   func   slow     8534     222.6     288.4      65.8      42.3
   func   typical   8534     175.6     229.4      53.8      31.2
   func   fast     8534     150.9     202.9      52.0      28.3
   clock tree: PASS

The shift mode gives the same clock figures. Every ``cfg_clk`` sink now lies inside the range of the ``clk``
sinks at every corner. The slow corner's skew of 65.8 ps comes from one early register,
``u_pixel_pipe.u_color_matrix.rows[0].first_stage[75]`` at 222.6 ps; the ``clk`` sinks otherwise start at about
229 ps, as ``cfg_clk``'s do. It is inside the 80 ps cap and over the plan's own 60 ps budget.

Against r11
-----------

Setup at SS 16.0 ps (r11 19.2), hold at FF 4.6 ps (3.7), VDD drop 1.28% (1.18%), VSS 1.32% (1.60%), clock-pin
slew at TT 31.2 ps over every sink (37.2), skew at the slow corner 65.8 ps (54.7), SLVT 1.27% (1.29%), power
76.0 mW (75.9). No flop is SLVT, so the kit update finds no banned cell (see ``r12e_eco.rst``).
