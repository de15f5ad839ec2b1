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
       holds every clock pin to 54 ps at TT on the frozen database. From release 1.2 each memory's clock gates
       take the buffer's place.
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

Power review
------------

These cases were found by reading the power section of the specification against release 1.1 as built (r14)
and the kit's files.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The first tree with gated memory clocks. The flow takes every macro ``clk``, ``rclk`` and ``wclk`` pin off
       its net before the tree and looks for the leaf of that net afterwards. With a gate in the wrapper the net
       is the gate's output, so no leaf matches and the stage stops. If the pin is hung on ``clk`` instead, it
       returns to the ungated tree, the gate drives nothing and the 26.9 mW stays.
     - serious
     - The gate's clock pin, not the macro pin, is taken off before the tree and hung on the register tree after
       it. The macro pin stays on the gate's output.
     - r15's clock tree, with a netlist query in its run record showing every macro clock pin driven by a gate
       of its own; sign-off's power on r15 and r15e with the memories split out
   * - An ``ICGx1`` driving a macro clock pin (25 fF) and its wire gives about 210 ps of slew at TT against the
       tree's 54 ps, 325 ps at SS beyond the view's 320 ps table, and about 450 ps of insertion against the
       350 ps cap. Repair leaves clock nets alone and the ECO keeps the tree, so nothing would resize it later.
     - serious
     - The memory gates are ``ICGx5_ASAP7_75t_L`` (LVT, drive 5) behind ``memory_clock_gate``. SLVT gates are
       banned by the kit update.
     - own clock-pin slew and insertion script at every corner on r15 and r15e; the banned-cell script on both
   * - A gate added behind each memory's clock buffer makes every macro clock later by its delay (about 58 ps
       at SS and 30 ps at FF). Skew passes 80 ps at SS, the template banks' ``wd_in[93]`` hold (+9.9 and
       +10.8 ps at FF in r14) falls to about -20 ps, and the paths out of the memories lose the same time. The
       plan also held that the gate's delay helps the 50 ps input hold, which has the sign wrong.
     - serious
     - The gate is not put behind a late buffer. Each memory's gates hang behind a buffer of their own that is
       moved up the register tree until the macro pins arrive within 12 ps of their leaf's registers on the
       estimate (three levels above the leaf in r15), so they arrive with the leaves at the slow and the fast
       corner. The specification now states that a late memory clock makes the input hold harder.
     - own insertion and skew script with the gated pins among the sinks; sign-off hold at FF and setup at SS on
       the memory pins (r15, r15e)
   * - The hold margin after global routing is lowered from 26 ps. In r14 every endpoint stood at 26 ps or more
       on the estimate, yet the template banks' data pins ended at +9.9 and +10.8 ps, an error of at least
       16.1 ps, so any margin under about 24 ps can leave them under 8 ps, for a saving of about 0.3 mW.
     - serious
     - The margin stays at 26 ps.
     - sign-off hold at FF on r15 and r15e, at least 8 ps
   * - Chain order cannot mend the hop from ``u_pixel_pipe.u_grain_side_delay.stages[93]`` to
       ``u_histogram.clear_addr[2]``. The chains were already ordered by estimated arrival, and at sign-off the
       capture clock came 31.7 ps later, relative to the launch clock, than the estimate had it (+4.6 ps of hold
       at FF in r14).
     - serious
     - Every hop from a clock gate's tree or one of its region copies to another subtree takes an LVT lockup
       latch, transparent while the launch clock is low, chosen by structure after the chains are reordered.
     - sign-off hold at FF on r15 and r15e; the own scan shift check through all 16 chains with the latches in
