r14: release 1.1, frozen level
==============================

r14 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder at e5f0161, at
8 threads, started at 20:19. Synthesis to the tree were r12's inputs and gave r12's results (72,577 cells
synthesized, 51.42% placed, 7,147 hold buffers after the tree). The route stage differs in one setting: the
repair after global routing holds hold to 26 ps on its estimate instead of 18 ps.

Global and detailed routing
---------------------------

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 26 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 6322 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1244 hold buffers.
   Took 2327 seconds: repair_timing -setup_margin 0 -hold_margin 26 -repair_tns 100 -verbose

The global router ended with no overflow. Detailed routing went from 20,856 markers after the first pass to 0
after 30 passes, in 92 minutes (r12: 20,540 to 0 after 28). The global-routing stage took 49 minutes against
9 in r12, 39 of them in the hold repair.

Final stage
-----------

.. code-block:: text

   eco slack, routed, slow: setup 14.9 ps hold 24.6 ps
   eco slack, routed, fast: setup 195.6 ps hold 4.6 ps
   eco 23:02:12: worst hold slack 4.6 ps, no repair under the 2 ps margin

The hold margin after global routing lifted every endpoint but one. At the fast corner 3 endpoints are under
12 ps, against 22 in r12, and only one is under 8 ps, the same scan hop as in r12 at the same +4.6 ps:

.. code-block:: text

   4.6 u_pixel_pipe.u_grain_side_delay.stages[93]$_DFF_P_/QN -> u_histogram.clear_addr[2]$_SDFFE_PP0P_/SI
   9.9 u_template_loader.bank_write_data[93]$_DFF_P_/QN -> u_template_bank[1].u_sram.u_macro/wd_in[93]
   10.8 u_template_loader.bank_write_data[93]$_DFF_P_/QN -> u_template_bank[0].u_sram.u_macro/wd_in[93]

The hop has no cell between the two flops and 4.8 ps of wire. Its launch clock comes through the grain delay
line's clock gate and region tree (156.6 ps at the fast corner), its capture clock through four delay buffers
and the ``clk_regs`` tree (188.3 ps). The repair after global routing ended with every endpoint at 26.0 ps or
more on its estimate, so the estimate read this hop at least 21.4 ps better than the extraction, where r12's
other endpoints lost at most 13.4 ps. The final stage repairs only under 2 ps, because a repair routes every
net again. Release 1.1's hold target is missed at this endpoint.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS hdr_to_sdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off slack, ps (func; shift setup in brackets; hold is the same in both modes)
   :header-rows: 1

   * - Corner
     - Setup, r12
     - Setup, r14
     - Hold, r12
     - Hold, r14
   * - SS
     - +16.0
     - +15.3 (+6,015.3)
     - +24.4
     - +23.9
   * - TT
     - +147.0
     - +144.5 (+6,290.1)
     - +15.9
     - +17.2
   * - FF
     - +197.0
     - +196.9 (+6,438.8)
     - +4.6
     - +4.6

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - Hold buffers (tree, global routing, routed block)
     - 7,147, 294, 0
     - 7,147, 1,244, 0
   * - Cell area (sign-off)
     - 10,884 um2
     - 11,303 um2
   * - SLVT share (own script)
     - 1.27% of 78,564
     - 1.19% of 84,321
   * - Insertion / skew, slow, typical, fast (own script)
     - 288.4 / 65.8, 229.4 / 53.8, 202.9 / 52.0 ps
     - 288.6 / 65.5, 230.8 / 55.0, 204.8 / 53.7 ps
   * - Clock-pin slew, every sink, slow / typical / fast (own script)
     - 42.3 / 31.2 / 28.3 ps
     - 42.3 / 31.1 / 28.3 ps
   * - IR drop VDD / VSS
     - 1.28% / 1.32%
     - 1.18% / 1.32%
   * - Power
     - 76.0 mW
     - 76.3 mW

The own checks passed: SLVT 1.19%, utilization 51.42%, scan shift through all 16 chains in two passes of
723 cycles, the four-state reset simulation, and the clock tree at every corner with every ``cfg_clk`` sink
inside the ``clk`` range. The database's SHA-256 begins 40bb0773.
