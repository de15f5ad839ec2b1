HDR-to-SDR converter specification
===================================

``hdr_to_sdr`` converts a PQ-coded BT.2020 R'G'B' stream into BT.709 SDR codes at one pixel per clock cycle.
It adds film grain scaled by the output luma, and it adapts its tone curve between frames from a histogram of
the peak component. It is a hard macro on ASAP7, placed twice in the decoder SoC, with one flat level, a core
clock ``clk`` at 1.0 GHz, a register clock ``cfg_clk`` at 500 MHz and eight SRAM macros. The ports and
registers are specified in the interface manual. This document gives the data path, the number formats, the
frame sequencing, the clocking, the resets, the floorplan, the power and the test plan.

Pixel pipeline
--------------

A pixel enters the input register when ``s_pix_tvalid`` and ``s_pix_tready`` are both high at a rising edge of
``clk``. It then passes one register stage per enabled cycle through the units below and leaves from the output
register. Every stage advances together on one pipe enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Stages
   * - ``pixel_input``
     - input register, code saturation, frame position, frame checks
     - 1
   * - ``pq_decoder`` (three)
     - PQ code to 24-bit linear light, uniform segments
     - 5
   * - ``color_matrix``
     - 3x3 matrix, two-stage multiplies, sum, round and clip
     - 4
   * - ``peak_encoder``
     - maximum of R, G and B, normalization, octave-spaced PQ encoder
     - 6
   * - ``gain_lookup``
     - gain bank read, capture, interpolation with the four fraction bits
     - 4
   * - ``gain_apply``
     - three 24 x 16 multiplies in two stages, clip
     - 3
   * - ``bt709_encoder`` (three)
     - normalization, octave-spaced BT.709 encoder
     - 6
   * - ``grain_synth``
     - luma, scale bank read and interpolation, template byte, grain times scale
     - 5
   * - ``output_stage``
     - grain add and clip, output register with skid buffer
     - 2

The latency is exactly 36 cycles: a pixel whose input handshake happens at edge *t* is presented on
``m_pix_tdata`` with ``m_pix_tvalid`` high from edge *t* + 36, when ``m_pix_tready`` has been high. Edge
*t* + 36 is the first edge that samples the beat, so with ``m_pix_tready`` high its output handshake happens
there. The input register is the first of the 36 stages. The specification's limit is 42 cycles, so six cycles remain for later timing fixes. The linear R, G and B values
wait in a ten-stage delay line beside ``peak_encoder`` and ``gain_lookup``, and the BT.709 codes in a five-stage
delay line beside ``grain_synth``.

Pipe enable and output stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stage holds an output register and a one-entry skid buffer. The pipe enable is the inverse of the
skid buffer's valid flag, which is a register, so the enable that fans out to every stage clock gate comes
straight from a flip-flop. A pixel that reaches the output stage while the output register is full and
``m_pix_tready`` is low goes into the skid buffer, and the pipe stops in the next cycle. The skid buffer
empties into the output register when the output register is taken. So the pipe advances, bubbles included,
until a valid pixel waits at the output, whatever ``m_pix_tready`` does, and a receiver may hold
``m_pix_tready`` low until it sees ``m_pix_tvalid``.

The enable drives one stage-level clock gate per unit (``clock_gate``). Each gate also opens while the unit's
local reset is asserted, so a synchronous reset reaches every register when the output is stalled. Only control
registers have a reset. Datapath registers travel with a valid bit.

Every pixel carries the bank selects and the grain flag of its frame with it, so no bank changes under a pixel
in flight. Each read point of a single-port bank reads only for a valid pixel. While the enable is low, a read
point whose pixel is valid presents the same address again with the chip enable high, so the macro reads the
same word again. Active banks are never written during a frame, so the re-read is exact.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input code
     - 12-bit PQ code per component. A lane whose bits 15 to 12 are not zero saturates to 4095.
   * - HDR linear light
     - 24-bit unsigned, 16,777,215 is 10,000 cd/m2
   * - matrix coefficient
     - s1.14, 16-bit two's complement
   * - peak code
     - 12-bit PQ code of the largest linear component. Bits 11 to 4 are the bin, bits 3 to 0 the fraction.
   * - gain
     - u2.14, so 16,384 is one. An SDR pixel keeps its HDR level in cd/m2 at a gain of 6,400.
   * - SDR linear light
     - 16-bit unsigned, 65,535 is 100 cd/m2 (SDR white)
   * - output code
     - 10-bit BT.709 code, narrow range (64 is black, 940 is white)
   * - luma
     - 10-bit, from the output codes with the BT.709 weights
   * - grain sample
     - signed 8-bit template byte
   * - grain scale
     - u2.14, 16-bit
   * - percentile, smoothed
     - u8.8 bin position

Evaluators
----------

The three converters share one quadratic evaluator module. A segment index selects three signed coefficients
``c0``, ``c1`` and ``c2`` of 26 bits, and an unsigned fraction ``t`` of ``F`` bits gives

.. code-block:: text

   p = (c2 * t) >>> F
   y = c0 + ((t * (c1 + p)) >>> F)
   y = min(max(y, 0), 2**W - 1)

``>>>`` is an arithmetic shift (rounding towards minus infinity) and every intermediate is exact, which the
widths below guarantee. ``SEGMENTS`` sets the number of segments per evaluator. It takes the values 16, 32 and
64, because the segment boundaries fall on whole bits of the input. ``P = SEGMENTS / 16`` is the number of
segments per octave and ``p = log2(P)``.

.. list-table::
   :header-rows: 1

   * - Evaluator
     - Input
     - Segments
     - ``F``
     - ``W``
     - Result
   * - PQ decode
     - 12-bit code ``x``
     - ``SEGMENTS``, uniform: index ``x >> F``, ``t = x mod 2**F``
     - 12 - log2(SEGMENTS)
     - 24
     - linear light
   * - peak encode
     - 24-bit linear ``x``
     - ``24 P``, by octave
     - 8
     - 16
     - ``min(4095, (y + 8) >> 4)``
   * - BT.709 encode
     - 16-bit linear ``x``
     - ``16 P = SEGMENTS``, by octave
     - 8
     - 14
     - ``min(1023, (y + 8) >> 4)``

An octave-spaced evaluator with an input of ``N`` bits takes ``o``, the position of the leading one of ``x``
(``o = 0`` when ``x`` is 0 or 1), and the ``N - 1`` bits below it, ``m = (x << (N - 1 - o)) mod 2**(N - 1)``.
The index is ``o P + (m >> (N - 1 - p))`` and the fraction is ``t = (m >> (N - 1 - p - F)) mod 2**F``. An input
of 0 therefore reads as 1. That changes no BT.709 code, but the peak encoder gives a linear 0 the code 19 of a
linear 1, where the exact code is 0. At ``SEGMENTS`` 32 and 64, where PQ code 0 decodes to a linear 0, black
pixels therefore count in histogram bin 1. At ``SEGMENTS`` 16, code 0 decodes to a linear 3, whose peak code is
36, so they count in bin 2.

The coefficient generator (``model/coefficients.py``) fits each segment by least squares, with equal weight at
the ``2**F`` points ``t = 0`` to ``2**F - 1``, to the exact transfer function in ``u = t / 2**F``, and rounds
``a0``, ``a1`` and ``a2`` to the nearest integer, ties to even, as ``c0``, ``c1`` and ``c2``. It writes one
package for each ``SEGMENTS`` value into ``rtl/coefficients/`` and the same tables for the model. It also writes
the constant tables of the sequencer. The functions are

- PQ decode: ``16,777,215 EOTF(x / 4095)`` with the SMPTE ST 2084 constants,
- peak encode: ``16 x 4095 OETF(x / 16,777,215)``, the inverse of the above,
- BT.709 encode: ``16 (64 + 876 V(x / 65,535))`` with the ITU-R BT.709 opto-electronic transfer function ``V``.

The generator checks that every coefficient lies within 26 bits. The error of each evaluator against its exact
function, in output codes, is recorded in ``runs/`` for the chosen ``SEGMENTS``.

Data path
---------

``pixel_input`` registers the three codes, saturated as above, with the frame position ``x`` and ``y``, the
start-of-frame flag (the first pixel of a frame), the end-of-line flag, the bank selects and the grain flag.

``color_matrix`` gives, for each output component ``i``,
``L_i = clip((sum over j of C_ij L_j + 8192) >>> 14)``, with the clip to 0 and 16,777,215. The register reset
values are the BT.2020 to BT.709 matrix with each row summing to 16,384, so that white stays white.

``peak_encoder`` takes ``max(L_R, L_G, L_B)`` and encodes it to the 12-bit peak code. The histogram counts its
bin.

``gain_lookup`` reads word ``bin`` of the active gain bank. The word holds the gain ``g`` in bits 15 to 0 and a
signed slope ``s`` in bits 31 to 16, and the pixel's gain is ``clip(g + ((s * f) >>> 4), 0, 65535)`` with
``f`` the four fraction bits.

``gain_apply`` gives each SDR component ``min(65535, (L_i * gain) >> 14)``.

``bt709_encoder`` encodes each SDR component to a 10-bit code ``V_i``.

``grain_synth`` forms the luma ``Y = (13933 V_R + 46871 V_G + 4732 V_B + 32768) >> 16`` and reads word
``Y >> 2`` of the active scale bank, which holds the scale ``a`` in bits 15 to 0 and a signed slope ``b`` in
bits 31 to 16. The pixel's scale is ``k = clip(a + ((b * (Y mod 4)) >>> 2), 0, 65535)``. The template sample
``n`` is a signed byte of the active template bank (see below), and the grain is ``(n k + 8192) >>> 14``. The
grain is 0 when the pixel's grain flag is low.

``output_stage`` adds the grain to each code and clips the sum to ``[CLIP.MIN, CLIP.MAX]`` (a sum below the
minimum gives the minimum, else a sum above the maximum gives the maximum). Bits 31 and 30 of
``m_pix_tdata`` are zero. ``m_pix_tuser`` marks the first pixel of each frame and ``m_pix_tlast`` the last pixel
of each line as ``pixel_input`` ended it.

Template addressing
~~~~~~~~~~~~~~~~~~~

The 64x64 template is held as 256 words of 128 bits. Word ``k`` holds row ``k / 4``, bytes
``16 (k mod 4)`` to ``16 (k mod 4) + 15``, with byte ``j`` in bits ``8j + 7`` to ``8j``. A pixel at
``(x, y)`` takes column ``u = ox + (x mod 32)`` and row ``v = oy + (y mod 32)``, that is word ``4 v + (u >> 4)``
and byte ``u mod 16``. The offsets ``ox`` and ``oy`` of the pixel's 32x32 block are bits 4 to 0 and 12 to 8 of
a 16-bit LFSR, which steps as ``s = (s >> 1) xor (0xB400 if s is odd)``.

The LFSR state is kept per frame. At a pixel with ``x mod 32 = 0`` the base state is the current state, except at
``x = 0``, where it is the seed when ``y = 0``, the current state when ``y mod 32 = 0``, and the saved row state
otherwise. At ``x = 0`` with ``y mod 32 = 0`` the base is saved as the row state. The state then becomes
``step(base)``, and its offsets serve the pixels up to the next block start. So every line of a block row sees the
same offsets. The seed of a frame is ``GRAIN.SEED xor n``, where ``n`` counts the frames since the end of the last
``rst_n`` (the first frame is 0, modulo 65,536), which is ``FRAME_COUNT`` when the frame opens, and a seed of 0 is
replaced by 0xACE1.

Histogram
---------

``histogram`` counts the bin of each valid pixel that passes the ``peak_encoder`` output with the enable high.
The 256 bins of 32 bits lie two to a word in a two-port bank, the even bin in bits 31 to 0. The update reads the
word, increments the selected half and writes it back two cycles later with the word mask. A pixel whose bin is
still in flight takes the forwarded count, so consecutive pixels of one bin are all counted. The compare and
the forward close in one cycle. The loop never stalls. It also counts the pixels entered into each bank, which
is the total ``N`` for the percentiles. The bank select flips when the drain ends.

Frame sequencing
----------------

A frame starts with ``s_pix_tuser`` on its first pixel and ends when line ``FRAME_SIZE.HEIGHT - 1`` ends. A line
ends at the pixel that carries ``s_pix_tlast`` or at ``x = FRAME_SIZE.WIDTH - 1``, whichever comes first, and a
line ended the other way is counted in ``LINE_ERRORS``. A width or height of 0 is taken as 1. When the frame
ends, ``s_pix_tready`` falls and the steps below run. They take about 2,500 cycles with the output ready,
against 16,384 allowed between frames.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - drain: until no valid pixel is ahead of the output stage and the histogram has written its last count,
       then flip the histogram select
     - about 45
   * - take the frame copy from the committed set if a commit is pending
     - 2
   * - read and clear the bank that the frame filled, cumulative sum and percentiles on the fly
     - 131
   * - smooth the percentiles, or reset them on a scene cut
     - 16
   * - 256 curve entries into the shadow gain bank and the scale remap into the shadow scale bank
     - at most 2,304
   * - swap the gain and scale banks, and the template banks when the shadow template is complete
     - 2

The steps end at the swap edge. With the pipe running and no start-of-frame pixel held, ``s_pix_tready`` is high
from the edge after it, so the next frame's first pixel can be taken at the second edge after the swap edge.

Pixels offered while no frame is open are taken and dropped, and counted in ``DROPPED_PIXELS``. A pixel with
``s_pix_tuser`` while a frame is open closes that frame after its previous pixel (``EARLY_SOF``). The unfinished
line counts no line error, and the previous pixel carries ``m_pix_tlast`` only if it ended its line. The pixel is
held in a one-entry register at the input until the steps end, and then enters as the first pixel of the new frame
at the second edge after the swap edge, or later while the pipe is stopped. ``s_pix_tready`` is high from the edge
at which it enters, so the next pixel can be taken at the edge after that. The block never waits on a malformed
frame.

Percentiles
~~~~~~~~~~~

With ``N`` pixels in the bank and ``cum(i)`` the count of bins 0 to ``i``, the median is the smallest ``i`` with
``cum(i) > N >> 1`` and the high percentile the smallest ``i`` with ``cum(i) > N - 1 - (N >> 7)``. A bank with
``N = 0`` leaves the smoothed values as they are.

Smoothing keeps ``S_mid`` and ``S_hi`` in u8.8, reset by ``rst_n`` to 0x4000 and 0xA000. With ``P`` a new
percentile and ``D = 256 P - S`` (signed), the step is ``S = S + ((D * SMOOTHING.ALPHA) >>> 8)``. A scene cut
sets both to ``256 P`` instead. It is taken on the first frame after ``rst_n``, when the frame copy requests it,
or when ``|D|`` of either percentile exceeds ``SMOOTHING.THRESHOLD``. Cuts other than the first are counted in
``SCENE_CUTS``. A requested cut is consumed by the frame that takes it.

Curve family
~~~~~~~~~~~~

The curve maps each input bin ``i`` to an output position ``c`` on the 12-bit PQ scale, in three pieces through
the smoothed median and high percentile:

.. code-block:: text

   M  = min(max((S_mid + 128) >> 8, 1), 254)
   H  = min(max((S_hi + 128) >> 8, M + 1), 255)
   TW = TONE.WHITE
   TM = min(TONE.MID, TW)
   k1 = TM * R[M]
   k2 = (TW - TM) * R[H - M]
   c  = (i * k1) >> 16                       for i <= M
   c  = TM + (((i - M) * k2) >> 16)           for M < i <= H
   c  = TW                                   for i > H

``R[d] = floor(65536 / d)``. The output level is interpolated from the table ``T[j]``, the linear light of PQ
code ``min(16 j, 4095)`` for ``j`` from 0 to 256, ``round(16,777,215 EOTF(min(16 j, 4095) / 4095))`` from the exact
function rather than the decoder: with ``j = c >> 4``,
``Lc = T[j] + (((T[j + 1] - T[j]) * (c mod 16)) >> 4)`` and ``Y(i) = min(65535, (100 Lc) >> 8)``. The gain is
``g(i) = 65535`` when ``Y(i) >= 4 T[i]``, else ``floor(16384 Y(i) / T[i])``. Gain word ``i`` holds ``g(i)`` and the
slope ``g(i + 1) - g(i)`` clipped to -32,768 and 32,767, and word 255 a slope of 0. ``c``, ``Y`` and the
output level never fall as ``i`` rises, which the remap depends on.

Grain scale remap
~~~~~~~~~~~~~~~~~

The base grain scale ``B(i)`` is a piecewise-linear function of the input bin through the points
``GRAIN_POINT_0`` to ``GRAIN_POINT_{n-1}``, with ``n = min(max(GRAIN.POINTS, 1), 14)``. A pointer ``q`` starts at
0 for each curve and, for each ``i``, moves on while ``q < n - 1`` and ``X[q + 1] <= i``. Then ``B(i)`` is
``S[0]`` when ``i < X[0]``, ``S[n - 1]`` when ``q = n - 1``, and otherwise
``clip(S[q] + (((S[q + 1] - S[q]) * (i - X[q]) * R[X[q + 1] - X[q]]) >>> 16), 0, 65535)``.

The scale bank is indexed by the output luma ``Y >> 2``. ``O[m]`` is the SDR level at which output luma code
``4 m`` begins, ``round(65535 V^-1((4 m - 64) / 876))`` clipped to 0 and 65,535. A pointer ``m`` starts at 0, and
after curve entry ``i`` every ``m`` with ``O[m] <= Y(i)`` takes the scale ``B(i)`` and the pointer moves past it.
After entry 255 the entries left take ``B(255)``. Scale word ``m`` holds the scale and the slope to word
``m + 1`` clipped as for the gain, and word 255 a slope of 0.

A curve entry takes at most eight cycles and the remap at most one cycle for each of the 256 scale entries, so
the pass takes at most 2,304 cycles. When one curve entry fills more than eight scale entries, the next entry
waits for the remap.

Template loading
~~~~~~~~~~~~~~~~

``template_loader`` takes 256 beats of 128 bits in the order of the template words, with ``s_grain_tlast`` on
beat 255. The first beat of a template clears the shadow bank's complete flag, so a new template always
replaces the shadow's contents, and beat 255 with ``s_grain_tlast`` sets it. A ``s_grain_tlast`` on any other
beat, or beat 255 without it, counts one ``TEMPLATE_ERRORS`` and discards the template up to its
``s_grain_tlast``. At the swap a complete shadow template becomes active, and the new shadow counts as
incomplete until a template completes in it. A template that has started but not completed before the swap edge
is late. It counts one ``TEMPLATE_LATE`` and is discarded up to its
``s_grain_tlast``. A template that is already being discarded at a swap is not counted again. The beat that a
late template delivers at the swap edge is discarded with it, so a misplaced ``s_grain_tlast`` there counts no
``TEMPLATE_ERRORS``. A template whose first beat is taken at the swap edge or later loads for the following
frame.
Template ``k`` must therefore start after the swap that begins frame ``k - 1`` and complete before the gap that
ends it. ``s_grain_tready`` is high except in reset and initialization. The pixel's grain flag is
``CTRL.GRAIN_EN`` of the frame copy and the grain-active state, which is set by the first swap that takes in a
template after ``rst_n``.

The loader's write of a template bank takes the port whenever no valid pixel needs that bank. A valid pixel
only reads the active bank, and the drain ends before the swap, so a write is never refused.

Control interface and clocking
------------------------------

The AXI4-Lite slave and the register file run on ``cfg_clk``. The SoC divides ``clk`` by two to make
``cfg_clk``, which rises with every second ``clk`` edge, so paths between the clocks are timed with the edges
one ``clk`` period apart and need no synchronizer. Values cross as they are.

Writing ``CTRL.COMMIT`` copies the live parameter registers into the committed set in one ``cfg_clk`` cycle,
toggles a one-bit sequence flag and sets the pending flag. The copy includes the ``CUT`` and ``GRAIN_EN`` bits of
the same ``CTRL`` write, and the live ``CUT`` bit reads 0 after it. The core takes the frame copy from the
committed set, either in the gap when the pending flag is set or during initialization after ``rst_n``. A gap
copy samples the committed set and the sequence flag at one ``clk`` edge and sends an acknowledge, a pulse held
for two ``clk`` cycles, which exactly one ``cfg_clk`` edge samples. That edge clears the pending flag when the sampled
flag equals the current one and no commit is written at the same edge. So a commit written in the same cycle as
the copy is taken at the next gap, and a multi-register change is always taken whole. The initialization copy
sends no acknowledge, so a commit pending at ``rst_n`` is taken again at the next gap.

Events of the core (frame swaps, format errors, template errors) are held for two ``clk`` cycles and set their
``IRQ_STATUS`` bits. Events closer together are counted in the ``clk`` domain and read as counts.

Resets and initialization
-------------------------

Both resets are synchronous and active low. Each is registered at its port and fanned out by a registered tree
of two more levels, so the logic sees a reset three cycles of its own clock after the port. Every ready and
valid output of a domain falls at the first edge that samples its reset low at the port.

``rst_n`` alone clears the pixel pipe, the histogram, the sequencer, the loader, the smoothed percentiles and
the status counters, and leaves the registers. After it ends, initialization takes the frame copy from the
committed set, clears both histogram banks, and writes the curve and the scale made from the copy and the reset
percentiles into both banks of each pair. That takes about 2,400 cycles, with every ready and valid output low.

``cfg_rst_n`` alone returns the live registers and the committed set to their reset values, clears the pending
flag and ``IRQ_STATUS``, and idles the AXI4-Lite outputs. A transfer in progress is lost. The core keeps its frame
copy and its counters until the next commit.

The minimum length of each reset is 16 cycles of its own clock. Three cycles pass the tree, and the longest
state that a reset must clear is the two-cycle acknowledge pulse, so 16 cycles leave a margin of more than three
times. A reset of either domain alone creates no event in the other and loses at most the transfer in flight.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
     - Written by
     - Read by
   * - ``u_template_bank[0:1]``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - grain template, ping-pong
     - ``template_loader``
     - ``grain_synth``
   * - ``u_gain_bank[0:1]``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - gain curve, active and shadow
     - ``frame_sequencer``
     - ``gain_lookup``
   * - ``u_scale_bank[0:1]``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - remapped grain scale, active and shadow
     - ``frame_sequencer``
     - ``grain_synth``
   * - ``u_hist_bank[0:1]``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 256 bins of 32 bits, ping-pong
     - ``histogram``
     - ``frame_sequencer`` (read and clear)

Each macro sits behind a wrapper (``sram_256x128``, ``sram_256x32``, ``sram_128x64_2p``) inside a generate
block of the instance's name, so the macro's path is, for example, ``u_gain_bank[1].u_sram.u_macro``. The
project's own simulation models (``tb/models/``) have the LEF's pins and a plain overwrite. A read of a word
being written returns the old word. A single-port bank with the chip enable low keeps its read data.

Every macro clock pin has a clock gate of its own inside the wrapper (``memory_clock_gate``, an
``ICGx5_ASAP7_75t_L``), ten gates in all: one on ``clk`` of each single-port bank and one on each of ``rclk``
and ``wclk`` of each two-port bank. A gate is opened by the same request that drives its pin's enable (the chip
enable for ``clk``, the read enable for ``rclk`` and the write enable for ``wclk``), and its test enable is
``scan_en``. A bank therefore sees a clock edge only in a cycle that reads or writes it. A single-port bank that
sees no edge keeps its read data, as it does with the chip enable low, so every reader sees the word that it
would see with the pin clocked every cycle.

Test
----

Full scan with 16 chains, none mixing ``clk`` and ``cfg_clk``. The chains are stitched by location at global
placement, which fixes each chain's flops and ports. Once the trees are built, each chain is put in order of
falling leaf arrival, with each leaf's flops in a nearest-neighbour walk, so that a shift hop either stays on one
leaf or captures on a leaf that arrives no later than the launching one. Scan flops are ``SDFH`` cells, which
have only an inverted output, so each chain inverts between cells. A project script swaps and stitches them on
the database, because ``scan_replace`` fails on this kit.

Order by estimated arrival does not hold every hop between subtrees. In r14 the chains were already in that
order, yet on the hop from ``u_pixel_pipe.u_grain_side_delay.stages[93]`` to ``u_histogram.clear_addr[2]`` the
routed capture clock arrived 31.7 ps later, relative to the launch clock, than the estimate had it, which left
+4.6 ps of hold at the fast corner. After the reordering, every hop whose launch flop is clocked through a clock
gate or one of its region copies, and whose capture flop is clocked from any other gate, copy or subtree, takes
a lockup latch (``DLLx1_ASAP7_75t_L``, LVT, named ``scan_lockup_N``). The latch is transparent while its clock is
low and is clocked by the launch flop's clock net, so it holds the shifted bit for the half cycle after the
launch edge and the hop's hold no longer depends on the skew between the two subtrees. The rule reads only the
structure of the clock nets, never an arrival time. The scan shift script shifts through all 16 chains with the
latches in.

Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``clock_gate`` and, on the memory clock pins,
``ICGx5_ASAP7_75t_L`` behind ``memory_clock_gate``, all with the test enable on ``scan_en``. The ``shift`` mode
holds ``scan_en`` at 1 by case analysis, so every gate is open in shift, and both clocks run at 10 ns.

Floorplan
---------

The outline is twice as wide as tall, sized for 52% utilization at the start of placement with scan flops and
taps in. The first synthesis at ``SEGMENTS`` 64 gives 9,461 um2 of logic. The swap to scan flops adds 621 um2 and
the eight macros take 4,775 um2, so 14,857 um2 at 52% asks for a core of 28,572 um2. Twice as wide as tall and
rounded to the placement grid, the core is 241.38 x 119.61 um inside a die of 243.54 x 121.77 um. With the
taps placed, utilization from the cells is 51.3% at the start of placement. The first estimate of 220 x 110 um
assumed 7,000 um2 of logic.

Data flows from west to east, and each macro pair stands beside the stage that uses it, flush with the core edge,
its pin edge facing its logic across a channel for hold buffers. The generator (``flow/floorplan.py``) derives
the columns from the macro footprints and the outline, each pair taking two macro widths and its channel.

.. list-table::
   :header-rows: 1

   * - Pair
     - Edge
     - Left edge of the pair (um)
     - Channel (um)
   * - ``u_hist_bank``
     - south
     - 100.4
     - 12
   * - ``u_gain_bank``
     - south
     - 129.1
     - 10
   * - ``u_scale_bank``
     - south
     - 155.8
     - 10
   * - ``u_template_bank``
     - north
     - 182.6
     - 10

Pixels enter on the west edge and leave on the east. The template stream and AXI4-Lite are on the north edge
above their units, and both clocks enter side by side on the south edge, between the two gain banks. The pin
order is ``flow/pin_order.cfg``. The outline, the pins and the macro placement are frozen with the RTL. Release
1.2 keeps the macro placement, and each memory clock gate is placed 2 um outside its macro's pin edge, beside
the pin that it drives.

The supply grid is one grid from the rails to M9, so that every via stack meets only straps of its own net.
Signals use M1 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M7
     - straps joined to the rails by stacks two cuts wide, one of each net over every macro channel
     - 0.544
     - 6
   * - M8
     - straps across the macro wall
     - 1.6
     - 12
   * - M9
     - straps fed at their ends on the north and south edges
     - 1.92
     - 8
   * - M5, M6
     - short straps over each memory, from its M4 supply pins to the M7 straps
     - 0.408, 0.288
     - 2.4, 4.8

The M9 straps carry the block's whole current from the edges, so they are as wide as the deck allows (2 um) less
a margin, and take half of M9. The memory grid has a halo of 0.2 um. pdngen takes the core's via stacks out of a
macro's halo widened by the strap, so with a wider halo an M7 strap beside a macro loses its stacks and the rails
of that channel are fed from one end only.

Clock trees
-----------

Clock wires are estimated on M5. Before the trees are built, the clock pin (``CLK``) of every memory clock gate
is taken off its net, and the macro pin stays on the gate's output. After the tree, each memory takes the
register leaf nearest its clock pins, one leaf to a memory, and its gates are driven by a ``BUFx12f`` SLVT
buffer of their own, hung on the net that drives that leaf's buffer. The gates stand beside the macro, 30 to
75 um from that net's driver, so the buffer stands halfway and drives the wire. Hung there, the buffer and the
LVT gate bring the macro pin later than the leaf's registers, so while a memory pin arrives more than 12 ps
after its leaf's registers on the placement estimate, the buffer moves one level up the tree and back to
halfway. Every memory settles three levels above its leaf, within about 11 ps of its registers. The memory gates are LVT of
drive 5, because the ``ICGx1`` of ``clock_gate`` gives about 210 ps of slew at a macro clock pin (25 fF) and its
wire at the typical corner, against the tree's 54 ps, and the kit update bans SLVT clock gates.

The ``cfg_clk`` tree is shorter than the ``clk`` tree, so its root is delayed by buffers until the mean arrival
of its registers is within one buffer of that of the ``clk`` registers. The delay buffers stand halfway between
the port and the tree's root buffer, about 130 um north of the port. Insertion delay, skew and slew are
measured over the sinks of both clocks together, the gated memory clock pins included. Hold on the memory pins
is read at every corner, because a memory clock that arrives late makes the memories' 50 ps of input hold harder
to meet and takes the same time from every path out of the memories, the histogram's forwarding loop among them.

Some clock gates clock registers spread over most of the block (the frame copy's 593 registers span 210 um).
Before the trees are built, the sinks of each gate are split by k-means into regions no wider than 60 um from
their middle, and each region beyond the first gets a copy of the gate at its middle, on the same clock, enable
and test enable. The tree buffers are SLVT, in clusters of 16 sinks at most 30 um across. After the tree, every
sink more than 55 ps before the latest one gets ``BUFx4f`` delay buffers ahead of it, or ahead of its leaf
driver when the whole leaf is early. Every clock pin is held to 54 ps of slew at the typical corner, against
the specification's 60 ps, because the late kit update adds wire capacitance to a tree that its ECO keeps.

Slew and capacitance are repaired before routing to 85% and 90% of the Liberty limits (``SLEW_MARGIN``,
``CAP_MARGIN``). In r10 a scan hop of 80 um behind an ``SDFHx1`` reached 327 ps of slew at the slow corner on
the extracted block against 320 ps, and the kit update adds up to 10% of wire capacitance that only a routing
of the whole block could repair.

The block must keep at least 8 ps of hold at every corner and in both modes at sign-off, because flat timing
at the top reads hold inside a block 4 to 6 ps worse than the block alone and the SoC cannot repair inside a
hard macro. 2 ps more is kept for the repair's own error. Hold is repaired after the tree with an 18 ps margin
on the placement estimate and after global routing with 26 ps on the global-routing estimate. On r07 the hold
slack of the endpoints near the margin fell by up to 12 ps from the estimate after the tree to sign-off's
extracted figure at the fast corner, and on r12, whose repair after global routing also used 18 ps, the worst
endpoint fell by 13.4 ps to +4.6 ps and 12 endpoints ended under 10 ps. 26 ps is 18 ps with the 8 ps target
added. In r14 the 26 ps margin took 1,244 hold buffers after global routing (294 at 18 ps) and left
one endpoint under 8 ps, a scan hop from the grain delay line's gated region tree to the ``clk_regs`` tree that
the estimate read 21.4 ps better than the extraction, still at +4.6 ps. Input ports lost more, up to 17 ps in r09, because each port budget counts from the register whose
arrival is nearest the mean, and sign-off picks that register again on the routed tree. The flow therefore
times the inputs' hold 10 ps earlier than their budget (``FLOW_PORT_HOLD_MARGIN``); sign-off times the budget
itself.

From release 1.2 the scan hop that missed 8 ps in r14 takes a lockup latch (see Test). The margin after global
routing stays at 26 ps. In r14 the template banks' data pins read at least 16.1 ps better on the estimate than
at sign-off, where they ended at +9.9 and +10.8 ps at the fast corner, so a margin under about 24 ps can leave
them under 8 ps. A lower margin would save only about 0.3 mW of hold buffers.

The final stage extracts the routed block in a session of its own, reads the constraints again on the
extracted tree without the flow's early input hold, and repairs every endpoint under 2 ps of hold. The flow's
extraction gave the same worst slack as sign-off's at every corner on r11 (setup +19.2 ps slow, hold +3.7 ps
fast). A slew or capacitance miss on the routed block is mended first by the SLVT flavor of its driver, which
has the same footprint and pins, unless the driver is a register or a clock gate, whose SLVT masters the flow
bars and the kit update bans. Each setup path under 12 ps at a corner (``ROUTE_SETUP_MARGIN``) then takes the SLVT
twins of its three slowest combinational stages, in up to 40 rounds as at the ECO level, until no path is under
the margin or none has an LVT stage left; registers, latches, clock gates and hold buffers keep their masters, and
no wire changes. Hold is judged after the swaps, and the swaps are made again after a reroute. On r17 six cells
took the slow corner's setup from -2.3 to +19.3 ps.

If the repair inserts a buffer, every net loses its wires and is routed again from its global routing guides,
as in the route stage (66 minutes in r11e). The alternative, ``ROUTE_REPAIR_INCREMENTAL = 1``, gives guides to
the touched nets only and routes them. The net of every pin without access point (DRT-1231) and of every marker
then joins the next attempt with its wires destroyed and its guides back, and kept nets lose their non-default
rule while the router runs. On r12's database every marker left in kept wiring named a clock net whose wires
near the rails met the default spacing but not the tree's double spacing once the router read them again, and
without the rule those markers went (r13). 13 markers still remained on three pairs of nets after three
attempts, where a new net's guide shared a full M5 track with a kept net, and each attempt costs the router's
full passes over the die (8 to 12 minutes each at 8 threads), however few nets it routes. The incremental mode
is therefore off. Each routing writes every net's wiring before and after, and ``flow/eco/wire_diff.py`` counts
the nets whose wiring differs.

Timing
------

At the slow corner (SS, 0.63 V, 100 C) a ``clk`` cycle of 1,000 ps less 30 ps of uncertainty, 60 ps of skew,
the scan flop's setup (22 ps) and clock-to-output (88 ps) and the 5% derates leaves about 750 ps of logic. Every
stage is designed to that figure, so each 24 x 16 multiply takes two stages. Flip-flops are LVT, and SLVT is
used for the clock tree buffers and where repair needs it, within 35% of the cells. With LVT tree buffers the
placed estimate of insertion was 36 ps later for the same tree (``runs/r05_clean_rebuild.rst``), over this
section's budget. The clock trees are built for 300 ps
of insertion and 60 ps of skew at the slow corner, against the specification's 350 and 80 ps, with every
``cfg_clk`` sink inside the range of the ``clk`` sinks.

Power
-----

Power is sign-off's estimate at the typical corner with the activity of the bench workload. It counts each
macro at the power that the specification assumes for IR drop, plus the pin energy of the kit's views. Release
1.1 drew 76.3 mW a copy on the frozen level (r14) and 76.5 mW on the ECO level (r14e).

.. list-table:: Power of release 1.1 at sign-off (r14, TT, bench workload)
   :header-rows: 1

   * - Group
     - mW
   * - Memories
     - 45.9
   * - Clock tree
     - 14.8
   * - Registers
     - 9.2
   * - Logic
     - 6.4
   * - Total
     - 76.3

Of the memories' 45.9 mW, 18.0 mW is the assumed macro power and the rest is pin energy, nearly all of it on
the clock pins. Each of the ten memory clock pins takes 1.345 pJ on every rising and every
falling edge whatever its enables, which is 2.69 mW a pin at 1 GHz and 26.9 mW for the ten. In a frame the
shadow gain, scale and template banks and the histogram bank that is not filling are idle, and in the gap the
active banks are idle. The bench's frames are small (96 x 40 and 128 x 32 pixels), so 19,968 of its 36,922
cycles carry a pixel, while at 3840 x 2160 and 120 frames/s more than 99% of cycles do. The stage clock gates
stay open through the whole workload, because it never stalls the output.

Release 1.2 must draw at most 64 mW a copy on both levels at the same workload, with the function, the bench
and its cases, the latency (36 cycles, spread 0), the ports, the pin order, the outline and the kit-update ECO
unchanged. It gates every memory clock pin (see Memories and Clock trees). In a pixel cycle five of the ten
pins are clocked (the active gain, scale and template banks and both ports of the filling histogram bank). In
the gap only the histogram's read and clear and the writes of the next curve and scale clock a pin, and the
loader's template writes add 256 edges a template. On the bench workload this estimate leaves under a third of
release 1.1's clock-pin edges, about 19 mW less before the gates' own power. At 4K and 120 frames/s about half
of the 26.9 mW remains.

.. list-table:: Power at sign-off, TT, bench workload, mW
   :header-rows: 1

   * - Group
     - r14
     - r15
     - r15e
   * - Memories (of which the assumed macro power)
     - 45.9 (18.0)
     - 26.8 (18.0)
     - 26.8 (18.0)
   * - Clock tree
     - 14.8
     - 14.7
     - 14.8
   * - Registers
     - 9.2
     - 9.3
     - 9.4
   * - Logic
     - 6.4
     - 6.4
     - 6.4
   * - Total
     - 76.3
     - 57.2
     - 57.4

The memories' views draw 8.84 mW in r15 against 27.94 mW in r14. r15 and r15e are the release 1.2 candidate,
which failed sign-off on its outline alone (see the run records), so these figures are not yet signed off.

Late kit update
---------------

After the first sign-off the kit changes. Every cell rated xp33 or weaker is banned in every Vt flavor, as are
the SLVT flip-flops, scan flops, latches and clock gates, and wire capacitance rises by 10% on M1 to M3 and by
6% on M4 to M7. ``scripts/kit_update.py`` writes the banned list (147 masters), the scaled layer RC and a scaled
copy of the extraction rules under ``build/kit_update`` from the kit's own files on every build.

The flow keeps every ``xp`` drive out of synthesis and repair, and no sequential cell or clock gate is SLVT,
so the update reaches the block mainly through its wires. In r11 the final stage's slew mend made one scan
flop SLVT; since r12 the mend leaves registers and clock gates to the repair. The
replacements of ``flow/kit_replace.tcl`` (a swap to the smallest allowed drive for the twelve functions that
have one, the xp75 drive for NAND4 and NOR4, and a function-equal pair for the rest) are proven equal to the
cells they replace by ``make kit-replace-proof``, and exercised on a copy of the database with injected cells.

The ECO (``make eco``, ``flow/eco.tcl``) runs on the frozen routed database and never reruns an earlier
stage. It first extracts the frozen database with the scaled rules, in a session of its own, and times it with
the constraints read again on that extraction. The first window of incremental global routing replaces and
legalizes the banned cells.

The ECO level must keep at least 10 ps of setup at the slow corner at sign-off, and the update costs the frozen
design about 14.5 ps there (r12 to r12e). That setup is won back first by swapping combinational cells on every
path under 12 ps from LVT to their SLVT twins, the three slowest stages of each path a round, on the scaled
extraction. An LVT cell and its SLVT twin differ only in the Vt implant layers of their abstracts, with the same
outline and pin shapes, so no wire changes and no net counts as touched. Registers, latches, clock gates and
hold buffers keep their masters. The 2 ps over the target covers the difference between the ECO's extraction
and sign-off's (1.1 against 1.5 ps on r12e).

The second window runs when a cell was replaced, or when the scaled extraction still shows a setup miss, a hold
slack under 2 ps, or a slew or capacitance miss once the swaps are in. Hold is repaired on the extraction, as
the final stage does; on r12's database the global-routing estimate with the scaled layer RC read the fast
corner's worst hold at 18.1 ps where the extraction read 4.8 ps. Setup, slew and capacitance are repaired on
the scaled layer RC after a replacement or a setup miss, with the banned list and every sequential master as
dont-use and the clock nets held, because on r07 the global-routing estimate read setup 20 ps worse at the slow
corner than the scaled extraction did (-13.0 against +6.7 ps). The wires of every net on a new, moved or
re-mastered pin, Vt twins apart, are destroyed, and the block is routed as the final stage routes a repair.
When no net was touched, detailed routing is skipped. Fill, the flow's final report on the scaled extraction
rules and the GDS follow. The ECO is signed off as ``hdr_to_sdr_eco`` with the same limits and a ``[frozen]``
table, and its own checks read the scaled extraction too.

Timed on the scaled extraction, r07's routed database lost 12.4 ps of setup at the slow corner (19.1 to
6.7 ps) and gained hold, and its clock-pin slew rose by 0.2 ps at the typical corner (``make headroom``). The
ECO of r11 (r11e) had to replace the scan flop that r11's slew mend had made SLVT, and the net's seven slew
misses on its LVT master made it repair and route the whole block again (66 minutes).

r12 was the first build with the slew margins and the mend that leaves registers alone, and its ECO (r12e)
touched nothing, but the update left the slow corner's setup at +1.5 ps. In release 1.1 (r14, r14e) the ECO
swapped 11 cells to SLVT, which took setup on its extraction from +0.2 ps to +13.0 ps with no net touched, and
the clock tree kept its 826 cells and 9,666 sinks.

.. list-table:: The kit update on r14 (sign-off, ps unless stated)
   :header-rows: 1

   * - Figure
     - Frozen (r14)
     - ECO (r14e)
   * - Setup, SS / TT / FF
     - +15.3 / +144.5 / +196.9
     - +13.4 / +140.9 / +193.2
   * - Hold, SS / TT / FF
     - +23.9 / +17.2 / +4.6
     - +27.0 / +19.6 / +6.6
   * - Insertion, slow corner, both clocks (own script)
     - 288.6
     - 291.9
   * - Skew, slow / typical / fast (own script)
     - 65.5 / 55.0 / 53.7
     - 65.9 / 54.7 / 53.5
   * - Clock-pin slew at TT, every sink (own script)
     - 31.1
     - 31.2
   * - IR drop, VDD / VSS
     - 1.18% / 1.32%
     - 1.18% / 1.32%
   * - Power
     - 76.3 mW
     - 76.5 mW
   * - Cells swapped to SLVT, touched, nets rerouted
     -
     - 11, 0, 0

Both levels passed sign-off and every own check. Setup at the slow corner meets the 10 ps target on both
levels, and hold misses the 8 ps target at the fast corner at one scan hop, which takes a lockup latch from
release 1.2 (see Test).

RTL freeze
----------

The RTL is frozen at the commit that declares it in this section. A later RTL change needs a reason from a run
report, a review or a failing test, and is recorded in ``runs/``.

Release 1.2 changes the RTL for power. In r14's sign-off power the ten memory clock pins took 26.9 mW of the
76.3 mW, every one clocked every cycle although half of the banks are idle in a frame and most of them in the
gap, so each pin is now gated (see Memories). The bench, its cases and the equivalence of RTL and netlist hold
the function.

.. list-table:: RTL change of release 1.2
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/memory_clock_gate.sv``
     - new, the ``ICGx5_ASAP7_75t_L`` memory clock gate
   * - ``rtl/sram_256x32.sv``, ``rtl/sram_256x128.sv``
     - a gate on ``clk`` opened by the chip enable, and a ``scan_en`` port
   * - ``rtl/sram_128x64_2p.sv``
     - a gate on each of ``rclk`` and ``wclk``, opened by the read and the write enable, and a ``scan_en`` port
   * - ``rtl/hdr_to_sdr.sv``
     - ``scan_en`` to every memory wrapper
   * - ``design.json``
     - ``rtl/memory_clock_gate.sv`` in the file list

Verification plan
-----------------

The bit-exact Python model (``model/``) implements this document and writes the stimulus and the expected
output of each bench run into ``tests/cases/``. The self-checking bench (``tb/``) compares every output beat and
register read with the model.

The bench of ``design.json`` has its twelve runs. An extra bench in the sign-off configuration runs the same bench
again with two monitors bound in: ``tb/memory_clock_monitor.sv`` fails a run on a memory clock edge while the
pin's enable is low, and ``tb/scan_out_monitor.sv`` on a cycle in which ``scan_out`` is not low, as the RTL drives
it before scan insertion. It runs the workload, ``stalls`` with ``+stall=long``, and ``counter_reset``, a case
that ``model/make_cases.py`` writes beside the bench's cases. That case takes every counter from ``FRAME_COUNT``
to ``SCENE_CUTS`` away from 0 and reads them, pulses ``rst_n`` with the block idle, reads them at 0 once
initialization has ended, and reads them again after one more frame. The case table in ``tests/cases/`` belongs to
the bench and lists only its own runs. Extra benches count for coverage and mutants, but not at a release.
