Worst paths of the first pass
=============================

Excerpts from the recorded sign-off run (signoff-1, commit 35e0b21) in the
``func`` mode, with extracted parasitics and the SDC's derates. Long
instance names that synthesis built from the logic cone are shortened with
``...``. The reports in full are in the run's ``timing/func/CORNER`` folder.

Setup at SS
-----------

The worst setup path runs inside a fine-filter weight unit, from the shift
stage to the weight register, through a 48-load buffer. It meets timing by
27.5 ps::

   Startpoint: u_filter_fine.g_unit[4].u_weight.shift_s4[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_filter_fine.g_unit[4].u_weight.weight[4]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.3740    0.0428    0.0230    0.0230 ^ clk (in)
        2   12.0867    0.0219    0.0332    0.0563 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.8639    0.0167    0.0301    0.0864 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.8961    0.0164    0.0277    0.1141 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   10.3329    0.0188    0.0273    0.1414 ^ clkbuf_3_5_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   10.1852    0.0186    0.0305    0.1719 ^ clkbuf_5_21_0_clk/Y (BUFx12_ASAP7_75t_SL)
        3    7.0375    0.0158    0.0278    0.1997 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_SL)
        4   11.0599    0.0190    0.0287    0.2284 ^ clkbuf_leaf_175_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.3727    0.0206    0.0238    0.2522 ^ u_filter_fine.g_unit[4].u_weight.u_stage_gate.u_icg_clone_3/GCLK (ICGx1_ASAP7_75t_L)
        2    2.7519    0.0121    0.0237    0.2758 ^ clkbuf_0_u_filter_fine.g_unit[4].u_weight.stage_clk_clone_3/Y (BUFx12_ASAP7_75t_SL)
        6    3.5444    0.0125    0.0219    0.2978 ^ clkbuf_1_1__f_u_filter_fine.g_unit[4].u_weight.stage_clk_clone_3/Y (BUFx12_ASAP7_75t_SL)
                       0.0125    0.0002    0.2979 ^ u_filter_fine.g_unit[4].u_weight.shift_s4[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.0372    0.0458    0.0745    0.3725 v u_filter_fine.g_unit[4].u_weight.shift_s4[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       25   17.4104    0.0521    0.0443    0.4168 v place3250/Y (BUFx3_ASAP7_75t_SL)
        1    0.7056    0.0119    0.0405    0.4573 v u_filter_fine.g_unit[4].u_weight.scaled_s4[10]$_DFF_P__QN_AND2x2_ASAP7_75t_L_A/Y (AND2x2_ASAP7_75t_L)
        2    2.3359    0.0282    0.0337    0.4910 v u_filter_fine.g_unit[4].u_weight.scaled_s4[10]$_...SAP7_75t_L_B/Y (AO21x1_ASAP7_75t_L)
        1    0.5868    0.0138    0.0278    0.5188 v u_filter_fine.g_unit[4].u_weight.scaled_s4[8]$_D...SAP7_75t_L_Y/Y (AND2x2_ASAP7_75t_L)
        2    2.1638    0.0265    0.0333    0.5521 v u_filter_fine.g_unit[4].u_weight.scaled_s4[8]$_D...AP7_75t_L_A2/Y (AO21x1_ASAP7_75t_L)
        1    0.7126    0.0130    0.0279    0.5800 v u_filter_fine.g_unit[4].u_weight.scaled_s4[8]$_D...P7_75t_L_B_1/Y (AND2x2_ASAP7_75t_L)
        2    1.7349    0.0226    0.0312    0.6112 v u_filter_fine.g_unit[4].u_weight.scaled_s4[8]$_D...SAP7_75t_L_B/Y (AO21x1_ASAP7_75t_L)
        1    0.5765    0.0097    0.0263    0.6374 v u_filter_fine.g_unit[4].u_weight.scaled_s4[22]$_...SAP7_75t_L_Y/Y (AND2x2_ASAP7_75t_L)
        1    1.0093    0.0179    0.0250    0.6624 v u_filter_fine.g_unit[4].u_weight.scaled_s4[22]$_...SAP7_75t_L_Y/Y (AO21x1_ASAP7_75t_L)
        4    3.6051    0.0380    0.0387    0.7012 v u_filter_fine.g_unit[4].u_weight.scaled_s4[22]$_...AP7_75t_L_A1/Y (AO21x1_ASAP7_75t_L)
        3    2.7456    0.0423    0.0332    0.7343 ^ u_filter_fine.g_unit[4].u_weight.scaled_s4[1]$_D...SAP7_75t_L_Y/Y (NAND2x1_ASAP7_75t_L)
        1    0.8323    0.0186    0.0169    0.7513 v u_filter_fine.g_unit[4].u_weight.scaled_s4[1]$_D...SAP7_75t_L_A/Y (NOR2x1_ASAP7_75t_L)
        2   20.9905    0.0463    0.0335    0.7848 v place1860/Y (BUFx5_ASAP7_75t_L)
       48   70.6986    0.0791    0.1211    0.9060 v place1859/Y (BUFx10_ASAP7_75t_L)
        1    1.5705    0.0681    0.1202    1.0262 ^ u_filter_fine.g_unit[4].u_weight.scaled_s4[3]$_D...SAP7_75t_L_Y/Y (AOI21x1_ASAP7_75t_L)
        1    1.1724    0.0428    0.0177    1.0438 v u_filter_fine.g_unit[4].u_weight.scaled_s4[3]$_D...SAP7_75t_L_Y/Y (OAI21x1_ASAP7_75t_L)
        1    1.1246    0.0450    0.0194    1.0632 ^ u_filter_fine.g_unit[4].u_weight.scaled_s4[3]$_D...SAP7_75t_L_Y/Y (AOI21x1_ASAP7_75t_L)
        1    3.4987    0.0588    0.0247    1.0879 v u_filter_fine.g_unit[4].u_weight.scaled_s4[3]$_D...SAP7_75t_L_Y/Y (OAI21x1_ASAP7_75t_L)
        1    2.5794    0.0463    0.0377    1.1256 ^ u_filter_fine.g_unit[4].u_weight.scaled_s4[3]$_D...P7_75t_L_Y_4/Y (NAND2x1_ASAP7_75t_L)
                       0.0463    0.0007    1.1263 ^ u_filter_fine.g_unit[4].u_weight.weight[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1263   data arrival time
                                 0.9412    0.9412   clock clk (rise edge)
                                 0.0000    0.9412   clock source latency
        2    9.8067    0.0409    0.0198    0.9610 ^ clk (in)
        2   11.5194    0.0212    0.0296    0.9906 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.2966    0.0161    0.0267    1.0173 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    8.5308    0.0173    0.0242    1.0415 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   10.8126    0.0192    0.0272    1.0688 ^ clkbuf_3_7_0_clk/Y (BUFx12_ASAP7_75t_SL)
        5   12.3543    0.0199    0.0273    1.0961 ^ clkbuf_5_29_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    5.4170    0.0141    0.0228    1.1189 ^ delaybuf_3_clk/Y (BUFx12_ASAP7_75t_SL)
        4    8.4959    0.0167    0.0232    1.1421 ^ clkbuf_leaf_134_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.1219    0.0176    0.0194    1.1616 ^ u_filter_fine.g_unit[4].u_weight.u_stage_gate.u_icg_clone_15/GCLK (ICGx1_ASAP7_75t_L)
        2    3.1108    0.0123    0.0209    1.1824 ^ clkbuf_0_u_filter_fine.g_unit[4].u_weight.stage_clk_clone_15/Y (BUFx12_ASAP7_75t_SL)
        6    4.2232    0.0131    0.0203    1.2027 ^ clkbuf_1_1__f_u_filter_fine.g_unit[4].u_weight.stage_clk_clone_15/Y (BUFx12_ASAP7_75t_SL)
                       0.0138    0.0015    1.2042 ^ u_filter_fine.g_unit[4].u_weight.weight[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.1762   clock uncertainty
                                 0.0103    1.1864   clock reconvergence pessimism
                                -0.0327    1.1538   library setup time
                                           1.1538   data required time
   -------------------------------------------------------------------------------------
                                           1.1538   data required time
                                          -1.1263   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0275   slack (MET)

Hold at FF
----------

The worst hold path enters at ``rst_n``. Its input delay counts from the mean
clock arrival, while ``rst_in_q`` sits on a long leaf of the ungated branch
and is clocked 19 ps later, so the path misses by 4.2 ps::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: rst_in_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.3295    0.0206    0.0128    0.0128 ^ clk (in)
        2   12.0422    0.0128    0.0177    0.0305 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.8194    0.0101    0.0179    0.0484 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.8515    0.0099    0.0164    0.0648 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   10.2438    0.0110    0.0156    0.0804 ^ clkbuf_3_5_0_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.7798    0.0077    0.0137    0.0941 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_SL)
        6   13.3193    0.0123    0.0148    0.1089 ^ clkbuf_5_22_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   11.6954    0.0118    0.0168    0.1257 ^ clkbuf_leaf_164_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.4012    0.0099    0.0115    0.1372 ^ u_filter_fine.g_unit[1].u_weight.u_stage_gate.u_icg_clone_3/GCLK (ICGx1_ASAP7_75t_L)
        2    2.7930    0.0079    0.0129    0.1500 ^ clkbuf_0_u_filter_fine.g_unit[1].u_weight.stage_clk_clone_3/Y (BUFx12_ASAP7_75t_SL)
        7    5.9646    0.0091    0.0132    0.1633 ^ clkbuf_1_0__f_u_filter_fine.g_unit[1].u_weight.stage_clk_clone_3/Y (BUFx12_ASAP7_75t_SL)
                       0.0099    0.0013    0.1645 ^ u_filter_fine.g_unit[1].u_weight.shift_s3[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1645 v input external delay
        2    2.6034    0.0083    0.0023    0.1668 v rst_n (in)
        1    9.7871    0.0270    0.0176    0.1844 v hold6140/Y (BUFx2_ASAP7_75t_L)
                       0.0383    0.0086    0.1930 v rst_in_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.1930   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.8654    0.0211    0.0079    0.0079 ^ clk (in)
        1    2.4218    0.0086    0.0162    0.0240 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.5680    0.0079    0.0145    0.0385 ^ delaybuf_95_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.3941    0.0078    0.0144    0.0529 ^ delaybuf_96_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.5773    0.0079    0.0143    0.0672 ^ delaybuf_97_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.5067    0.0079    0.0144    0.0815 ^ delaybuf_98_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.8546    0.0080    0.0144    0.0960 ^ delaybuf_99_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.7466    0.0080    0.0145    0.1105 ^ delaybuf_100_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.5100    0.0074    0.0142    0.1248 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2   12.2913    0.0120    0.0154    0.1402 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    7.1696    0.0096    0.0183    0.1585 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       11   32.9509    0.0140    0.0214    0.1799 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0179    0.0035    0.1834 ^ rst_in_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.1934   clock uncertainty
                                 0.0000    0.1934   clock reconvergence pessimism
                                 0.0038    0.1972   library hold time
                                           0.1972   data required time
   -------------------------------------------------------------------------------------
                                           0.1972   data required time
                                          -0.1930   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0042   slack (VIOLATED)


Second pass (run signoff-2)
===========================

Excerpts from the recorded sign-off run signoff-2 (commit e1f05e8) in the
``func`` mode, shortened as above.

Setup at SS
-----------

The worst setup path runs from a stream width register through the
colour-difference line's write decision into the address of its macro, and
meets timing by 0.4 ps::

   Startpoint: u_stream_in.width_q[3]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_remosaic.u_cdiff_line.u_ram
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.4519    0.0389    0.0206    0.0206 ^ clk (in)
        2   12.8322    0.0222    0.0325    0.0530 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.8348    0.0167    0.0285    0.0815 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    8.0641    0.0169    0.0277    0.1092 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   10.7681    0.0192    0.0304    0.1396 ^ clkbuf_3_3_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   19.3986    0.0272    0.0322    0.1718 ^ clkbuf_5_15_0_clk/Y (BUFx12_ASAP7_75t_SL)
        3   11.0664    0.0196    0.0316    0.2034 ^ delaybuf_33_clk/Y (BUFx12_ASAP7_75t_SL)
        4    9.5916    0.0176    0.0276    0.2310 ^ clkbuf_leaf_67_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.4169    0.0211    0.0229    0.2539 ^ u_stream_in.u_source_gate.u_icg_clone_7/GCLK (ICGx1_ASAP7_75t_L)
        2    2.8561    0.0122    0.0238    0.2778 ^ clkbuf_0_u_stream_in.source_clk_clone_7/Y (BUFx12_ASAP7_75t_SL)
        5    4.0570    0.0129    0.0222    0.2999 ^ clkbuf_1_1__f_u_stream_in.source_clk_clone_7/Y (BUFx12_ASAP7_75t_SL)
                       0.0129    0.0002    0.3002 ^ u_stream_in.width_q[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.6450    0.0572    0.0791    0.3792 ^ u_stream_in.width_q[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        9   14.6687    0.0572    0.0366    0.4158 v u_stream_in.width_q_INVx2_ASAP7_75t_L_Y_1/Y (INVx3_ASAP7_75t_L)
        3   18.0386    0.2303    0.1119    0.5276 ^ u_remosaic.cell_last_q$_DFF_P__D_.../Y (INVx1_ASAP7_75t_L)
        2    2.0442    0.0370    0.0512    0.5789 ^ u_remosaic.cell_last_q$_DFF_P__D_.../Y (AND3x1_ASAP7_75t_L)
        2    2.2831    0.0282    0.0205    0.5993 v u_remosaic.cell_last_q$_DFF_P__D_.../Y (NAND2x1_ASAP7_75t_L)
        2   25.1105    0.1693    0.0891    0.6884 ^ u_remosaic.cell_last_q$_DFF_P__D_.../Y (XNOR2x2_ASAP7_75t_L)
        1    0.6635    0.0179    0.0775    0.7660 ^ u_remosaic.diff_write_valid_.../Y (XNOR2x2_ASAP7_75t_L)
        1    0.6627    0.0177    0.0326    0.7986 ^ u_remosaic.diff_write_valid_.../Y (AND4x1_ASAP7_75t_L)
        1    1.0608    0.0277    0.0457    0.8443 ^ u_remosaic.diff_write_valid_.../Y (AND5x1_ASAP7_75t_L)
        1    5.0653    0.0811    0.0325    0.8768 v u_remosaic.diff_write_valid_.../Y (NOR2x1_ASAP7_75t_L)
        8    9.9470    0.0975    0.0910    0.9678 v u_remosaic.diff_write_valid_.../Y (OR3x1_ASAP7_75t_L)
        9   10.3130    0.0873    0.0632    1.0310 ^ u_remosaic.diff_write_INVx2_ASAP7_75t_L_Y/Y (INVx2_ASAP7_75t_L)
        1    0.7634    0.0168    0.0355    1.0664 ^ u_remosaic.diff_address_AO21x1_ASAP7_75t_L_Y/Y (AO21x1_ASAP7_75t_L)
        1   15.9720    0.0750    0.0362    1.1027 ^ place1724/Y (BUFx3_ASAP7_75t_L)
                       0.0789    0.0268    1.1294 ^ u_remosaic.u_cdiff_line.u_ram/addr_in[7] (fakeram_256x64)
                                           1.1294   data arrival time

                                 0.9412    0.9412   clock clk (rise edge)
                                 0.0000    0.9412   clock source latency
        2    8.8846    0.0370    0.0176    0.9588 ^ clk (in)
        2   12.2649    0.0215    0.0289    0.9877 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.5751    0.0165    0.0274    1.0151 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    8.6396    0.0175    0.0246    1.0397 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_SL)
        3    8.1296    0.0166    0.0261    1.0658 ^ clkbuf_3_7_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    5.9752    0.0146    0.0224    1.0882 ^ delaybuf_3_clk/Y (BUFx12_ASAP7_75t_SL)
        9   15.6718    0.0231    0.0270    1.1152 ^ clkbuf_5_31_0_clk/Y (BUFx12_ASAP7_75t_SL)
        5    8.7150    0.0172    0.0258    1.1410 ^ clkbuf_leaf_127_clk/Y (BUFx12_ASAP7_75t_SL)
        1   25.1744    0.0843    0.0577    1.1987 ^ clkbuf_macro_7/Y (BUFx4_ASAP7_75t_L)
                       0.0634    0.0026    1.2013 ^ u_remosaic.u_cdiff_line.u_ram/clk (fakeram_256x64)
                                -0.0280    1.1733   clock uncertainty
                                 0.0066    1.1799   clock reconvergence pessimism
                                -0.0500    1.1299   library setup time
                                           1.1299   data required time
   -------------------------------------------------------------------------------------
                                           1.1299   data required time
                                          -1.1294   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0004   slack (MET)

Hold at FF
----------

The worst hold path ends on a data pin of the delay line macro
``u_lap_delay.u_lap_delay1``. Its clock comes through the ungated branch,
after the tree builder's chain of delay buffers, and arrives 45 ps after the
launching register's; the path misses by 4.1 ps::

   Startpoint: u_lap_delay.pair_q[614]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lap_delay.u_lap_delay1.u_ram
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.4073    0.0192    0.0110    0.0110 ^ clk (in)
        2   12.7877    0.0128    0.0170    0.0279 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    8.0979    0.0102    0.0185    0.0464 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    9.2002    0.0107    0.0168    0.0632 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   11.1785    0.0115    0.0186    0.0818 ^ clkbuf_3_5_0_clk/Y (BUFx12_ASAP7_75t_SL)
        3    9.3442    0.0109    0.0177    0.0995 ^ clkbuf_5_22_0_clk/Y (BUFx12_ASAP7_75t_SL)
        5   10.8750    0.0115    0.0152    0.1146 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_SL)
        4    8.2849    0.0102    0.0160    0.1307 ^ clkbuf_leaf_159_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.3809    0.0098    0.0105    0.1412 ^ u_lap_delay.u_pair_gate.u_icg_clone_55/GCLK (ICGx1_ASAP7_75t_L)
        2    2.7324    0.0079    0.0128    0.1540 ^ clkbuf_0_u_lap_delay.pair_clk_clone_55/Y (BUFx12_ASAP7_75t_SL)
        6    4.3414    0.0085    0.0131    0.1671 ^ clkbuf_1_1__f_u_lap_delay.pair_clk_clone_55/Y (BUFx12_ASAP7_75t_SL)
                       0.0085    0.0004    0.1675 ^ u_lap_delay.pair_q[614]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.3912    0.0199    0.0318    0.1993 v u_lap_delay.pair_q[614]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.9505    0.0059    0.0139    0.2133 v hold5454/Y (BUFx2_ASAP7_75t_L)
        2    9.1101    0.0474    0.0259    0.2392 v u_lap_delay.wdata_.../Y (AO21x1_ASAP7_75t_L)
        1    5.7601    0.0415    0.0285    0.2677 ^ u_lap_delay.wdata_NOR2x1_ASAP7_75t_L_Y_23/Y (NOR2x1_ASAP7_75t_L)
                       0.0313    0.0013    0.2690 ^ u_lap_delay.u_lap_delay1.u_ram/wd_in[110] (fakeram_256x128)
                                           0.2690   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.9433    0.0200    0.0078    0.0078 ^ clk (in)
        1    2.4114    0.0085    0.0160    0.0238 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.5550    0.0079    0.0144    0.0382 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.5591    0.0079    0.0144    0.0526 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.5099    0.0079    0.0144    0.0669 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.4469    0.0078    0.0143    0.0813 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.8818    0.0080    0.0144    0.0957 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.4956    0.0079    0.0144    0.1101 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.5003    0.0074    0.0141    0.1241 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2   13.5249    0.0126    0.0156    0.1397 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    8.9630    0.0107    0.0203    0.1600 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.0883    0.0092    0.0188    0.1788 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        1   25.2034    0.0408    0.0316    0.2104 ^ clkbuf_macro_4/Y (BUFx4_ASAP7_75t_L)
                       0.0310    0.0028    0.2131 ^ u_lap_delay.u_lap_delay1.u_ram/clk (fakeram_256x128)
                                 0.0100    0.2231   clock uncertainty
                                 0.0000    0.2231   clock reconvergence pessimism
                                 0.0500    0.2731   library hold time
                                           0.2731   data required time
   -------------------------------------------------------------------------------------
                                           0.2731   data required time
                                          -0.2690   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0041   slack (VIOLATED)
