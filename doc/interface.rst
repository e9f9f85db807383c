Fowler-DNR interface
====================

Fowler-DNR has an AXI4-Stream slave for raw RGBW pixels, an AXI4-Stream master
for the Bayer result, an AXI4-Lite slave for configuration and status, and an
interrupt. This document gives everything that is seen at the ports, fully
enough to verify the block from.

Ports
-----

========================= ===== ===== ============ ============================================
port                      dir   width clock        use
========================= ===== ===== ============ ============================================
``clk``                   in    1                  core clock, 1.0625 GHz
``ctrl_clk``              in    1                  control clock, ``clk`` divided by two
``rst_n``                 in    1     clk          core reset, synchronous, active low
``ctrl_rst_n``            in    1     ctrl_clk     control reset, synchronous, active low
``s_axis_tdata``          in    16    clk          raw sample in bits 9:0, bits 15:10 unread
``s_axis_tuser``          in    1     clk          start of frame, with the first pixel
``s_axis_tlast``          in    1     clk          end of line, with the last pixel of a line
``s_axis_tvalid``         in    1     clk
``s_axis_tready``         out   1     clk
``m_axis_tdata``          out   16    clk          Bayer sample in bits 9:0, bits 15:10 zero
``m_axis_tuser``          out   1     clk          start of frame
``m_axis_tlast``          out   1     clk          end of line
``m_axis_tvalid``         out   1     clk
``m_axis_tready``         in    1     clk
``axil_awaddr``           in    12    ctrl_clk
``axil_awvalid``          in    1     ctrl_clk
``axil_awready``          out   1     ctrl_clk
``axil_wdata``            in    32    ctrl_clk
``axil_wstrb``            in    4     ctrl_clk
``axil_wvalid``           in    1     ctrl_clk
``axil_wready``           out   1     ctrl_clk
``axil_bresp``            out   2     ctrl_clk
``axil_bvalid``           out   1     ctrl_clk
``axil_bready``           in    1     ctrl_clk
``axil_araddr``           in    12    ctrl_clk
``axil_arvalid``          in    1     ctrl_clk
``axil_arready``          out   1     ctrl_clk
``axil_rdata``            out   32    ctrl_clk
``axil_rresp``            out   2     ctrl_clk
``axil_rvalid``           out   1     ctrl_clk
``axil_rready``           in    1     ctrl_clk
``irq``                   out   1     ctrl_clk     level, high while an enabled status bit is set
``scan_en``               in    1                  scan shift enable, 0 in functional mode
``scan_in``               in    16                 scan chain inputs
``scan_out``              out   16                 scan chain outputs
========================= ===== ===== ============ ============================================

Input stream
------------

Pixels arrive in raster order, ``W`` a line and ``H`` lines a frame, with
``tuser`` on the first pixel of a frame and ``tlast`` on the last pixel of
each line. ``W`` and ``H`` are taken from the ``WIDTH`` and ``HEIGHT``
registers at the handshake of the frame's first pixel, together with every
other scalar setting, and hold for the whole frame. This is so also when the
block then holds that pixel (behind the zero rows of an early ``tuser``, or
behind an old frame of another width): a register written after the
handshake applies to the next frame.

The block takes one pixel a cycle while ``m_axis_tready`` is high and the
frame is at least 128 pixels wide. ``s_axis_tready`` is registered, and a
2-entry buffer behind it absorbs the pixels in flight when it falls.
``s_axis_tready`` is low in the following cases, and otherwise high:

============================================== ======================================================
case                                           ``s_axis_tready``
============================================== ======================================================
output stalled (beat waiting, ``tready`` low)  low once the input buffer is full
``W < 128``                                    low for ``128 - W`` cycles after each line
blank rows after a frame                       low except in the two cycles after each row boundary;
                                               without stalls a pixel that arrives waits at most
                                               ``P - 1`` cycles
a new frame of another ``W``                   as in blank rows until its first two pixels are
                                               taken, then low until the old frame has left the
                                               pipeline, 18 blank rows of the old width after its
                                               last row
early ``tuser`` (error)                        one more pixel is taken, in the next cycle if it
                                               follows at once, else in the cycle after the next
                                               row end; then low while zero rows complete the
                                               old frame
short line (error)                             low while blank columns complete the line
core reset                                     low from the cycle after ``rst_n`` is sampled low
============================================== ======================================================

Without stalls, with the frame's last row ending on edge ``e`` (the edge that
takes its last pixel, or ``P - W`` cycles later for ``W < 128``) and no new
frame, ``s_axis_tready`` is high in the two cycles after the edges ``e + kP``
for ``k = 0`` to 17, and from edge ``e + 18P`` on, when the 18th blank row
ends. The blank rows stop with the pipeline, so each stalled cycle moves every
later row boundary one cycle later.

Between frames, a pixel without ``tuser`` is accepted and discarded, with no
``STATUS`` bit. It is taken at the next position that the input stage
accepts, without stalls at most ``P - 1`` cycles after it arrives. After a
core reset the block is between frames, so the rest of a frame cut by the
reset is discarded, as is any row after a frame's ``H`` rows. A pixel with
``tuser`` always starts a frame.

Frame errors
------------

Each error leaves the block in lockstep and sets a sticky bit in ``STATUS``.

================= =============================================== ================================
error             outcome                                         status bit
================= =============================================== ================================
early ``tuser``   The pixel is held, and at most one more is      ``EARLY_SOF``
                  taken into the input buffer. The current line
                  is completed with zero pixels, then zero rows
                  complete the frame to ``H`` rows. The held
                  pixel then starts a new frame.
short line        ``tlast`` before column ``W - 1``: the line is   ``SHORT_LINE``
                  completed with zero pixels to ``W``.
long line         No ``tlast`` at column ``W - 1``: that pixel     ``LONG_LINE``
                  ends the line, and the pixels after it are
                  accepted and discarded up to and including the
                  next ``tlast``. If that line was the frame's
                  last, a ``tuser`` among those pixels starts the
                  next frame and is no error.
================= =============================================== ================================

An early ``tuser`` in the middle of a line sets only ``EARLY_SOF``. The output
of a frame with errors has ``H`` full lines, computed from the completed frame.

Output stream
-------------

The output carries ``W - 16`` pixels a line and ``H`` lines a frame, with
``tuser`` on the first pixel and ``tlast`` on the last pixel of each line.
``m_axis_tready`` is registered at the port, and a 2-entry skid buffer takes
the pixel in flight when it falls, so ``m_axis_tvalid`` never depends on
``m_axis_tready`` in the same cycle. The block stalls only while a pixel waits
at the output, so a receiver may hold ``tready`` low until it sees ``tvalid``.
Whenever the output buffer is empty (before a frame's first output line, and
in the blank columns between lines), the input is taken with
``m_axis_tready`` low. Without stalls, output pixel ``x`` of line ``y``
leaves 73 cycles after input pixel ``(x + 8, y + 17)``, or after that
pixel's position in the blank row in its place. Output line ``y`` therefore
starts 81 cycles into input line ``y + 17`` and ends ``W + 64`` cycles after
that line began, which is 64 cycles into the next row when ``W = P``.
``FRAME_DONE`` is set on the edge at which the receiver takes the frame's
last output pixel.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide, and bits not
listed read as zero and ignore writes. ``wstrb`` selects the bytes written.
A read or write of an address not listed returns ``SLVERR`` (``2'b10``),
reads zero and changes nothing. Every other access returns ``OKAY``.

========= ============== ====== ============ ===================================================
address   name           access reset        fields
========= ============== ====== ============ ===================================================
0x000     ``ID``         RO     0x444E5201   block identifier
0x004     ``STATUS``     RO,W1C 0x00000001   0 ``IDLE`` (RO), 8 ``EARLY_SOF``, 9 ``SHORT_LINE``,
                                             10 ``LONG_LINE``, 11 ``FRAME_DONE`` (W1C)
0x008     ``IRQ_ENABLE`` RW     0x00000000   bits 11:8 enable the matching ``STATUS`` bits
0x010     ``WIDTH``      RW     0x00000100   8:2 ``W / 4``; bits 1:0 read zero
0x014     ``HEIGHT``     RW     0x00000040   12:2 ``H / 4``; bits 1:0 read zero
0x020     ``LEVEL0``     RW     0x00800110   7:0 ``A``, 17:8 ``B``, 23:20 ``S`` for ``L0``
0x024     ``LEVEL1``     RW     0x00800110   the same for ``L1``
0x028     ``LEVEL2``     RW     0x00800110   the same for ``G2``
0x100     ``TABLE0``     RW     none         eight words, entry ``i`` in bits 5:0 of byte ``i``
0x120     ``TABLE1``     RW     none         the same for ``L1``
0x140     ``TABLE2``     RW     none         the same for ``G2``
========= ============== ====== ============ ===================================================

``W`` and ``H`` are clamped at capture: a ``W`` below 24 is taken as 24 and an
``H`` below 24 as 24, and ``W`` above 256 as 256. ``IDLE`` is 1 when no frame is
in the pipeline and the input buffer is empty. A frame leaves the pipeline at
the end of the 18th blank row after its last row; without stalls ``IDLE``
rises ``18 P + 1`` cycles after the handshake of the frame's last pixel
(``18 P + 129 - W`` for ``W < 128``), which is ``2 P - W - 64`` cycles (64 to
192) after its last output pixel. ``irq`` is the OR of the
``STATUS`` bits 11:8 that ``IRQ_ENABLE`` enables.

The table entries have no reset and must be written before the first frame.
The reset values of ``LEVELn`` are ``A = 16``, ``B = 1``, ``S = 8``.

Concurrent requests
-------------------

================================================ ==========================================================
requests that meet                               outcome
================================================ ==========================================================
register write during a frame                    Applies to the frames whose first pixel is taken after the
                                                 write's response is valid. The frame in flight keeps the
                                                 copy taken at its first pixel's handshake.
table write during a frame                       The entry changes from the next core cycle. Output pixels
                                                 of the frames in flight are then unspecified; later frames
                                                 use the new entry.
``STATUS`` write of 1 and an event of the bit    A ``STATUS`` write of 1 clears the events of that bit
                                                 before the first ``ctrl_clk`` edge at which its
                                                 response can be taken; an event on that edge or later
                                                 keeps the bit set (set wins). An event on the ``clk``
                                                 edge just before that edge is set for one cycle and
                                                 can raise ``irq`` for one ``ctrl_clk`` cycle.
AXI4-Lite write and read in the same cycle       Independent. The write's address and data may come in any
                                                 order; a read of the address being written returns either
                                                 value.
core reset (``rst_n`` low)                       Clears the datapath, the stream ports and the ``STATUS``
                                                 bits. Registers, tables and the AXI4-Lite port keep working.
                                                 ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
                                                 cycle after ``rst_n`` is sampled low. A pixel accepted on
                                                 the edge that samples the reset is discarded.
control reset (``ctrl_rst_n`` low)               Returns the registers (not the tables or ``STATUS``) to
                                                 their reset values and holds ``axil_awready``,
                                                 ``axil_wready`` and ``axil_arready`` low and drops an
                                                 outstanding response. Frames already started finish with
                                                 the settings they captured.
both resets                                      Each has the effect above.
================================================ ==========================================================

Reset timing
------------

================== ================================================ ================================================
port               falls                                             accepts again
================== ================================================ ================================================
``s_axis_tready``  in the cycle after the edge that samples          in the second cycle after the edge that samples
                   ``rst_n`` low                                     ``rst_n`` high
``m_axis_tvalid``  in the cycle after the edge that samples
                   ``rst_n`` low
AXI4-Lite readys   in the cycle after the edge of ``ctrl_clk``       in the second ``ctrl_clk`` cycle after the edge
                   that samples ``ctrl_rst_n`` low                   that samples ``ctrl_rst_n`` high
================== ================================================ ================================================

A reset has no minimum length: one edge that samples ``rst_n`` or
``ctrl_rst_n`` low is a full reset of its domain.
