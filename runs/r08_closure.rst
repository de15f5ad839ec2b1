r08: closure from a clean checkout
==================================

r08 is the first ``make signoff`` from a clean checkout with an empty build folder. It was run in a fresh clone
at 134044b (flow d0bf801 with the stage stamps of eb2c619, RTL 435f303), at 8 threads, and rebuilt every stage
from synthesis. Synthesis gave the same 72,577 cells as r05. The fixes below came from reading r07, and the
tree-step experiments that sized them were run on r07's placed database (placement is unchanged by them).

Clock-pin slew
--------------

r07 missed sign-off's 60 ps at one clock pin at the typical corner. A scratch timing session on sign-off's TT
parasitics listed every clock pin's slew. Only two leaves had pins over 54 ps, and both also clocked a memory:

.. code-block:: text

   60.6  u_histogram.write_valid$_SDFF_PP0_/CLK            clknet_leaf_21_clk_regs   18 loads  (u_hist_bank[0] wclk, rclk)
   57.8  u_frame_sequencer.word_index[0]$_SDFFCE_PN0P_/CLK  clknet_leaf_21_clk_regs
   55.0  u_frame_sequencer.u_curve.scale_write_addr[0]/CLK  clknet_leaf_105_clk_regs  17 loads  (u_scale_bank[0] clk)
   47.0  u_frame_sequencer.state[4]$_DFF_P_/CLK             clknet_leaf_21_clk_regs
   40.6  u_frame_sequencer.step[1]$_SDFF_PP0_/CLK           clknet_leaf_111_clk_regs

A memory's clock pin sits on the macro's west edge, so its branch of the leaf runs out of the register cluster,
and the far registers on the same net see the slow edge. Each memory now has a ``BUFx4f`` (SLVT) of its own
placed 2 um west of its clock pins, driven by the net that drives its nearest register leaf, so it arrives one
buffer after that net like the leaf itself and no register leaf carries a memory. The project's clock script now
runs the typical corner as well and fails any clock pin over 54 ps there (it reads 60.6 ps on r07, as sign-off
does).

Hold repair volume
------------------

r07 carried 15,677 hold buffers in the routed netlist (12,534 after the tree, 3,143 after global routing). A
scratch script followed each chain of hold buffers to the pins it ends on:

.. list-table::
   :header-rows: 1

   * - End of a hold-buffer chain
     - Pins
   * - scan input, launching flop on the same leaf
     - 3,152
   * - scan input, launching flop on another leaf
     - 4,122
   * - data input of a flop
     - 883
   * - memory input (address, data, enables)
     - 545
   * - input of a logic gate ahead of an endpoint
     - about 3,500

The scan paths are timed at the functional period, but hold does not depend on the period, so the period is not
the cause. Two causes were found.

- The chains are stitched by location at global placement, before the tree exists, so 4,502 of the 8,508 shift
  hops crossed from one leaf to another, whose arrivals differ by up to the tree's skew.
- A shift hop inside a leaf has 15 to 25 ps of hold slack on the placement estimate (clock-to-QN plus wire less
  the scan input's hold and the 8 ps of hold uncertainty), so the 25 ps margin itself called for buffers on most of
  them.

The margin was then derived from the measured gap. For every endpoint, the hold slack of r07's database after the
tree (placement estimate, fast corner, flow's SDC) was set against sign-off's (routed, fast corner, extracted):

.. list-table::
   :header-rows: 1

   * - Endpoints with less than 40 ps after the tree
     - Count
     - Worst fall
     - 1% fall
   * - scan inputs
     - 8,252
     - 11.9 ps
     - 4.6 ps
   * - flop data inputs
     - 4,114
     - 25.6 ps (one endpoint; 10.3 ps at 0.1%)
     - 8.2 ps
   * - memory inputs
     - 579
     - 11.3 ps
     - 10.9 ps

The single 25.6 ps fall was caught by the repair after global routing. A margin of 12 ps covers the rest, and
6 ps more leaves room for flat timing at the top, which reads hold inside a block 4 to 6 ps worse than the block
alone. The margin is 18 ps. The chains are now put in order of falling leaf arrival after the tree, each leaf's
flops in a nearest-neighbour walk (``flow/scan_order.tcl``), keeping each chain's flops and ports.

The tree step was rerun on r07's placed database for each setting (flow d0bf801, the same tree in every case):

.. list-table::
   :header-rows: 1

   * - Scan order, hold margin
     - Hops between leaves
     - Hold endpoints after the tree
     - Hold buffers after the tree
   * - by location, 25 ps (r07)
     - 4,502
     - 10,174
     - 12,534
   * - by leaf arrival, 25 ps
     - 877
     - 9,720
     - 10,009
   * - by leaf arrival, 20 ps
     - 877
     - 6,300
     - not run to the end
   * - by leaf arrival, 18 ps
     - 877
     - 5,208
     - 4,539
   * - by leaf arrival, 15 ps
     - 877
     - 2,255
     - 2,069

The memories' address and data inputs need 50 ps of hold at every corner in their views, so their buffers
(545 pins in r07) stay whatever the margin.

Supply grid
-----------

r07's VDD drop peaked at 13.1 mV (1.87%) at ``clkbuf_4_12__f_u_pixel_pipe.u_grain_synth.gclk`` (207.3, 83.4),
in the 10 um channel between the template macros, where three of the grain synthesizer's gated-clock buffers sit
at the east end of the rails. The M1 voltages along that row fall from 0.691 V at x = 204.8 to 0.687 V at the
rail's end at 209.3, so the rails there were fed from their west end only. The VDD M7 strap at x = 208.8, 1.02 um
from the east template macro, had 100 via stacks to the rails where a full-height strap has 222. pdngen takes the
core grid's stacks out of a macro's halo widened by the strap, and the memory grid's halo was 1 um. A scratch
pdngen run per setting counted the stacks on every strap:

.. list-table::
   :header-rows: 1

   * - Memory grid halo
     - Stacks on the strap at x = 208.8
     - Other straps changed
   * - 1.0 um (r07)
     - 100
     -
   * - 0.2 um
     - 222
     - none
   * - 2.0 um
     - 62
     - straps beside the other macros lost stacks too

The halo is now 0.2 um. The rows stop 1 um from every macro, so no stack comes nearer to a macro than that.

Result
------

Synthesis, floorplan and placement came out as in r07 (72,577 cells, 51.42% placed). The tree step reordered
the chains (4,502 hops between leaves before, 877 after) and repaired hold at 5,208 endpoints with 4,539
buffers, against 12,534 in r07; global routing added 291 more (3,143 in r07), with 0 overflow and +0.94 ps of
setup. Detailed routing ended with 0 markers. Sign-off (``make signoff`` in the clone) ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack   hold/func/FF -0.001099 ns, u_pixel_pipe.u_grain_synth.valid[2]$_SDFF_PP0_/QN to
                 u_frame_sequencer.u_curve.scale_step[4]$_DFFE_PP_/SI; 1 of 17814 endpoints miss
   OPEN  clocks  slew/func/TT fail 61.416 ps (at most 60), u_pixel_pipe.u_pixel_input.out_valid$_SDFF_PP0_/CLK
   FAIL  record  cell_area_um2 11162 (11477), power_mw 80.373 (76.183), wire_length_um 3.3566e+05 (3.2359e+05)
   PASS  ir      drop/VDD 1.1799 %, drop/VSS 1.6353 % at clock_delay_19726770 (111.186, 32.94)

The memories never got their buffers. The tree step's log has ``[WARNING STA-0363] pin
'u_gain_bank\\[0\\].u_sram.u_macro/clk' not found`` and ``[WARNING RSZ-3015] insertBufferBeforeLoads: no loads
specified`` for each memory: the pin names went to ``get_pins`` inside a Tcl list, which escaped their brackets
once more. The memory pins stayed on the nets that drive their nearest leaves, up to 50 um of wire from their
drivers, so the latest sink moved from 307.8 to 383.4 ps on the placement estimate, and balancing added 2,013
delay buffers (1 in r07) to bring the rest of the tree towards it. Those buffers cost 4.2 mW and most of the SLVT
share (3.72% against 1.18%). One of them drives eight early sinks of a leaf spread over 30 um, which is the pin
at 61.4 ps, and the same skewed tree left the scan hop at -1.1 ps. The VDD drop fell from 1.87% to 1.18% with the
stacks back beside the template macros. VSS peaked at one of the new delay buffers.

The pins are now looked up literally (``sta::find_pin``), and the tree step stops if a memory pin is not on a
buffer of its own. Hold is also repaired once more on the extracted database in the final stage, to 5 ps
(``flow/route_repair.tcl``), with only the touched nets rerouted. r09 is the next clean run.
