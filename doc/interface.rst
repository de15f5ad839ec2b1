Interface manual
================

``hdr_to_sdr`` has two AXI4-Stream inputs (pixels and grain template), one AXI4-Stream output (pixels), an
AXI4-Lite slave for parameters and status, and scan ports. Every port is timed on ``clk`` except the AXI4-Lite
group, ``cfg_rst_n`` and ``cfg_irq``, which are on ``cfg_clk``. The streams follow the AXI4-Stream rules: a beat
moves at a rising edge with valid and ready both high, and a sender never waits for ready before raising valid.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, rising with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - register reset, synchronous, active low
   * - ``s_pix_tdata``
     - in
     - 48
     - ``clk``
     - G in bits 15 to 0, B in 31 to 16, R in 47 to 32, each a 12-bit PQ code in the lane's bits 11 to 0
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - 1, 1
     - ``clk``
     - input pixel handshake
   * - ``s_pix_tuser``
     - in
     - 1
     - ``clk``
     - start of frame, on the first pixel
   * - ``s_pix_tlast``
     - in
     - 1
     - ``clk``
     - end of line
   * - ``m_pix_tdata``
     - out
     - 32
     - ``clk``
     - G in bits 9 to 0, B in 19 to 10, R in 29 to 20, bits 31 and 30 zero
   * - ``m_pix_tvalid``, ``m_pix_tready``
     - out, in
     - 1, 1
     - ``clk``
     - output pixel handshake
   * - ``m_pix_tuser``, ``m_pix_tlast``
     - out
     - 1, 1
     - ``clk``
     - first pixel of a frame, last pixel of a line
   * - ``s_grain_tdata``
     - in
     - 128
     - ``clk``
     - one template word, byte ``j`` in bits ``8j + 7`` to ``8j``
   * - ``s_grain_tvalid``, ``s_grain_tready``
     - in, out
     - 1, 1
     - ``clk``
     - template handshake
   * - ``s_grain_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a template
   * - ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - write address
   * - ``cfg_wdata``, ``cfg_wstrb``, ``cfg_wvalid``, ``cfg_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``cfg_clk``
     - write data with byte strobes
   * - ``cfg_bresp``, ``cfg_bvalid``, ``cfg_bready``
     - out, out, in
     - 2, 1, 1
     - ``cfg_clk``
     - write response
   * - ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - read address
   * - ``cfg_rdata``, ``cfg_rresp``, ``cfg_rvalid``, ``cfg_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``cfg_clk``
     - read data and response
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``cfg_clk``
     - one pair per scan chain. ``scan_out`` is low in the RTL and driven by the chains after scan insertion.

Pixel streams
-------------

``s_pix_tready`` is high while the pipe enable is high and the block waits for a start of frame or has a frame
open with no pixel held. It is low during reset, initialization and the frame gap, and until a start-of-frame
pixel held through the gap has entered. Inside a frame it is otherwise low only when the output has stalled, so
with ``m_pix_tready`` high the block takes one pixel every cycle. The latency from an input handshake to the same
pixel's output beat is 36 cycles when ``m_pix_tready`` has been high. Output beats keep the input order, and every
pixel that enters a frame leaves. ``m_pix_tvalid`` may rise while ``m_pix_tready`` is low, and the block keeps
``m_pix_tdata`` stable until the beat is taken.

Template stream
---------------

A template is 256 beats with ``s_grain_tlast`` on beat 255. ``s_grain_tready`` is high except during reset and
initialization, and the block never stalls the stream.

Registers
---------

Addresses are byte offsets on the 12-bit address. Every register is 32 bits, reserved bits read 0 and ignore
writes, and the byte strobes select the bytes written. Registers marked P form the parameter set, which exists
three times: the live registers that software writes, the committed set that a commit copies them into, and the
frame copy in the core. Reads of a P register return the live value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x48445201
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``COMMIT``, write 1 to commit, with the ``CUT`` and ``GRAIN_EN`` of the same write, reads 0; [1]
       ``CUT`` (0), P, requests a scene cut, cleared when committed; [2] ``GRAIN_EN`` (1), P
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``COMMIT_PENDING``; [1] ``INIT_BUSY``, high while ``rst_n`` holds the core and until initialization
       ends; [2] ``GRAIN_ACTIVE``; [3] ``FRAME_OPEN``, set at the edge at which a frame's first pixel enters, or
       at the edge after the swap edge when a start-of-frame pixel is held through the gap, and cleared at the
       edge at which the frame's last pixel enters or a start of frame closes the frame, so a one-pixel frame
       shows it only if its pixel was held
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - [0] ``FRAME``, a bank swap ended a frame gap; [1] ``FORMAT``, a dropped pixel, line error or early start
       of frame; [2] ``TEMPLATE``, a template error or late template (0)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [2:0] one enable per ``IRQ_STATUS`` bit (0)
   * - 0x014
     - ``FRAME_SIZE``
     - RW, P
     - [11:0] ``WIDTH`` (3840); [27:16] ``HEIGHT`` (2160)
   * - 0x020 + 4 n
     - ``MATRIX_n``, n = 0 to 8
     - RW, P
     - [15:0] s1.14 coefficient of output row ``n / 3`` and input column ``n mod 3``, in R, G, B order
       (0x6A44, 0xDA65, 0xFB57, 0xF807, 0x4881, 0xFF78, 0xFED6, 0xF990, 0x479A)
   * - 0x044
     - ``TONE``
     - RW, P
     - [11:0] ``MID`` (1462, 20 cd/m2); [27:16] ``WHITE`` (2081, 100 cd/m2), PQ codes
   * - 0x048
     - ``SMOOTHING``
     - RW, P
     - [7:0] ``ALPHA`` (64); [31:16] ``THRESHOLD`` (0x1800), u8.8
   * - 0x04C
     - ``CLIP``
     - RW, P
     - [9:0] ``MIN`` (64); [25:16] ``MAX`` (940)
   * - 0x050
     - ``GRAIN``
     - RW, P
     - [15:0] ``SEED`` (0xACE1); [19:16] ``POINTS`` (2)
   * - 0x060 + 4 k
     - ``GRAIN_POINT_k``, k = 0 to 13
     - RW, P
     - [7:0] ``X``; [31:16] ``SCALE``, u2.14 (point 0: 0 and 0x1000; point 1: 255 and 0x0800; others 0)
   * - 0x100
     - ``FRAME_COUNT``
     - RO
     - frames ended by a bank swap
   * - 0x104
     - ``DROPPED_PIXELS``
     - RO
     - pixels taken while no frame was open
   * - 0x108
     - ``LINE_ERRORS``
     - RO
     - lines ended by ``WIDTH`` without ``s_pix_tlast``, or by an early ``s_pix_tlast``
   * - 0x10C
     - ``EARLY_SOF``
     - RO
     - frames closed by a start of frame
   * - 0x110
     - ``TEMPLATE_ERRORS``
     - RO
     - templates discarded for a misplaced or missing ``s_grain_tlast``
   * - 0x114
     - ``TEMPLATE_LATE``
     - RO
     - templates discarded because they were in progress at a swap
   * - 0x118
     - ``TEMPLATE_COUNT``
     - RO
     - templates completed
   * - 0x11C
     - ``SCENE_CUTS``
     - RO
     - scene cuts by threshold or request
   * - 0x120
     - ``PERCENTILES``
     - RO
     - [15:0] ``S_MID``; [31:16] ``S_HI``, smoothed, u8.8; both halves change at one edge
   * - 0x124
     - ``PIXEL_TOTAL``
     - RO
     - pixels counted in the last histogram bank read; 0 after ``rst_n``

The counters are 32 bits, wrap, and are cleared by ``rst_n``. Writes to RO registers are ignored with an OKAY
response. An address that is not listed or not a multiple of four gives SLVERR, and a read of it returns 0.

Write and read transfers
~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes the write address and the write data on their own handshakes, in either order or together, and
holds each one. The write takes effect at the edge of the later handshake, and ``cfg_bvalid`` is high from that
edge, so the response can be taken at the next ``cfg_clk`` edge. No new write is taken while a response waits or
at the edge that takes it. A read samples its register at the edge of the ``cfg_arvalid`` handshake, and
``cfg_rvalid`` is high from that edge, so the read data can be taken at the next ``cfg_clk`` edge. No new read is
taken while read data waits or at the edge that takes it. One read and one write may be in progress at once.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write of one register take effect at the same edge
     - the read returns the value before the write
   * - a write of 1 to an ``IRQ_STATUS`` bit at the edge where its event arrives
     - the bit stays set
   * - a commit while one is pending
     - the committed set takes the newest values and stays pending, and the next gap takes it
   * - a commit written at the edge where the gap copy is taken
     - the copy takes the previous committed set, and the new one stays pending for the next gap
   * - consecutive pixels, or any pattern of pixels, in one histogram bin
     - every pixel is counted
   * - a template whose last beat is taken at the swap edge or later
     - late, counted and discarded
   * - a template whose first beat is taken at the swap edge or later
     - loads into the new shadow bank for the following frame
   * - a start of frame before the expected end
     - the frame closes, the pixel waits at the input and starts the next frame after the gap
   * - pixels with no start of frame while no frame is open
     - taken, dropped and counted
   * - ``m_pix_tready`` low at any cycle, at any SRAM read point's stage
     - the output beats are the same as without the stall, later
   * - ``s_pix_tuser`` and ``s_pix_tlast`` on one beat
     - a start of frame whose first line ends at once

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - pixel pipe, histogram, sequencer, loader, smoothed percentiles, counters; then initialization of
       about 2,400 cycles
     - live registers, committed set, pending flag, ``IRQ_STATUS``
     - 16 ``clk`` cycles
   * - ``cfg_rst_n``
     - live registers, committed set, pending flag, ``IRQ_STATUS``, AXI4-Lite transfers
     - frame copy, core state, counters
     - 16 ``cfg_clk`` cycles

Every ready and valid output of a domain is low from the first edge that samples its reset low at the port until
the reset and, for ``rst_n``, initialization have ended. No port accepts a transfer while the logic behind it is
in reset. After ``cfg_rst_n``, a waiting AXI4-Lite transfer is taken at the third ``cfg_clk`` edge after the
first edge that samples ``cfg_rst_n`` high. The first pixel and template beat are taken after initialization
ends.
