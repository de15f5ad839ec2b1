r10: the clean rebuild with stronger memory clock buffers
==========================================================

r10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, at 8 threads,
started at 6b656dd (RTL 435f303). Before its final stage began, the clone was fast-forwarded to 6940e67; the
commits between changed only the ECO, the hand-off, the pending list and documents, and no stage's stamp
changed. Synthesis gave the same 72,577 cells, and placement the same 51.42% from the cells.

What changed against r09
------------------------

- Each memory's clock pins hang on a ``BUFx12f`` of their own instead of a ``BUFx4f``.
- The flow times the inputs' hold 10 ps before the budget (``FLOW_PORT_HOLD_MARGIN``), because r09's worst
  hold at sign-off was +1.0 ps on ``scan_in[13]`` at the fast corner.
- The routed hold check reads the constraints again on the extracted tree, so that each port budget counts
  from the register that sign-off picks, and a repair routes the whole block again from its guides.

Tree and routing
----------------

With the stronger buffers the memories no longer arrive last, and balancing needed one delay buffer, against
196 in r09:

.. code-block:: text

   clock balance, tree as built: 8534 sinks, 242.9 to 305.6 ps, spread 62.8 ps; 1% to 99%: 261.0 to 300.3 ps
   clock balance, delay round 1: 8534 sinks, 256.4 to 305.6 ps, spread 49.2 ps; 1% to 99%: 261.0 to 300.3 ps
   [INFO RSZ-0032] Inserted 6986 hold buffers.

Global routing added 367 hold buffers. Detailed routing went from 20,104 markers after the first pass to 0 in
75 minutes, at a peak of 30.3 GB.

Routed hold repair
------------------

.. code-block:: text

   eco slack, routed, slow: setup 22.9 ps hold 2.7 ps
   eco slack, routed, fast: setup 204.3 ps hold 3.0 ps
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   eco cells added: hold                          1
   eco 06:23:42: wires of 78923 nets destroyed, every guide kept
   eco 07:32:21: 78928 nets rerouted, guides of 0 others put back

Timed one corner at a time on the same extraction, the paths under 5 ps were an input port path
(``scan_in[12]`` to a grain register that is clocked 53 ps after the budget's reference register, 3.5 ps at the
slow corner) and paths from ``u_template_loader.bank_write_data[58]`` into both template memories (4.2 ps at
the fast corner). The routing of the whole
block from its guides went from 19,933 markers to 0 in 69 minutes, so the reroute converges as the route
stage does. The final report gave setup +22.8 ps and hold +20.3 ps at the slow corner, and hold +3.7 ps at
the fast corner, under the 5 ps margin again after the new wiring.

Sign-off
--------

The sign-off run was stopped in its last group (rtl) once its verdict was certain. Every group that finished
passed except one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 170 s
           fail slew/func/SS: 1 pins over; worst u_pixel_pipe.u_gain_lookup.base[12]$_DFF_P_/SI 0.3272 ns (at most 0.32)

The pin is the scan input at the end of an 80 um scan hop from ``u_frame_sequencer.u_curve.mc_product[9]``,
whose ``SDFHx1`` drives 19.6 fF of wire and six logic inputs. The hop comes from ordering the chains by leaf
arrival after the tree, which pays no heed to distance, and the global-route repair's estimate kept it under
320 ps. The route stage's own wiring already had it at 323.3 ps. The hand-off's timing sessions on the same
database read setup +19.2 / +149.9 / +205.0 ps and hold +20.6 / +16.6 / +3.7 ps at the slow, typical and fast
corners in the functional mode.

Fix
---

The final stage now swaps the driver of each slew or capacitance miss on the extracted block to its SLVT
flavor, which has the same footprint and pins, so no wire changes (3f03c9f). On r10's database that took the
pin off the list with hold and setup unchanged at the slow corner. After a reroute the block is extracted and
mended once more. The lasting fix is a hop-length limit in the scan ordering or a slew margin in the flow's
repair, which would need placement to run again. The swapped flop is SLVT, which the kit update bans, so the
ECO gives it back its LVT master and must mend the hop itself.

Not done
--------

The own checks and the ECO did not run on r10, and r10's database was replaced by the final stage of r11.
