Third pass: closure of the signoff-2 misses
===========================================

Run signoff-2 left three checks failed: ``slack`` (hold -4.1 ps at FF on five
pins of ``u_lap_delay.u_lap_delay1``), ``clocks`` (136.8 ps of clock-pin slew
at TT on ``u_csr.ctrl_rst_q``) and ``electrical`` (slew up to 0.364 ns at FF
on 20 pins of two weight units). Each was traced to the stage that made it and
fixed there. The RTL is unchanged. Figures are at SS with the SDC's derates
and uncertainty unless a corner is named.

The flow was first run through sign-off in a side build (``build/flow3``,
runs place-5 to route-4 and eco-1, with the flow files of commit 382aacd).
Its sign-off, run with ``signoff run -D flow=build/flow3`` and not recorded,
passed ``slack``, ``electrical`` and ``corners`` but found a fault that the
flow itself had made (below), which was then fixed. The fixed flow is then
built and judged with ``make signoff SIGNOFF_ARGS=--record`` on a clean clone.

Late macro clock (``slack``, insertion, skew)
---------------------------------------------

The tree stage hangs each macro's clock on a buffer of its own, fed from the
nearest leaf net of ``clk``. In signoff-2 the nearest leaf of
``u_lap_delay1`` was a net of the ungated branch, one buffer later than the
leaves that feed the clock gates, and the macro arrived 40 ps after the
register mean on the tree stage's estimates (363.9 against 323.8 ps). The
macro balance then only lengthened chains that arrived early. The same macro
set the latest ``clk`` arrival (341.6 of 350 ps) and the skew (79.5 of 80 ps),
and its data and address pins missed hold at FF.

The balance is now two-sided. A macro more than half a stage (12 ps) late
first loses a stage that an earlier round added, and otherwise its feed moves
up one level, to the net ahead of the buffer that drives its leaf. Any clock
buffer left without a load is removed afterwards (the router stops on a pin
that no guide visits, DRT-0222). In run cts-7 ``u_lap_delay1`` rose two levels
and ``u_fine_line1`` one, and every macro came within 12 ps of the mean:

=================================== ======== ==========================
macro                               SS (ps)  fed from
=================================== ======== ==========================
``u_fine_window.u_fine_line0``      332.1    ``clknet_leaf_58_clk``
``u_fine_window.u_fine_line1``      323.3    ``delaynet_65_clk``
``u_lap_delay.u_lap_delay0``        330.8    ``clknet_leaf_148_clk``
``u_lap_delay.u_lap_delay1``        339.8    ``clknet_0_clk_regs``
``u_level_window.u_l1_line``        318.1    ``delaynet_32_clk``
``u_level_window.u_l2_line``        326.9    ``clknet_leaf_207_clk``
``u_remosaic.u_cdiff_line``         330.5    ``clknet_leaf_125_clk``
register mean                       328.5
=================================== ======== ==========================

Clock slew at ``u_csr.ctrl_rst_q`` (``clocks``)
-----------------------------------------------

``ctrl_rst_n`` entered on the south edge with the core reset and scan, so its
entry register was placed there, far from every other ``ctrl_clk`` register
in the CSR block on the north edge, and it ended a long leaf. A buffer at its
clock pin (the ECO trial of the second pass) made it later still and broke
the ``ctrl_clk`` port skew. The pin now enters on the north edge among the
AXI4-Lite ports (``flow/floorplan.tcl``, the floorplan check and the
specification's pin table follow). The spread of ``ctrl_clk`` arrivals on the
tree stage's estimates fell from 52.7 ps (304.4 to 357.0 ps, cts-6) to 2.6 ps
(303.7 to 306.2 ps, cts-7).

Slew in the weight units (``electrical``)
-----------------------------------------

The nets over the limit in signoff-2 were select nets inside the weight
arithmetic, each driven by a ``BUFx10`` that design repair had put in, with
48 loads on ``AOI21x1`` B pins. From the signoff-2 database and its SS SPEF:

============= ====================================== ======= ====== ========== ============ ========
net           unit                                   driver  loads  HPWL (um)  wire (fF)    slew SS
============= ====================================== ======= ====== ========== ============ ========
``net1727``   ``u_filter_fine.g_unit[7].u_weight``   BUFx10  48     34.8       18.9         282 ps
``net1809``   ``u_filter_coarse.g_unit[5].u_weight`` BUFx10  48     31.6       14.4         289 ps
``net1895``   ``u_filter_coarse.g_unit[5].u_weight`` BUFx10  48     33.5       14.7         281 ps
============= ====================================== ======= ====== ========== ============ ========

The pins add 31 to 53 fF to each net. Global route had judged them under the
limit with a tenth of margin, and the extraction put them over it at FF
(0.364 ns). The routed layers of these nets were not read out.

The flow now gives design repair a fanout limit of 20 for every signal net
(``flow/load.tcl``, read at each stage with the constraints) and a fifth of
slew and capacitance margin at placement, after the tree and at global route,
before and after timing repair. Such nets become trees by location at
placement and stay so. On the routed database of this pass the ECO stage
found no net within 5% of the slew limit on the extracted wires.

Placement time, and a fault it made
-----------------------------------

Timing-driven placement took out the 3,800 synthesis buffers one at a time in
each of its design repairs, which took 15 of the placement stage's 18
minutes. The stage now removes them before global placement, as the stock
flow does: global placement took 243 s instead of 978 (place-5). The worst
setup slack after placement was +13.3 ps with ideal clocks, against +47.8 ps
in place-4, and +14.8 ps after global route and repair.

The first version of that removal took the buffers at the ports too. The RTL
ties the 16 scan outputs low, and synthesis fed them from one constant net
through buffers; that net also feeds the comparator of
``u_reduce0.vertical_last_q`` (``column == last_centre``, one bit of which is
constant). Without the buffers every ``scan_out`` port sat on that net, and
the scan stitching, which disconnected the tie and drove the port's net from
the chain's last flop, put the chain data on the comparator and joined all 16
chain outputs on one net. In the side build's sign-off:

::

   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: ... BENCH FAIL output beat 237 (frame 0 line 0 pixel 237)
         at cycle 4937: expected tdata 071 ..., got tdata 070
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 10932 registers' next states differ from the synthesised
         netlist: u_reduce0.vertical_last_q

``power`` and ``ir`` could not run, as they simulate the workload on the final
netlist, and ``scripts/check_floorplan.tcl`` failed every chain in a CI
rehearsal (``chain_9 (chain ends at {scan_out[9]} ... {scan_out[0]})``).
Tracing the comparator's cone showed one XOR input driven from
``scan_out_buffer_9``; the cone was the same in the global-route, routed and
ECO databases, so the fault came from placement. Two changes fix it
(commit 30f00f4): the buffers at ports are held by dont-touch while the rest
are removed (3,762 removed, 24 kept, no port left sharing a net with
another), and the stitching now gives each scan output a net of its own and
removes the tie only when nothing else reads it.

ECO stage
---------

``flow/eco.tcl`` now runs in ``make final``. It extracts the routed block and
judges slew on the extracted wires (design repair would use wire load models
once SPEF is read), adds hold buffers at FF and swaps cells to SLVT on paths
within 15 ps of a setup miss. With no cell new or moved it passes the routed
database through. On this pass it found no slew net, no slow clock pin and no
setup path within 15 ps (worst +31.2 ps), but 142 endpoints within 3 ps of a
hold miss at FF on its own extraction (worst -6.8 ps): pins of
``u_lap_delay1``, pins of other macros and shift paths into scan inputs
(eco-1). It put a ``BUFx2`` on each and routed the block again, which took 55
minutes and ended with no violation. The side build's sign-off then passed
``slack`` in every mode and corner. Global route now keeps 15 ps of hold
margin instead of 5 (commit 9b7a3a7), since the extraction came out up to
12 ps below its estimates, so that the ECO stage should have no hold buffer
to add.

Recorded run of the fixed flow
------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started on a clean clone of
commit 3badd4a (the scan-output fix and a hold margin of 15 ps at global
route) with an empty build folder. Its placement (place-6) gave the same
figures as a side build of the same commit (``build/flow4``): +10.4 ps with
ideal clocks and 89,332 cells. On the side build's placed database the
floorplan check found every chain ending on its own port, the shift
simulation through all 16 chains passed, and the comparator of
``u_reduce0.vertical_last_q`` read a tie cell where the fault had put
``scan_out_buffer_9``. Its tree stage
(cts-8) brought the seven macros to 322.1 to 338.9 ps against a register
mean of 327.1 ps, with setup +15.9 ps and hold +4.4 ps on estimates.

Global route (grt-5) then stopped. With 15 ps of hold margin, hold repair
found 7,703 endpoints, inserted 5,118 buffers and reached the cap of 5% of
the cells::

   [INFO RSZ-0046] Found 7703 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5118 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The margin is back at 5 ps (commit ad0b586), as in the side build, where the
ECO stage buffered the 142 endpoints that the extraction showed and the
sign-off then passed hold at every corner (+1.1 ps at FF). The run left no
recorded result. In the side build ``build/flow4`` the fixed flow with the
5 ps margin then went through the tree (same figures as cts-8) and global
route (grt-6): no overflow, setup +15.1 ps and hold +5.0 ps on the routes'
estimates, 127 cells added by repair in 304 s. It has not been through
detailed routing and sign-off.

Recorded run signoff-3
----------------------

Run signoff-3 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit 1841acb with an empty build folder. The flow files are those of
commit ad0b586, and the pending list was emptied in 1841acb. Placement, the
tree and global route repeated place-6, cts-8 and grt-6 exactly (setup +10.4,
+15.9 and +15.1 ps). Detailed routing (route-5) converged to no violation in
45 minutes.

The ECO stage (eco-2) extracted the routed block and found hold at FF down to
-7.5 ps with the SS extraction, and setup at +30.6 ps. It added 164 hold
buffers, 138 of them on macro inputs and 102 of those on the
``u_lap_delay.u_lap_delay1`` macro,
and no slew, port or clock-pin buffer and no SLVT swap. Detailed routing of
the whole block again took 41 minutes in one attempt, with no violation. The
retry on DRT-1231 or DRT-0222 was not needed::

   port buffers 0, slew buffers 0, clock-pin buffers 0, hold buffers 164, SLVT swaps 0
   164 cells new, moved or resized; 97882 nets routed again in 1 attempts

The sign-off gave ``SIGNOFF PASS fowler_dnr: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The three misses of
signoff-2 and the five checks that the scan-output fault had failed in the
side build all passed:

============== ================================= ======================================
check          signoff-2                         signoff-3
============== ================================= ======================================
``slack``      hold -4.1 ps at FF                setup +24.3 ps at SS, hold +3.5 ps at FF
``clocks``     136.8 ps at ``u_csr.ctrl_rst_q``  47.7 ps worst, at
                                                 ``u_lap_delay.l1_window_q[101]``
``electrical`` 0.364 ns at FF                    0.233 ns worst, against 0.32
``equiv``      pass                              pass, 10,932 registers
``rtl``        pass                              pass, 62 outputs, 619 macro inputs
``gatesim``    pass                              24 of 24 runs, both netlists
``power``      81.5 mW (estimate)                81.3 mW (estimate)
``ir``         VDD 2.10%, VSS 1.63%              VDD 2.10%, VSS 1.63%
============== ================================= ======================================

The project's own checks in the same make passed. ``scripts/check_targets.tcl``
gave a ``clk`` insertion of 316.5 ps latest (295.2 ps mean, 263.6 ps
earliest), 52.8 ps of skew, 278.4 ps for ``ctrl_clk`` with a 3.9 ps spread,
58.3% utilisation and 4.0% SLVT cells (3,908 of 98,187). The reset
simulation, the floorplan check and the shift simulation of all 16 chains
passed.

Two figures are thinner than in the side build. Hold at FF is +3.5 ps on a
stream-input register to the level-1 window position, less than the 4 to
6 ps by which flat timing at a chip top has been seen to be worse than the
block alone. The worst clock-pin slew rose from 31.7 to 47.7 ps, still
12.3 ps under the limit. Neither is a sign-off miss, and both are listed as
open in the README.

Runs
----

====================== ======== ======== ======== =============
stage                  setup    hold FF  overflow area (util.)
====================== ======== ======== ======== =============
place-5 (ideal clock)  +13.3    n/a      n/a      17,176 (54%)
cts-7                  +9.6     +4.9     n/a      18,437 (58%)
grt-4, after repair    +14.8    +5.0     0
route-4                                  0
place-7 (ideal clock)  +10.4    n/a      n/a      17,176 (54%)
cts-9                  +15.9    +4.4     n/a      18,440 (58%)
grt-7, after repair    +15.1    +5.0     0
route-5                                  0
eco-2, before edits    +30.6    -7.5
signoff-3              +24.3    +3.5              58.3% routed
====================== ======== ======== ======== =============

Hold repair in the tree stage added 3,456 cells (3,836 in cts-6). Detailed
routing (route-4) took 49 minutes and converged to no violation (16,155,
1,278, 609, 3 and 0 over its passes), with 444,980 um of wire.
