r15: release 1.2 candidate, frozen level
========================================

r15 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder at 7b6d90e, at
8 threads, started at 02:16. It is release 1.2's RTL (memory clock gates) and flow (gates behind a buffer of
their own on the register tree, lockup latches on scan hops out of a gate's tree, ``cfg_clk`` delay halfway to
its root). Synthesis to the tree gave r15t4's results.

Sign-off failed on one goal, the die area, and every other group passed:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 29788 (at most 29660)
   SIGNOFF FAIL hdr_to_sdr (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan script derived the outline from the synthesized netlist at 52% utilization. The memory gates and
the netlist's other changes added 19.2 um2 of logic (9,480.1 against 9,460.9 um2), which took the die one row
taller and twice as wide, from 243.54 x 121.77 um to 244.08 x 122.04 um. The pins and the macro columns
moved with it, by up to 0.54 um, so r15 keeps neither the outline nor the pin positions of release 1.1, and it is
not a release. No check before sign-off held the outline: the floorplan check in CI tested only the aspect
ratio, and ``signoff run --early`` does not judge goals. From 07d7f97 the floorplan keeps the frozen outline and
derives only the columns, and the floorplan check fails on any other outline (it fails on r15's placed
database and passes on r14's). The floorplan that the flow writes now equals r14's in every value.

Everything below is r15 as built, with its larger outline. The memory clock gating, the tree and the hold
figures are not expected to move by more than the run-to-run noise of a rebuild on the frozen outline, but that
has not been run.

Tree and routing
----------------

The tree stage placed the ten memory gates' buffers three levels above their leaves, as in r15t4, and put 275
lockup latches on the chains. Global routing ended with no overflow. The repair after global routing held hold
to 26 ps on its estimate and took 36 minutes, and detailed routing went from 21,064 markers after the first
pass to 0, in 70 minutes (r14: 92). The final stage's extraction gave:

.. code-block:: text

   eco slack, routed, slow: setup 19.4 ps hold 35.9 ps
   eco slack, routed, fast: setup 201.3 ps hold 8.3 ps
   eco 04:32:16: worst hold slack 8.3 ps, no repair under the 2 ps margin

Memory clock gates
------------------

The own query (``make memory-gates``) on r15's final database finds every macro clock pin driven by an
``ICGx5_ASAP7_75t_L`` gate of its own, and each memory's gates on a buffer of their own:

.. code-block:: text

   pin                                      gate                                               master             gate clock net
   u_gain_bank[0].u_sram.u_macro/clk      u_gain_bank[0].u_sram.u_clock_gate.u_icg         ICGx5_ASAP7_75t_L  memory_clock_04874
   u_gain_bank[1].u_sram.u_macro/clk      u_gain_bank[1].u_sram.u_clock_gate.u_icg         ICGx5_ASAP7_75t_L  memory_clock_14875
   u_hist_bank[0].u_sram.u_macro/rclk     u_hist_bank[0].u_sram.u_read_clock_gate.u_icg    ICGx5_ASAP7_75t_L  memory_clock_24876
   u_hist_bank[0].u_sram.u_macro/wclk     u_hist_bank[0].u_sram.u_write_clock_gate.u_icg   ICGx5_ASAP7_75t_L  memory_clock_24876
   u_hist_bank[1].u_sram.u_macro/rclk     u_hist_bank[1].u_sram.u_read_clock_gate.u_icg    ICGx5_ASAP7_75t_L  memory_clock_34877
   u_hist_bank[1].u_sram.u_macro/wclk     u_hist_bank[1].u_sram.u_write_clock_gate.u_icg   ICGx5_ASAP7_75t_L  memory_clock_34877
   u_scale_bank[0].u_sram.u_macro/clk     u_scale_bank[0].u_sram.u_clock_gate.u_icg        ICGx5_ASAP7_75t_L  memory_clock_44878
   u_scale_bank[1].u_sram.u_macro/clk     u_scale_bank[1].u_sram.u_clock_gate.u_icg        ICGx5_ASAP7_75t_L  memory_clock_54879
   u_template_bank[0].u_sram.u_macro/clk  u_template_bank[0].u_sram.u_clock_gate.u_icg     ICGx5_ASAP7_75t_L  memory_clock_64880
   u_template_bank[1].u_sram.u_macro/clk  u_template_bank[1].u_sram.u_clock_gate.u_icg     ICGx5_ASAP7_75t_L  memory_clock_74881
   memory clock gates: PASS, 10 clock pins of 8 macros, each on a gate of its own

Hold
----

The scan hop that missed 8 ps in r14 now has a lockup latch. At the fast corner the worst endpoints are the
template banks' data pins, the same pins that review case 22 names, and 5 endpoints are under 12 ps:

.. code-block:: text

   0.0083 u_template_loader.bank_write_data[23] -> u_template_bank[1].u_sram.u_macro/wd_in[23]

On that path the memory's clock arrives at 170.4 ps through its buffer and gate, and the launch register's at
142.1 ps through the loader's gate.

The flow's messages count 7,201 hold buffers after the tree and 6,075 after global routing, 13,276 in all. For
r14 they counted 7,147 and 1,244, the 8,391 that release 1.1 reported, but r14's final database holds 13,198
hold buffers (962.1 um2): the repair after global routing added 6,051, and its message gave only its last pass.
r15's final database holds 13,276 (967.8 um2), so the two releases take the same hold repair. By what each
buffer drives:

.. list-table:: Hold buffers in the final database
   :header-rows: 1

   * - Load
     - r14
     - r15
   * - another hold buffer
     - 3,367
     - 3,563
   * - a scan input
     - 6,744
     - 6,552
   * - a lockup latch's data input
     -
     - 210
   * - a flop's data input
     - 886
     - 903
   * - a memory pin
     - 464
     - 347
   * - other cells
     - 3,304
     - 3,378
   * - total (area)
     - 13,198 (962.1 um2)
     - 13,276 (967.8 um2)

The latches took 192 buffers off the scan inputs and needed 210 on their own data inputs, because a latch
closes on the launch flop's own edge. Cell area is 11,379.9 um2 against 11,303.3 um2.

Sign-off figures
----------------

.. list-table:: Sign-off slack, ps (func; shift setup in brackets; hold is the same in both modes)
   :header-rows: 1

   * - Corner
     - Setup, r14
     - Setup, r15
     - Hold, r14
     - Hold, r15
   * - SS
     - +15.3 (+6,015.3)
     - +19.4 (+4,740.2)
     - +23.9
     - +35.9
   * - TT
     - +144.5 (+6,290.1)
     - +148.0 (+4,802.1)
     - +17.2
     - +24.8
   * - FF
     - +196.9 (+6,438.8)
     - +199.8 (+4,833.4)
     - +4.6
     - +8.3

Shift setup fell by 1.3 ns because a hop through a lockup latch has half the shift period.

.. list-table:: Sign-off power at TT, bench workload, mW
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - ``power_mw``
     - 76.3
     - 57.2
   * - ``clock_power_mw``
     - 14.8
     - 14.7
   * - ``sequential_power_mw``
     - 9.2
     - 9.3
   * - ``combinational_power_mw``
     - 6.4
     - 6.4
   * - ``macro_power_mw``
     - 45.9
     - 26.8
   * - ``leakage_power_mw``
     - 1.2
     - 1.2

``power/instances.tsv`` gives the eight memories 27.94 mW in r14 and 8.84 mW in r15. In r14 26.90 mW of that
was the ten clock pins (2.69 mW each), and in r15 the memories' rows range from 0.73 to 1.96 mW. The other
18.0 mW of ``macro_power_mw`` is the specification's assumed macro power, the same in both.

.. list-table:: Other figures, r14 against r15
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - clock tree, own script, slow: latest, skew
     - 288.6, 65.5 ps
     - 294.8, 56.5 ps
   * - typical, fast: skew
     - 55.0, 53.7 ps
     - 47.7, 53.2 ps
   * - clock-pin slew, TT (sinks and gates)
     - 31.1 ps
     - 36.7 ps
   * - IR drop
     - VDD 1.18%, VSS 1.32%
     - VDD 1.17%, VSS 1.26%
   * - SLVT share
     - 1.19%
     - 1.19% (1,010 of 84,805)
   * - memory clock pins on a gate of their own
     - none
     - 10 of 10 (own query)

The own checks passed: SLVT share, utilization (51.26%), the scan shift through all 16 chains with the latches
in, the four-state reset simulation, the clock tree at every corner and mode, and the memory gate query.

Placement and tree on the frozen outline (r16p)
-----------------------------------------------

The working build was taken from r15's synthesized netlist through placement and the tree at 07d7f97, at
6 threads. The floorplan kept 243.54 x 121.77 um and the placed database equals r14's placed database in the
die, in every pin shape and in every macro's origin and orientation (a dump of the three compared line by line:
555 lines equal, against 491 that differ on r15). The floorplan check passed (52.01% at the start of placement,
51.48% placed), and so did the macro check against r14.

At the tree every memory settled three levels above its leaf again, its pins within 7.1 ps of the leaf's registers, and 316 lockup latches went in, with 6,786 hold buffers. The tree as built spread 71.3 ps and the
balancing took it to 62.0 ps (r15: 40.3 ps). The clock tree script on the placement estimate passed insertion
and skew (315.1 ps, 62.0 ps slow) and the memory gate query passed, but one register clock pin read 57.0 ps of
slew at the typical corner, over the 54 ps target (``u_pixel_pipe.u_grain_side_delay.stages[412]``, a register
on a region tree of the grain delay line). On r15 the same script read 44.7 ps on the estimate and 36.7 ps on
the extraction, so the routed block is expected to meet the target, but that has not been run.

Global routing followed, and was stopped before detailed routing. It ended with no overflow on any layer, and
the repair after it held hold to 26.0 ps on its estimate with 6,358 buffers in 39 minutes (r15: 6,075 in 36).

Not run: detailed routing and sign-off on the frozen outline (a full release run), ``--release`` and the
hand-off.
