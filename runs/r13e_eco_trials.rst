r13e: ECO trials on r12's frozen database with setup margin by Vt swaps
========================================================================

r13e is three runs of ``flow/eco.tcl`` on r12's ``6_final.odb`` (SHA-256 352fe478) with r12's kit update, at
4 threads, with the scripts of e5f0161 before it was committed. Each started from the same extraction:

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 1.1 ps hold 27.5 ps
   eco slack, frozen, updated kit's extraction, fast: setup 194.4 ps hold 4.8 ps

Vt swaps
--------

Every trial first swapped combinational cells on the paths under 12 ps at the slow corner from LVT to SLVT. One
round of six swaps was enough. Three of them lie on the worst path, from ``cfg_awaddr[10]`` to
``u_register_file.live[326]``:

.. code-block:: text

   eco 18:45:06: vt swap, slow, round 1: 33 paths under 12 ps (worst 1.1 ps), 6 cells to SLVT

.. list-table:: Swapped cells
   :header-rows: 1

   * - Instance
     - From
     - To
   * - ``place3035``
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx2_ASAP7_75t_SL``
   * - ``_081404_``, ``_081530_``, ``_081543_``
     - ``OA211x2_ASAP7_75t_L``
     - ``OA211x2_ASAP7_75t_SL``
   * - ``_081381_``
     - ``NAND2x1_ASAP7_75t_L``
     - ``NAND2x1_ASAP7_75t_SL``
   * - ``_081328_``
     - ``AND3x1_ASAP7_75t_L``
     - ``AND3x1_ASAP7_75t_SL``

The LVT and SLVT abstracts of every one of the kit's 212 cells differ only in the Vt implant layers of their
obstructions (the outline and pin shapes are equal), so the swaps touched no net.

Second window
-------------

r13e1 ran with a hold margin of 9 ps for the ECO and the earlier second window, which repairs slew,
capacitance, setup and hold on the global-routing estimate with the scaled layer RC. The estimate read setup
at -11.6 ps and hold at +18.1 ps, where the extraction read +12 ps or more after the swaps and +4.8 ps. The
repair added 17 cells, resized 16 and moved 110, and 220 nets lost their wires. It was stopped at routing,
since every net would have been routed again.

r13e2 repaired hold on the extraction instead, as the final stage does, and ran the estimate's repair only for
a replacement or a setup miss. It added 3 hold buffers and touched 6 nets. It was stopped at routing to keep
the memory for r13's routing trial, which held 28 GB.

r13e3 is the committed setting: window 2 for a setup miss, hold under 2 ps, or a replacement only. It skipped
window 2 and routing, and the wiring of all 79,036 nets was the frozen database's:

.. code-block:: text

   eco 20:19:31: no net touched, detailed routing skipped
   eco 20:19:37: wiring: 79036 nets, 0 with other wiring, 0 new, 0 gone, 79036 unchanged

Its final report on the scaled extraction, the flow's own:

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Corner
     - Setup, r12e
     - Setup, r13e3
     - Hold, r12e
     - Hold, r13e3
   * - slow
     - +1.1
     - +13.3
     - +27.5
     - +27.5
   * - fast
     - +194.4
     - +194.4
     - +4.8
     - +4.8

Not run: sign-off of r13e3's database, since r14e is the same ECO on the release's frozen database.
