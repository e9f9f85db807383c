First clock trees and global routing
====================================

These runs start from a copy of the place-2 database and run in
``build/cts``, apart from the main build. ``flow/cts.tcl`` builds the trees
for ``clk`` and ``ctrl_clk``, reads the SDC again with propagated clocks,
repairs setup and hold and legalises. ``flow/grt.tcl`` routes globally on M1
to M7 and times on the routed estimates. Both stages load the FF cells beside
the SS cells as a second scene, with the macros' typical view in both. Figures
are in ps at SS unless a corner is named, with the SDC's 5% derates and its
uncertainty.

cts-1: macros on the leaf nets
------------------------------

The first tree used LVT ``BUFx12`` buffers with clock wires estimated on M5.
The SRAM clock pins were taken off ``clk`` for the build and then joined to
the nearest leaf net that drives scan flops. The tree builder puts the clock
gates on the root tree and the ungated flops on a branch of their own
(``clk_regs``), so those leaf nets are few and run across the die. The macros
hung 40 to 125 um from their leaf buffers and dragged the leaf's registers
along::

   clock      corner sinks        count      min     mean      max   spread
   clk        ss     macros           7    455.9    517.2    577.5    121.6
   clk        ss     registers    10737    358.5    423.5    573.1    214.6
   ctrl_clk   ss     registers      195    153.2    155.2    156.5      3.3

Hold before repair was -332 ps at 4,176 endpoints, and setup -22 ps at a
scan input in ``u_csr``. ``ctrl_clk`` arrived 270 ps ahead of ``clk``, which
every crossing between the domains pays for. The run was stopped during hold
repair.

Changes
-------

* Each macro gets a ``BUFx4`` of its own beside its clock pin, fed from the
  net ahead of the nearest ungated leaf buffer, so that it sees about the
  leaf's arrival without the leaf's wire.
* SLVT clock buffers took 57 ps off the mean arrival of ``clk``.
* A chain of ``BUFx4`` stages ahead of the ``ctrl_clk`` root brings its mean
  arrival to that of ``clk``. One stage is measured and the rest are added
  (8 stages of 30.5 ps).
* The tree builder balanced the ungated branch against the clock gates with 11
  delay buffers in series and overshot by 33 ps. They are taken out one at a
  time while that branch arrives more than half a buffer after the mean of
  ``clk``. Two came out::

     cts: ungated branch 399.7 ps against a clk mean of 366.5 ps
     cts: 2 delay buffers taken out, ungated branch 361.9 ps against a clk mean of 366.3 ps

* ``ctrl_clk`` is generated from the ``clk`` port but enters at a port of its
  own, so STA warns (STA-1062) once clocks are propagated, and the flow's SDC
  read stops on any warning. Both stages suppress that message alone.

A run with only the first three changes (cts-2) had a spread of 110 ps and
hold of -120 ps before repair.

cts-3
-----

The arrival at the registers (flops only, clock gates left out) and at the
macros, as the SDC's mean-arrival procedure measures it:

============ ====== ========= ===== ===== ===== ======
clock        corner sinks     min   mean  max   spread
============ ====== ========= ===== ===== ===== ======
``clk``      SS     registers 312.9 366.3 410.5 97.6
``clk``      SS     macros    365.2 395.1 414.3 49.1
``clk``      FF     registers 199.8 235.3 264.3 64.5
``clk``      FF     macros    223.5 247.6 262.6 39.0
``ctrl_clk`` SS     registers 338.3 340.0 341.3 3.0
``ctrl_clk`` FF     registers 204.1 205.5 206.6 2.5
============ ====== ========= ===== ===== ===== ======

Before repair, setup was +9.7 ps and hold -80.5 ps at 3,291 endpoints, the
worst at ``u_fine_line0``'s write data. Setup repair resized two cells, and
hold repair at both corners with a 5 ps margin did the rest::

   [INFO RSZ-0032] Inserted 6932 hold buffers.
   cts: repair took 229 s, 6932 cells added by hold repair

After global routing there is no overflow. The highest usage is 41% on M2::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              711108        292480           41.13%             0 /  0 /  0
   M3              965113        306192           31.73%             0 /  0 /  0
   Total          4499959        760168           16.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 583392 um

Timing on the global-route estimates is worse than at the end of the tree
stage, and nothing was repaired there:

============================ ========== ========== ============
figure                       place-2    cts-3      global route
============================ ========== ========== ============
worst setup slack (ps)       +54        +14.6      -38.5
total negative slack (ps)    0          0          -240
worst hold slack, FF (ps)               +4.2       -37.1
worst hold slack, SS (ps)               +13.3      -11.4
total negative hold (ps)                0          -3,387
hold buffers                            6,932
cell area (um2)              17,215     18,240
utilisation                  54%        58%
============================ ========== ========== ============

The setup misses are the four ``valid_*_copy_q`` registers of the input
stage and ``u_reduce1.vertical_q[13]``. The worst hold misses at FF are in
``u_lap_delay.fine_setting_q``. Four data pins of
``u_level_window.reduce_arriving_q`` break the 320 ps slew limit (486 ps).
``check_antennas`` found no violation, but the ASAP7 technology LEF has no
antenna rules, so that check proves nothing here.

Open items
----------

* The targets are not met at SS: ``clk``'s mean arrival is 366 ps against
  350, and its spread over the registers is 98 ps against 80. The earliest
  registers are in the weight units, the latest on the ungated branch.
  ``ctrl_clk`` (340 ps) is within its 420 ps.
* ``report_clock_skew`` counts the clock gates' enable checks, so it reads
  243 ps of setup skew. The spread above is the figure for the registers.
* Timing needs repair after global routing, and the slew misses need
  ``repair_design`` there.
* Not measured: clock slew, the arrival of the port registers against the
  mean at each corner, timing at TT, and sign-off's own timing on these
  databases.

Detailed routing
----------------

``flow/route.tcl`` was started from the global-route database on eight
threads. Pin access took
6 minutes, and the first pass 17 minutes at 12.9 GB, leaving 16,572
violations, most of them on M1 to M3::

   [INFO DRT-0199]   Number of violations = 16572.
   Short              554     34   1890     45    300     12     28      1      5      0      2      0      0
   Total wire length = 443117 um.
   Total number of vias = 894018.

The second pass had just begun when the run was stopped, 28 minutes in, to
free the machine at the end of the session. Whether the later passes clear
the violations is not known, and no routed database exists.
