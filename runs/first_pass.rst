First full pass: routing, ECO, GDS and sign-off
===============================================

This pass takes the frozen RTL of commit 7bc8f31 from synthesis to GDS with the
flow of commit 59070bc (``make final``), then runs the sign-off command over
all of it. Figures are at SS with the SDC's 5% derates and uncertainty unless
a corner is named.

Routing layers
--------------

The first detailed route (``runs/cts_first.rst``) left 16,572 violations after
its first pass, mostly shorts on M1 to M3, and was stopped. Global routing had
been allowed on M1, which carries the cells' own pins and rails. With signals
on M2 to M7 and clocks on M5 to M7, as the platform intends, a rehearsal on the
cts-3 database (route-1) converged to no violation in 38 minutes::

   [INFO DRT-0199]   Number of violations = 16198.
   [INFO DRT-0199]   Number of violations = 1312.
   [INFO DRT-0199]   Number of violations = 616.
   [INFO DRT-0199]   Number of violations = 5.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Its fill step then stopped with ``DPL-0050 No fillers found for LVTN``: each
threshold voltage has its own implant layer, and only the RVT fillers were
listed. Fill now takes decap and filler cells of all three kinds, in a final
stage of its own, so that a routed database is written before it.

Main build
----------

Global routing has no overflow (M2 42%, M3 31%). Timing repair on the routed
estimates (setup -42.0 ps and hold -11.8 ps before it) added 206 cells and
left +5.3 ps setup and +3.1 ps hold at FF. Detailed routing took 43 minutes
and converged to no violation (16,490, 1,367, 630, 1, 0 over its passes).

====================== ======== ======== ======== =============
stage                  setup    hold FF  overflow area (util.)
====================== ======== ======== ======== =============
place-3 (ideal clock)  +34.2    n/a      n/a      17,224 (54%)
cts-5                  +12.9    +3.7     n/a      18,481 (58%)
grt-2, after repair    +5.3     +3.1     0
route-2                                  0 DRC
====================== ======== ======== ======== =============

The project's own check (``scripts/check_targets.tcl``) on the routed
database, with the platform's extraction rules, gave ``clk`` 263.3 ps
earliest, 293.8 ps mean and 319.8 ps latest, a spread of 56.5 ps, and
``ctrl_clk`` 258.0 ps latest (259.5 ps on the final database, once the balance nets had their own names and parasitics). The estimates of the tree stage were about
30 ps higher.

First sign-off run
------------------

The first ``signoff run`` on this layout (signoff-0, not recorded) found:

- The netlist could not be read: the ``ctrl_clk`` balance stages and their
  output nets share names (``ctrl_clk_balance_1``), which Yosys refuses, so
  every check on the final netlist stopped, and their nets had no parasitics.
  The final stage now renames such nets.
- Setup +27.5 ps at SS, and hold -4.2 ps at FF on ``rst_n`` into
  ``rst_in_q`` (-0.6 ps on a second endpoint). ``rst_in_q`` hangs on a long
  leaf of the ungated branch, 19 ps after the mean arrival that the port
  budget counts from.
- Clock slew at TT over 60 ps at 25 pins, up to 115 ps at
  ``u_fine_window.u_fine_line1.read_q``, all on the ungated branch's long
  leaves.
- Slew 0.3237 ns against 0.32 on the scan enable of four clock-gate clones,
  and twelve ports that meet logic with no buffer.
- DRC: 102 markers of M6.W.2 (an M6 shape 0.054 x 1.536 um, over the 0.64 um
  limit) and 11 of V7.M7.EN.1, all in the power grid's via stacks from the M5
  straps up to the 1.6 um M8 straps, which pass through M6 and M7 with pads
  as tall as the M8 strap is wide. Stock blocks have neither.
- Placement, macros, grid, routing, antenna, LVS and the corner set passed.

Recorded sign-off run
---------------------

After the netlist fix, ``make signoff SIGNOFF_ARGS=--record`` at commit
35e0b21 (run signoff-1, ``runs/signoff.csv``) judged the same routed layout
without the ECO stage::

   SIGNOFF FAIL fowler_dnr (not signed off): 22 passed; failed: rtl;
   open: ir, drc, slack, clocks, electrical

============================== ==================================================
check                          result
============================== ==================================================
bench, gatesim                 12 runs on the RTL, 24 items on both netlists, pass
coverage, mutants              99.9% / 99.4%; 27 of 30 and 19 of 20 caught
equiv, structure, crossings    pass (structure with the ports of ``[[allow]]``)
placement, macros, grid        pass; 58.4% utilisation
routing, lvs, parasitics       pass; 446,033 um of wire, 0 router violations
slack                          setup +27.5 ps (SS), hold -4.2 ps (FF, ``rst_n``)
clocks                         skew 55 ps, clock-pin slew 115 ps at TT (limit 60)
electrical                     scan enable slew 0.3237 ns, 10 unbuffered ports
drc                            M6.W.2 (102), V7.M7.EN.1 (11)
ir                             VDD 3.08%, 19.4 mV
power                          81.5 mW at SS (estimate: typical-only SRAM views)
rtl                            20 registers differ, fed from ``LEVEL0`` bits 23:18
============================== ==================================================

The ``rtl`` failure was not on the pending list when the run was made, so the
verdict is FAIL rather than OPEN. ``equiv`` (final against synthesised
netlist) passes, and both netlists pass every bench run, including the
``registers`` test that writes every register with every strobe pattern, so
the difference may lie in states that the RTL never reaches, but that is not
shown yet.

ECO stage
---------

``flow/eco.tcl`` works on the routed database: a ``BUFx4`` at each of the
fourteen ports (the twelve, and the two resets for their hold), slew repair
of the scan enable, and the ungated registers whose clock slew at SS exceeds
58 ps moved in groups of up to eight to buffer chains on the nearest
clock-gate leaf, balanced to the register mean. Only new, moved and resized
cells are legalised and their nets rerouted. Timing repair is left out of
this stage: with the extracted SPEF read, the resizer has no estimate of its
own and timed wires as zero (EST-0027), which made up 2,118 hold misses.

A first incremental reroute of the changed nets left 2.4 million violations
after the router's first pass and was stopped. A full reroute then stopped at
once with ``DRT-0222`` (a branch buffer whose registers had all moved drove
nothing); the stage now removes such buffers, but has not yet run to
completion, so ``make final`` still reads the routed database and the stage
stands alone as ``make eco``.

The grid's DRC markers need a new grid (straps on M6 and M7 so that no via
stack passes through them), which means a new placement and route; that is
for the next pass.
