Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. A second set of cases was found later by reading the plan and the requirements alone. Each finding
below states the failing case, its severity, the fix that the specification now carries (or why there is none),
and the bench run or flow run that covers it. Bench runs are named as in ``design.json`` and flow runs as in
``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A one-cycle stall of ``m_pix_tready`` lets a capture register miss the word read for a pixel, so up to four
       pixels and one histogram count go wrong on every stall.
     - serious
     - Read points repeat their address with the chip enable high while the enable is low. Active banks are
       read-only during a frame. The histogram loop takes bubbles and never stalls.
     - bench runs ``stall=one``, ``stall=long``, ``stall=alternate``
   * - The kit's models of the single-port macros OR a write into the old word, so a second curve or template
       leaves the OR of two, and the first curve holds X.
     - serious
     - The project's own models of the three macro types, with plain overwrite and the LEF's pins.
     - bench run ``workload`` (three frames, differing curves and templates)
   * - A commit during frame N builds the curve from the old copy and takes the new copy last, so frame N+1
       gets the new matrix with the old curve.
     - serious
     - The frame copy is taken right after the drain, and the sequencer reads only the copy.
     - bench run ``workload`` (commit of curve and matrix between frames)
   * - After reset frame 1 fills histogram bank 0 and the gap reads bank 1, so every curve comes from the frame
       before last.
     - serious
     - The histogram select flips when the drain ends, and the sequencer reads the bank the frame filled.
     - bench runs ``workload``, ``scene_cut``
   * - Reset while ``m_pix_tready`` is low leaves the stage clock gates closed, so stale pixels leave after the
       reset.
     - serious
     - Each stage clock gate also opens while its local reset is asserted.
     - bench run ``reset_core`` (``rst_n`` with the output stalled mid-frame)
   * - An early start of frame swaps the template banks while old pixels still read bank 0.
     - serious
     - The banks swap in the gap after the drain. The early start-of-frame pixel waits at the input.
     - bench run ``malformed`` (early start of frame with a template in flight)
   * - Frame 1 after power-up runs on a frame copy that was never loaded.
     - serious
     - Initialization takes the copy from the committed set as if a commit were pending.
     - bench run ``axi`` (programming before the first frame); the four-state reset simulation
   * - A template that stalls across the start of its frame blocks every later template.
     - serious
     - ``s_grain_tready`` stays high. A template in progress at the swap is counted late and discarded, and a
       new template always replaces the shadow.
     - bench run ``templates``
   * - The three south macro pairs need 80 um and the template pair 43 um, more than the first columns gave.
     - serious
     - The columns are derived from the footprints and the real outline by the floorplan generator.
     - floorplan target check in CI
   * - The outline was sized before scan, so scan flops and taps raise the starting utilization to about 56%.
     - serious
     - Utilization is taken at the start of placement with scan flops and taps in.
     - floorplan target check in CI (utilization at the start of placement)
   * - The logic budget of 800 ps leaves out skew and uses a plain flop's setup and clock-to-output.
     - minor
     - The budget is 750 ps a stage.
     - placed timing at the slow corner, ``runs/``
   * - ``cfg_clk`` sinks up to 30 ps away from a 60 ps ``clk`` spread give 90 ps between registers on crossing
       paths.
     - minor
     - Skew is measured over the sinks of both clocks together, both clocks enter side by side, and the
       ``cfg_clk`` root is delayed into the ``clk`` range after the trees are built.
     - the insertion and skew check, ``make clock-tree``
   * - The remap was to evaluate 256 grey pixels on one multiplier, about 1,280 cycles outside the gap budget.
     - minor
     - The remap runs in the curve's pass against a constant table of output code levels.
     - bench figure ``frame_gap_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With an empty pipe and ``m_pix_tready`` low, an enable that follows the registered ready holds every
       stage, so a receiver that waits for ``m_pix_tvalid`` before raising ready hangs the output.
     - serious
     - The enable is low only when the output register and the skid buffer are both full.
     - bench run ``case=stalls,stall=wait`` (the sink raises ready only after it sees valid)
   * - The percentile targets taken from the programmed frame size are never reached after a size change or an
       early start of frame.
     - serious
     - The histogram counts the pixels entered into each bank, and the targets come from that count.
     - bench runs ``malformed`` (early starts of frame) and ``axi`` (``PIXEL_TOTAL`` after a commit that changes
       the frame)
   * - The gap copy or the copy after ``rst_n`` can take a half-written parameter set from the live registers.
     - serious
     - A commit copies the live registers into a committed set in one cycle, and both copies read only that set.
     - bench runs ``axi`` and ``reset_core`` (registers half written and not committed at ``rst_n``)
   * - After a swap, bubbles carrying the old bank select read the bank that the loader now writes, so template
       beats are lost.
     - serious
     - Template reads are qualified by the pixel's valid bit, and the loader's write takes the port whenever no
       valid pixel needs that bank.
     - an assertion in the template loader fails any bench run in which a template write meets a read on one bank; runs
       ``stall=one``, ``stall=long`` and ``stall=alternate`` load templates while the output stalls

Closure and kit update review
-----------------------------

These cases were found by reading the closure and the late kit update against the first routed database
(r07) and the kit's files.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The frozen tree has 60.6 ps of clock-pin slew at TT against 60 ps. The update's extra wire capacitance
       adds to every leaf's slew, repair does not touch clock nets and the tree buffers are already SLVT, so the
       ECO cannot recover a leaf that is at the limit.
     - serious
     - Each memory has a clock buffer of its own instead of loading a register leaf, and the own clock script
       holds every clock pin to 54 ps at TT on the frozen database.
     - ``make signoff`` (r12: 31.2 ps at TT over every clock pin, 31.2 ps on the ECO level r12e with the scaled
       rules); the ECO's sign-off and own clock script
   * - Repair that runs after incremental global routing has ended leaves a hold buffer on locked cells without a
       global route for its two nets, and an upsized cell overlapping its locked neighbour.
     - serious
     - The ECO has two windows of incremental global routing in the flow's own order. Replacement and
       legalization come in the first, repair of slew, capacitance, setup and hold with legalization and the
       removal of touched wires in the second, and detailed routing after both.
     - r11e, whose window 2 added 19 cells and re-mastered 17 inside the second window and routed with 0 markers,
       and sign-off on ``hdr_to_sdr_eco`` (r11e and r12e passed)
   * - A same-width swap is not a drop-in. NAND2, AOI21, AOI22, OAI21 and OAI22 change their pin shapes between
       drives (only INV keeps them), so a kept via can land on no pin.
     - minor
     - Every net of every re-mastered instance is rerouted.
     - LVS and DRC in r11e's sign-off, after its re-mastered cells' nets were rerouted; the kit self-test replaces
       injected cells on a copy
   * - Skew is 63.7 ps against the specification's own 60 ps budget, and the update adds about 3%.
     - minor
     - The tree keeps the 80 ps cap after the update. The 60 ps budget stays, and setup is judged by sign-off's
       slack.
     - own clock script on both databases (r12 65.8 ps and r12e 66.2 ps at the slow corner)
   * - NAND4xp25, NOR4xp25, A2O1A1O1Ixp25, NAND5xp2 and NOR5xp2 are rated below xp33 and pass a ban on the
       name ``xp33``, though the update bans the weakest drive rating.
     - minor
     - Every cell rated xp33 or weaker is banned in every Vt flavor, with every SLVT flip-flop, latch and clock
       gate, and replaced as the specification gives.
     - the banned-cell script on both databases (``make banned-check``: r12 and r12e 0 instances, r11e 1), and its
       self-test on injected cells
