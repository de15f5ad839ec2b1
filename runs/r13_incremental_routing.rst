r13: routing only the touched nets after a repair on r12's routed block
======================================================================

r13 is a set of trials of the final stage on a copy of r12's ``6_1_fill.odb`` (the routed block before the
final report), at 8 threads, with the hold margin of the routed repair raised to 10 ps so that the repair had
work to do. The flow and scripts were those of e5f0161 before it was committed, with the routing script's
incremental mode switched on and, from r13b on, the router stopped after a few passes so that its marker
report could be read. None of the trials is a sign-off candidate; they decided how the routed-block repair
routes.

Repair
------

The extraction read the same worst slack as sign-off (setup +15.8 ps slow, hold +4.6 ps fast). 12 endpoints
were under 10 ps, and the repair inserted 5 hold buffers, which with their split nets added 8 cells and moved
one. 17 nets were touched and lost their wires.

.. code-block:: text

   eco slack, routed, fast: setup 196.8 ps hold 4.6 ps
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco 18:42:49: 17 nets touched, their wires destroyed

Attempts
--------

r13a gave guides to the 17 touched nets only, as r09 and r07e did. The router stopped after 670 s in its first
pass on a pin of an untouched scan enable net (DRT-1231), far from the repair. With that net added, the first
pass ended at 465 markers and the second at 403, and the third pass stopped on another untouched net's pin.

.. code-block:: text

   [ERROR DRT-1231] Pin u_pixel_pipe.u_peak_encoder.u_evaluator.fraction_second\[3\]$_DFF_P_/SE does not have access point
   eco 19:22:58: attempt 2: 1731 s, markers after each pass: 465, 403

r13b started with both nets guided and stopped after two passes (346, then 283 markers) to read the report.
Every one of the 283 markers named a clock net, and none lay within 1 um of a new, moved or re-mastered cell:

.. list-table:: Markers left in kept wiring after two passes (r13b)
   :header-rows: 1

   * - Sources
     - Layer
     - Markers
   * - clock net and a supply rail, metal spacing
     - M2
     - 158
   * - clock net and a supply rail, metal spacing
     - M1
     - 87
   * - clock net and a signal net or a cell pin, metal spacing
     - M1, M2
     - 38

The tree's nets carry a non-default rule of double spacing. Their wires near the rails and pins met the default
spacing that the route stage held them to there, but when the router read them back as its own wiring it held
them to the rule, and a net without guides is never ripped up, so later passes could not clear them. This is
the cause of r09's 303 and r07e's 773 markers as well, whose tables show the same M1 and M2 metal spacing.

r13c took the non-default rule off every kept net while the router ran and put it back after. The first
attempt still stopped on the same scan enable pin, as the pin-access fault does not depend on the rule, and
the second routed 18 nets to 75 markers in its first pass and 13 after the next three. The 13 named three pairs
of nets, a touched net against a kept one, with five shorts on one M5 track at x = 131.472 um. The nets named by
the markers lost their wires and got their guides back, and the third attempt routed those 7 nets to 48 and
then 13 markers, on the same three pairs, now both guided. The trial was stopped before its fourth attempt.

.. code-block:: text

   eco 20:32:19: pins without access point on 1 nets: scan_enable_0_58
   eco 20:52:32: attempt 2: 1212 s, markers after each pass: 75, 13, 13, 13
   eco 20:52:32: 7 nets named by markers (4 of them not routed before) lose their wires
   eco 21:11:53: attempt 3: 1161 s, markers after each pass: 48, 15, 13, 13
   eco 21:11:53: attempt 3 markers: 13 on routed, away from changes

.. list-table:: Incremental routing after 17 touched nets (r12's block, 8 threads)
   :header-rows: 1

   * - Trial
     - Method
     - Nets routed
     - Markers after each pass
     - Routing time
   * - r13a
     - touched nets guided, access-point nets added
     - 17, then 18
     - stopped (DRT-1231), then 465, 403, stopped (DRT-1231)
     - 40 min
   * - r13b
     - as r13a, both access-point nets from the start
     - 19
     - 346, 283
     - 29 min
   * - r13c
     - kept nets without their non-default rule, marker nets added
     - 17, 18, 7
     - stopped (DRT-1231); 75, 13, 13, 13; 48, 15, 13, 13
     - 48 min
   * - r11e (for comparison)
     - every net from its guides
     - 78,947
     - 0 after 28 passes
     - 66 min

Each attempt costs the router's pin access and first pass over the whole die (about 8 to 12 minutes at
8 threads and 26 to 28 GB), however few nets it routes. The remaining markers sit where a new net's
incremental guide shares a full track with a net that keeps its wiring. The global router in the final stage's
session starts incrementally from the database, and whether it counts the kept wiring's use of those tracks
was not established.

A fourth trial, r13d, ran the global router over every net in the final stage's session ahead of the
incremental window, so that the touched nets' guides would count the kept nets' tracks. It reached its first
routing attempt at 23:02 beside r14's sign-off and was stopped before that attempt's first pass ended, when the
machine had 8 GB left; its script change was not kept.

Decision
--------

Three attempts missed a clean routing, so the routed-block repair and the ECO's second window keep routing
every net from its guides, and the incremental mode stays in the scripts behind ``ROUTE_REPAIR_INCREMENTAL``
and ``ECO_ROUTE_INCREMENTAL`` with the non-default-rule and marker-net steps of r13c. To keep the repair off
the routed block, the hold margin after global routing rose from 18 to 26 ps (e5f0161). Not checked: the
wiring comparison of these trials, since none finished; ``flow/eco/wire_diff.py`` was run on r13's starting
DEF against itself (79,036 nets, 0 differ) and on a DEF without a NETS section, which it refuses.
