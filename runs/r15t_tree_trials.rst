r15t: memory clock gates and lockup latches at the tree
=======================================================

r15t is four runs of the tree stage on one placed database of release 1.2's RTL (memory clock gates in,
bb0b001), at 8 threads, each judged on the placement estimate before the release run r15 was started. The
figures of the clock tree come from the project's clock tree script on the tree database, the rest from the
flow's log. Synthesis and placement are the release run's (14,158 um2 synthesized, 51% placed).

Gate on the net above the leaf (r15t1)
--------------------------------------

Each memory's gates took the place of release 1.1's memory clock buffer, on the net that drives the nearest
register leaf buffer. The LVT gate is slower than the SLVT leaf buffer beside it, so every memory pin arrived
about 30 ps after its leaf's registers and after the latest register of the block:

.. code-block:: text

   clock balance, tree as built: 8534 sinks, 260.0 to 335.3 ps, spread 75.3 ps; 1% to 99%: 268.6 to 306.4 ps
   clock balance: 62 delay buffers ahead of early sinks
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 870 hold buffers.

The balancing then put 72 delay buffers ahead of early sinks, towards the memories. The hold repair after the tree stopped at
-8.1 ps on ``u_scale_bank[1].u_sram.u_macro/addr_in[6]``, whose 50 ps of input hold the late memory clock made
harder. The gates' own clock pins stood 30 to 58 um from the driver of that net, and the clock tree script read
73.8 ps of slew there at the typical corner against the 54 ps target (75.9 ps slow, 77.0 ps fast). The
flow put 302 lockup latches on the chains.

Gate two levels above the leaf (r15t2)
--------------------------------------

A memory pin later than its leaf's registers by more than 12 ps (about half a tree stage) moved its gates one
level up the tree. Every memory moved once, and its pins then arrived 2 to 15 ps before the leaf's registers.
The tree spread fell to 51.6 ps with no delay buffer, the hold repair ended at its 18 ps margin with 6,475
buffers, and 270 latches went in. The gates' clock pins, now on a net that spans up to 74 um, read 51.2 ps of
slew at the typical corner, too close to the 54 ps target for the kit update's wire capacitance.

Buffer and gate (r15t3)
-----------------------

Each memory's gates were given a ``BUFx12f`` SLVT buffer of their own, placed halfway between the driver of
the net it hangs on and the gates, and the same rule moved the buffer up the tree. Every memory settled three
levels above its leaf, with its pins 10.5 ps early to 10.4 ps late against the leaf's registers. The tree
spread was 50.1 ps, with 6,632 hold buffers. With the script now reading the input of every tree buffer for
information, the worst was the root of the ``cfg_clk`` tree:

.. code-block:: text

   clock tree func typical: worst slew at a tree buffer's or inverter's input 119.8 ps (clkbuf_0_cfg_clk/A)

The flow's ``cfg_clk`` delay buffer (a ``BUFx4``) stood at the port and drove the 135 um of wire to the root
buffer alone. This was so in release 1.1 as well (92.5 ps at the typical corner on r14's extraction), and the
script did not read it then.

Delay halfway to the cfg_clk root (r15t4)
-----------------------------------------

The ``cfg_clk`` delay buffers now stand halfway between the port and the tree's root buffer. This is the
release run's flow (7b6d90e).

.. list-table:: Clock tree script on the tree database, placement estimate, ps
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Skew
     - Slew at a sink
     - Slew at a gate
     - Slew at a buffer's input
   * - SS
     - 269.9
     - 310.1
     - 40.3
     - 53.7
     - 39.6
     - 88.7 (``clkbuf_0_cfg_clk/A``)
   * - TT
     - 209.2
     - 250.0
     - 40.8
     - 44.7
     - 36.2
     - 67.9 (``clkbuf_leaf_3_clk_regs/A``)
   * - FF
     - 172.7
     - 220.8
     - 48.1
     - 45.8
     - 35.7
     - 70.8 (``clkbuf_leaf_3_clk_regs/A``)

The script passed at every corner and mode, with 8,809 sinks (8,524 flops, 275 lockup latches and the ten
memory pins). The memory gate query and the scan shift through all 16 chains with the latches in passed on
the same database. The tree as built spread 40.3 ps against 62.1 ps in r14, with 7,201 hold buffers after the
tree against 7,147.

.. list-table:: The four trials
   :header-rows: 1

   * - Trial
     - Memory pins against their leaf
     - Tree spread as built
     - Gate clock-pin slew, TT
     - Latches
     - Hold buffers after the tree
   * - r15t1
     - about +30 ps
     - 75.3 ps
     - 73.8 ps
     - 302
     - 870, stopped at -8.1 ps
   * - r15t2
     - -15 to +1 ps
     - 51.6 ps
     - 51.2 ps
     - 270
     - 6,475
   * - r15t3
     - -10.5 to +10.4 ps
     - 50.1 ps
     - about 36 ps
     - 270
     - 6,632
   * - r15t4
     - -10.5 to +10.4 ps
     - 40.3 ps
     - 36.2 ps
     - 275
     - 7,201

Power on the tree database
--------------------------

``make power-windows`` ran the bench's workload on the netlist of r15t4's tree database, with its wiring
estimated from placement and no routing or hold repair after global routing, and timed it at the typical corner
as sign-off does, the specification's macro power added. On r14's final database the same script gave
76.27 mW for the whole workload against sign-off's 76.29 mW, and read the clock tree 0.64 mW higher on the
placement estimate than on the extraction.

.. list-table:: Power of r15t4 on the placement estimate, mW
   :header-rows: 1

   * - Window
     - r14 (extracted)
     - r15t4 (estimate)
   * - whole workload
     - 76.27
     - 57.6
   * - active video
     - 84.06
     - 70.9
   * - frame gap
     - 69.99
     - 44.8
   * - 3840 x 2160 at 120 frames/s
     - 83.99
     - 70.8

The memories' views fell from 27.94 to 8.84 mW, which is what counting each memory clock pin's enabled cycles
in an RTL simulation of the workload predicted (7.80 mW for the ten pins against 26.90 mW).

Not judged here: hold after global routing and at sign-off, and the memory pins' hold at the fast corner on the
extraction, which need the routed block. Buffer inputs over 54 ps are reported, not limited: the
target is on clock pins, and release 1.1's trunks read the same on its extraction.
