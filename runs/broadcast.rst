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

All figures below come from one run of ``scripts/report_broadcast.tcl`` on
the final database of run signoff-2 (flow of commit e1f05e8) with the SS SPEF
of that sign-off run. They are setup figures at SS in the functional mode
(``scan_en`` low, 5% derates, 28 ps uncertainty). The block's worst setup
slack in the same session is +0.4 ps, as in the sign-off run.

Method
------

The script reads the database named by ``CHECK_DATABASE`` (default
``$FLOW_DIR/final.odb``) and the SPEF named by ``CHECK_SPEF`` (default, the
SS SPEF in the sign-off folder), and writes its tables to
``BROADCAST_REPORT`` (default ``$FLOW_DIR/reports/broadcast.txt``). It runs
with two threads unless ``FLOW_THREADS`` is set, and took 1 min 40 s to
2 min 19 s in the five complete runs made for this note, which gave the same
tables.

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

Run signoff-2's database and SPEF, SS:

=================== ==================================== ===== ===== ===== ===== ===== ======
tree                driver                               trees sinks depth wire  slew  slack
                                                                           (um)  (ps)  (ps)
=================== ==================================== ===== ===== ===== ===== ===== ======
ready_front         ``u_stream_out.ready_front_copy_q``  1     1     1     2.6   16.5  +184.7
ready_coarse        ``u_stream_out.ready_coarse_copy_q`` 1     1     1     2.2   17.4  +261.4
ready_fine          ``u_stream_out.ready_fine_copy_q``   1     1     1     1.5   16.3  +195.4
ready_output        ``u_stream_out.ready_output_copy_q`` 1     1     1     0.9   15.5  +367.4
valid_front         ``u_stream_in.valid_front_copy_q``   1     1     1     1.1   16.3  +188.0
valid_coarse        ``u_stream_in.valid_coarse_copy_q``  1     1     1     4.0   18.9  +259.0
valid_fine          ``u_stream_in.valid_fine_copy_q``    1     1     1     1.2   16.7  +194.8
valid_output        ``u_stream_in.valid_output_copy_q``  1     1     1     13.6  39.4  +343.3
advance_front       AND of the front copies              1     42    3     174.1 138.8 +184.7
advance_coarse      AND of the coarse copies             1     46    3     122.4 170.1 +259.0
advance_fine        AND of the fine copies               1     31    2     126.7 160.8 +194.8
advance_output      AND of the output copies             1     15    2     97.8  165.6 +343.3
fine_recip          ``u_filter_fine.u_variance_recip``   9     9     2     149.2 154.1 +81.5
fine_recip_copies   ``g_unit[*].recip_s2[*]``            80    14    3     42.4  187.4 +228.3
fine_shift          ``shift_s2[*]``                      5     16    4     138.2 161.9 +440.3
fine_table          ``g_table[0].g_entry[*].entry_q[*]`` 192   10    2     59.5  202.0 +470.2
coarse_recip        ``u_filter_coarse.u_variance_recip`` 9     9     1     150.8 133.2 +70.2
coarse_recip_copies ``g_unit[*].recip_s2[*]``            80    14    3     30.9  188.0 +228.9
coarse_shift        ``shift_s2[*]``                      5     16    3     111.3 159.8 +488.0
coarse_table        lane multiplexers of                 192   9     1     90.3  235.6 +169.7
                    ``active_table``
coarse_table_select ``u_filter_coarse.level[4]``         1     385   2     129.3 236.3 +169.7
=================== ==================================== ===== ===== ===== ===== ===== ======

Each ready and valid copy drives only its AND gate, through the inverter on
the flop's inverted output. Bit 9 of the reciprocal is always 1, so its unit
registers load a tie cell, and the reciprocal rows hold nine trees. On some
bits the ninth sink is a gate of the reciprocal table itself.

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
advance_front  115   2       38       2      247.0  282.9 195.2 +344.3   +565.2
advance_coarse 279   2       2        3      246.6  281.8 196.4 +268.7   +568.4
advance_fine   335   2       2        8      269.1  278.4 192.2 +194.8   +536.7
advance_output 66    1       16       4      160.6  282.9 204.3 +349.9   +494.1
============== ===== ======= ======== ====== ====== ===== ===== ======== ========

Enable depth counts the buffers and inverters directly above a gate's
``ENA`` pin. Copy clock is the later arrival of the region's two copies, and
gate clock the earliest arrival at its clock gates (late arrivals at SS).
The slacks to the SRAM chip enables rest on the typical-only macro views and
are estimates.

Every enable is reached within the cycle, with at least +194.8 ps. The
worst path runs from the fine valid copy into a clone of the delay line's
stage gate::

   Fanout    Cap   Slew  Delay   Time   Description
                  28.2    6.3  278.4 ^ u_stream_in.valid_fine_copy_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4   30.6   66.6  345.1 v u_stream_in.valid_fine_copy_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6   16.7   13.6  358.7 ^ u_stream_in.valid_fine_q_INVx1_ASAP7_75t_L_Y/Y (INVx1_ASAP7_75t_L)
       10   24.3  157.2   83.6  442.2 ^ advance_fine_AND2x2_ASAP7_75t_L_Y/Y (AND2x2_ASAP7_75t_L)
        1    0.6   35.4   32.0  474.2 v u_lap_delay.u_lap_delay0_ce_..._INVx1_ASAP7_75t_L_Y/Y (INVx1_ASAP7_75t_L)
        7   27.3   59.6   55.9  530.1 v place2540/Y (BUFx5_ASAP7_75t_L)
        3    5.8   81.6   59.7  589.8 ^ u_lap_delay.u_stage_gate_enable_NAND2x1_ASAP7_75t_L_Y/Y (NAND2x1_ASAP7_75t_L)
   ...     (eight buffers from repair, wire3962 to load_slew3953)
                  30.1    2.6  862.9 ^ u_lap_delay.u_stage_gate.u_icg_clone_38/ENA (ICGx1_ASAP7_75t_L)
   ...
                  14.1    0.8 1132.0 ^ u_lap_delay.u_stage_gate.u_icg_clone_38/CLK (ICGx1_ASAP7_75t_L)
                        -28.0 1104.0   clock uncertainty
                        -46.3 1057.7   library setup time
                              194.8   slack (MET)

The copies are clocked late. The fine copy hangs on the tree of ungated
registers behind seven delay buffers and is clocked at 278.4 ps, and the
copies of all four regions arrive at 278 to 283 ps. Each clock gate stands at
the top of its own gated branch, so its clock arrives earlier, at 190.8 ps for
this clone. The stall therefore loses 87.6 ps of the period to skew, before
the gate's 46.3 ps setup and the uncertainty. The AND gate (``AND2x2``)
drives 24.3 fF with 157 ps of slew, and the enable net below the NAND, which
spans the 64 clones of the delay line's stage gate, takes eight buffers and
273 ps.

The copies are 67 to 72 ps inside the 350 ps insertion limit. If a tree put
them at the limit with the gates where they are, the worst stall path would
keep about +123 ps. That figure is arithmetic on this path, not a run. The
stall is not at risk, and its margin goes mostly to clock skew and to the long
enable nets, not to the copies' own wires, which are at most 13.6 um.

The worst enable slew is 269.1 ps, at
``u_filter_fine.g_unit[7].u_weight.u_stage_gate.u_icg_clone_7/ENA``, where
one ``OR2x2`` of the unit drives the enables of its 16 clones with no buffer.

Broadcast
---------

The reciprocal nets are the tightest in this set (+70.2 ps coarse, +81.5 ps
fine). The path runs from ``variance_s1`` through the reciprocal table and a
net of about 150 um into the eight unit registers, one or two buffers deep,
with 133 to 154 ps of slew at the far registers. Once registered in each
unit, the copies stay local (31 to 42 um) and keep +228 ps.

The fine table lanes come straight from their entry registers, with at most
ten sinks and two buffers (+470.2 ps). In the coarse filter the bank select
``level[4]`` drives 385 multiplexer inputs through two buffer levels, with
236 ps of slew at the multiplexers, and the selected lanes reach the units
one buffer deep. Its worst path, from ``level[4]`` into
``u_filter_coarse.g_unit[0].u_weight.weight[5]``, has +169.7 ps.

Worst paths of the block
------------------------

None of the ten worst setup paths of ``clk`` (``report_checks
-group_path_count 10`` at SS) passes through any of these trees, and none of
the ten of ``ctrl_clk`` (+254.6 ps and more) does either:

===== ================================================ ==============================================
slack startpoint                                       endpoint
(ps)
===== ================================================ ==============================================
+0.4  ``u_stream_in.width_q[3]``                       ``u_remosaic.u_cdiff_line.u_ram/addr_in[7]``
+1.1  ``u_stream_in.width_q[3]``                       ``u_remosaic.u_cdiff_line.u_ram/addr_in[4]``
+1.6  ``u_stream_in.width_q[3]``                       ``u_remosaic.u_cdiff_line.u_ram/addr_in[6]``
+3.2  ``u_stream_in.width_q[3]``                       ``u_remosaic.u_cdiff_line.u_ram/addr_in[5]``
+6.0  ``u_filter_fine.g_unit[7].u_weight.shift_s4[0]`` ``u_filter_fine.g_unit[7].u_weight.weight[4]``
+9.2  ``u_stream_in.width_q[3]``                       ``u_remosaic.u_cdiff_line.read_q``
+12.0 ``u_filter_fine.g_unit[7].u_weight.shift_s4[0]`` ``u_filter_fine.g_unit[7].u_weight.weight[0]``
+12.1 ``u_stream_in.width_q[3]``                       ``u_remosaic.u_cdiff_line.u_ram/addr_in[0]``
+12.7 ``u_filter_fine.g_unit[7].u_weight.shift_s4[0]`` ``u_filter_fine.g_unit[7].u_weight.weight[2]``
+14.2 ``u_filter_fine.g_unit[7].u_weight.shift_s4[0]`` ``u_filter_fine.g_unit[7].u_weight.weight[1]``
===== ================================================ ==============================================

The block's critical paths are the colour-difference line's address and the
table index inside one fine weight unit. The nearest of the stall and
broadcast nets is the coarse reciprocal at +70.2 ps.

Not covered
-----------

* Hold, and the TT and FF corners, are not reported.
* Trees end at the first logic gate. The enable nets below the OR and NAND
  gates appear only in the stall table, and the entry registers of the two
  coarse banks are not reported, only the lanes after the select.
