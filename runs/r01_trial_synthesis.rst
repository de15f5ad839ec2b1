r01: trial synthesis and the choice of SEGMENTS
================================================

The first synthesis of the whole design counted cells per unit at each allowed ``SEGMENTS`` value, to set the
value nearest the planned 50,000 cells. Unit counts come from Yosys (``read_slang``, ``synth``, the flow's
don't-use list, ABC's speed script on the LVT SS libraries, ``stat -liberty``), each unit synthesized alone. The
totals come from the flow's own synthesis of the whole block.

.. list-table:: Cells per instance
   :header-rows: 1

   * - Unit
     - SEGMENTS 16
     - SEGMENTS 32
     - SEGMENTS 64
   * - ``pixel_input``
     - 1,057
     - 1,057
     - 1,057
   * - ``pq_decoder`` (each of three)
     - 2,745
     - 2,783
     - 2,508
   * - ``color_matrix``
     - 18,642
     - 18,642
     - 18,642
   * - ``peak_encoder``
     - 2,283
     - 2,676
     - 2,673
   * - ``gain_lookup``
     - 738
     - 738
     - 738
   * - ``gain_apply``
     - 5,759
     - 5,759
     - 5,759
   * - ``bt709_encoder`` (each of three)
     - 1,646
     - 1,661
     - 1,607
   * - ``grain_synth``
     - 3,418
     - 3,418
     - 3,418
   * - ``output_stage``
     - 1,236
     - 1,236
     - 1,236
   * - ``pixel_pipe``, flat
     - 47,395
     - 47,082
     - 46,616

The control units do not depend on ``SEGMENTS``: ``frame_sequencer`` 18,086 (of which the curve engine 11,802),
``register_file`` 5,851, ``histogram`` 1,297, ``status_counters`` 1,311, ``template_loader`` 441 and
``axil_slave`` 439.

The flow's synthesis of the whole block gave 73,083 cells and 14,170 um2 (4,775 um2 of it macros) at
``SEGMENTS`` 32, and 72,585 cells and 14,139 um2 at ``SEGMENTS`` 64. A larger ``SEGMENTS`` shortens the fraction
and so narrows the multipliers, which saves more than the wider coefficient tables cost. ``SEGMENTS`` 64 is
therefore the nearest to 50,000 cells and also the most accurate, and ``design.json`` selects it.

.. list-table:: Worst evaluator error against the exact transfer function (``model/coefficients.py``)
   :header-rows: 1

   * - SEGMENTS
     - PQ decode (24-bit units)
     - peak encode (codes)
     - BT.709 encode (codes)
   * - 16
     - 24,885
     - 3.397
     - 2.000
   * - 32
     - 3,499
     - 1.542
     - 1.167
   * - 64
     - 450
     - 0.948
     - 0.825

The design is about 45% over the planned cell count. The color matrix alone takes 40% of the pipe's area, with
nine 24 x 16 multiplies in carry-save form. A radix-4 Booth version was tried on the matrix and came out slightly
larger with this mapping, so it was not kept. No logic was removed to reach the size, and the size check's bar
(1.5 times the locked ``cells`` figure) is met.
