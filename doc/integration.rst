Fowler-DNR integration notes
============================

The ISP top carries two instances of Fowler-DNR, one for each camera stream.
The block is flat, 223.452 x 148.770 um, with its seven SRAM macros inside,
and it is timed on its own at SS, TT and FF. These notes give what the top
needs to place the two instances and to close timing, power and test around
them. The ports, registers and frame rules are in the interface
specification, and the arithmetic and pipeline in the specification.

These notes are for release 1.1 (run signoff-5, the recorded sign-off of
commit 04e4fae). Release 1.1 is release 1.0's layout with a new ECO stage:
8,633 hold buffers and the block's wires routed again, with the same
placement, pins, outline, macros and clock trees ("Release 1.1", in
``runs/``). The hold margin and the insertion delays below are signoff-5's.
Unless a section names another run, every other figure below comes from run
signoff-3, the recorded sign-off of release 1.0 (commit 1841acb), and was
not measured again on release 1.1: the clock arrivals at each corner and
in the Liberty models. The crossing and port slacks and the view SDCs'
reference registers are signoff-5's. The ports do not move with the ECO
(the sign-off's ``[frozen]`` check keeps them).

Run signoff-5 passed, with 28 checks passed and the other six not
applicable. In that run the final netlist was proved equal to the
synthesised netlist on all 62 compared outputs and the next states of all
10,932 registers, and equal to the RTL on the same 62 outputs. Against the
RTL, 11,121 of 11,197 register next states were proved, and the other 76
compare points rest on 64 random runs of 20,000 cycles with no difference
(75 in signoff-3). Both proofs hold ``scan_en`` at 0 and leave out the 16
``scan_out`` ports. The 12 bench runs passed on the synthesised and on the
final netlist, each from three random starting states and from all ones.

The fakeram Liberty files are typical-only views. Every setup or hold figure
on a path into or out of a macro is therefore an estimate, and so are the
power and IR-drop figures, which rest on the macro power assumed in the
limits file. Sign-off derates the macros by 10% where cells get 5%.

Hand-off views
--------------

``make views`` reads the final database of a flow folder and writes the views
to its ``views/`` folder, ``build/flow/views/`` for the main flow. It also
runs in ``make signoff``, after the sign-off command.

=============================================== ================================================================
file                                            content
=============================================== ================================================================
``fowler_dnr.gds``                              the final GDS
``fowler_dnr.lef``                              abstract from ``write_abstract_lef -bloat_occupied_layers``
``fowler_dnr.v``                                netlist from the database, without fill, decap and tap cells
``fowler_dnr_{SS,TT,FF}.spef``                  sign-off extraction of each corner
``fowler_dnr_{SS,TT,FF}.lib``                   timing model from ``write_timing_model``
``fowler_dnr_{func,shift}_{SS,TT,FF}.sdc``      stand-alone constraints of each mode at each corner
=============================================== ================================================================

The fakeram cells in the GDS are empty, because the kit has no layout for
them. The top's DRC and LVS must treat them as black boxes, as the sign-off
does. The abstract carries the 184 signal pins and the two supplies, and an
obstruction over the whole outline on M1 to M9 and the threshold-voltage
layers, so the top can route nothing across the block.

The SPEF files are the sign-off's own when they are at least as new as the
database. Otherwise the platform's rcx rules extract the block once. The
platform has one set of RC rules, so the three files are the same.

Each Liberty model is written in an OpenROAD session of its own, which holds
only that corner's LVT and SLVT cell Liberty, the typical fakeram views, the
netlist and the corner's SPEF. The constraints are those of the functional
SDC at the corner with ``set_driving_cell`` taken out. Every input, ``clk``
included, then switches with an ideal edge, and the model carries no assumed
driver, so the top's own drivers set the input slews.

The SDC files need nothing else. They are the block constraints replayed for
one mode and corner, with every port budget resolved to a number. The block
SDC counts its budgets from the clock arrival at the register nearest the
mean insertion. The view adds that arrival at its corner to each input delay
and subtracts it from each output delay, the late arrival for ``-max`` and
the early one for ``-min``. The comment above the budgets names the register
and both arrivals. ``set_driving_cell`` names the library of the corner.

The views are written to ``views.new`` and become ``views`` only after they
have been read back:

- the LEF must hold a block ``fowler_dnr``,
- each Liberty file must have exactly the signal pins of the LEF, and timing
  arcs,
- each SDC must read against the netlist at its corner without a warning.

A warning while the netlist, a SPEF, an SDC or the abstract is read stops
the step. In run signoff-3, ``make views`` took 482 s at eight threads (760 s
in run signoff-5, beside other work), and
the three SPEF files came from the sign-off extraction. The LEF had 184 signal
pins, each Liberty file 184 pins and 264 timing arc sets, and all six SDC
files read without a warning.

Outline and pins
----------------

The outline is 223.452 x 148.770 um with its origin at the lower left, and
the core is inset by 2.16 um on every side. Every signal pin touches the die
edge. The pin shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5,
0.069 x 0.032 um on M6 and 0.032 x 0.069 um on M7.

Pin positions are pin centres in um from the origin along the edge, read
from the abstract of run signoff-3 and checked against its final DEF:

======================================== ====== ======== ========================== ============
ports                                    edge   layer    position                   pitch
======================================== ====== ======== ========================== ============
``s_axis_*`` but ``tdata[15:10]``        west   M6       y 72.656 to 75.984         0.256
``s_axis_tdata[15:10]``                  west   M4       y 85.404 to 86.364         0.192
``m_axis_*``                             east   M4       y 72.540 to 76.188         0.192
``axil_*``, ``irq``, ``ctrl_rst_n``      north  M5       x 106.140 to 126.300       0.192
``axil_wdata[31:30]``                    north  M5       x 220.956 and 221.148      0.192
``scan_in[15:0]``                        south  M5       x 20.892 to 23.772         0.192
``rst_n``, ``scan_en``, ``scan_out``     south  M7, M5   x 72.144 to 74.652         0.256 (M7)
                                                                                    0.192 (M5)
``clk``                                  south  M5       x 109.788
``ctrl_clk``                             south  M5       x 111.708
======================================== ====== ======== ========================== ============

In the group of ``rst_n``, ``scan_en`` and ``scan_out``, the bits
``scan_out[9:2]`` are on M5 and the other ten ports on M7.

The pin placer does not keep the bit order within a group, so the top must
take the order from the LEF that it is given. In run signoff-3 it is, from
south to north on the west and east edges and from west to east on the north
and south edges::

   west   s_axis_tdata[0] [6] [9] [2] s_axis_tready s_axis_tdata[7] [3] [1]
          s_axis_tvalid s_axis_tdata[4] [5] s_axis_tuser s_axis_tdata[8]
          s_axis_tlast s_axis_tdata[15] [14] [13] [12] [11] [10]

   east   m_axis_tdata[0] m_axis_tuser m_axis_tdata[9] [4] m_axis_tvalid
          m_axis_tdata[5] [15] [13] [12] [8] [10] [14] [3] [7] [6] [11] [1]
          m_axis_tlast m_axis_tdata[2] m_axis_tready

   south  scan_in[0] [10] [11] [12] [13] [14] [15] [1] [2] [3] [4] [5] [6]
          [7] [8] [9] rst_n scan_en scan_out[0] [10] [11] [2] [12] [9] [13]
          [8] [7] [14] [6] [15] [5] [1] [4] [3] clk ctrl_clk

   north  axil_awaddr[0] axil_araddr[7] [2] irq axil_wstrb[2]
          axil_wdata[9] [5] [29] [25] [21] [18] [14] [10] axil_rresp[0]
          axil_rdata[7] [3] [29] [25] [21] [18] [14] [10] axil_bresp[0]
          axil_awaddr[9] [5] [1] axil_arvalid axil_wdata[20]
          axil_araddr[3] [10] [11] [1] axil_wdata[11] axil_araddr[4] [5]
          [6] [8] [9] axil_arready axil_rresp[1] axil_awaddr[10] [11] [2]
          [3] [4] [6] [7] [8] axil_awready axil_awvalid axil_bready
          axil_bresp[1] axil_bvalid axil_rdata[0] [11] [12] [13] [15] [16]
          [17] [19] [1] [20] [22] [23] [24] [26] [27] [28] [2] [30] [31] [4]
          [5] [6] [8] [9] axil_rready axil_rvalid axil_wdata[0] [12] [13]
          [15] [16] [17] [19] [1] [22] [23] [24] [26] [27] [28] [2] [3] [4]
          [6] [7] [8] axil_wready axil_wstrb[0] [1] [3] axil_wvalid
          ctrl_rst_n axil_araddr[0] axil_wdata[31] [30]

A bracketed index alone belongs to the bus named last before it.

Each edge serves one neighbour:

- West: the input stream from the raw front end.
- East: the output stream to the tone stage.
- North: the AXI4-Lite port, ``irq`` and ``ctrl_rst_n``, all on ``ctrl_clk``.
  The control reset enters here because its entry register is placed next to
  its pin. On the south edge it ended a long leaf of the ``ctrl_clk`` tree,
  and its clock slew was 136.8 ps at TT against the 60 ps limit (run
  signoff-2). On the north edge it is 17.8 ps at TT in run signoff-3.
- South: both clocks in the middle, the core reset and the scan ports.

The inputs ``s_axis_tdata[15:10]`` and ``axil_wdata[31:30]`` have no load in
the block. The outputs ``m_axis_tdata[15:10]``, ``axil_bresp[0]`` and
``axil_rresp[0]`` are driven low by tie cells.

Clocks
------

``clk`` runs at 941.18 ps. ``ctrl_clk`` must come from the chip's clock
controller as ``clk`` divided by two, with its rising edges on every other
rising edge of ``clk`` at our ports. The constraints make ``ctrl_clk`` a
generated clock of ``clk`` with no source latency, because STA finds no path
from the ``clk`` port to the ``ctrl_clk`` port. The two edges are therefore
taken to meet at the ports, and the block has no synchroniser between the
domains.

The crossings bound how far the two edges may part. Worst slacks across them
in functional mode, from the hand-off views of run signoff-5 (its netlist,
SPEF and functional view SDC of each corner, with that corner's Liberty, one
corner a session; ``scripts/report_ports.tcl``). In each session the worst
setup and hold of all endpoints equal the sign-off's for that corner.

=========================== ========== ========== ========== ==========
crossing                    hold SS    hold TT    hold FF    setup SS
=========================== ========== ========== ========== ==========
``ctrl_clk`` to ``clk``     +52.8 ps   +32.5 ps   +14.0 ps   +190.8 ps
``clk`` to ``ctrl_clk``     +69.4 ps   +61.1 ps   +48.3 ps   +247.9 ps
=========================== ========== ========== ========== ==========

The worst hold path from ``ctrl_clk`` runs from ``u_csr.write_data_q[19]`` to
``u_filter_fine.g_table[0].g_entry[26].entry_q[3]`` at SS and TT, and from
``u_csr.level_q[2][13]`` to ``u_stream_in.g_entry[1].entry_q[87]`` at FF.
The worst setup path from ``ctrl_clk`` ends at ``scan_out[2]``, the output of
the ``ctrl_clk`` chain, which is timed on ``clk``. The worst hold path into
``ctrl_clk`` runs from ``u_stream_in.sticky_q[2]`` to ``u_csr.irq_q`` at FF.
At SS and TT, and for setup, it starts at ``scan_in[2]``, which is timed on
``clk``, and ends at the scan input of ``u_csr.level_q[1][5]``. ``ctrl_clk``
may therefore reach its port up to 48 ps after ``clk`` reaches its own, but
not more than 14 ps before it (release 1.0: 49 and 5 ps). These limits are
arithmetic on the FF slacks and were not run with shifted clocks.

The top's tree is balanced on 350 ps at SS at every ISP block, and the block
must stay at or under 350 ps for ``clk`` and 420 ps for ``ctrl_clk``. The
project measures insertion as the latest late arrival at any register or
macro clock pin at SS (``scripts/check_targets.tcl``). That check ran in the
same make as run signoff-5, on its final database extracted with the
platform's rcx rules:

============ ================ ============= ================ ============ ======
clock        latest           mean          earliest         pins         limit
============ ================ ============= ================ ============ ======
``clk``      317.5 ps         294.4 ps      262.9 ps         10,744       350 ps
``ctrl_clk`` 279.6 ps         277.8 ps      276.1 ps         195          420 ps
============ ================ ============= ================ ============ ======

The margin is 32.5 ps for ``clk``, whose skew is 54.7 ps against 80. In
release 1.0 (signoff-3) the ``clk`` figures were 316.5, 295.2 and 263.6 ps,
with 52.8 ps of skew: the ECO's reroute of the clock nets moved them by
about 1 ps. The
seven macro clock pins load the tree with the pin capacitance of the
typical-only views, so their arrivals are estimates.

For balancing at every corner, the sign-off timing of run signoff-5 reports
the arrival at each register clock pin midway between early and late, and
each Liberty model carries a minimum and a maximum clock tree path on its
clock pins (``scripts/clock_arrivals.py`` on signoff-5's sign-off folder and
views):

====== =========================== =========================== ================== ====================
corner ``clk`` registers           ``ctrl_clk`` registers      ``clk`` Liberty    ``ctrl_clk`` Liberty
       (earliest / mean / latest)  (earliest / mean / latest)  (min / max, rise)  (min / max, rise)
====== =========================== =========================== ================== ====================
SS     245.9 / 275.0 / 299.6 ps    259.7 / 261.2 / 262.8 ps    221.5 / 280.9 ps   230.5 / 240.6 ps
TT     188.9 / 211.2 / 232.1 ps    195.7 / 197.0 / 198.5 ps    173.5 / 220.8 ps   178.4 / 186.0 ps
FF     157.0 / 175.8 / 194.9 ps    158.2 / 159.6 / 161.1 ps    146.3 / 187.5 ps   146.8 / 153.2 ps
====== =========================== =========================== ================== ====================

The register figures cover 10,737 ``clk`` and 195 ``ctrl_clk`` pins and leave
out the macros. The Liberty figures come from the models that ``make views``
wrote in run signoff-5, each in an OpenROAD session with that corner alone,
with an ideal edge at the clock port. In release 1.0 (signoff-3) the same
figures were, at SS, 246.7 / 275.8 / 298.1 ps and 258.1 / 259.6 / 261.6 ps
at the registers and 222.2 / 279.8 ps and 229.0 / 239.5 ps in the Liberty
models; at FF, 157.8 / 176.3 / 193.5 ps, 156.9 / 158.2 / 160.2 ps,
147.2 / 186.1 ps and 145.6 / 152.4 ps. The port budgets count from the
register nearest the mean (see Port timing), so a top that balances on the
mean register arrival keeps the budgets as written.

Port timing
-----------

Every port budget counts from the clock arrival at the register nearest the
mean insertion of its clock, at each corner. A budget is the part of the
period outside the block. In functional mode:

==================================================== ============ ========== ==========
ports                                                clock        in (ps)    out (ps)
==================================================== ============ ========== ==========
``s_axis_*``                                         ``clk``      425        425
``m_axis_*``                                         ``clk``      470        470
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``    ``clk``      470        470
``axil_*``, ``irq``                                  ``ctrl_clk`` 1000       1000
``ctrl_rst_n``                                       ``ctrl_clk`` 470
==================================================== ============ ========== ==========

The minimum delay is 0 on every port. The constraints drive every input from
a ``BUFx4_ASAP7_75t_L`` and load every output with 10 fF. In shift mode both clocks
run at 10 ns, ``ctrl_clk`` is divided by one, ``scan_en`` is held at 1 and
every port has 4000 ps in and out.

The view SDCs of run signoff-5 resolve the budgets against these registers
and arrivals (written in each SDC's comments):

====== ============ ============================================================ ========== ==========
corner clock        reference register                                           early (ps) late (ps)
====== ============ ============================================================ ========== ==========
SS     ``clk``      ``u_lap_delay.below_word_q[9]``                              255.496    294.515
SS     ``ctrl_clk`` ``u_csr.level_q[1][16]``                                     244.644    277.797
TT     ``clk``      ``u_filter_fine.g_unit[2].u_weight.scaled_s4[17]``           196.831    225.598
TT     ``ctrl_clk`` ``u_csr.rdata_q[30]``                                        184.785    209.250
FF     ``clk``      ``u_stream_in.row_history_q[268]``                           164.247    187.377
FF     ``ctrl_clk`` ``u_csr.read_addr_q[8]``                                     149.865    169.292
====== ============ ============================================================ ========== ==========

At SS, for example, the input stream's ``set_input_delay -max`` is
425 + 294.515 = 719.515 ps, and the output stream's ``set_output_delay -max``
is 470 - 294.515 = 175.485 ps. In release 1.0 (signoff-3) the SS reference
was the same ``clk`` register at 295.288 ps late; the ECO's reroute moved the
arrivals by under 1 ps.

With these budgets the ports have the following worst slacks in functional
mode, from the same sessions on the views of run signoff-5:

====== ================= ================= =================== ==================
corner inputs, setup     inputs, hold      outputs, setup      outputs, hold
====== ================= ================= =================== ==================
SS     +81.9 ps          +26.3 ps          +145.1 ps           +96.3 ps
TT     +188.8 ps         +22.6 ps          +225.6 ps           +65.7 ps
FF     +244.0 ps         +12.0 ps          +271.0 ps           +46.8 ps
====== ================= ================= =================== ==================

The tightest input for setup is ``s_axis_tvalid`` (into
``u_stream_in.valid_output_copy_q``) at every corner. For hold it is
``scan_in[6]`` (into the scan input of ``u_lap_delay.above_word_q[26]``) at
SS, and ``s_axis_tdata[7]`` (into ``u_stream_in.g_entry[0].entry_q[7]``) at
TT and FF. The tightest output is ``m_axis_tvalid`` for setup at SS and TT
and ``scan_out[14]`` for hold at every corner. In release 1.0 the inputs'
hold was +4.8, +8.8 and +4.5 ps at SS, TT and FF, on ``rst_n`` and
``s_axis_tdata[6]``; the ECO stage buffered those entry registers.

Hold margin at the top
----------------------

The sign-off command's notes on closing (``signoff help closing``, section
"asap7, at 20,000 cells and more") record hold inside a block reading 4 to
6 ps worse when a top times it flat than when the block is timed alone, and
advise leaving that margin in the block. No run of this project has timed
the block flat inside a top. Release 1.1 leaves at least 6 ps: the project's
sign-off configuration holds ``hold_slack_ns`` to at least 0.006 ns as a
goal, and the ECO stage buffers every endpoint that the routed wires leave
short ("Release 1.1", in ``runs/``).

Hold in run signoff-5 (commit 04e4fae), from the sign-off's timing of the
final layout with its own extraction (``scripts/hold_counts.py``):

====== ====== ============ ================ ================ =================
mode   corner worst hold   endpoints under  endpoints under  endpoints under
                           4 ps             6 ps             10 ps
====== ====== ============ ================ ================ =================
func   FF     +11.6 ps     0                0                0
func   TT     +20.5 ps     0                0                0
func   SS     +26.3 ps     0                0                0
shift  FF     +11.6 ps     0                0                0
shift  TT     +20.5 ps     0                0                0
shift  SS     +26.3 ps     0                0                0
====== ====== ============ ================ ================ =================

There are 23,414 endpoints in each mode. No endpoint is under 10 ps at any corner
in either mode. The worst, +11.6 ps at FF, is a data input of the fine line
macro ``u_fine_window.u_fine_line1`` (``wd_in[39]``), whose figure is an
estimate; the worst register endpoint at FF is a scan-data pin in
``u_remosaic`` at +11.8 ps. A top that times the block flat and reads hold
6 ps worse than the block alone still keeps +5.6 ps. The ECO stage reached
this by buffering, in its first pass, every endpoint under 14 ps at FF or SS
on the routed block's own extraction: 8,313 endpoints, 8,633 BUFx2
(617 um2 more cell area in the sign-off's count, 13,668 against 13,050 um2,
and 1.0 mW more power at SS, 82.3 against 81.3 mW, both estimates).

Release 1.0 (run signoff-3) left +3.5 ps at FF, with 6 endpoints under
4 ps, 373 under 6 ps and 2,976 under 10 ps; a top that times release 1.0
flat would miss hold on up to 373 of them and should time it through its
Liberty models instead.

Power
-----

The block has 18 ``VDD`` and 18 ``VSS`` pins, each a vertical M9 strap
1.6 um wide from y 2.151 to 146.619 um. The straps alternate every 6 um, so
each supply repeats at 12 um. The first ``VSS`` strap is centred at
x 6.160 um and the last ``VDD`` strap at x 216.160 um. The top must connect
its grid to every strap.

Inside, the grid is:

====== ============================= ========= =========
layer  use                           width     pitch
====== ============================= ========= =========
M1, M2 rails                         0.018 um  0.54 um
M5     straps, also to macro M4 pins 0.12 um   5.4 um
M6     straps                        0.288 um  8 um
M7     straps                        0.544 um  12 um
M8, M9 mesh, block pins on M9        1.6 um    12 um
====== ============================= ========= =========

The static IR-drop budget is 3% on each rail at SS, from the top's supply to
every cell. The block alone used 2.10% on ``VDD`` (13.2 mV) and 1.63% on
``VSS`` (10.3 mV), with ideal supplies at its M9 pins. This leaves 0.90% on
``VDD`` and 1.37% on ``VSS`` for the top's grid down to our M9 pins. Both
figures are estimates, as the block's power (81.3 mW at SS on the workload
run) rests on the typical-only SRAM views.

Resets
------

``rst_n`` (on ``clk``) and ``ctrl_rst_n`` (on ``ctrl_clk``) are synchronous
and active low. Each is registered once on entry, and a buffer tree with a
full cycle carries it to every register of its domain. The block has no
asynchronous reset, because no ASAP7 scan flop has one. Its clocks must
therefore run while a reset is low, and the top must deliver each reset
synchronous to its own clock within the 470 ps budget above. The port
behaviour under each reset is given in the interface specification, section
"Reset timing". The filter tables have no reset and must be written before
the first frame.

Scan
----

Every flip-flop is a scan flop, and 16 chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``, each within one clock domain, so no lockup latch is
needed. The stitching stage shares the chains among the domains by flop count, cuts
each domain into vertical stripes, and gives the stripes, from west to east,
the scan port pairs in their order along the south edge. In the stitching
report of run signoff-3, chain 2 holds the 195 ``ctrl_clk`` flops, and the
other 15 chains hold the 10,737 ``clk`` flops, 715 or 716 each. Which chain
falls on ``ctrl_clk`` depends on placement, so the tester must take the chain
map from the run that made its views.

The sign-off proofs do not cover shift. In the same makes as runs signoff-3
and signoff-5, a shift simulation of the netlist of its final database
(``scripts/scan_sim.sh``) passed on all 16 chains. A pseudo-random pattern
came out of each ``scan_out`` port exactly as many edges after it went in as
the chain has flops. It comes out inverted on chains 0, 2, 5 and 14, so the
tester must take the polarity of each chain along with the map.

``scan_en`` selects the scan input of every flop and is the test enable of
every clock gate. The top holds it at 0 in functional mode. In shift mode it
is 1, and the tester drives ``clk`` and ``ctrl_clk`` from one source at
10 ns.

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
were run. A wider apron would remove the effect. The apron is set by the
specification, so the integration can widen the overlap between stripes if
the seams show.

Interrupt and status
--------------------

``irq`` is a level on ``ctrl_clk``. Software clears it by writing 1 to the
``STATUS`` bits that raised it. Which of a clear and an event of the same bit
wins is given in the interface specification, "Concurrent requests"; an event
that the clear takes can leave a one-cycle pulse on ``irq``, so an interrupt
handler can find no bit set. Tables must be written while ``STATUS.IDLE`` is
1, because the filters read them directly.
