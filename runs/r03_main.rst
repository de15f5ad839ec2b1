r03: first full pass, clock trees to routing
============================================

The frozen RTL (commit 435f303) at ``SEGMENTS`` 64 was taken from synthesis to routing with 8 threads, using the
flow of commit 9703b70. Synthesis gave 71,870 cells (sign-off's count, ``size`` check passed). The floorplan
generator gave a die of 243.54 x 121.77 um.

Clock trees
-----------

The first attempt used the stock tree builder with the platform's clock wire estimate and the memory clock pins
on the net. The builder put the clock gates and the memories on one macro tree and inserted 61 delay buffers on
the register tree to balance it against the gated subtrees:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 61 delay buffers
   cts final report_wns: wns max -390.55

The run was stopped. Trial trees on the placed database, each about two minutes in a scratch session, compared
the options below. Arrivals are at the slow corner with placement parasitics, over register and memory clock
pins.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` sinks (ps)
     - ``cfg_clk`` sinks (ps)
     - Skew over both (ps)
   * - M5 wire estimate, memories off the tree
     - 240 to 396 (memories not yet on the tree)
     - 240 to 272
     -
   * - as above, ``-balance_levels``
     - the same
     - the same
     -
   * - as above, sink clusters of 24 within 40 um
     - 240 to 403
     - the same
     -
   * - M5 estimate, memories hung on the nearest register leaf, ``cfg_clk`` root delayed by three ``BUFx4``
     - 312 to 396
     - 314 to 345
     - 84

The last row became the flow (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``). The latest sinks are the 593
registers of the frame copy behind their clock gate, whose subtree spreads over the die because the copy feeds
every unit. The tree is therefore about 46 ps over the 350 ps insertion cap and 4 ps over the 80 ps skew cap in
this estimate, and the measured figures after routing are in the sign-off table below.

After the tree, with the constraints read again:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 4535 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8914 hold buffers.

Most hold endpoints are memory inputs (the macros' 50 ps hold at every corner), scan paths and paths between
the clocks.

Global routing
--------------

Global routing first stopped with ``GRT-0080`` because two north-edge pins shared a track at 145.01 um
(``cfg_irq``, the last AXI4-Lite pin, and ``s_grain_tready``, the first template pin). The pin script now moves a
pin whose track is taken on to the next free track. For this run the clock-tree database was patched in the same
way (``s_grain_tready`` moved by one 48 nm track) rather than placed again, so a clean rebuild of this commit
places the cells slightly differently from r03.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              636896        206108           32.36%             0 /  0 /  0
   M3              859913        225925           26.27%             0 /  0 /  0
   M4              665373         70199           10.55%             0 /  0 /  0
   Total          3885532        538210           13.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 431743 um
   [INFO RSZ-0032] Inserted 943 hold buffers.
   global route report_worst_slack: worst slack max 0.87

Detailed routing
----------------

Detailed routing started from the global route with 0 overflow. The markers fell from 16,373 after the first
pass to 1,909 after the first optimization iteration, most of them end-of-line keep-out and spacing on M2 at pin
access:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16373.
   eolKeepOut           0   5247      0    469      0    171      0      4      0      0
   Short                0   1650     37    451      4     22      4      7      0      0
   [INFO DRT-0267] cpu time = 02:51:56, elapsed time = 00:22:38, memory = 22844.42 (MB), peak = 24294.95 (MB)
   [INFO DRT-0199]   Number of violations = 1909.

Routing then converged to 0 markers, and fill, the final report and the GDS followed (about 1 h 45 min from the
clock tree to GDS with 8 threads). The flow's final report, which reads one SPEF for both corners:

.. code-block:: text

   finish report_tns: tns max 0.00
   finish report_worst_slack: worst slack max 38.18
   finish report_checks -path_delay min: 7.77 slack (MET), corner fast
   Design area 15955 um^2 55% utilization.
   [INFO DRT-0199]   Number of violations = 0.

The insertion and skew check on ``6_final.odb`` with the flow's SPEF:

.. code-block:: text

   func  slow  8534 sinks  earliest 281.0  latest 368.8  skew 87.9
   func  fast  8534 sinks  earliest 179.3  latest 247.6  skew 68.3

The routed tree misses the insertion cap by 19 ps and the skew cap by 8 ps at the slow corner. The 27 sinks over
350 ps are 18 ``peak_encoder`` registers, 6 of the curve engine and three memories. The 83 sinks more than 80 ps
before the latest are mostly ``grain_synth`` registers. The worst clock-pin slew is 91 ps at the slow corner,
against the sign-off command's 60 ps at the typical corner, which the whole sign-off run will judge.

The whole ``signoff run`` on this database (``-D work=`` that run's folder, 7 jobs) then gave these results. Its
report folder was lost with the build machine, so only the figures below were kept.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, placement, size, grid, design, equiv, electrical, parasitics, corners, constrained, sdc, macros,
       bench, coverage, gatesim
     - pass (equivalence with ``scan_en`` at 0 only; electrical 13 of 13, clock slew included)
   * - structure
     - fail: ``cfg_bresp[0]`` and ``cfg_rresp[0]`` are constant outputs
   * - slack
     - fail: hold -1.8 ps in func and shift mode at 7 of 17,797 endpoints, all memory data pins of
       ``u_template_bank[0]`` (``wd_in[19]`` from ``u_template_loader.bank_write_data[19]``); the flow's report, which
       reads the SPEF once, had +7.8 ps
   * - lvs, routing
     - fail: VDD shorted to VSS on M8 at (6.080, 3.510)
   * - drc
     - fail in 65 of 325 windows: M6.W.2 16, M8.L.1 55, M8.S.1 42, V8.S.1-2 700, V8.W.1 1,057
   * - ir
     - fail: VSS drop 2.10% against 2% at (208.44, 63.18), fed from 90 of the 93 M9 pin shapes; VDD passed

The short and the V8 errors have one cause. The rails reached M9 through M2 to M9 stacks of the core grid, and the
M8 straps were a grid of their own. pdngen checks a stack only against the straps of its own grid, so every stack
under an M9 strap of one net that crossed an M8 strap of the other net shorted them, and where both grids put V8
arrays on one crossing, the cuts overlapped. The M8.L.1 and M8.S.1 errors sit in the same via arrays. The next
run builds one grid with M7 straps under the M9 straps (``r05_clean_rebuild.rst``).

The insertion and skew check (``make clock-tree``) was run on the clock-tree database, with placement parasitics:

.. code-block:: text

   clock tree func slow: clk 7248 sinks, earliest 312.0 ps, latest 396.4 ps, skew 84.3 ps
   clock tree func slow: cfg_clk 1286 sinks, earliest 313.9 ps, latest 344.8 ps, skew 30.9 ps
   clock tree func fast: clk 7248 sinks, earliest 199.1 ps, latest 268.0 ps, skew 68.9 ps
   clock tree func fast: cfg_clk 1286 sinks, earliest 193.6 ps, latest 215.0 ps, skew 21.4 ps

So the tree misses the 350 ps insertion cap by 46 ps and the 80 ps skew cap by 4 ps at the slow corner, in both
modes, and meets both at the fast one. The SLVT share after the tree is 4.16% of 80,048 cells.

Next
----

- Shorten the frame copy's gated subtree, the latest branch, for example by splitting its clock gate by region
  so that each subtree is local, or by building that subtree with the nearest register leaf as its root.
- Run the whole sign-off on the routed database and list every miss with its figure.
