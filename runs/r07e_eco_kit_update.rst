r07e: the kit-update ECO on r07's routed database
=================================================

r07e ran the ECO stage (``make eco``, flow/eco.tcl at 31742d5) on a copy of r07's ``6_final.odb``, in
``build/eco_dev/r07e`` rather than ``build/hdr_to_sdr_eco``, because r07 is not the frozen design. The kit
update's files came from ``make kit-update``. r07 holds no banned master, so the replacement changed nothing
and every change came from repair under the scaled layer RC.

Why the earlier hold ECO rerouted every net
-------------------------------------------

r06's hold ECO (ea69f11) put 14 buffers in and reached 1,921,294 markers in the router's first pass. A copy of
r07 with ten buffers, inserted and legalized inside ``global_route -start_incremental`` and
``-end_incremental`` with the wires of their 20 nets destroyed, did the same. The routed database carries the
global router's guides of every net (708,962 guides on 87,235 nets in r07's ``6_final.odb``), and a
``detailed_route`` in a new session takes every net that has a guide as a net to route, over the wires that
it already has. Its track assignment was as large as the full route's:

.. code-block:: text

   r07, full route         [INFO DRT-0157] Number of guides:     708962
                           [INFO DRT-0184] Done with 337101 vertical wires in 9 frboxes and 226347 horizontal wires
   r06 hold ECO            [INFO DRT-0157] Number of guides:     709359
                           [INFO DRT-0184] Done with 337642 vertical wires in 9 frboxes and 226362 horizontal wires
                               Completing 30% with 749378 violations.
   ten buffers on r07      [INFO DRT-0157] Number of guides:     709012
                           [INFO DRT-0184] Done with 337128 vertical wires in 9 frboxes and 226364 horizontal wires
   the same, only the      [INFO DRT-0157] Number of guides:     104
   20 touched nets guided  [INFO DRT-0184] Done with 47 vertical wires in 9 frboxes and 30 horizontal wires

The fillers, the router's arguments and the incremental global routing were not the cause. The hold ECO ran
before fill, with the flow's arguments, and inside the two incremental calls. Ending the window gives new
guides to the nets that changed, but the others keep theirs.

The ECO therefore clears the guides of every net that it does not reroute before ``detailed_route``, and puts
them back afterwards. The router's first pass still visits the whole die, which takes about 15 minutes and
27 GB at four threads, but it routes only the guided nets. In that pass it stopped on two pins of nets that
were not touched, with no change of its own near them, in the ten-buffer trial and in this run alike:

.. code-block:: text

   [ERROR DRT-1231] Pin u_register_file.committed\[486\]$_SDFF_PP1_/SE does not have access point
   [ERROR DRT-1231] Pin u_pixel_pipe.u_linear_delay.stages\[160\]$_DFF_P_/SE does not have access point

Both are scan enable pins. A standalone ``pin_access`` on the same database gave each of them a preferred
access point. The ECO destroys the wires of such nets, gives them back their guides and routes again. It
also writes their names to ``eco_access_nets.txt`` in the reports, so that a new run reroutes them from the
start.

Replacement and repair
----------------------

Window 1 found no banned instance (``kit_replace: 0 instances re-mastered, 0 removed, 0 created``). With
the scaled layer RC, the global-routing estimate then gave -13.0 ps of setup at the slow corner. Repair in
window 2, with the clock tree's cells and sinks held by dont_touch and the banned masters and the flow's list
as dont-use, touched these cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - buffers added by setup repair (``rebuffer``)
     - 6
   * - re-mastered by setup repair (3 upsized, the rest Vt swaps)
     - 12
   * - moved by legalization
     - 6
   * - kit replacement (swap, weak, pair, sequential)
     - 0
   * - hold buffers (margin 18 ps, none needed)
     - 0
   * - clock tree cells or sinks changed
     - 0

Their 63 nets lost their wires and got new guides. With the two scan enable nets above, 65 nets were
routed by the ECO.

.. list-table:: Worst slack (ps), func constraints of the flow, scaled RC
   :header-rows: 1

   * - Corner, check
     - Frozen, extracted
     - ECO, estimate before repair
     - ECO, estimate after repair
   * - slow, setup
     - +6.3 (cfg_clk), +14.4 (clk)
     - -13.0
     - -1.3
   * - slow, hold
     - +40.2
     - +44.5
     - +44.5
   * - fast, setup
     - +199.4
     - +181.8
     - +181.8
   * - fast, hold
     - +13.2 (clk), +20.9 (cfg_clk)
     - +23.3
     - +23.3

The frozen column is the flow's final report on the frozen database with the scaled extraction rules
(``make eco-before``). The repair left -1.3 ps at the estimate because the registers could not be resized.
The extracted slack of the frozen database was positive, so the estimate is the more pessimistic one here.

Detailed routing
----------------

The first attempt stopped at 70% of the first pass on the two scan enable pins, after 25 minutes and
281 markers. The second attempt in the same session ran pin access again (8 minutes) and then a first pass
over the whole die without a stop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 773.
   Viol/Layer          M1     M2     M3     V3     M4     V4
   CutSpcTbl            0      0      0      8      0      2
   EOL                  0     16      6      0      1      0
   Metal Spacing      159    304     11      0      0      0
   Recheck              0     27     22      0      4      0
   Short                0     22     42      0     20      0
   eolKeepOut           0     90     36      0      3      0

That is far more than 65 nets can cause alone. The ten-buffer trial had 113 markers at 30% of its first
pass too, so most of them are likely in the frozen wiring as a new session reads it, but they were not
looked at one by one. Each later pass also visits the whole die, at about 20 minutes a pass with four
threads. The second pass was at 60% with 657 markers when the session ended without a message at 01:54,
79 minutes into routing. It was using 27 GB, and another run's detailed routing had started beside it
without the router's lock, so the likeliest cause is the machine's memory, but that was not confirmed.

Not done
--------

No ECO database, GDS or sign-off came out of r07e, so the routed markers, the nets that the router moved,
the extracted slack after the ECO and ``signoff/hdr_to_sdr_eco.toml`` beyond ``--only lock`` are all
unchecked. The two scan enable nets are in ``eco_access_nets.txt``, so a new run routes them from the start
and skips the first attempt. Whether the router's first-pass markers are in the frozen wiring, and whether
they can be cleared without passes over the whole die, is open.
