r09: the clean rebuild with the memory clock buffers
===================================================

r09 is ``make signoff`` in a fresh clone with an empty build folder, at 8 threads, started at ea7c64a (flow
d0bf801 with the literal pin lookup of df839b7 and the routed hold repair, RTL 435f303). Synthesis gave the
same 72,577 cells, and placement the same 51.42%.

Tree and routing
----------------

Each memory now has its ``BUFx4f`` clock buffer. The two-port histogram memories arrived latest on the
placement estimate (334.0 ps, against 308.7 ps for the latest register), because one ``BUFx4f`` drives both
of their 25 fF clock pins, so balancing added 196 delay buffers (1 in r07, 2,013 in r08):

.. code-block:: text

   clock balance, tree as built: 8534 sinks, 242.9 to 335.9 ps, spread 93.1 ps; 1% to 99%: 261.0 to 299.9 ps
   clock balance, delay round 3: 8534 sinks, 273.5 to 335.9 ps, spread 62.5 ps; 1% to 99%: 275.5 to 300.0 ps
   [INFO FLW-0946] scan order: 8524 flops in 16 chains, hops between leaves 4502 before and 877 after
   [INFO RSZ-0046] Found 4715 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7104 hold buffers.

Global routing added 310 hold buffers and ended with 0 overflow and +0.43 ps of setup on its estimate.
Detailed routing went from 20,313 markers after the first pass to 0.

On the routed database, extracted, every register clock pin is at most 47.4 ps at the typical corner (a
``register_file`` leaf behind a balancing buffer), under the 54 ps target. The histogram memories' four clock
pins are at 71.3 ps, over it. Sign-off's clock slew covers the register pins, so this miss is the project's
own, and it stands in ``signoff/pending``.

Routed hold repair
------------------

The final stage extracted the routed database and found hold under the 5 ps margin at five endpoints:

.. code-block:: text

   eco slack, routed, slow: setup 19.3 ps hold 4.6 ps
   eco slack, routed, fast: setup 202.1 ps hold -1.1 ps
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco 03:08:35: 10 nets touched, their wires destroyed

Its first detailed routing of the 10 nets reported 1,617,436 markers at 80% of the first pass, so the
session was stopped. The final stage does not get the route stage's settings, and ``set_routing_layers`` had
never run there. With the layers set (0278661) the first pass still reached 730,945 markers at 30%. The one
step that this session took and the ECO sessions, whose first pass ended with hundreds of markers, did not
was ``extract_parasitics`` on the database before routing. The extraction now runs in a session of its own on
a copy of the database, and its SPEF is read back (cfd7c5f). Each time the clone was brought to the new
commit and ``make signoff`` run again. The stamps kept synthesis to routing (``make flow-status``: every stage
up to date but final), and only the final stage ran again.

The first pass over the die of that routing ended at 303 markers at 8 threads (15 minutes), and the second
pass did not lower them. With the end of the session near, the run was stopped there, and the final stage was
run once more with the repair turned off on make's command line (``make final ROUTE_HOLD_MARGIN=-1000``), which
no committed file gives, so that the rest of the database could be read. That database is not a sign-off
candidate.

Sign-off of that database
-------------------------

``signoff run signoff/hdr_to_sdr.toml`` ended ``SIGNOFF FAIL hdr_to_sdr (not signed off): 28 passed; failed:
record``. The record check failed on the cell area (10,899 um2 against r07's recorded 11,477 um2); the figures
were not recorded.

.. list-table:: Worst slack from sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +19.3
     - +142.6
     - +199.3
     - +7.4
     - +4.6
     - +1.0
   * - shift
     - +6,034.5
     - +6,303.6
     - +6,448.5
     - +7.4
     - +4.6
     - +1.0

Sign-off's extraction read hold at +1.0 ps at the fast corner where the flow's read -1.1 ps. Clock slew at the
register pins was at most 47.41 ps at TT (0 of 8,524 over 60 ps), the static drop VDD 1.18% at
``u_hist_bank[0]`` and VSS 1.53% at the histogram memory's clock buffer (111.186, 32.94), and power 76.3 mW.

The own checks on the same database: SLVT 1.54% of 78,714 cells, utilization 51.42%, scan shift through all
16 chains and the four-state reset simulation pass. The clock script fails at the typical corner on the
memory pins:

.. code-block:: text

   mode   corner  sinks  earliest    latest      skew      slew
   func   slow     8534     249.8     316.1      66.2     104.0
   func   typical   8534     195.7     244.8      49.1      71.3
   func   fast     8534     165.9     208.3      42.4      53.6

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - hold buffers after the tree
     - 12,534
     - 7,104
   * - hold buffers after global routing
     - 3,143
     - 310
   * - cell area (sign-off)
     - 11,477 um2
     - 10,899 um2
   * - worst register clock-pin slew at TT
     - 60.6 ps
     - 47.4 ps
   * - static drop VDD, VSS
     - 1.87%, 1.20%
     - 1.18%, 1.53%
   * - power (sign-off)
     - 76.2 mW
     - 76.3 mW

Not run: the kit-update ECO and the headroom estimate on r09, and the hand-off views of r09.
