r11: the final stage again on r10, with the slew mend
======================================================

r11 ran ``make signoff SIGNOFF_FLAGS=--record`` in r10's clone after it was fast-forwarded to 3f03c9f, which
changed ``flow/route_repair.tcl`` (see ``r10_clean_signoff.rst``). Only the final stage's stamp had changed,
so synthesis to detailed routing were r10's, built in that clone from an empty build folder at 6b656dd with
the same content. The final stage, sign-off, the own checks and the start of the ECO ran at 8 threads.

Final stage
-----------

.. code-block:: text

   eco slack, routed, slow: setup 22.9 ps hold 2.7 ps
   eco slack, routed, fast: setup 204.3 ps hold 3.0 ps
   eco 07:59:54: u_frame_sequencer.u_curve.mc_product\[9\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL for u_pixel_pipe.u_gain_lookup.base[12]$_DFF_P_/SI
   eco cells added: hold                          1
   eco 08:00:14: wires of 78923 nets destroyed, every guide kept
   eco 09:09:07: 78928 nets rerouted, guides of 0 others put back
   eco slack, rerouted, slow: setup 19.2 ps hold 23.7 ps
   eco slack, rerouted, fast: setup 206.0 ps hold 3.7 ps

The swap cleared the one slew miss, the hold repair added the same buffer as in r10, and the routing of the
whole block from its guides followed the same course as r10's (19,933 markers after the first pass, 0 at the
end, 69 minutes). The rerouted block had no slew or capacitance miss. Its fast-corner hold of 3.7 ps is under
the 5 ps margin and was not repaired again.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 173 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=10873 wire_length_um=3.2581e+05 power_mw=75.938 period_ns=1 setup_slack_ns=0.019243 hold_slack_ns=0.00369 ...
   SIGNOFF PASS hdr_to_sdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (without routed repair)
     - r11
   * - Setup, SS / TT / FF (ps)
     - +19.3 / +142.6 / +199.3
     - +19.2 / +149.9 / +205.0
   * - Hold, SS / TT / FF (ps)
     - +7.4 / +4.6 / +1.0
     - +20.6 / +16.6 / +3.7
   * - Clock-pin slew at TT, every sink (own script, ps)
     - 71.3 (histogram memories)
     - 37.2
   * - Insertion and skew, slow corner (own script, ps)
     - 316.1 / 66.2
     - 286.1 / 54.7
   * - IR drop, VDD / VSS
     - 1.18% / 1.53%
     - 1.18% / 1.60%
   * - Power (sign-off, mW)
     - 76.3
     - 75.9
   * - SLVT share
     - 1.54%
     - 1.29%
   * - Hold buffers
     - 7,414
     - 7,354

The own checks passed on the same database: Vt mix 1.29%, utilization 51.42% from the placed cells, the scan
shift through all 16 chains, the four-state reset simulation, and the clock tree (insertion 286.1 / 232.4 /
206.6 ps and skew 54.7 / 52.2 / 51.8 ps at the slow, typical and fast corners, clock-pin slew at most 42.2 ps
at the slow corner and 37.2 ps at the typical corner, memory pins included). The own 54 ps target is met, so
its pending row was removed.

ECO on r11
----------

The ECO level's part of the same command started on r11's database:

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 5.0 ps hold 24.2 ps
   eco slack, frozen, updated kit's extraction, fast: setup 201.7 ps hold 6.2 ps
   kit_replace: sequential 1
   eco 09:44:48: window 2 runs: 1 cells replaced; 7 slew or capacitance misses
   eco slack, after replacement, global routing, slow: setup -12.8 ps hold 41.7 ps

The update costs 14.2 ps of setup at the slow corner on the extraction. The banned cell is the SLVT flop of
the final stage's mend. Back on its LVT master it drives the 80 um scan hop at 343.6 ps of slew on the scaled
extraction, and the seven misses are the pins of that one net. The banned-cell script fails on r11's database
for that flop:

.. code-block:: text

   banned cells: u_frame_sequencer.u_curve.mc_product\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_SL
   banned cells: FAIL, 1 banned instances

Window 2 repaired on the estimate and then stopped on the stage's own check of the clock tree's masters:

.. code-block:: text

   Error: eco.tcl, 168 eco: the clock tree's u_frame_sequencer.u_curve.mc_product\[9\]$_DFF_P_ is no longer a SDFHx1_ASAP7_75t_SL

The check compared the masters with those from before window 1, so the replacement itself tripped it. It now
takes the masters after the replacement. The ECO was not run again in the session, because its repair routes
the whole block (about 70 minutes) and the session's time was spent, so the ECO database, its sign-off, its own
checks and the release were not reached. ``make signoff`` ended with exit status 2 for that reason, after the
frozen level's SIGNOFF PASS and own checks.
