r02: trial placement on the designed floorplan
===============================================

The RTL of commit 0cd7b67 at ``SEGMENTS`` 64 was taken through synthesis, the generated floorplan, scan
insertion and global and detailed placement with 8 threads. The floorplan generator sized the outline from the
netlist: 9,495 um2 of logic, 621 um2 for the scan swap and 4,775 um2 of macros at 52% give a die of
244.08 x 122.04 um and a core of 241.92 x 119.88 um. The scan script swapped 8,524 flops to ``SDFHx1`` and
stitched 16 chains by location, 14 of 517 flops on ``clk`` and 2 of 643 on ``cfg_clk``.

Placed timing, with ideal clocks, scan flops, clock gates, the 5% derates and the uncertainties of the
specification, was read in OpenROAD with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - slow
     - ``clk``
     - +25.2
     - +11.3
   * - slow
     - ``cfg_clk``
     - +82.7
     - +16.3
   * - fast
     - ``clk``
     - +227.8
     - -12.2
   * - fast
     - ``cfg_clk``
     - +242.2
     - +3.8

The ten worst ``clk`` endpoints are the 32-bit status counters (``template_count``, ``early_sof``,
``template_errors``, ``line_errors``, ``template_late``, ``scene_cuts``, ``dropped_pixels``) at +25 to +40 ps, the
peak encoder's coefficient lookup at +35 ps and the histogram's read-increment path from the macro at +41 ps. The
worst ``cfg_clk`` endpoints are ``scan_en`` into the register file's scan enables, which the flow leaves free so
that shift paths are repaired at the functional period. Hold before the clock tree is not meaningful and is
repaired after it.

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 4.6478
   [INFO GPL-0042] Number of overflowed tiles: 110 (0.12%)
   total displacement      18830.9 u
   average displacement        0.3 u
   max displacement            8.8 u

Utilization from the cells at ``3_place.odb`` is 51.31% (cells 9,967.7 um2, macros 4,775.2 um2, taps 137.4 um2,
core 29,001.4 um2), within the 52% target's band. SLVT share is 0.00% of 70,272 cells, because synthesis maps to
LVT and placement repair did not need SLVT. The trial netlist's placed slack is positive at the slow corner, so
no RTL change was needed for timing.
