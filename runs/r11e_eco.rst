r11e: the kit-update ECO on r11's frozen database
==================================================

r11e ran ``make eco-signoff SIGNOFF_FLAGS=--record`` and then ``make own-checks-eco`` in r11's clone, fast-
forwarded to 002ec3d, with the ECO's build folder emptied first and a routing lock shared with the r12 run
beside it. The start was r11's signed-off ``6_final.odb`` (SHA-256 3c11117c), the ECO ran at 8 threads, and
the ECO's final report, sign-off and own checks followed it unattended. Nothing was edited by hand.

ECO stage (``flow/eco.tcl``)
----------------------------

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 5.0 ps hold 24.2 ps
   eco slack, frozen, updated kit's extraction, fast: setup 201.7 ps hold 6.2 ps
   eco 10:35:41: clock tree: 825 cells, 9666 sinks kept
   eco 10:35:46: window 2 runs: 1 cells replaced; 7 slew or capacitance misses
   eco slack, after replacement, global routing, slow: setup -12.8 ps hold 41.7 ps
   eco 10:36:44: 220 nets touched, their wires destroyed
   eco cells added: hold                          2
   eco cells added: rebuffer                     11
   eco cells added: wire                          4
   eco cells added: load_slew                     2
   eco cells re-mastered: resized                 16
   eco cells re-mastered: kit re-mastered          1
   eco cells moved:     67
   eco slack, after repair, global routing, slow: setup 0.3 ps hold 41.7 ps
   eco 10:36:58: wires of 78725 nets destroyed, every guide kept
   eco 11:42:47: 78947 nets rerouted, guides of 0 others put back
   eco 11:42:47: 78947 nets routed by the ECO, 20276 nets with new wiring

The one banned instance was the scan flop ``u_frame_sequencer.u_curve.mc_product[9]``, which r11's final stage
had made ``SDFHx1_ASAP7_75t_SL`` to mend a slew miss. On its LVT master its net had seven slew misses on the
updated kit's extraction, so window 2 ran: 19 cells added, 16 resized, 1 re-mastered by the kit, 67 moved and
220 nets touched. The routing of every net from its guides took 66 minutes (19,939 markers after the first
pass, 180 after the fourth, 0 at the end); 20,276 nets came out with wiring that differs from the frozen
database. The clock tree's 825 cells and 9,666 sinks were kept.

The final report on the ECO's database (the flow's ``do-6_report``, with the scaled extraction rules) ran the
final stage's hook, which at 002ec3d still mended a slew miss by the driver's SLVT flavor:

.. code-block:: text

   eco slack, routed, slow: setup 16.0 ps hold 25.0 ps
   eco slack, routed, fast: setup 206.7 ps hold 6.8 ps
   eco 11:44:28: u_frame_sequencer.u_curve.mc_product\[9\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL for _070094_/A2

So the flop was SLVT again on the ECO's database.

Sign-off and own checks
-----------------------

.. code-block:: text

   figures: ... cell_area_um2=10875 wire_length_um=3.2576e+05 power_mw=76.111 period_ns=1 setup_slack_ns=0.016024 hold_slack_ns=0.006763 ...
   SIGNOFF PASS hdr_to_sdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   banned cells: u_frame_sequencer.u_curve.mc_product\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_SL
   banned cells: FAIL, 1 banned instances
   macros: PASS

.. list-table:: Sign-off slack on the ECO's database, ps (func; shift in brackets)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +16.0 (+6,016.0)
     - +28.0
   * - TT
     - +154.4 (+6,288.7)
     - +20.1
   * - FF
     - +207.2 (+6,438.4)
     - +6.8

Power 76.1 mW; drop VDD 1.18% at ``u_hist_bank[0]``, VSS 1.60% at its memory clock buffer; clock-pin slew
39.7 ps at TT (sign-off). The own clock script on the scaled extraction gave insertion / skew over both
clocks of 288.4 / 53.0 ps slow, 234.3 / 51.0 typical and 208.3 / 50.6 fast, with clock-pin slew 42.2, 39.7 and
39.3 ps. SLVT share 1.31% (1,029 of 78,476), utilization within 50 to 54%, the scan shift through 16 chains and
the four-state reset passed. The banned-cell script failed on the one flop, and the macro comparison passed.

Result and cause
----------------

The ECO level's sign-off passed, but the database holds a banned cell, so r11e is not the ECO that is
signed off. The cause is the final stage's mend, which the ECO's final report runs too: it swapped a
register to SLVT. The mend now leaves registers and clock gates to the repair (74f0a39), and slew and
capacitance are repaired before routing with margins, so that the scan hop that needed the mend is buffered
before the block is routed. Both change placement, so the frozen design was built again (r12).
