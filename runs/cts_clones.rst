Clock trees with cloned clock gates
===================================

The first trees (``runs/cts_first.rst``) missed the insertion and skew
targets of ``clk``. Reading the latest clock paths of cts-3 showed why. The
tree builder treats each clock gate as a sink of the tree from the port and
gives each gated net a tree of its own; synthesis leaves one gate for each
enable, so a few gates drive several hundred registers across the die
(``u_lap_delay.pair_clk`` has 687 sinks and a path depth of 3 to 4). The
builder then delays every other branch to match the deepest gated tree.
The latest register of cts-3 sat behind nine delay buffers::

   24.09   24.09 ^ clk (in)
   ...     (five tree levels, then delaybuf_41 .. delaybuf_39)
   28.59  355.97 ^ clkbuf_leaf_48_clk/Y (BUFx12_ASAP7_75t_SL)
   ...     (delaybuf_16 .. delaybuf_18)
   15.80  436.23 ^ u_lap_delay.u_l1_insert_position.u_column_gate.u_icg/GCLK

Figures are in ps at SS, with the flow's placement estimates (clock wires on
M5), measured by ``flow/clock_latency.tcl`` over every register and macro
clock pin. The tree-only trials ran on the place-2 database with the stock
options of ``flow/cts.tcl``, before repair and before the branch trim.

Gate clones
-----------

``flow/clone_gates.tcl`` splits every gate with more than a set number of
sinks into clones with the same clock, enable and test enable, one for each
group of nearby sinks (the sinks halved along the longer side of their box),
each placed at its group's centre. Every gated tree is then one or two
buffers deep and starts near its registers.

=============== ====== ======== ========= ======= ======= ======== ============
sinks per gate  clones min      mean      max     spread  clock    delay
                                                                   buffers      buffers
=============== ====== ======== ========= ======= ======= ======== ============
no clones       0      334.1    390.9     436.2   102.1   1,758    130
32              327    266.9    315.4     340.8   73.9    2,018    88
24              472    284.0    333.6     367.0   82.9    2,323    86
16              710    290.7    323.9     340.2   49.5    3,112    93
=============== ====== ======== ========= ======= ======= ======== ============

The builder's balancing is coarse, so the result is not monotonic in the
limit. We took 16 for its spread. It costs about 1,100 more clock buffers
than no clones.

SRAM clock pins
---------------

With the clones in place, the SRAM pins, hung as before on a buffer fed from
the net ahead of the nearest ungated register leaf, came 100 to 125 um from
that leaf and arrived late (324 to 377 ps at SS, against a register mean of
322). The tree above the clones has leaves all over the die, so each macro
now hangs on the nearest ungated leaf of ``clk`` (7 to 18 um away) through a
``BUFx4``, and a chain at the pin is lengthened one buffer at a time until it
arrives within half a stage of the register mean. Three buffers were added.

=================== ===================== =====================
after repair, SS    macros on the branch  macros on the leaves
                    (commit cdec232)      (commit 59070bc)
=================== ===================== =====================
registers           284.6 / 322.1 / 350.5 284.6 / 322.1 / 344.1
macros              324.3 / 355.8 / 376.8 322.9 / 327.2 / 333.6
spread, all pins    92.2                  59.5
setup (ps)          +2.8                  +12.9
hold at FF (ps)     +4.2                  +3.7
hold repair cells   5,424                 3,664
utilisation         59%                   58%
=================== ===================== =====================

The second column is the clock-tree stage of the main build at commit cdec232;
the third is the same stage at commit 59070bc, run in a side folder with four
threads and then again by ``make`` with eight. The figures after routing are
in ``runs/route_first.rst``.
