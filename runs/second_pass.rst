Second pass: grid, register names, port buffers and clock leaves
================================================================

This pass rebuilds the frozen RTL of commit 7bc8f31 from synthesis to GDS with
the flow of commit e1f05e8 (``make final``), after the first pass's sign-off
(run signoff-1, ``runs/first_pass.rst``) left ``rtl`` failed and ``drc``,
``ir``, ``clocks``, ``electrical`` and ``slack`` open. Figures are at SS with
the SDC's 5% derates and uncertainty unless a corner is named.

Register names (``rtl``)
------------------------

The flop that synthesis named ``u_csr.level_q[0][19]`` held bit 21 of
``LEVEL0``: its data input was ``write_data_q[21]`` and its hold path read
``cfg_level0[21]``, and ``level_q[0][21]`` was the flop that resets to 1, as
bit 23 does. The three level registers are an array, which Yosys kept as a
memory; its optimisation removed the two constant bit lanes (bits 19:18,
masked to zero) and the flops were then named with the lane index of the
narrowed memory. ``equiv`` compares the final netlist with the synthesised
one and passed; the ``rtl`` check matches registers to the RTL by name, so
the six mislabelled flops of ``LEVEL0``, the read data register and the two
stream entries behind them differed.

Synthesis now maps that array to flops straight after ``proc``, before any
optimisation, and stops unless exactly one such memory is found (the check
was seen to fail on a misspelt name). The names then match: on the new
synthesis, run through the floorplan alone, ``signoff run --only rtl`` found
no register that differs and only complained that the pending row had nothing
left to cover. The netlist has 92,538 cells (89,673 once flattened) against
92,594 (89,733) before, and the die at 54% utilisation is 223.452 x 148.770
um instead of 223.506 (run synth-4).

Grid (``drc``, ``ir``)
----------------------

The M5 straps met the M8 mesh through via stacks whose M6 and M7 pads were as
tall as the 1.6 um M8 strap is wide. Each supply now has M6 straps (0.288 um,
8 um pitch) and M7 straps (0.544 um, 12 um pitch), each stack climbs one layer
(M5 to M6, M6 to M7 with cuts at 0.34 x 0.08 um, M7 to M8), and the M8 and M9
mesh is at a 12 um pitch instead of 24. The grid alone, streamed with the
macros and no cells, was put through ``signoff run --only drc`` four times
with different window draws (69 of 345 windows each): no judged marker.

Placement, tree and global route
--------------------------------

Placement now puts a ``BUFx4`` at every port but the clocks (94 inputs and 70
outputs). The tree stage moved 49 ungated registers whose clock slew exceeded
50 ps at SS on placement estimates, in 18 groups, to buffer chains on
clock-gate leaves, and lengthened the chains by 26 buffers to the register
mean. Global routing had no overflow (M2 43%, M3 31%). Setup repair after it
took out the buffer that slew repair had put on the fine filter's reciprocal
broadcast (a 49 fF net into eight weight units, 419 ps of slew at its far
registers), so slew and capacitance are now repaired once more at the end of
that stage.

====================== ======== ======== ======== =============
stage                  setup    hold FF  overflow area (util.)
====================== ======== ======== ======== =============
place-4 (ideal clock)  +47.8    n/a      n/a      17,240 (54%)
cts-6                  +11.3    +4.5     n/a      18,508 (58%)
grt-3, after repair    +6.9     +5.0     0
====================== ======== ======== ======== =============

Clock arrival on placement estimates after the tree (ps, SS):

=================== ======= ======= ======= =======
sinks               min     mean    max     spread
=================== ======= ======= ======= =======
clk registers       290.1   324.0   342.3   52.2
clk macros          326.9   335.2   363.9   37.0
ctrl_clk registers  304.4   307.1   357.0   52.7
=================== ======= ======= ======= =======

Hold repair in the tree stage added 3,836 cells (3,664 in the first pass).

Detailed routing
----------------

Detailed routing took 41 minutes and converged to no violation (15,917,
1,323, 605, 4, 1, 1 and 0 over its passes), with 447,660 um of wire.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` at commit e1f05e8 (run signoff-2,
``runs/signoff.csv``), with no row in ``signoff/pending``::

   SIGNOFF FAIL fowler_dnr (not signed off): 25 passed; failed: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

============================== ==================================================
check                          result
============================== ==================================================
bench, gatesim                 12 runs on the RTL, 24 items on both netlists, pass
coverage, mutants              pass; 27 of 30 and 19 of 20 caught
equiv, rtl                     pass; ``rtl`` rests on random cycles for 76 of
                               33,810 compare points
structure, crossings           pass
placement, macros, grid        pass
routing, lvs, parasitics       pass; 444,795 um of signal wire
drc                            pass (69 of 345 windows drawn)
ir                             pass; VDD 2.10% (13.3 mV), VSS 1.63% (10.3 mV)
power                          81.5 mW at SS (estimate: typical-only SRAM views)
slack                          setup +0.4 ps (SS); hold -4.1 ps (FF), 5 of 23,344
                               endpoints, all on ``u_lap_delay.u_lap_delay1``
clocks                         clock-pin slew 136.8 ps at TT on
                               ``u_csr.ctrl_rst_q`` (limit 60), 1 of 10,932 pins
electrical                     slew up to 0.364 ns at FF (limit 0.32) on 20 pins,
                               17 in ``u_filter_fine.g_unit[7].u_weight`` and 3
                               in ``u_filter_coarse.g_unit[5].u_weight``
============================== ==================================================

The three failures were not on the pending list when the run was made, which
is why the verdict is FAIL rather than OPEN; they are listed now.

The project's own checks in the same make run all passed: the four-state reset
simulation, the floorplan check (grid straps on M1, M2, M5 to M9 and supply
pins on M9 alone), the scan shift through all 16 chains of the final database,
and ``scripts/check_targets.tcl`` on the routed wires at SS: ``clk`` 262.1 ps
earliest, 292.7 ps mean and 341.6 ps latest (at most 350), a spread of
79.5 ps (at most 80), ``ctrl_clk`` 318.2 ps latest (at most 420), 58.5% of
the core used, and 3.8% SLVT cells (3,685 of 97,304).

The latest ``clk`` arrival and the hold misses have one cause: the delay line
macro ``u_lap_delay.u_lap_delay1`` hangs on a net of the ungated branch that
arrives 30 to 40 ps after the register mean (363.9 ps against 323.8 on the
tree stage's estimates), and the macro balance only lengthens chains that
arrive early. The clock-slew miss is the control clock's reset register,
which the move of slow ungated registers does not cover, since it looks at
``clk`` alone.

ECO stage
---------

``flow/eco.tcl`` now answers two of the three misses of this run, on the
routed database with the platform's extraction: a ``BUFx4``
beside each register whose clock slew exceeds 80 ps at SS (it finds
``u_csr.ctrl_rst_q``, 140.6 ps), a ``BUFx2`` on each endpoint within 3 ps of
a hold miss at FF that has at least 30 ps of setup, and SLVT twins for the
cells of every path within 10 ps of a setup miss. The swaps come after every
timing query, and the hold endpoints are gathered before the setup query,
since in two trials STA stopped on an assertion when a query ran while it had
paths handed out. The block is then routed again from a fresh global route.
Its slew repair does not answer the third miss: with the extracted SPEF read,
``repair_design`` has no estimate of its own (EST-0027) and judges wires by
wire load models, so it found three nets of its own and not the 20 pins that
sign-off reports; those need buffers placed by the extracted slews.

ECO trial
---------

The ECO stage of commit 8aa3c74 ran once on a copy of the route-3 database in
a side folder (``build/flow_eco``, eight threads), followed by the final
stage's fill and ``signoff run --only slack,clocks,electrical,routing,equiv``
on its result (not recorded, not part of ``make final``). It buffered the
clock pin of ``u_csr.ctrl_rst_q`` (140.6 ps at SS), added 137 hold buffers
and swapped 39 cells to SLVT; detailed routing took 42 minutes and converged
to no violation. The script was edited while the run was going, and OpenROAD,
which reads its script as it goes, stopped with an error after the database
had been written; scripts must not be edited while a stage runs.

====================== ============================================================
check                  result of the trial
====================== ============================================================
equiv, routing         pass
electrical             no pin over its limit (from the reroute or the SLVT
                       swaps, which touched the same weight unit; not shown which)
slack                  setup +31.1 ps at SS; hold -11.5 ps at FF on ``ctrl_rst_n``
                       into ``u_csr.ctrl_rst_q``, -1.9 ps on a data pin of
                       ``u_lap_delay.u_lap_delay1``, 3 endpoints in all
clocks                 clock-pin slew within 60 ps at TT; port skew of
                       ``ctrl_clk`` 95.5 ps against 94.1, at ``u_csr.ctrl_rst_q``
====================== ============================================================

So the clock-pin buffer cured the slew but made the register, already the
latest of ``ctrl_clk`` (351.5 ps against a mean of 256), later still, which
broke the port skew and the reset input's hold. The next round puts that
buffer on the leaf net's route midway, or moves the register to a nearer
leaf, and makes the macro's clock arrive with the registers, which answers
the remaining hold misses at the macro and the skew margin together.
