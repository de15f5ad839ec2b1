r04: the CI flow from a clean build
===================================

``make flow-check early`` was run from a clean synthesis of the frozen RTL with the flow of commit 8bfd004
(6 threads), as CI runs it. It confirms that the corrected pin rule places every pin on its own track and that the
placed design meets the floorplan, scan and constraint targets.

.. code-block:: text

   utilization at the start of placement: 51.94%
   utilization placed: 51.42%
   placed check shift.sdc: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  constrained  19 of 19 items passed, 122 s
   PASS  sdc          21 of 21 items passed, 122 s
   figures: timed_endpoints=35776 exceptions=2 excepted_endpoints=0

``make own-checks-selftest`` was then run on this placed database, and each of the project's own checks (SLVT
share, utilization, scan shift, four-state reset simulation, insertion and skew) failed on its bad input as
intended.

The flow's own checks were each seen to fail once on copies of the placed design: ``scripts/check_placed.tcl``
reported "34 unconstrained endpoints" with the pixel output delays dropped, "STA-0366 port not found" with a
constraint on a port that does not exist, the orientation, overlaps and DPL-0033 with a gain bank turned to R90,
and "1 supply pins on no supply net" with one cell's VDD disconnected. ``scripts/check_floorplan.py`` reported
"is MY, so its pins face away from the channel" with ``u_gain_bank[1]`` flipped. These copies were made by hand
and are not part of CI.
