First synthesis and the choice of LEVELS
========================================

Runs: ``make synth`` (``flow/synth.tcl``, hierarchy kept for the count, then
flattened), first at commit fb93868 with the range filter from the work tree
(committed later in 9d6b00c), which gave 118,069 cells, then at commit 8205d0f after the weight arithmetic
changed. The table is the second run, in Yosys cells on ASAP7 (LVT, SS),
macros excluded, from ``build/flow/reports/synth_cells.txt``.

================== ============
module             cells
================== ============
u_filter_coarse    28,284
u_filter_fine      26,957
u_lap_delay        9,000
u_level_window     6,455
u_remosaic         4,764
u_white_plane      3,318
u_stream_in        3,303
u_reduce0, 1       1,309 each
u_csr              1,151
u_expand_* (4)     1,032 each
rest               2,616
**total**          **92,594**
================== ============

The first count was more than twice the estimated 50,000 cells.
Sixteen weight units made up 62,000 of it. Each unit squared a 12-bit
distance and multiplied the 24-bit square by the 10-bit reciprocal of the
variance, only to keep a 5-bit table index. The specification was changed to
bring the distance to a rounded mantissa of at most 64 and an exponent first,
so the unit needs a 7 x 7 square and a 13 x 10 product. A weight unit went
from 4,076 to 2,541 cells, and the total to 92,594. On the workload case 67 of
23,040 output pixels changed, by one code at most.

LEVELS
------

We estimated LEVELS = 2 from the module counts of 8205d0f. It drops
``u_reduce1``, two of the four expands, the ``G2`` table and slots of the
coarse filter, the ``G2`` half of ``u_level_window`` and most of the ``L0``
ring's rows, about 6,500 cells, so it would come to about 86,000. By the count
alone LEVELS = 2 comes nearer 50,000, but only by 7%: both depths need both
range filters, which hold 60% of the cells, so the depth does not move the
size as much as expected. We keep LEVELS = 3, the planned depth, and take
about 93,000 cells as the planned size. LEVELS = 2 was not built, so its
figure is an estimate.
