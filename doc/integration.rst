Integration manual
==================

``hdr_to_sdr`` is a hard macro on ASAP7 that the decoder SoC places twice. Each copy is a flat block of
243.54 x 121.77 um with eight SRAM macros, two clocks (``clk`` at 1.0 GHz and ``cfg_clk`` at 500 MHz, made from
``clk`` by the SoC), two synchronous resets and one supply pair. Its ports and registers are specified in the
interface manual, and its floorplan and clocking in the specification.

The figures below are of run r14, the frozen level of release 1.1, and each table names its run. The ECO level
r14e, which is the database to integrate, has the same placement and wiring, and its timing, clocks, power and IR
drop are given against these in `ECO level`_.
``make handoff`` writes the figures of the views and of their timing into ``build/handoff/LEVEL/reports/``, one
report per topic. The tables are copied from those reports, and power, IR drop and the mean clock arrival from
sign-off's report of the same database.

Outline and placement
---------------------

.. list-table:: Outline (r14)
   :header-rows: 1

   * - Item
     - Value
   * - die (the block's boundary)
     - 243.54 x 121.77 um, 29,655.9 um2, origin at its lower left corner
   * - core
     - 1.08 um inside the die on every side, 241.38 x 119.61 um
   * - signal routing
     - M1 to M7
   * - supply pins
     - M9 straps, fed from above or at their ends (the grid inside uses M1, M2 and M5 to M9)
   * - obstructions in the abstract
     - M1 to M9, each over the whole outline
   * - signal pins
     - at the die edge, 0.024 um wide and 0.192 um deep, M4 on the west and east edges, M5 on the north and south
       edges, on 48 nm tracks that start 0.012 um from the block's origin

The abstract blocks every layer from M1 to M9 over the whole outline, so the SoC routes nothing across a copy
and reaches each pin from outside the outline. Nothing of the block lies outside its outline.

A copy may be placed in R0, MX, MY or R180. These keep the M4 pins horizontal and the M5 pins and M9 straps
vertical, the preferred directions of those layers in the kit. R90 and R270 are not supported. Each copy should
be placed with ``place_macro``, which moves it so that its pins lie on the SoC's M4 and M5 tracks, as the block
does for its own memories. In R0 that puts the origin on a multiple of 0.048 um in both axes.

The data flows from west to east. Pixels enter on the west edge and leave on the east edge, the template stream
and the AXI4-Lite port are on the north edge, and both clocks, the core reset and scan are on the south edge.

The memories are placed as below, in the block's coordinates, each with its pin edge facing its logic. They
are given for the SoC's power and thermal planning only, since the abstract already blocks the whole outline.

.. list-table:: Memory placement (r14, um)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left
     - Upper right
   * - ``u_hist_bank[0].u_sram.u_macro``
     - ``fakeregfile_128x64``
     - MY
     - 101.466, 1.104
     - 109.826, 34.704
   * - ``u_hist_bank[1].u_sram.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - 121.826, 1.104
     - 130.186, 34.704
   * - ``u_gain_bank[0].u_sram.u_macro``
     - ``fakeram7_256x32``
     - MY
     - 130.194, 1.104
     - 138.554, 43.104
   * - ``u_gain_bank[1].u_sram.u_macro``
     - ``fakeram7_256x32``
     - R0
     - 148.554, 1.104
     - 156.914, 43.104
   * - ``u_scale_bank[0].u_sram.u_macro``
     - ``fakeram7_256x32``
     - MY
     - 156.924, 1.104
     - 165.284, 43.104
   * - ``u_scale_bank[1].u_sram.u_macro``
     - ``fakeram7_256x32``
     - R0
     - 175.284, 1.104
     - 183.644, 43.104
   * - ``u_template_bank[0].u_sram.u_macro``
     - ``fakeram_256x128``
     - MY
     - 183.654, 36.672
     - 200.374, 120.672
   * - ``u_template_bank[1].u_sram.u_macro``
     - ``fakeram_256x128``
     - R0
     - 210.374, 36.672
     - 227.094, 120.672

Pins
----

The pin order is fixed by ``flow/pin_order.cfg`` and frozen with the RTL. Along the north and south edges a
position is the pin's x, along the west and east edges its y, both at the pin's centre in the block's
coordinates. A bus runs from bit 0 at the first position to its highest bit at the last.

.. list-table:: Pins by edge (r14)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - From (um)
     - To (um)
   * - west
     - M4
     - ``s_pix_tready``, ``s_pix_tvalid``, ``s_pix_tuser``, ``s_pix_tlast``, ``s_pix_tdata[47:0]``
     - 52
     - 11.052
     - 110.700
   * - east
     - M4
     - ``m_pix_tready``, ``m_pix_tvalid``, ``m_pix_tuser``, ``m_pix_tlast``, ``m_pix_tdata[31:0]``
     - 36
     - 11.052
     - 110.700
   * - north
     - M5
     - ``cfg_rst_n`` and the AXI4-Lite port, write address, write data, write response, read address, read
       data, then ``cfg_irq``
     - 108
     - 84.156
     - 145.020
   * - north
     - M5
     - ``s_grain_tready``, ``s_grain_tvalid``, ``s_grain_tlast``, ``s_grain_tdata[127:0]``
     - 131
     - 145.068
     - 228.060
   * - south
     - M5
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]``
     - 18
     - 5.532
     - 77.484
   * - south
     - M5
     - ``cfg_clk``, ``clk``
     - 2
     - 141.852
     - 143.052
   * - south
     - M5
     - ``scan_out[15:0]``
     - 16
     - 182.652
     - 226.908

The two clocks enter 1.2 um apart on the south edge, in the channel between the two gain banks. ``cfg_irq``
and ``s_grain_tready`` stand on neighbouring tracks, 0.048 um apart, where the two north sections meet.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 straps that run the whole height of the block, 1.92 um wide, at a pitch of
8 um for each net. Each strap ends flush with the north and south edges, so the SoC connects to it from the
Pad layer through V9, or by an M9 strap of the same net that continues it across the edge.

.. list-table:: Supply straps on M9, in the block's coordinates (r14)
   :header-rows: 1

   * - Net
     - Straps
     - Left edge of the first (um)
     - Left edge of the last (um)
   * - ``VSS``
     - 31
     - 1.12
     - 241.12
   * - ``VDD``
     - 30
     - 5.12
     - 237.12

In a copy mirrored about the y axis (MY or R180) a strap's left edge lies at ``243.54 - x - 1.92`` um from the copy's
origin, so ``VSS`` starts at 0.50 um and ``VDD`` at 4.50 um, and the SoC's grid must meet both placements if it
abuts the straps.

Power
~~~~~

Power is sign-off's figure at the typical corner (TT, 0.70 V, 25 C) with the activity of the testbench's
sustained workload, which runs ``clk`` at 1.0 ns and ``cfg_clk`` at 2.0 ns. Glitch power is left out. The
memories have only a typical view, and their power is what that view and the specification's assumed macro power
give, so their share, the total and the IR drop below are estimates.

.. list-table:: Power of one copy (r14, estimate)
   :header-rows: 1

   * - Part
     - mW
   * - total
     - 76.3
   * - clock tree
     - 14.8
   * - registers
     - 9.2
   * - logic
     - 6.4
   * - memories (estimate)
     - 45.9
   * - of the total, leakage
     - 1.2

Two copies draw 152.6 mW, about 218 mA at 0.70 V.

Release 1.2 gates the clock of every memory pin, so a memory draws its views' clock-pin energy (1.345 pJ on each
edge) only in the cycles that use it. Its candidate run (r15, ECO level r15e) failed sign-off on its outline
alone and is not a database to integrate, but the figures below are its own and show what the SoC's budget
can expect of release 1.2. The memories' share is again an estimate.

.. list-table:: Sign-off power of one copy, release 1.1 (r14e) and the release 1.2 candidate (r15e), mW
   :header-rows: 1

   * - Part
     - r14e
     - r15e
   * - total
     - 76.5
     - 57.4
   * - clock tree
     - 14.9
     - 14.8
   * - registers
     - 9.2
     - 9.4
   * - logic
     - 6.4
     - 6.4
   * - memories (estimate)
     - 45.9
     - 26.8
   * - of the memories, the views (the rest is the specification's assumed 18.0 mW)
     - 27.9
     - 8.8
   * - of the total, leakage
     - 1.2
     - 1.2

In r14e the views' 27.9 mW was nearly all the ten memory clock pins (26.9 mW, 2.69 mW each, 35% of the block),
and in r15e the ten gated pins draw 7.8 mW.

The testbench's workload leaves the block idle for almost half of its cycles, because its frames are small
(two of 96 x 40 and three of 128 x 32 pixels, 19,968 pixel cycles in 36,922), while at 3840 x 2160 and
120 frames/s 8,294,400 of the 8,333,333 cycles of a frame period carry a pixel. ``make power-windows`` runs the
workload on the final netlist and times two windows of it at TT with the extracted parasitics and the
specification's macro power, as sign-off does. The active window is frame 5 of the workload after its first
64 pixels, while every cycle takes a pixel (``s_pix_tvalid`` and ``s_pix_tready`` high, 4,032 cycles), and
the gap window is the 2,375 cycles with ``s_pix_tready`` low between frames 4 and 5, in which the sequencer
builds the next curve. The 4K figure weights them as 8,294,400 active and 38,933 gap cycles in a frame period.
The gap window holds all the work between frames, so the rest of a longer gap, where the block only waits for
pixels, is counted at the gap's power, which overstates it slightly.

.. list-table:: Power of one copy by window, r15e (release 1.2 candidate, ``make power-windows``, TT), mW
   :header-rows: 1

   * - Window
     - Clock tree
     - Registers
     - Logic
     - Memories (estimate)
     - Total
   * - active video
     - 14.8
     - 11.1
     - 12.6
     - 32.5
     - 70.9
   * - frame gap
     - 14.7
     - 8.5
     - 1.0
     - 20.0
     - 44.2
   * - whole workload
     - 14.8
     - 9.3
     - 6.4
     - 26.8
     - 57.4 (sign-off 57.4)
   * - 3840 x 2160 at 120 frames/s
     -
     -
     -
     -
     - 70.8

The 4K figure, 70.8 mW a copy and 141.6 mW for two, is the one that the SoC's power budget needs. It is above the
64 mW that release 1.2 meets at the workload, because in active video the active gain, scale and template
banks and both ports of the filling histogram bank are clocked in every cycle. The script gave 70.6 mW on the
frozen level (r15). For release 1.1 (r14) it gave 84.0 mW at 4K and 76.27 mW over the workload, against
sign-off's 76.29 mW.

IR drop
~~~~~~~

The block's own static drop is measured from its M9 pins inwards, with ideal supplies at every pin shape, at
the typical corner and with the power above. The specification's limit is 2% on each rail. The SoC grid's own
drop up to the pins of each copy adds to these figures, so the SoC must hold that drop within its total
allowance less the block's share.

.. list-table:: Static IR drop of one copy (r14, estimate)
   :header-rows: 1

   * - Net
     - Drop
     - Worst at
   * - ``VDD``
     - 1.18%, 8.3 mV
     - 105.6, 18.0 um, on the histogram memory ``u_hist_bank[0].u_sram.u_macro``
   * - ``VSS``
     - 1.32%, 9.2 mV
     - 111.5, 32.9 um, the ``BUFx12f`` that drives the two clock pins of the histogram memory
       ``u_hist_bank[0].u_sram.u_macro``

Clocks
------

``cfg_clk`` is ``clk`` divided by two in the SoC, and rises with every second rising edge of ``clk``. The block
times the paths between the two clocks one ``clk`` period apart, with no synchronizer and no exception, so the
SoC must deliver both clocks to the pins of each copy in phase. The SoC's SDC declares ``cfg_clk`` as a clock
generated from ``clk`` by a division by two at the divider's output, and its clock tree balances the two pins of
each copy.

The paths between the clocks lie inside the block and appear in no view, so the SoC's timer cannot see them.
Their slack is the room for a difference between the arrival at the ``cfg_clk`` pin and that at the ``clk`` pin.
A late ``cfg_clk`` uses up the hold slack from ``clk`` to ``cfg_clk`` and the setup slack from ``cfg_clk`` to
``clk``. An early one uses up the other two.

.. list-table:: Paths between the clocks, functional mode, both pins in phase (r14, ps)
   :header-rows: 1

   * - Corner
     - ``clk`` to ``cfg_clk``, setup
     - ``clk`` to ``cfg_clk``, hold
     - ``cfg_clk`` to ``clk``, setup
     - ``cfg_clk`` to ``clk``, hold
   * - slow
     - 436.2
     - 68.0
     - 539.0
     - 65.5
   * - typical
     - 582.9
     - 46.9
     - 663.2
     - 39.7
   * - fast
     - 664.1
     - 36.0
     - 732.7
     - 21.3

So ``cfg_clk`` may arrive at most 36 ps after ``clk`` and at most 21 ps before it at every corner (r14), both
bounds set at the fast corner. The shift mode leaves at least as much room. The SoC should aim for zero.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets below count from the mean arrival of each clock over every register of the block, memories
left out. The SoC's registers at the other end of a port path are therefore clocked best at that time, so the
SoC's tree reaches the clock pin of each copy earlier than those registers by that mean, which is given in the
second table below. The Liberty views carry the insertion delay from the pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which ``write_timing_model`` takes as the earliest and latest arrival over all the
clock's sinks.

.. list-table:: Insertion delay from an ideal edge at the clock pins (r14, ps)
   :header-rows: 1

   * - Corner
     - Clock
     - View's arcs, min and max
     - Port registers, earliest
     - Port registers, mean
     - Port registers, latest
   * - slow
     - ``clk``
     - 178.0 to 275.4
     - 178.0
     - 223.6
     - 268.3
   * - slow
     - ``cfg_clk``
     - 198.1 to 262.0
     - 198.1
     - 236.7
     - 262.0
   * - typical
     - ``clk``
     - 143.5 to 222.3
     - 143.5
     - 180.0
     - 219.4
   * - typical
     - ``cfg_clk``
     - 154.5 to 204.3
     - 154.5
     - 184.8
     - 204.3
   * - fast
     - ``clk``
     - 125.1 to 199.2
     - 125.1
     - 158.0
     - 196.1
   * - fast
     - ``cfg_clk``
     - 132.9 to 175.1
     - 132.9
     - 158.1
     - 175.1

The arcs above are those of the derated views, which the hand-off writes from release 1.1 on (see `Clock arrival
in the views`_). Release 1.0's views carry these arcs without the SDC's derates, so their range is narrower
(r12: 186.8 to 262.0 ps for ``clk`` at the slow corner). The port registers are the 352 ``clk`` registers and
1,284 ``cfg_clk`` registers on a path from an input or to an output. Like the arcs, their arrivals are measured
from an ideal edge at the pin with the SDC's derates.

Sign-off drives the clock pins with a ``BUFx8_ASAP7_75t_L``. The means below are taken with that driver, over
every register of the clock and over its port registers. The SoC's own driver takes the place of that buffer.

.. list-table:: Mean clock arrival with sign-off's driver (r14, ps)
   :header-rows: 1

   * - Clock
     - Registers
     - slow
     - typical
     - fast
   * - ``clk``
     - every register, the budgets' reference
     - 241.4
     - 191.8
     - 166.9
   * - ``clk``
     - port registers
     - 236.2
     - 187.5
     - 163.0
   * - ``cfg_clk``
     - every register, the budgets' reference
     - 240.0
     - 187.1
     - 159.8
   * - ``cfg_clk``
     - port registers
     - 240.1
     - 187.1
     - 159.8

Clock transition at the pins
----------------------------

Sign-off and the hand-off's timing sessions drive ``clk`` and ``cfg_clk`` with a ``BUFx8_ASAP7_75t_L``, as the
SDC of each mode sets, and the slacks in this manual assume the transition that this driver gives at the pins.
The figures below are late rise and fall times from 10% to 90%. ``clk`` feeds two root buffers over a longer net
than ``cfg_clk``, which feeds one delay buffer beside its pin, so its edge is slower. It reaches the input of
``clkbuf_0_clk`` at 45.7, 39.8 and 38.0 ps (rise, slow to fast corner).

.. list-table:: Transition at the clock pins with the SDC's driver (r14e, ps, rise and fall)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``cfg_clk``
   * - slow
     - 31.3, 28.0
     - 10.3, 12.0
   * - typical
     - 21.2, 19.3
     - 7.2, 7.7
   * - fast
     - 15.3, 14.2
     - 5.7, 6.0

The SoC may deliver any transition from 5 ps up to 90 ps at the slow corner, 60 ps at the typical corner and
45 ps at the fast corner, on either pin. The low end stands for an ideal edge, and 5 ps is the smallest input
transition in the kit's delay tables, so the timer does not extrapolate. The high end is the specification's
clock-pin slew limit of 60 ps at the typical corner, because the clock pins of each copy are sinks of the SoC's
tree and are held to the same rule. It is scaled to the other corners by the ratio of the driver's transitions
at ``clk`` (31.3/21.2 and 15.3/21.2) and rounded to 90 and 45 ps. The Liberty views set no ``max_transition``
on the clock pins.

Both ends are timed on the signed-off ECO database and its SPEF from the scaled extraction rules, in one session
for each mode and corner with that corner's Liberty. The committed SDC is read as sign-off reads it, except that
``set_driving_cell`` on the two clock pins is replaced by ``set_input_transition`` with the end's value on both,
so the port budgets follow the mean clock arrival of that case. The sequential Liberty is read from a copy without
the condition on the clock gates' fall arc, because OpenSTA otherwise leaves every gated register unclocked in
the shift mode, where the gates' test enable is held at 1. Paths inside the block run from register and memory
clock pins to register and memory data pins, and leave out every path from or to a port. With the SDC's driver,
the worst slack over every path equals sign-off's figure at every corner and in both modes.

.. list-table:: Worst slack inside the block and over every path (r14e, ps)
   :header-rows: 1

   * - Corner
     - Transition at the pins
     - Setup inside
     - Setup, every path
     - Hold inside
     - Hold, every path
     - Shift hold inside
     - Shift hold, every path
   * - slow
     - ``BUFx8_ASAP7_75t_L``
     - 16.2
     - 13.4
     - 38.5
     - 27.0
     - 38.5
     - 27.0
   * - slow
     - 5 ps
     - 16.2
     - 13.7
     - 41.4
     - 28.6
     - 41.4
     - 28.6
   * - slow
     - 90 ps
     - 16.2
     - 11.9
     - 37.8
     - 29.6
     - 37.8
     - 29.6
   * - typical
     - ``BUFx8_ASAP7_75t_L``
     - 224.6
     - 140.9
     - 21.4
     - 19.6
     - 21.4
     - 19.6
   * - typical
     - 5 ps
     - 224.6
     - 142.4
     - 22.8
     - 20.8
     - 22.8
     - 20.8
   * - typical
     - 60 ps
     - 224.6
     - 141.8
     - 20.5
     - 20.5
     - 20.5
     - 20.5
   * - fast
     - ``BUFx8_ASAP7_75t_L``
     - 339.4
     - 193.2
     - 6.6
     - 6.6
     - 6.6
     - 6.6
   * - fast
     - 5 ps
     - 339.4
     - 193.6
     - 7.4
     - 7.4
     - 7.4
     - 7.4
   * - fast
     - 45 ps
     - 339.4
     - 193.4
     - 6.0
     - 6.0
     - 6.0
     - 6.0

Setup inside the block does not move by as much as 0.1 ps over the range at any corner. Its launching and
capturing clock paths share the pin and a root buffer, and the timer removes the derate on that common part, so
the edge at the pin moves both ends of a path alike. Hold inside the block falls as the edge slows, by 3.6 ps
over the range at the slow corner and by 1.4 ps at the fast corner, where it is 6.0 ps at 45 ps against 6.6 ps
with the SDC's driver. Its worst path, from ``u_pixel_pipe.u_grain_side_delay.stages[93]`` to the scan input
of ``u_histogram.clear_addr[2]``, is launched through ``clkbuf_0_clk`` and captured through
``delaybuf_25_clk``, the two buffers on the ``clk`` net, so the common part ends at the pin. A slower edge at the
pin delays ``delaybuf_25_clk``, which stands beside the pin, by more than ``clkbuf_0_clk``, whose input edge is
already slowed by its wire. At the fast corner the capturing buffer's delay grows by 4.7 ps from 5 to 45 ps and
the launching one's by 3.3 ps. Over every path the figures also move with the port paths, because each port
budget counts from the clock arrival at one register, and the derates on that clock path and on the capturing
one get no such credit. The SoC times the port paths itself with the views, whose arcs count from an ideal edge
at the pin.

Both pins get the same transition in every case. A difference between the edges at ``clk`` and ``cfg_clk``
shifts the two insertion delays apart and uses up the window in `Clocks`_, and it was not timed. Setup in the
shift mode is left out, since it is over 6 ns at every corner.

``make clock-transition`` runs the 18 sessions, three at a time with two threads each, and writes the tables
above into ``build/clock_transition/clock_transition.rpt``. It times ``CLOCK_TRANSITION_ODB`` with
``CLOCK_TRANSITION_SPEF``, by default the ECO database ``$(ECO_WORK)/6_final.odb`` and the SPEF of its final
stage, and ``CLOCK_TRANSITION_LOW`` and ``CLOCK_TRANSITION_HIGH`` give the range. The baseline is compared with
the report of the sign-off run in ``CLOCK_TRANSITION_SIGNOFF`` (by default ``build/signoff/hdr_to_sdr_eco``),
and the target fails where a figure differs from sign-off's, is missing or cannot be read (a SPEF that does not
exist fails every session). The figures above come from r14e's database (SHA-256 7b7f8c61) with the scripts of
e5f0161, in a run of 6 minutes:

.. code-block:: sh

   make clock-transition ECO_WORK=<folder of the ECO run> CLOCK_TRANSITION_SIGNOFF=<its sign-off run>

The same command times each release's ECO database, and its figures replace those above together with the
name of the run.

Resets
------

``rst_n`` (on ``clk``) and ``cfg_rst_n`` (on ``cfg_clk``) are synchronous and active low. Each is registered at
its port, so its clock must run while it is asserted, and each is an ordinary timed input with the budget of its
group below. The SoC drives each from a register on the same clock.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - After the reset ends
   * - ``rst_n``
     - 16 ``clk`` cycles
     - initialization of about 2,400 ``clk`` cycles, with ``STATUS.INIT_BUSY`` high and every ready and valid
       output of the core low
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles
     - the first AXI4-Lite transfer is taken at the edge that the interface manual gives (section Resets)

Either reset may be asserted alone at any time, and the other domain keeps working. Neither depends on the
other, so they may be released in either order. Initialization takes its parameters from the committed set when
``rst_n`` ends. So for the first frame to use the SoC's own parameters, ``cfg_rst_n`` is released first, the
parameters are written and committed, and ``rst_n`` is released after that. Otherwise the first frames use the
reset values until a commit is taken in a frame gap.

Port budgets
------------

The budgets are the external delays of the functional SDC, counted from the clock edge at the mean arrival of the
block's registers. An input's budget is the time after that edge by which the SoC's signal has settled at the
pin, and an output's budget is the part of the period that the SoC keeps for its path from the pin. Every
minimum delay is 0, so the SoC holds each input until that edge and needs nothing of an output before it.
Sign-off drives every input with a ``BUFx4_ASAP7_75t_L`` and loads every output with 5 fF. In the shift mode
every port has 30% of the 10 ns shift period.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
   * - pixel inputs (``s_pix_tdata``, ``s_pix_tvalid``, ``s_pix_tuser``, ``s_pix_tlast``, ``m_pix_tready``)
     - west, east
     - ``clk``
     - 400
     -
   * - pixel outputs (``m_pix_tdata``, ``m_pix_tvalid``, ``m_pix_tuser``, ``m_pix_tlast``, ``s_pix_tready``)
     - east, west
     - ``clk``
     -
     - 450
   * - grain template stream (``s_grain_*``)
     - north
     - ``clk``
     - 550
     - 550
   * - ``rst_n``, ``scan_en``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - south
     - ``clk``
     - 400
     - 450
   * - AXI4-Lite, ``cfg_rst_n``, ``cfg_irq``
     - north
     - ``cfg_clk``
     - 1,000
     - 1,000
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - south
     - ``cfg_clk``
     - 400
     - 450

Views and corners
-----------------

``make handoff`` writes the views of the frozen database into ``build/handoff/hdr_to_sdr/`` and, once the ECO
level is built, those of its database into ``build/handoff/hdr_to_sdr_eco/``. ``HANDOFF_SIGNOFF`` (and
``ECO_SIGNOFF``) name the folder of a sign-off run of that database, whose IR drop report is copied. Without one
the drop is analyzed in the hand-off's typical session with the timer's default activity, which overstates the
power several times over (313 mW against sign-off's 75.9 mW on r11). ``ECO_ODB`` names another ECO database.

.. list-table:: Views of one level
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``gds/hdr_to_sdr.gds``
     - a copy of the flow's final GDS
   * - abstract
     - ``lef/hdr_to_sdr.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, as ORFS's abstract
   * - timing
     - ``lib/hdr_to_sdr_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in a session of each corner with only that corner's Liberty, from the functional
       SDC without ``set_driving_cell``
   * - netlist
     - ``verilog/hdr_to_sdr.v``
     - ``write_verilog``, without fill, decap and tap cells
   * - parasitics
     - ``spef/hdr_to_sdr_CORNER.spef``
     - ``extract_parasitics`` with the level's extraction rules
   * - constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - the committed SDC of each mode, as sign-off reads it, which takes its reference pins from the sign-off
       command's clock-arrival procedures
   * - constraints, resolved
     - ``sdc/hdr_to_sdr_MODE_CORNER.resolved.sdc``
     - ``write_sdc`` after reading the SDC at that corner
   * - reports
     - ``reports/``
     - timing per mode and corner, clock arrival, paths between the clocks, IR drop, Vt mix, the checks of the
       views and a manifest with the source database's checksum

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Liberty of the kit
     - Supply, temperature
     - Extraction rules
   * - slow
     - SS
     - 0.63 V, 100 C
     - the kit's rules, or the kit update's scaled rules for the ECO level
   * - typical
     - TT
     - 0.70 V, 25 C
     - as above
   * - fast
     - FF
     - 0.77 V, 0 C
     - as above

The kit has one set of extraction rules, which sign-off also applies at every corner, so the three SPEF files of
the frozen level are equal. The memories have one view, which is read at every corner with a 10% derate. Each
timing view includes the block's own derates of 5% on cells and wires and 10% on the memories, so the SoC should
not derate the copies' arcs again.

The timing views are of the functional mode. ``scan_en`` is held at 0 there and has no arc, and four outputs are
tied low (``m_pix_tdata[31:30]``, ``cfg_bresp[0]`` and ``cfg_rresp[0]``) and have none either. The shift mode
is covered by its SDC and timing reports only. The supply pins are ``pg_pin`` groups, and the cell's area is the
outline's. ``write_timing_model`` writes both differently, and the views are mended after it.

The views are checked when they are written, and any failure stops ``make handoff``. The abstract is read back
against the database (outline, class, every pin with its direction and shapes, the obstructions) and against the
netlist's ports. Each Liberty view is read back by OpenSTA and held to the abstract's pins, to an arc at every
timed pin, to its corner's supply, and to arcs that are faster at each faster corner. The layout must have
one top cell that fills the abstract's outline.

Clock arrival in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~

The views carry no budget and no reference arrival. Their setup and hold arcs are the block's own margins from
each input to the clock pin, counted from an ideal edge at the pin, and a view written with every budget moved by
100 ps was identical. The SoC sets its budgets from the mean over every register in `Insertion delay`_, times
the ports from the arcs and adds its own clock driver.

The mean over every register is computed by the sign-off procedures that the SDC calls, over 7,238 ``clk`` and
1,286 ``cfg_clk`` registers in r14. The port registers are a subset of them, and the hand-off's clock arrival
report gives both means, the one over every register in its ``reference`` column. The 352 ``clk`` port
registers of r14 arrive 3.9 to 5.2 ps before the mean of all ``clk`` registers, so the hand-off's functional
session reports a lower mean than sign-off's. Sign-off's ``BUFx8_ASAP7_75t_L`` on the clock pin delays both
means alike, by 12.6 ps at the slow corner and 5.0 ps at the fast corner. The ``cfg_clk`` port registers are
1,284 of its 1,286 registers, and both means agree within 0.1 ps.

The port registers include the ends of the scan chains. Each of the 14 ``clk`` chains has its first register on
a path from ``scan_in`` and its last on a path to ``scan_out``. These 28 registers join the 328 on functional
port paths, and a chain end that is one of those is counted once. Chains are ordered by placement, so the count
can change between layouts of the same netlist. In r11 no chain ended on a functional port register, which gave
356. In r12 and r14 the same four do, which gives 352.

.. list-table:: Chain ends on functional port paths (r12 and r14)
   :header-rows: 1

   * - Scan port
     - Register
     - Functional port
   * - ``scan_in[0]``
     - ``u_pixel_pipe.u_pixel_input.codes[27]``
     - ``s_pix_tdata[29]``
   * - ``scan_in[1]``
     - ``u_pixel_pipe.u_pixel_input.codes[18]``
     - ``s_pix_tdata[6]``
   * - ``scan_out[10]``
     - ``u_template_loader.bank_write_data[30]``
     - ``s_grain_tdata[30]``
   * - ``scan_out[11]``
     - ``u_template_loader.bank_write_data[39]``
     - ``s_grain_tdata[39]``

The 328 functional port registers are the same in every run. Their mean arrival at the slow corner with
sign-off's driver moved from 244.3 ps in r11 to 235.4 ps in r12 and 235.7 ps in r14, while the mean over all
registers stayed at 241.3, 241.1 and 241.4 ps.

``write_timing_model`` leaves out ``set_timing_derate``. From release 1.1 on, the hand-off therefore times every
setup, hold and clock-tree arc again with the SDC's derates and writes that value, and scales each
clock-to-output table by the ratio of its latest arrival with and without derates. It stops unless each setup,
hold and clock-tree arc, timed without derates, equals what ``write_timing_model`` wrote. The model is written
before anything else is timed in its session, because after a timing update its clock-to-output arcs came out
12 to 15 ps later than the timer's arrival. The views of release 1.0 (r12 and r12e) have both faults. The
views of release 1.1 below are those of r14 and r14e, written with both fixes, and their clock-tree arcs are
given in `Insertion delay`_ and `ECO level`_.

``make handoff-compare`` compares the views of a level with its extracted block. At each corner it times every
port twice with sign-off's drivers, loads and budgets, once on the block with the hand-off's SPEF and once
through one instance of the view in a top netlist. It reports the range of the view's slack less the block's
over the ports of each kind. A positive figure is slack that the view shows and the block does not have. Both
sessions count the budgets from an ideal edge plus the block's mean arrival over every register, because the
top netlist has no register to serve as the reference pin.

.. list-table:: Slack through the view less slack on the block, release 1.1 (r14, r14e) and release 1.0 (r12), ps
   :header-rows: 1

   * - Corner
     - Ports
     - Setup, r14
     - Hold, r14
     - Setup, r14e
     - Hold, r14e
     - Setup, release 1.0 views
     - Hold, release 1.0 views
   * - slow
     - inputs
     - 0.9 to 4.1
     - -2.6 to 0.4
     - 0.9 to 4.3
     - -2.8 to 0.5
     - 14.5 to 53.3
     - 13.3 to 23.5
   * - slow
     - functional outputs
     - 2.4 to 5.0
     - 44.9 to 156.9
     - 2.3 to 5.0
     - 45.3 to 161.5
     - 5.2 to 19.1
     - 38.7 to 143.4
   * - slow
     - scan outputs
     - 3.1 to 16.9
     - 40.4 to 67.5
     - 3.0 to 16.9
     - 41.7 to 68.2
     - 6.0 to 15.7
     - 37.8 to 58.6
   * - typical
     - inputs
     - 0.3 to 3.6
     - -2.8 to 0.3
     - 0.0 to 3.7
     - -2.9 to 0.5
     - 12.3 to 38.2
     - 9.2 to 17.5
   * - typical
     - functional outputs
     - 0.5 to 3.8
     - 34.2 to 118.8
     - 0.5 to 3.9
     - 34.4 to 122.3
     - 4.1 to 14.0
     - 29.2 to 106.9
   * - typical
     - scan outputs
     - 1.2 to 18.0
     - 26.6 to 48.9
     - 1.2 to 18.0
     - 27.4 to 49.8
     - 4.5 to 12.1
     - 29.8 to 44.0
   * - fast
     - inputs
     - -0.4 to 2.8
     - -2.5 to 1.3
     - -0.7 to 2.9
     - -2.5 to 1.5
     - 10.4 to 29.9
     - 7.3 to 14.6
   * - fast
     - functional outputs
     - -0.2 to 3.2
     - 28.2 to 98.2
     - -0.2 to 3.1
     - 28.4 to 100.4
     - 4.2 to 11.7
     - 23.4 to 87.0
   * - fast
     - scan outputs
     - 0.5 to 18.7
     - 18.8 to 38.6
     - 0.5 to 18.7
     - 19.6 to 39.3
     - 4.3 to 11.5
     - 24.4 to 36.0

With the views of release 1.1, the SoC keeps the highest setup figure of each row as setup margin at those
ports, and the highest hold figure of the inputs as hold margin. These remain from the drivers, whose transition
and load at each pin the views reduce to an ideal edge and a pin capacitance. The scan outputs read most at
``scan_out[15]``, whose port is reached over a long wire that the view's tables understate. Each output has one
clock-to-output arc, which is its latest path, so hold at the outputs must not be judged from the views.
Sign-off holds every output to its minimum delay of 0 ps from the mean arrival over every register, and the SoC
meets hold at the outputs by its budget.

The figures of release 1.1 are of r14's frozen database (SHA-256 beginning ``40bb0773``) and r14e's ECO
database (``7b7f8c61``), each with its own views, in runs of about 4 minutes each for the three corners with
the scripts of e5f0161. Those of release 1.0 are of r12's frozen database (``352fe478``) with its views.
Each run is one command:

.. code-block:: sh

   make handoff-compare COMPARE_VIEWS=<views folder> COMPARE_ODB=<its database> COMPARE_OUTPUT=<report folder>

``LEVEL`` (``hdr_to_sdr`` by default, or ``hdr_to_sdr_eco``) selects the level's database and its views in
``build/handoff/LEVEL``, ``COMPARE_VIEWS`` and ``COMPARE_ODB`` name others, and ``COMPARE_CORNERS`` limits the
corners. Each corner's report is ``reports/view_compare_CORNER.rpt`` under ``COMPARE_OUTPUT``, by default the
views' folder. The target fails on a missing file, a line of either session that it cannot parse, or a port
without a figure on either side, except ``scan_en`` and the four tied outputs, which have no arc.
``make handoff-selftest`` shows the comparison failing on a view session without a figure at ``cfg_irq`` and on
a line that it cannot parse. The views of each release are compared in the same way, and their figures replace
those of release 1.1 above together with the name of the run.

Current database
----------------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Database
     - Status
   * - ``hdr_to_sdr`` (frozen)
     - ``6_final.odb`` of run r14, SHA-256 beginning ``40bb0773``
     - signed off (verdict PASS)
   * - ``hdr_to_sdr_eco``
     - ``6_final.odb`` of run r14e, SHA-256 beginning ``7b7f8c61``
     - signed off (verdict PASS), the database to integrate

The ECO level (r14e) is the database to integrate, because it is timed on the kit update. The frozen level is
its source and the reference of its checks.

Run r14 is one ``make signoff`` in a fresh clone at commit e5f0161, started with an empty build folder. It built
and signed off the frozen level, then ran the kit update and the ECO on that level's database and signed off the
ECO level (r14e). The outline, memories, pins and straps above were read from r14's database and equal those of
release 1.0 (r12).

The hand-off's own timing sessions read the SPEF that they extract and the committed SDC of each mode, one
corner at a time. Their functional slacks equal sign-off's at every corner. Their shift slacks differ from
sign-off's (6,015.3 ps of setup and 23.9 ps of hold at the slow corner), and sign-off's figures stand.

.. list-table:: Worst slack in the hand-off's timing sessions (r14, ps)
   :header-rows: 1

   * - Corner
     - Functional setup
     - Functional hold
     - Shift setup
     - Shift hold
   * - slow
     - 15.3
     - 23.9
     - 6,072.4
     - 55.2
   * - typical
     - 144.5
     - 17.2
     - 6,333.6
     - 35.2
   * - fast
     - 196.9
     - 4.6
     - 6,476.5
     - 20.0

The Vt mix of r14 is 1.19% (1,001 of 84,321) of the standard cells in SLVT, against the specification's limit of
35%.

ECO level
~~~~~~~~~

The kit update bans 147 masters, which are the 35 cells rated ``xp33`` or weaker in each of the three Vt flavors
and the 42 SLVT flip-flops, scan flops, latches and clock gates. It also raises wire capacitance by 10% on M1 to
M3 and by 6% on M4 to M7, in the flow's layer RC and in the extraction rules. The ECO level is extracted, timed
and signed off with the scaled rules, and its hand-off views are written from them.

r14's frozen database contains no instance of a banned master, and on the scaled extraction it has no hold,
slew or capacitance miss, but its setup at the slow corner falls to 0.2 ps, below the ECO's goal of 12 ps. The
ECO (r14e) therefore swapped 11 combinational cells on the 35 paths under 12 ps from LVT to their SLVT twins,
which have the same footprint and pins, and replaced, moved and added no other cell. No net was touched or
rerouted, the wiring of all 84,793 nets is the frozen level's, and the clock tree kept its 826 cells and 9,666
sinks. The outline, memory placement, pins and straps above hold for the ECO level unchanged, as read from its
database. Its sign-off's frozen check (ports, pins, pin order, outline and clock tree) passed, the banned-cell
check found none among its 188,243 instances, and its eight memories keep the frozen level's names, origins
and orientations. Only its timing, power and IR drop differ, through the wire capacitance, 57.0 pF in all at
sign-off against the frozen level's 52.3 pF, and through the 11 swapped cells.

The hand-off's timing sessions of the ECO level read the SPEF that they extract with the scaled rules, and their
functional slacks equal the ECO level's sign-off at every corner. After the update and the swaps the slow
corner keeps 13.4 ps of setup, 1.9 ps less than the frozen level, and hold rises at every corner. In the shift
mode sign-off gives the ECO level 6,013.4 ps of setup and 27.0 ps of hold at the slow corner (6,015.3 and
23.9 ps on r14).

.. list-table:: Worst functional slack, frozen level (r14) and ECO level (r14e), ps
   :header-rows: 1

   * - Corner
     - Setup, r14
     - Setup, r14e
     - Hold, r14
     - Hold, r14e
   * - slow
     - 15.3
     - 13.4
     - 23.9
     - 27.0
   * - typical
     - 144.5
     - 140.9
     - 17.2
     - 19.6
   * - fast
     - 196.9
     - 193.2
     - 4.6
     - 6.6

Hold at the fast corner, 4.6 ps on r14 and 6.6 ps on r14e, stays under the 8 ps that release 1.1 aimed for.
On both levels it binds at one scan hop, from ``u_pixel_pipe.u_grain_side_delay.stages[93]`` to the scan input
of ``u_histogram.clear_addr[2]``, which the ECO left alone because its hold repair works to a margin of 2 ps.

.. list-table:: Paths between the clocks, functional mode, both pins in phase (r14e, ps)
   :header-rows: 1

   * - Corner
     - ``clk`` to ``cfg_clk``, setup
     - ``clk`` to ``cfg_clk``, hold
     - ``cfg_clk`` to ``clk``, setup
     - ``cfg_clk`` to ``clk``, hold
   * - slow
     - 426.8
     - 66.8
     - 530.3
     - 65.9
   * - typical
     - 576.1
     - 46.2
     - 657.4
     - 39.7
   * - fast
     - 659.1
     - 35.5
     - 728.4
     - 21.1

The window for ``cfg_clk`` is therefore at most 35 ps after ``clk`` and at most 21 ps before it, 1 ps less on the
late side than the frozen level's, with both bounds again set at the fast corner.

The clock tree is the frozen level's, and the added wire capacitance makes it slightly slower. The project's own
check reads the scaled rules on the ECO level and takes insertion and skew over all 8,534 clock sinks of both
clocks together, memories included. The specification's caps are 350 ps of insertion and 80 ps of skew, and its
own target for clock-pin slew is 54 ps at the typical corner.

.. list-table:: Clock tree over every sink, frozen level (r14) and ECO level (r14e), ps
   :header-rows: 1

   * - Corner
     - Latest arrival, r14
     - Latest arrival, r14e
     - Skew, r14
     - Skew, r14e
     - Clock-pin slew, r14
     - Clock-pin slew, r14e
   * - slow
     - 288.6
     - 291.9
     - 65.5
     - 65.9
     - 42.3
     - 42.3
   * - typical
     - 230.8
     - 232.6
     - 55.0
     - 54.7
     - 31.1
     - 31.2
   * - fast
     - 204.8
     - 206.4
     - 53.7
     - 53.5
     - 28.3
     - 29.5

Sign-off's clock-pin slew over the 8,524 register pins at the typical corner is 29.6 ps on the ECO level
(29.0 ps on r14). The ECO level's views carry its own insertion delay, measured as for the frozen level in
`Insertion delay`_, and the SoC balances its tree to these figures.

.. list-table:: Insertion delay from the clock pins (r14e, ps)
   :header-rows: 1

   * - Corner
     - Clock
     - View's arcs, min and max
     - Port registers, earliest
     - Port registers, mean
     - Port registers, latest
     - Mean over every register, with sign-off's driver
   * - slow
     - ``clk``
     - 180.4 to 278.3
     - 180.4
     - 225.9
     - 270.0
     - 244.0
   * - slow
     - ``cfg_clk``
     - 200.6 to 265.8
     - 200.6
     - 239.9
     - 265.8
     - 243.3
   * - typical
     - ``clk``
     - 145.3 to 224.0
     - 145.3
     - 181.9
     - 220.9
     - 193.9
   * - typical
     - ``cfg_clk``
     - 156.3 to 207.2
     - 156.3
     - 187.2
     - 207.2
     - 189.5
   * - fast
     - ``clk``
     - 126.6 to 200.7
     - 126.6
     - 159.6
     - 197.5
     - 168.6
   * - fast
     - ``cfg_clk``
     - 134.3 to 177.4
     - 134.3
     - 160.1
     - 177.4
     - 161.8

Power and IR drop are sign-off's, at the typical corner with the same workload as in `Power`_ and on the scaled
extraction. They are estimates for the same reason. Two copies of the ECO level draw 152.9 mW, about 218 mA at
0.70 V. The worst drop of each rail lies at the same place as on r14.

.. list-table:: Power and static IR drop of one copy, frozen level (r14) and ECO level (r14e), estimate
   :header-rows: 1

   * - Figure
     - r14
     - r14e
   * - total power (mW)
     - 76.3
     - 76.5
   * - clock tree (mW)
     - 14.8
     - 14.9
   * - registers (mW)
     - 9.2
     - 9.2
   * - logic (mW)
     - 6.4
     - 6.4
   * - memories (mW, estimate)
     - 45.9
     - 45.9
   * - of the total, leakage (mW)
     - 1.2
     - 1.2
   * - ``VDD`` drop
     - 1.18%, 8.3 mV
     - 1.18%, 8.3 mV
   * - ``VSS`` drop
     - 1.32%, 9.2 mV
     - 1.32%, 9.2 mV

The Vt mix of r14e is 1.20% (1,012 of 84,321) of the standard cells in SLVT, the frozen level's 1,001 and the
11 swapped cells. The ECO level's views
passed the same checks as the frozen level's (abstract, Liberty read-back, layout).
