Stall and broadcast nets
========================

The pipeline stops in one cycle. ``m_axis_tready`` is registered at the east
edge, and ``advance = ready_q & source_valid`` must reach every clock-gate
enable and every SRAM chip enable before the next edge. Both registers are
kept as four copies, one pair for each floorplan region
(``u_stream_out.ready_<region>_copy_q`` and
``u_stream_in.valid_<region>_copy_q``), and each pair drives the net
``advance_<region>`` through an AND gate. Each range filter also broadcasts
the centre's reciprocal of ``v`` and the level table to its eight weight
units.

All figures below come from run signoff-3 (a recorded ``make signoff`` from a
clean clone of commit 1841acb, SIGNOFF PASS), which runs
``scripts/report_broadcast.tcl`` on its final database with the SS SPEF of
the same run. They are setup figures at SS in the functional mode
(``scan_en`` low, 5% derates, 28 ps uncertainty). The block's worst setup
slack in that run is +24.3 ps, and its clk insertion at SS is 316.5 ps latest,
295.2 ps mean and 263.6 ps earliest (``scripts/check_targets.tcl`` in the same
make). The few figures that the report does not print were read from copies
of signoff-3's database and SPEF in a separate OpenROAD session with the same
constraints, which gives the same worst slacks (+24.3 ps for clk, +232.4 ps
for ``ctrl_clk``). They are marked as such below.

Method
------

The script reads the database named by ``CHECK_DATABASE`` (default
``$FLOW_DIR/final.odb``) and the SPEF named by ``CHECK_SPEF`` (default, the
SS SPEF in the sign-off folder), and writes its tables to
``BROADCAST_REPORT`` (default ``$FLOW_DIR/reports/broadcast.txt``). It runs
with two threads unless ``FLOW_THREADS`` is set. It took 1 min 40 s to
2 min 19 s in five complete runs on the signoff-2 database, which gave the
same tables, and 157 s in run signoff-3, at two threads on a loaded machine.

* A tree is the driver's output net and every net below it through buffers
  and inverters. A row covers one tree or a group of like trees.
* Sinks are the loads that are not buffers or inverters. Scan-in pins are
  left out, with any branch that leads only to them, because the chains are
  timed in shift mode.
* Depth is the most buffers and inverters from the driver to a sink.
* Wire is the routed length of the longest single net in the tree.
* Slew is the worst at a sink, and slack the worst of any path through the
  driver's output pin.
* In a row of several trees, sinks and depth are the most in one tree, and
  the other figures are the worst over all of them.

The script stops with a FAIL line and exit status 1 when a name pattern
matches nothing, a tree has no sink, a net has no route, no path is found or a
section would be empty. It was seen to fail with the register name
misspelt (``u_stream_out.ready_front_cpy_q``) and with a SPEF path that
did not exist.

Results
-------

Run signoff-3's database and SPEF, SS:

=================== ==================================== ===== ===== ===== ===== ===== ======
tree                driver                               trees sinks depth wire  slew  slack
                                                                           (um)  (ps)  (ps)
=================== ==================================== ===== ===== ===== ===== ===== ======
ready_front         ``u_stream_out.ready_front_copy_q``  1     1     1     1.3   16.4  +121.9
ready_coarse        ``u_stream_out.ready_coarse_copy_q`` 1     1     1     2.1   16.3  +256.5
ready_fine          ``u_stream_out.ready_fine_copy_q``   1     1     1     2.3   17.0  +268.5
ready_output        ``u_stream_out.ready_output_copy_q`` 1     1     1     0.9   15.5  +271.9
valid_front         ``u_stream_in.valid_front_copy_q``   1     1     1     1.5   17.1  +119.4
valid_coarse        ``u_stream_in.valid_coarse_copy_q``  1     1     1     1.0   16.9  +258.7
valid_fine          ``u_stream_in.valid_fine_copy_q``    1     1     1     1.1   17.4  +268.1
valid_output        ``u_stream_in.valid_output_copy_q``  1     1     1     17.5  21.1  +273.5
advance_front       AND of the front copies              1     42    3     96.9  121.5 +119.4
advance_coarse      AND of the coarse copies             1     46    3     130.9 140.4 +256.5
advance_fine        AND of the fine copies               1     31    3     221.3 121.5 +268.1
advance_output      AND of the output copies             1     15    2     68.3  102.6 +271.9
fine_recip          ``u_filter_fine.u_variance_recip``   9     9     2     186.2 165.5 +106.9
fine_recip_copies   ``g_unit[*].recip_s2[*]``            80    14    3     32.8  207.8 +203.4
fine_shift          ``shift_s2[*]``                      5     16    3     120.6 158.9 +478.2
fine_table          ``g_table[0].g_entry[*].entry_q[*]`` 192   10    2     59.3  207.8 +471.5
coarse_recip        ``u_filter_coarse.u_variance_recip`` 9     9     1     167.1 149.8 +44.3
coarse_recip_copies ``g_unit[*].recip_s2[*]``            80    14    4     33.7  193.5 +233.7
coarse_shift        ``shift_s2[*]``                      5     16    3     115.8 151.1 +519.9
coarse_table        lane multiplexers of                 192   9     1     87.3  201.2 +172.6
                    ``active_table``
coarse_table_select ``u_filter_coarse.level[4]``         1     385   5     61.0  180.3 +172.6
=================== ==================================== ===== ===== ===== ===== ===== ======

Each ready and valid copy drives only its AND gate, through the inverter on
the flop's inverted output. Bit 9 of the reciprocal is always 1, so its unit
registers load a tie cell, and the reciprocal rows hold nine trees.

Stall
-----

Below each AND gate the net reaches the enables of its region, mostly through
a gate that ORs in ``reset_active`` and a second buffer tree after it. The
script follows the combinational cone of each ``advance`` tree to the first
flop, clock gate or macro pin:

============== ===== ======= ======== ====== ====== ===== ===== ======== ========
tree           clock SRAM    register enable enable copy  gate  slack to slack to
               gates enables inputs   depth  slew   clock clock gates    SRAM
                                             (ps)   (ps)  (ps)  (ps)     (ps)
============== ===== ======= ======== ====== ====== ===== ===== ======== ========
advance_front  115   2       38       4      163.3  300.8 195.1 +208.2   +537.2
advance_coarse 279   2       2        4      209.2  299.2 196.9 +256.5   +432.0
advance_fine   335   2       2        5      209.2  284.6 195.0 +271.3   +541.8
advance_output 66    1       16       4      153.3  305.3 195.5 +282.2   +485.9
============== ===== ======= ======== ====== ====== ===== ===== ======== ========

Enable depth counts the buffers and inverters directly above a gate's
``ENA`` pin. Copy clock is the later arrival of the region's two copies, and
gate clock the earliest arrival at its clock gates (late arrivals at SS).
The slacks to the SRAM chip enables rest on the typical-only macro views and
are estimates.

Every clock-gate enable is reached within the cycle, with at least +208.2 ps,
and every SRAM chip enable with at least +432.0 ps (estimate). The worst path
runs from the front valid copy into a clone of the stream input's history
gate::

   Fanout    Cap   Slew  Delay   Time   Description
                  22.3    4.7  300.8 ^ u_stream_in.valid_front_copy_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4   30.6   65.2  366.0 v u_stream_in.valid_front_copy_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6   17.1   14.0  380.0 ^ u_stream_in.valid_front_q_INVx1_ASAP7_75t_L_Y/Y (INVx1_ASAP7_75t_L)
        4   13.9   92.8   56.8  436.8 ^ advance_front_AND2x2_ASAP7_75t_L_Y/Y (AND2x2_ASAP7_75t_L)
       11   19.8   60.6   67.5  504.2 ^ place6892/Y (BUFx5_ASAP7_75t_L)
       13   21.2   95.9   69.3  573.5 ^ place6891/Y (BUFx3_ASAP7_75t_L)
        2    5.5   73.7   68.6  642.1 ^ u_stream_in.u_history_gate_enable_AO21x1_ASAP7_75t_L_Y/Y (AO21x1_ASAP7_75t_L)
   ...     (four buffers from repair, wire8002 to wire7999)
                  40.0   10.6  828.1 ^ u_stream_in.u_history_gate.u_icg_clone_11/ENA (ICGx1_ASAP7_75t_L)
   ...
                  12.1    0.3 1112.2 ^ u_stream_in.u_history_gate.u_icg_clone_11/CLK (ICGx1_ASAP7_75t_L)
                        -28.0 1084.2   clock uncertainty
                        -47.9 1036.3   library setup time
                              208.2   slack (MET)

The copies are clocked late. The front copy hangs on the tree of ungated
registers behind eight delay buffers (``delaybuf_75_clk`` to
``delaybuf_82_clk``) and is clocked at 300.8 ps, and the copies of all four
regions arrive at 284.6 to 305.3 ps, near the block's latest insertion of
316.5 ps. Each clock gate stands at the top of its own gated branch, so its
clock arrives earlier, at 171.0 ps for this clone on the capture edge. The
stall therefore loses 129.8 ps of the period to skew, before the gate's
47.9 ps setup and the uncertainty. Part of this is the derates, because the
launch is a late arrival and the capture an early one (the clone's late
arrival is 195.1 ps, from the separate session). The AND gate (``AND2x2``)
drives 13.9 fF with 93 ps of slew, two placement buffers carry the net to the
AO21 of the history gate, and the enable net below it takes four buffers and
186 ps.

In signoff-2 the worst stall path ran from the fine valid copy into a clone of
the delay line's stage gate, with +194.8 ps. It lost 87.6 ps to skew (copy at
278.4 ps, gate at 190.8 ps), and its enable net below the NAND took eight
buffers and 273 ps. In signoff-3 the skew on the worst path is 42.2 ps larger,
and the shorter enable nets more than make up for it.

The copies are 44.7 to 65.4 ps inside the 350 ps insertion limit. If a tree
put them at the limit with the gates where they are, the worst stall path
would keep about +159 ps. That figure is arithmetic on this path, not a run.
The stall is not at risk, and its margin goes mostly to clock skew and to the
long enable nets, not to the copies' own wires, which are at most 17.5 um.

The tightest stall net is not an enable path. The front copies' worst path
(+119.4 ps, +121.9 ps from the ready copy) ends at the D pin of
``u_stream_in.valid_output_copy_q``, one of the 38 register inputs of the
front cone. The front trees had +184.7 ps in signoff-2. The other regions'
trees keep +256.5 ps or more in signoff-3.

The worst enable slew is 209.2 ps, at
``u_filter_fine.g_unit[6].u_weight.u_stage_gate.u_icg/ENA`` and at
``u_filter_coarse.g_unit[6].u_weight.u_stage_gate.u_icg_clone_2/ENA``. In each
unit one ``OR2x2`` drives the enables of its 16 clones with no buffer (from
the separate session). In signoff-2 the same kind of net had 269.1 ps.

Broadcast
---------

The reciprocal nets are the tightest in the broadcast set (+44.3 ps coarse,
+106.9 ps fine). The path runs from ``variance_s1`` through the reciprocal
table and a net of 167 to 186 um into the eight unit registers, one buffer
deep in the coarse filter and two in the fine one, with 150 to 166 ps of slew
at the far registers. The coarse worst path ends at
``u_filter_coarse.g_unit[0].recip_s2[6]``. The two filters moved apart
between the runs. The coarse reciprocal lost 25.9 ps against signoff-2
(+70.2 ps), and the fine one gained 25.4 ps (+81.5 ps). Once registered in
each unit, the copies stay local (33 to 34 um) and keep +203.4 ps (fine) and
+233.7 ps (coarse).

The fine table lanes come straight from their entry registers, with at most
ten sinks and two buffers (+471.5 ps). In the coarse filter the bank select
``level[4]`` drives 385 multiplexer inputs through five buffer levels (two in
signoff-2), with 180 ps of slew at the multiplexers, and the selected lanes
reach the units one buffer deep. Its worst path, from ``level[4]`` into
``u_filter_coarse.g_unit[0].u_weight.weight[2]``, has +172.6 ps.

Worst paths of the block
------------------------

None of these trees sets the block's worst paths. None of the ten worst setup
paths of ``clk`` (``find_timing_paths -group_path_count 10`` at SS) passes
through any of them, and none of the ten of ``ctrl_clk`` (+232.4 ps and more)
does either:

===== ================================================== ================================================
slack startpoint                                         endpoint
(ps)
===== ================================================== ================================================
+24.3 ``u_filter_fine.g_unit[1].u_weight.shift_s4[0]``   ``u_filter_fine.g_unit[1].u_weight.weight[1]``
+34.3 ``u_filter_coarse.g_unit[4].u_weight.shift_s4[1]`` ``u_filter_coarse.g_unit[4].u_weight.weight[2]``
+35.0 ``u_filter_coarse.g_unit[4].u_weight.shift_s4[1]`` ``u_filter_coarse.g_unit[4].u_weight.weight[1]``
+35.3 ``u_filter_fine.g_unit[1].u_weight.shift_s4[0]``   ``u_filter_fine.g_unit[1].u_weight.weight[3]``
+37.6 ``u_filter_coarse.g_unit[4].u_weight.shift_s4[1]`` ``u_filter_coarse.g_unit[4].u_weight.weight[0]``
+38.3 ``u_filter_fine.g_unit[7].u_weight.shift_s4[0]``   ``u_filter_fine.g_unit[7].u_weight.weight[1]``
+38.6 ``u_filter_coarse.g_unit[4].u_weight.shift_s4[1]`` ``u_filter_coarse.g_unit[4].u_weight.weight[3]``
+39.3 ``u_filter_fine.g_unit[7].u_weight.shift_s4[0]``   ``u_filter_fine.g_unit[7].u_weight.weight[3]``
+41.3 ``u_filter_fine.g_unit[1].u_weight.shift_s4[0]``   ``u_filter_fine.g_unit[1].u_weight.weight[5]``
+41.7 ``u_filter_fine.g_unit[7].u_weight.shift_s4[0]``   ``u_filter_fine.g_unit[7].u_weight.weight[0]``
===== ================================================== ================================================

All ten are the table index inside three weight units, from the unit's own
``shift_s4`` register to its ``weight`` register. The shift broadcast ends
at ``shift_s3``, a stage before them. The colour-difference line's address
paths, which set signoff-2's worst slack (+0.4 ps), are no longer among the
ten. The nearest of the stall and broadcast nets is the coarse reciprocal at
+44.3 ps, 20.0 ps above the block's worst setup slack.

Not covered
-----------

* Hold, and the TT and FF corners, are not reported.
* Trees end at the first logic gate. The enable nets below the OR and NAND
  gates appear only in the stall table, and the entry registers of the two
  coarse banks are not reported, only the lanes after the select.
* The script was not rerun on signoff-3's database for this note. The tables
  are the report of the recorded run.
