Fowler-DNR specification
========================

Fowler-DNR takes raw 10-bit RGBW pixels from the camera front end, denoises the
white samples in a three-level Laplacian pyramid and remosaics the result to a
10-bit RGGB Bayer stream. It is one flat block on ASAP7, clocked at 1.0625 GHz
and closed at SS (0.63 V, 100 C) with 5% OCV. The chip carries two copies, one
for each camera stream.

The ports, registers and frame rules seen from outside are given in the
interface specification. This document gives the arithmetic, the pipeline and
its memories, the clocks and resets, and the floorplan. The Python model in
``model/`` implements the arithmetic below and is bit-exact with the RTL.

Picture and colour filter
-------------------------

A frame is a vertical stripe of ``W`` pixels a line and ``H`` lines. ``W`` is a
multiple of 4 from 24 to 256, and ``H`` a multiple of 4 from 24 to 8188. The
colour filter array repeats every 4x4 pixels. White sits on the checkerboard
(``x+y`` even), and each 2x2 cell holds two samples of one colour, so the cells
form a Bayer pattern at half resolution.

::

   row 0:  W R W G
   row 1:  R W G W
   row 2:  W G W B
   row 3:  G W B W

The output drops an 8-pixel apron on each side. It has ``W - 16`` pixels a
line and ``H`` lines, and its pixel ``(x, y)`` is the result at input column
``x + 8``.

Number formats
--------------

=============================== ================================== =============
quantity                        format                             range
=============================== ================================== =============
raw sample ``p``                10-bit unsigned                    0 to 1023
Gaussian ``G0``, ``G1``, ``G2`` 12-bit unsigned, 2 fractional bits 0 to 4095
Laplacian ``L0``, ``L1``        13-bit signed                      -4096 to 4095
denoised ``G2'``                12-bit unsigned                    0 to 4095
weight ``w``                    6-bit unsigned                     0 to 63
colour difference ``D``         12-bit signed                      -2046 to 2046
reciprocal mantissa ``R``       10-bit unsigned                    514 to 1016
=============================== ================================== =============

Every right shift by ``n > 0``, other than the one that takes the reciprocal's
index bits, rounds half up, which is ``(v + 2^(n-1)) >> n`` with an arithmetic
shift for signed values. Every result named in this section
saturates to its range. Wherever a window reaches past a frame edge, the
nearest sample inside the frame is repeated (replicate border), except in the
white plane and the colour differences, which reflect (index ``-1`` reads
``1`` and index ``n`` reads ``n - 2``) so that the colour of the site is kept.

White plane
-----------

``G0(x, y)`` at a white site is ``4 p(x, y)``. At a colour site it is the sum
of the four white neighbours ``p(x-1, y) + p(x+1, y) + p(x, y-1) + p(x, y+1)``,
which is their mean with two fractional bits, so no rounding is needed.
Neighbours past an edge reflect.

Pyramid
-------

The kernel is ``k = [1, 4, 6, 4, 1]`` for offsets -2 to 2.

Reduce (``G1`` from ``G0``, ``G2`` from ``G1``)::

   G[l+1](i, j) = ( sum over a, b in -2..2 of k[a] k[b] G[l](2i + a, 2j + b) ) >> 8

Expand (a level brought up to the size of the one below)::

   E(x, y) = ( sum over i, j of k[2i - x] k[2j - y] G(i, j) ) >> 6

where only the ``(i, j)`` with ``2i - x`` and ``2j - y`` in -2..2 take part.
For even ``x`` the horizontal weights are 1, 6, 1 on ``i = x/2 - 1, x/2, x/2 + 1``,
and for odd ``x`` they are 4, 4 on ``i = (x-1)/2, (x+1)/2``. The same holds
vertically, so the weights always sum to 64. Indices past the edge of the
coarse level repeat its edge sample. Both sums are exact in 20 bits and can be
taken row first or column first with no change.

Laplacians::

   L0 = G0 - E(G1)        L1 = G1 - E(G2)

Range filter
------------

One filter step turns a 3x3 window of level samples ``x_0 .. x_8`` (centre
``x_c = x_4``) into one output, with the level's parameters ``A`` (8-bit),
``B`` (10-bit), ``S`` (4-bit) and table ``T[0..31]`` (6-bit entries).

Reciprocal. For an unsigned ``u >= 1``, ``e`` is the position of its leading
one and ``i`` is the six bits after it, taken without rounding
(``i = (u >> (e - 6)) & 63`` for ``e >= 6``, else ``(u << (6 - e)) & 63``),
since the table is built on the bin midpoints ``(129 + 2 i) / 128`` and a
rounded index could carry into the leading one. The table is::

   R[i] = (2^18 / (129 + 2 i) + 1) >> 1        integer division, i = 0..63

and ``1/u`` is taken as ``R[i] / 2^(e + 10)``. The same 64-entry table serves
the variance and the normaliser.

Intensity ``I`` is the coarser level's denoised Gaussian expanded to the
sample: ``E(G1')`` for ``L0``, ``E(G2')`` for ``L1``, and the centre itself for
``G2``.

Variance::

   v = ((A * I) >> 6) + B,   and v = 1 where this gives 0

Weights, for each neighbour ``k`` of the eight. The distance is first
brought to a mantissa ``m_k`` of at most 64 and an exponent ``n_k``, so that its
square needs a 7 x 7 multiplier and the scaling a 13 x 10 one::

   d_k   = min(|x_k - x_c|, 4095)
   n_k   = 0 for d_k < 64, else (position of the leading one of d_k) - 5
   m_k   = d_k >> n_k                                  32 to 64 when n_k > 0
   q_k   = m_k^2 * R[i_v]                              22 bits
   t_k   = e_v + S - 2 n_k                             -12 to 29
   idx_k = 31                                          when t_k < 0
   idx_k = min(31, q_k >> t_k)                         otherwise (plain q_k when t_k = 0)
   w_k   = T[idx_k]

and the centre takes ``w_c = T[0]``. ``q_k`` is at least 526,336 whenever
``n_k > 0``, so a negative ``t_k`` always saturates the index.

Normaliser::

   sw  = w_c + sum w_k                             0 to 567
   swx = w_c x_c + sum w_k x_k                     23-bit signed
   out = (swx * R[i_sw]) >> (e_sw + 10)            when sw > 0
   out = x_c                                       when sw = 0

``out`` saturates to -4096..4095 for ``L0`` and ``L1``, and to 0..4095 for
``G2``.

Reconstruction::

   G1' = L1' + E(G2')          G0' = L0' + E(G1')

both saturated to 0..4095.

Colour differences
------------------

Cell ``(cx, cy)`` covers raw pixels ``2cx .. 2cx+1`` and ``2cy .. 2cy+1``. Its
colour is red for ``(cx, cy)`` both even, blue for both odd and green
otherwise. Its white samples sit at ``(2cx, 2cy)`` and ``(2cx+1, 2cy+1)``, its
colour samples at ``(2cx+1, 2cy)`` and ``(2cx, 2cy+1)``::

   D(cx, cy) = p(2cx+1, 2cy) + p(2cx, 2cy+1) - p(2cx, 2cy) - p(2cx+1, 2cy+1)

``D`` is twice the colour minus white in raw units, which is ``C - W`` in the
scale of ``G0``, divided by two.

Remosaic
--------

Output pixel ``(x, y)`` in input columns has Bayer colour ``o``: red for ``x``
and ``y`` even, blue for both odd, green otherwise. It lies in cell
``(cx, cy) = (x >> 1, y >> 1)`` of colour ``c``. The interpolated difference
``Di`` is:

================== ================= ===================================================
``o``              ``c``             ``Di``
================== ================= ===================================================
any                ``c = o``         ``D(cx, cy)``
red or blue        green, same row   ``(D(cx-1, cy) + D(cx+1, cy)) >> 1``
                   parity as ``o``
red or blue        green, other row  ``(D(cx, cy-1) + D(cx, cy+1)) >> 1``
red or blue        blue or red       ``(D(cx-1, cy-1) + D(cx+1, cy-1) + D(cx-1, cy+1) + D(cx+1, cy+1)) >> 2``
green              red or blue       steered, below
================== ================= ===================================================

"Same row parity" means that the red or blue cells of colour ``o`` lie to the
left and right (``cy`` has the parity of ``o``'s cells), otherwise above and
below. Cell indices past an edge reflect.

Steering uses the gradients of ``G1'`` at the cell, with replicate borders::

   gh = |G1'(cx+1, cy) - G1'(cx-1, cy)|
   gv = |G1'(cx, cy+1) - G1'(cx, cy-1)|

   gh < gv:  Di = (D(cx-1, cy) + D(cx+1, cy)) >> 1
   gv < gh:  Di = (D(cx, cy-1) + D(cx, cy+1)) >> 1
   equal:    Di = (D(cx-1, cy) + D(cx+1, cy) + D(cx, cy-1) + D(cx, cy+1)) >> 2

The output sample is::

   out(x, y) = (G0'(x, y) + 2 Di) >> 2,   saturated to 0..1023

Stripe seams
------------

At three levels an output pixel depends on raw columns up to about 17 to each
side (the 3x3 filter at ``G2`` and the two expands), while the apron is 8
columns. The outermost output columns of each stripe therefore depend on
repeated edge samples, and two adjacent stripes can differ at their seam.
``model/seams.py`` measures this on a picture processed whole and in stripes;
its figures are in the integration notes.

Pipeline
--------

Every stage advances in lockstep with the input, one position a cycle, on the
signal ``advance``. A stage emits a row once the last input row that it needs
has arrived:

====================== =====================
stream row             ready after input row
====================== =====================
``G0(r)``              ``r + 1``
``G1(j)``              ``2j + 3``
``G2(k)``              ``4k + 7``
``G2'(k)``             ``4k + 11``
``L1(j)``              ``2j + 11``
``L1'(j)``, ``G1'(j)`` ``2j + 15``
``L0(r)``              ``r + 5``
``G0'(r)``, output     ``r + 17``
====================== =====================

Every level-1 and level-2 row appears in an odd input row, so the coarse
streams come in bursts of one level-1 column every two cycles and one level-2
column every four.

The input stage paces rows with a period of ``P = max(W, 128)`` cycles. For
``W < 128`` it adds ``128 - W`` blank columns to the end of every row, with
``s_axis_tready`` low, so that every stage's column lag stays within one row
period and each line buffer is read before it is written again. Stripes of 128
pixels and more run at one pixel a cycle.

Frame borders are handled by row and column counters at each window, which
select the buffered rows and columns that stand in for missing ones. After a
frame's last row the input stage inserts blank rows until the frame has left
the pipeline, unless a new frame of the same width is waiting. A new frame
therefore follows the old one with no gap, and at most two frames are ever in
the pipeline.

Memories
--------

All seven macros are single-port (one read or write a cycle, no write mask)
and sit behind wrappers:

=================== ================== ========================================== ==============================================
instance            macro              holds                                      layout
=================== ================== ========================================== ==============================================
``u_fine_line0/1``  fakeram7_128x64    six raw rows                               word = 2 columns x 3 rows x 10 bits, read and written back one row down
``u_lap_delay0/1``  fakeram_256x128    ring of 14 ``L0`` rows; level-1 rows        ``L0``: 8 samples x 16 bits a word, 32 words a row, 448 words; level 1: 2 columns x 63 bits a word, 64 words
                                       ``L1`` x3 and ``G1'`` x2
``u_l1_line``       fakeram_256x64     five ``G1`` rows                           one column a word, each row in the field of its ring tag
``u_l2_line``       fakeram7_256x32    three ``G2`` rows and three ``G2'`` rows     row-major, 2 samples a word, 32 words a row
``u_cdiff_line``    fakeram_256x64     eight ``D`` rows                           row-major, 4 samples a word, 32 words a row
=================== ================== ========================================== ==============================================

Each wrapper registers ``ce & ~we`` and loads its read-data register on the
edge after every read, whatever ``advance`` is. Its read data is the macro's
output in the cycle after the read and the held register after that, so a
read issued on one advance is used on the next advance however long the stall
between them. This register is the only one outside the stall.

The cycle schedule of each macro for each kind of row is given in the section
on memory schedules below.

Memory schedules
----------------

Every stage works at a fixed row lag and a fixed column lag behind the input.
A stage with row lag ``k`` and column lag ``d`` handles column ``x`` of input
row ``n - k`` on the advance in which the input stage emits column ``x + d``
of row ``n``; when ``x + d`` reaches ``P`` it runs into the next row slot.
Every stage takes its own row from the row history of the input stage at the
advance in which its column counter restarts, so a stage whose columns have
run into the next slot still knows the row it is finishing. All column lags
are below 128, so each stays within one row period for every ``P``.

==================================== ========= ============
stream                               row lag   column lag
==================================== ========= ============
input position                       0         0
raw window column                    0         2
``G0`` (reduce rows, L0 row), ``D``  3, 5, 6   4
``G1``                               3         9
``G1`` line word, arriving ``G1``    3 to 11   10
``E(G1)``                            5         14
``L0``                               5         15
``G2``                               7         17
``G2`` window, coarse filter select  11        22
``E(G2)``                            11        24
``L1``                               11        25
``G2'``                              11        33
``E(G2')``                           15        40
``L1`` window, coarse filter select  15        41
``L1'``                              15        52
``G1'``                              15        53
``G1'`` taps                         17        54
``E(G1')``, fine filter input        17        58
``L0'``                              17        68
``G0'``, interpolated ``D``          17        69
Bayer output register                17        70
==================================== ========= ============

A level-1 sample of column ``i`` sits at fine column ``2i`` and a level-2
sample at ``4i``. The coarse filter's input register is loaded one advance
after the select, from the ``G2`` window on advances two after a multiple of
four and from the ``L1`` window on odd advances, so the two never meet.

Each access stream of a macro owns one residue of the advance count modulo 4.
Because ``P`` is a multiple of 4, a stream keeps its residue when its columns
run into the next row slot, and streams at different column lags can never
meet, whatever ``P`` is. Within a stream, accesses that share a cycle are on
different macros by construction. Reads are consumed on the next advance, as
the wrappers require. The schedules below give the input column ``c`` (modulo
``P``) of each access; ``w`` is a word, ``q`` a pair of level-1 columns and
``i`` a column. A row "with" a stream is a frame row of that stream's row lag
that makes it, and all other rows skip the access.

Every line buffer is reused by row slot, not by cycle count. A row of a ring
is overwritten at a fixed row lag and column lag after its last read, so the
margin between the two is a whole number of row periods plus the difference
of their column lags, whatever ``W`` is. The tightest is the ``L0`` ring of 14
rows. Row ``y`` is last read (as row ``r-1``) at row lag 17 in column
``8w + 54`` of slot ``y + 18``, and row ``y + 14`` is written into its place
at row lag 5 in column ``8w + 53`` of slot ``y + 19``, which is ``P - 1``
cycles later (127 at ``W <= 128``). The other rings are read, modified and
written back in one pass of the word (fine lines, ``G1`` line, level-1
words), or are written more than one row period after the last read of the
row they replace (``G2`` and ``G2'`` four slots, ``D`` two slots less 45
columns). This margin is why a narrow stripe runs with 128-cycle rows: at
``P = W = 24`` the ``L0'`` filter, 41 columns behind the ``L0`` write, would
read a row that the input had already replaced.

Fine lines
~~~~~~~~~~

``u_fine_line0`` holds raw rows ``n-1`` to ``n-3`` and ``u_fine_line1`` rows
``n-4`` to ``n-6``, two columns by three rows of 10 bits a word, the newest
row in the low bits of each column. Both macros take one access on every
advance of every row, blank rows included.

============ ================ ===========================================
``c``        access           word
============ ================ ===========================================
even         read, both       pair ``c/2``
odd          write, both      pair ``(c-3)/2``, one row down, the input
                              row entering ``u_fine_line0``
============ ================ ===========================================

``G1`` line
~~~~~~~~~~~

``u_l1_line`` holds the last five ``G1`` rows, one column a word, each row in
the 12-bit field of its ring tag (``G1`` row count modulo 5). Column ``i`` is
read at ``c = 2i + 8`` in every row. In a row with a new ``G1`` row (input row
``y`` even at row lag 3) it is written back at ``c = 2i + 9`` with the new row
in its field. The one read feeds the ``G2`` reduce (rows ``2k-2`` to ``2k+1``
plus the arriving row), ``E(G1)`` (rows ``m-1`` to ``m+1``) and the ``G1`` row
of ``L1``. This replaces the row-major layout of 5 samples a word, whose
10-column period does not divide every ``P``.

``G2`` line
~~~~~~~~~~~

``u_l2_line`` holds three ``G2`` rows in rows 0 to 2 and three ``G2'`` rows
in rows 3 to 5, by ring tag (level-2 row count modulo 3), two samples a word
and 32 words a row. When ``W/4`` is odd the last column of each row is kept in
a register instead, because its word would have only four advances for the
two reads of the window.

======== ========================= ========================================= ====================================
residue  access                    ``c``                                     rows
======== ========================= ========================================= ====================================
0        read ``G2``, row B then A ``8w + 8``, ``8w + 12``                   input row ``y`` even at row lag 11:
                                                                             ``k-1``, ``k`` if ``y = 4k``, else
                                                                             ``k``, ``k+1``, clamped
1        write ``G2``              ``8w + 21``                               ``y`` a multiple of 4 at row lag 7
2        write ``G2'``             ``8w + 38``                               ``y`` a multiple of 4 at row lag 11
3        read ``G2'``, row B then  ``8w + 27``, ``8w + 31``                  ``y`` even at row lag 15, rows as
         A                                                                   for ``G2``
======== ========================= ========================================= ====================================

In the busiest rows all six accesses of a word fall in its eight advances.

Fine delay
~~~~~~~~~~

``u_lap_delay0`` and ``u_lap_delay1`` hold the ring of 14 ``L0`` rows and the
level-1 words. ``L0`` row tag ``t`` counts every row slot modulo 14 and lives
in macro ``t mod 2`` at words ``32 (t div 2) + w``, eight samples of 16 bits a
word. Since the slot count runs through blank rows too, the row written in a
slot is always twelve tags after the row read for the filter, so its macro is
the other one from row ``r+1``. A level-1 word holds two level-1 columns of
63 bits, each with three ``L1`` rows (ring of 3) and two ``G1'`` rows (ring of
2) in the fields of their tags. Pair ``q`` lives in macro ``q mod 2`` at word
``224 + q div 2``.

======== ============================= ====================== ===================================
residue  access                        ``c``                  rows
======== ============================= ====================== ===================================
0        level-1 read, pair ``q``      ``4q + 36``            every row
1        ``L0`` write, row ``r+12``    ``8w + 53``            every frame row at row lag 5
         and ``L0`` read, row ``r+1``  same advance           frame rows at row lag 17 except the
                                                              last row of the frame
2        ``L0`` read, rows ``r-1``     ``8w + 54``            frame rows at row lag 17; the first
         and ``r``                                            row reads ``r`` alone
3        level-1 write, pair ``q``     ``4q + 55``            rows that took a new ``L1`` row
                                                              (row lag 11) or make a ``G1'`` row
                                                              (row lag 15)
======== ============================= ====================== ===================================

The level-1 word read at ``4q + 36`` feeds the ``L1`` window, takes the new
``L1`` row on its way, feeds the ``G1'`` taps of ``E(G1')`` and the steering
gradients, and is written back at ``4q + 55`` with the new ``G1'`` row. All
accesses of an ``L0`` word fall in its first two columns, so a last word of
four samples needs no extra advances.

Colour-difference line
~~~~~~~~~~~~~~~~~~~~~~

``u_cdiff_line`` holds eight ``D`` rows by ring tag (cell row count modulo 8),
four cells of 12 bits a word and 32 words a row.

======== ====================== ====================== =====================================
residue  access                 ``c``                  rows
======== ====================== ====================== =====================================
0        write                  ``8w + 16``            input row ``y`` even at row lag 6
1        read, cell row         ``8w + 61``            every frame row at row lag 17,
         ``cy-1``                                      reflected at the top
2        read, cell row ``cy``  ``8w + 62``            as above
3        read, cell row         ``8w + 63``            as above, reflected at the bottom
         ``cy+1``
======== ====================== ====================== =====================================

The three reads of a word fall in its first three columns, so a last word of
two cells needs no extra advances.

Floorplan
---------

The die is a rectangle of 1.5:1 sized at the first synthesis for 54%
utilisation of standard cells and macros, and it is fixed at RTL freeze. The
sizes below come from the synthesis of the frozen RTL with the synthesis
script that maps the level registers to flops before optimisation
(``make floorplan`` of run synth-4); the first freeze figures, at commit
8205d0f, were 11,808 um2 of cells and a die 0.054 um wider:

============================== ==================================
quantity                       value
============================== ==================================
standard cells, flops as SDFH  11,803 um2
macros                         5,287 um2
core                           219.132 x 144.450 um (31,654 um2)
die                            223.452 x 148.770 um (33,243 um2)
margin, die to core            2.16 um (8 rows)
============================== ==================================

In run signoff-3 the floorplan check found 54.0% of the core used at
synthesis and 54.3% after placement. The final layout of that run has this
die and core and 5,287 um2 of macros. Its standard cells, with the clock tree
and the repair and hold buffers, cover 13,050 um2, and the sign-off reports
58.3% utilisation.

Data flows from west to east. The fine line macros stand in the north-west
and south-west corners and the level lines at a third of the width on the
north and south edges, all with their pins turned east (MY), towards the raw
window and the coarse filters. The two fine delay macros stand on the south
edge with their pin edges facing each other across a 40 um channel, which
holds the fine filter and the ``L0`` reconstruction. A 20 um column east of
them holds the remosaic, and the colour-difference line sits in the
north-east corner above the output pins. Every macro has a 2 um keep-out, and
rows shorter than 14 um are removed and blocked, because they would hold no
tap of their own.

==================================== ============== =============
ports                                edge           pin layers
==================================== ============== =============
``s_axis_*``                         west, middle   M4 or M6
``m_axis_*``                         east, middle   M4 or M6
``axil_*``, ``irq``, ``ctrl_rst_n``  north          M5 or M7
``clk``, ``ctrl_clk``                south, middle  M5 or M7
``rst_n``, scan                      south          M5 or M7
==================================== ============== =============

The pin placer may use either layer of an edge, and uses both. The supply
pins are on M9.

The control reset enters among the AXI4-Lite ports, because its entry
register is placed next to its pin. On the south edge with the core reset it
stood far from every other ``ctrl_clk`` register, at the end of a long leaf of
the tree, and its clock slew was 136.8 ps at TT against the 60 ps limit (run
signoff-2). In run signoff-3 the worst clock-pin slew at TT was 47.7 ps, on a
``u_lap_delay`` register, and the ``ctrl_clk`` port registers arrived within
2.0 ps of their mean at SS. Every port of that layout lies on the edge given
in the table.

Signals route on M1 to M7. The grid has rails on M1 and M2, straps of
0.12 um on M5 at a 5.4 um pitch that also reach the macros' M4 supply pins,
and a mesh of 1.6 um straps at a 12 um pitch on M8 and M9. The block's supply
pins are on M9. Between them, each supply has straps of 0.288 um on M6 at an
8 um pitch and of 0.544 um on M7 at a 12 um pitch, so that each via stack
climbs one layer at a time. In the first pass the M5 straps met the M8 mesh
through stacks whose M6 and M7 pads, 1.5 um long across their layers'
direction, broke the kit's width and enclosure rules, and the drop at the
south-west macro was 3.08% against 3% on the 24 um mesh (run signoff-1).
In run signoff-3 the static drop was 2.10% on VDD (13.2 mV, at
``u_fine_line1``) and 1.63% on VSS (10.3 mV, at ``u_fine_line0``). These are
estimates, because the power behind them rests on the typical-only SRAM
models.

Timing budget
-------------

The period of ``clk`` is 941 ps. With 28 ps of setup uncertainty, about
50 ps of flop setup and clock-to-output, and the 5% late derate, about 820 ps
of logic and wire remain for a register-to-register path, which is the depth
that the pipeline is cut to. A stream input arrives 425 ps after the mean
clock arrival at its port registers, which leaves about 450 ps for the input
buffer and wire to the first register, and an output leaves 470 ps before the
next edge. A macro read takes 218 ps from its clock, 240 ps with the 10%
derate of its typical-only view, so the wrappers register the read data next
to the macro. Because that view is typical only, every slack through a macro
is an estimate.

In run signoff-3 the worst setup slack at SS was +24.3 ps, inside a fine
weight unit, and the worst hold slack was +3.5 ps at FF, from the input
stage's row history to the level-1 window position.

Clocks and resets
-----------------

============ =========== ================================ ============== ============
clock        period      source                           insertion      skew
============ =========== ================================ ============== ============
``clk``      941.18 ps   port ``clk``                     at most 350 ps at most 80 ps
``ctrl_clk`` 1882.35 ps  port ``ctrl_clk``, ``clk`` / 2   at most 420 ps
============ =========== ================================ ============== ============

The chip's clock controller divides ``ctrl_clk`` from ``clk`` with its rising
edges on every other rising edge of ``clk`` at our ports. The constraints make
``ctrl_clk`` a generated clock of ``clk``, so paths between the domains are
timed as synchronous and need no synchroniser. A one-cycle strobe of
``ctrl_clk`` is seen by ``clk`` registers in two consecutive cycles. The table
write loads the same values twice. The ``STATUS`` clear acts on both edges, so
an event on the first edge is cleared by the second, and an event on the
second keeps its bit (set wins).

Insertion delay is the latest arrival at any register or macro clock pin at
SS, and skew the spread of ``clk`` arrivals over the same pins, gated branches
included. To meet both, every clock gate with more than 16 registers is
cloned after placement, one clone for each group of nearby registers, so that
each gated branch is shallow and starts near its registers. Each SRAM clock
pin hangs on the nearest ungated leaf of ``clk`` through a buffer of its own.
A macro that arrives more than half a stage (12 ps) before the mean register
arrival at SS gets more buffers, and one that arrives more than half a stage
after it is fed from one level higher in the tree, so that every macro ends
within 12 ps of the mean on the tree stage's estimates.

In run signoff-3 the tree stage brought the seven macros to 322.1 to 338.9 ps
against a register mean of 327.1 ps. On the routed wires of that run at SS the
latest ``clk`` arrival was 316.5 ps and the skew 52.8 ps, and the latest
``ctrl_clk`` arrival was 278.4 ps, with a spread of 3.9 ps.

``rst_n`` and ``ctrl_rst_n`` are synchronous and active low. Each is
registered once on entry, and that register drives a buffer tree with a full
cycle to every register of its domain. Every handshake output is gated by the
entry register, or by a kept copy of it loaded on the same edge, so that the
port logic stays off the reset tree's load.

Stall and broadcast
-------------------

``ready_q`` is registered at the east edge from ``m_axis_tready | ~m_axis_tvalid``.
While the output buffer is empty the pipeline therefore runs whatever the
receiver does, because an AXI4-Stream receiver may hold ``tready`` low until it
sees ``tvalid``. Once a beat waits and is refused, ``ready_q`` falls in the next
cycle, freezes every pipeline register and every SRAM chip enable, and the
2-entry output skid buffer takes the beat in flight. The buffer can hold no
more than two beats: a push into an empty buffer is followed by at most one
more push before ``ready_q`` reflects the waiting beat. The pipeline
advances on ``advance = ready_q & source_valid``, where ``source_valid`` is the
registered "the input buffer holds a pixel, or a blank column or row is
running". Pipeline registers take ``advance`` through ``dnr_clock_gate``
enables. Each gate's enable is ``advance | reset_active``, so that the
synchronous reset reaches gated registers while the pipeline is stopped.
``ready_q`` and ``source_valid`` are duplicated for each of four floorplan
regions (front, coarse, fine filter and output), and the copies carry a keep
attribute.

Each cycle the fine filter broadcasts the centre's reciprocal of ``v`` and the
level's 32 x 6 table to its eight weight units. The reciprocal is computed one
stage ahead and registered once for each unit. The tables are core-clock
registers without reset, written from the register interface.

Modes
-----

=========== =========== =========================================
mode        ``scan_en`` clocks
=========== =========== =========================================
``func``    0           as above
``shift``   1           both clocks at 10 ns
=========== =========== =========================================

Every flip-flop is a scan flip-flop (SDFH, inverted output only) and every
reset is synchronous, because no ASAP7 scan flop has an asynchronous reset.
Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``, each within
one clock domain, so no lockup latch is needed. The test enable of every clock
gate is ``scan_en``.
