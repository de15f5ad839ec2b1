r09e: the kit-update ECO on r09's routed database
==================================================

r09e and r09e0 ran ``make eco`` on r09's ``6_final.odb`` (the database built without the routed hold
repair, see ``r09_clean_signoff.rst``) in ``build/eco_dev``, to try the ECO stage and the ECO level's
sign-off configuration before a frozen database exists. Neither is the ECO of the frozen design. The flow
was 6b656dd for r09e and c1f69ed for r09e0, with 4 threads.

Where the window-2 decision comes from
--------------------------------------

The ECO now extracts the frozen database with the scaled rules in a session of its own and times it with
the constraints read again on that extraction. On r09:

.. code-block:: text

   eco slack, frozen, updated kit's extraction, slow: setup 12.0 ps hold 9.3 ps
   eco slack, frozen, updated kit's extraction, fast: setup 197.1 ps hold 2.2 ps

Setup at the slow corner fell from +19.3 ps (sign-off, kit's rules) to +12.0 ps. The fast corner's hold of
2.2 ps is on an input port (r09 predates the flow's early input hold), under the flow's routed margin of
5 ps, so window 2 ran in r09e.

r09e: window 2
--------------

The first attempt held the clock sinks with dont_touch, and repair_design stopped on a data net from a
register's QN that ends at a scan input:

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net _001034_

The registers now keep their masters by dont_use on every sequential master, and only the clock nets are
held; the stage checks afterwards that every clock-tree cell and sink has its old master. The second attempt
repaired on the estimate with the scaled layer RC:

.. code-block:: text

   eco slack, after replacement, global routing, slow: setup -12.7 ps hold 37.1 ps
   eco slack, after replacement, global routing, fast: setup 173.4 ps hold 17.2 ps
   eco cells added: rebuffer                      7
   eco cells added: hold                          4
   eco cells added: load_slew                     1
   eco cells added: wire                          1
   eco cells re-mastered: resized                 15
   eco cells removed: BUFx2_ASAP7_75t_L             1
   eco cells moved:     27
   eco slack, after repair, global routing, slow: setup 0.5 ps hold 37.1 ps
   eco 04:46:51: wires of 79069 nets destroyed, every guide kept
   eco 04:46:51: detailed routing, attempt 1, 79197 nets with guides

Its detailed routing was stopped at the start, so that the clean rebuild's routing had the machine; r09e
left no database. As in r07e, the estimate read setup 25 ps worse than the scaled extraction (-12.7 against
+12.0 ps).

r09e0: window 2 skipped
-----------------------

r09e0 gave ``ROUTE_HOLD_MARGIN=-1000`` on make's command line, to take the path on which no repair is due:

.. code-block:: text

   eco 04:52:05: window 2 skipped: no cell replaced, setup and hold met on the updated kit's extraction
   eco 04:52:12: 0 nets touched, their wires destroyed
   eco 04:52:12: no net touched, detailed routing skipped

The flow's final report and the GDS followed. ``signoff run signoff/hdr_to_sdr_eco.toml`` on that database
(``--out build/signoff/eco_r09e0``, 4 jobs) gave:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hdr_to_sdr_eco: run once with --record, and commit it
   figures: ... cell_area_um2=10899 ... power_mw=76.497 period_ns=1 setup_slack_ns=0.012005 hold_slack_ns=0.003694 ...
   SIGNOFF FAIL hdr_to_sdr_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other group passed, ``frozen`` (5 items), ``equiv``, ``lvs``, ``drc`` and ``slack`` among them. On the
updated kit's extraction r09 keeps +12.0 ps of setup at the slow corner and +3.7 ps of hold, and power rose
from 76.3 to 76.5 mW (sign-off's estimate). The ECO level has no row in ``runs/signoff.csv`` yet, so its
``record`` fails until a run is recorded.

What this decided
-----------------

- dont_use on the sequential masters, not dont_touch on the sinks, holds the registers in window 2.
- The ECO level's configuration (scaled rules at every corner, the frozen table, equivalence with the frozen
  synthesized netlist) runs to a verdict.
- The full-reroute path after window 2 has not yet run to the end here.
