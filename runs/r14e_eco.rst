r14e: release 1.1, the kit-update ECO on r14's frozen database
==============================================================

r14e is the ECO level of the same ``make signoff SIGNOFF_FLAGS=--record`` as r14 (fresh clone at e5f0161):
after the frozen level's sign-off and own checks, make ran the kit update, the ECO on r14's ``6_final.odb``
(SHA-256 40bb0773), its final report and GDS, the ECO level's sign-off with ``--record`` and the own checks on
the ECO's database. The ECO stage ran from 23:37:07 to 23:37:41, and the whole of ``make signoff`` ended with
rc 0 at 00:09.

ECO stage
---------

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 0.2 ps hold 27.8 ps
   eco slack, frozen, updated kit's extraction, fast: setup 193.3 ps hold 6.6 ps
   eco 23:37:19: clock tree: 826 cells, 9666 sinks kept
   eco 23:37:26: vt swap, slow, round 1: 35 paths under 12 ps (worst 0.2 ps), 11 cells to SLVT
   eco 23:37:27: window 2 skipped: no cell replaced, setup and hold met on the updated kit's extraction
   eco 23:37:37: no net touched, detailed routing skipped
   eco 23:37:41: wiring: 84793 nets, 0 with other wiring, 0 new, 0 gone, 84793 unchanged
   eco slack, routed, slow: setup 13.0 ps hold 27.8 ps
   eco 23:39:10: worst hold slack 6.6 ps, no repair under the 2 ps margin

The update cost 14.7 ps of setup at the slow corner on the flow's extraction (14.9 to 0.2 ps). One round of
Vt swaps on the paths under 12 ps took it to 13.0 ps: 11 combinational cells moved from LVT to their SLVT
twins, which have the same outline and pin shapes, so no net was touched. The frozen database held no banned
cell, and the scaled extraction showed no setup miss, no hold under 2 ps and no slew or capacitance miss, so
window 2 and detailed routing were skipped and every net kept its wiring. No hold buffer was added.

.. list-table:: Vt swaps (``eco_vt_swaps.txt``)
   :header-rows: 1

   * - Instances
     - From
     - To
   * - ``place3035``, ``place3173``
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx2_ASAP7_75t_SL``
   * - ``place3184``
     - ``BUFx5_ASAP7_75t_L``
     - ``BUFx5_ASAP7_75t_SL``
   * - ``_081404_``, ``_081543_``
     - ``OA211x2_ASAP7_75t_L``
     - ``OA211x2_ASAP7_75t_SL``
   * - ``_081381_``
     - ``NAND2x1_ASAP7_75t_L``
     - ``NAND2x1_ASAP7_75t_SL``
   * - ``_081361_``
     - ``AO32x1_ASAP7_75t_L``
     - ``AO32x1_ASAP7_75t_SL``
   * - ``_081328_``
     - ``AND3x1_ASAP7_75t_L``
     - ``AND3x1_ASAP7_75t_SL``
   * - ``_088369_``, ``_088372_``, ``_088374_``
     - ``OR3x1_ASAP7_75t_L``
     - ``OR3x1_ASAP7_75t_SL``

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS hdr_to_sdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   banned cells: 0 of 188243 instances in 6_final.odb have one of 147 banned masters
   macros: 8 macros in 6_final.odb, 8 in the reference

.. list-table:: Sign-off slack, ps (func; shift setup in brackets; hold is the same in both modes)
   :header-rows: 1

   * - Corner
     - Setup, r12e
     - Setup, r14e
     - Hold, r12e
     - Hold, r14e
   * - SS
     - +1.5
     - +13.4 (+6,013.4)
     - +27.5
     - +27.0
   * - TT
     - +143.2
     - +140.9 (+6,294.9)
     - +16.3
     - +19.6
   * - FF
     - +194.6
     - +193.2 (+6,445.4)
     - +4.8
     - +6.6

The worst hold path is the frozen level's, ``u_pixel_pipe.u_grain_side_delay.stages[93]`` to
``u_histogram.clear_addr[2]``, at +6.6 ps on the scaled extraction, under release 1.1's 8 ps target.

.. list-table:: Own checks on the ECO's database (scaled extraction)
   :header-rows: 1

   * - Figure
     - r14e
   * - SLVT share
     - 1.20% (1,012 of 84,321)
   * - Insertion / skew, slow, typical, fast
     - 291.9 / 65.9, 232.6 / 54.7, 206.4 / 53.5 ps
   * - Clock-pin slew, every sink, slow / typical / fast
     - 42.3 / 31.2 / 29.5 ps
   * - Banned cells, macro placement
     - 0, unchanged

Sign-off gives the IR drop as VDD 1.18% at ``u_hist_bank[0]``'s memory and VSS 1.32% at its clock buffer, and
power 76.5 mW. Every own check passed, and so did the ``[frozen]`` group. The scan shift ran on the ECO's
database, and the reset simulation on the RTL, as on the frozen level.
ECO database SHA-256 7b7f8c61, GDS 2d86b739.
