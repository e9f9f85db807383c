First placements
================

Both runs are ``make place``: floorplan, grid, scan flops, timing-driven
global placement, chains stitched by location, ``repair_design`` and
``repair_timing`` at SS, detailed placement. Timing is with ideal clocks.

place-1: the scan enable
------------------------

The first run, on the 118,069-cell netlist, ended 258 ps short::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_filter_fine.g_unit[4].u_weight.product[5]$_DFF_P_
      470.00  470.00 v input external delay
    ...
     1098.27 v load_slew5148/Y (BUFx24_ASAP7_75t_SL)
     1113.74 v u_filter_fine.g_unit[4].u_weight.product[5]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     -257.99   slack (VIOLATED)

The flow leaves ``scan_en`` free, so that shift paths get hold repair, and it
was then timed against the functional clock with the 470 ps budget of the
other south-edge ports, into 11,667 scan enables through a 16-deep buffer
tree. The repair spent its effort on that tree and inserted SLVT buffers. In
functional mode ``scan_en`` is held low, and in shift mode it switches at the
10 ns shift rate, so the flow's own timing now bounds it by the shift budget
(``set_max_delay 6000 -from scan_en``, with hold kept). Sign-off's modes still
hold it by case analysis.

place-2
-------

The second run, on the 92,594-cell netlist after the weight arithmetic
changed (see the synthesis record), met the period with ideal clocks:

============================ ========== ==========
figure                       place-1    place-2
============================ ========== ==========
worst setup slack (ps)       -258       +54
total negative slack (ps)    -1,256,494 0
placed cells                 111,905    88,184
SLVT cells                   226        0
cell area (um2)              20,120     17,215
utilisation                  55%        54%
============================ ========== ==========

The worst path is now inside the input stage, from the input buffer's read
pointer through the frame rules to a copy of ``source_valid``::

   Startpoint: u_stream_in.read_pointer_q$_SDFF_PP0_
   Endpoint: u_stream_in.valid_output_copy_q$_DFF_P_
     819.70   data arrival time
     873.76   data required time
      54.06   slack (MET)

Not measured in these runs: the clock tree (insertion, skew, and the port
budgets that count from the mean arrival), hold, routing and parasitics. The
slack therefore leaves out the skew that the tree will add.

.. image:: place.png
