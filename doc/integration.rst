Fowler-DNR integration notes
============================

These notes are for the team that places two copies of Fowler-DNR in the ISP
top. The ports, registers and frame rules are in the interface specification,
the arithmetic and the pipeline in the specification.

Hand-off views
--------------

The hand-off set is the GDS, the LEF abstract, Liberty timing models at SS, TT
and FF (each written in an OpenROAD session with that corner alone), the final
netlist, the SPEF at each corner and the constraints of both modes. The layout
is not routed yet, so none of these views exists at this revision. The fakeram
Liberty files are typical-only views, so every timing figure through a macro
is an estimate, and sign-off derates the macros by 10%.

Clocks
------

- ``clk`` and ``ctrl_clk`` enter at the middle of the south edge. ``ctrl_clk``
  must come from the chip's clock controller as ``clk`` divided by two, with
  its rising edges on every other rising edge of ``clk`` at our ports. The
  block has no synchroniser between the domains, because the constraints time
  them as synchronous.
- The top tree is balanced on 350 ps at every ISP block, and our insertion
  delay stays at or under that figure at SS (420 ps for ``ctrl_clk``).

Streams
-------

- The input and output streams are flop to flop with the raw front end and
  the tone stage, with 425 ps and 470 ps of the period outside the block.
- Stripes of 128 pixels and more run at one pixel a cycle. A narrower stripe
  takes 128 cycles a line, so the last narrow stripe of a picture costs
  ``(128 - W) x H`` extra cycles.
- A stripe whose width differs from the one before it waits up to 18 lines of
  the old width before it is accepted.

Stripe seams
------------

At three levels an output pixel depends on raw columns up to about 17 to each
side, while the apron is 8 columns. The outermost output columns of a stripe
therefore see repeated edge samples where a whole picture would see real ones,
and adjacent stripes can differ at their seam.

``python3 model/seams.py --seed 11 --stripes 4 --height 64`` processes one
976 x 64 synthetic picture whole and as four stripes of 256 columns with
8-column aprons:

====== ======= ===================== ====================== ====================
seam   column  columns differing,    columns differing,     largest difference
               left                  right                  (10-bit codes)
====== ======= ===================== ====================== ====================
1      240     5                     5                      16
2      480     6                     6                      63
3      720     4                     8                      4
====== ======= ===================== ====================== ====================

No column more than 12 from a seam differs. With seed 12 the largest
difference is 19. Both figures depend on the scene, and only these two seeds
were run. A wider apron would remove the effect; it is set by the
specification, so the integration can widen the overlap between stripes if the
seams show.

Interrupt and status
--------------------

``irq`` is a level on ``ctrl_clk``. Software clears it by writing 1 to the
``STATUS`` bits that raised it. Tables must be written while ``STATUS.IDLE``
is 1, because the filters read them directly.
