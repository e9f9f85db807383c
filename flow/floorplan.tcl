source [file dirname [info script]]/load.tcl

read_verilog $flow_dir/synth.v
link_design $::env(DESIGN_TOP)
prepare_design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DIE
# Every DFFHQN becomes an SDFHx1 before placement, so it counts here at the scan flop's area.
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_flop_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set cell_area [expr {double($cell_area) / $dbu / $dbu}]
set macro_area [expr {double($macro_area) / $dbu / $dbu}]

# The outline is frozen since the RTL freeze: release 1.0's die and core, given as numbers. They were computed once
# from the netlist's area at the planned utilisation of 54% and an aspect of 1.5, with a margin of 8 rows (40 sites)
# around the core. The stage prints the utilisation that the netlist gives in them, and stops if that is over the
# 54.5% that the floorplan check allows (the specification's 54%, within half a point).
set margin 2.16
set core_width 219.132
set core_height 144.450
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilisation [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height $utilisation]
if {$utilisation > 54.5} {
    error [format "floorplan: the netlist needs %.1f%% of the frozen core, over 54.5%%; it no longer fits" $utilisation]
}
set site_width 0.054

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# The area the die was sized for stays with the database, for the floorplan check after placement.
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACROS
# The macros are found by their wrapper's instance name. Every fakeram has its pins on the west edge of its LEF, so
# MY turns them to the east.
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\]u_ram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros found for $wrapper"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# place_macro moves a macro onto the 48 nm grid of the M4 tracks that its pins use, so y is taken down to that grid
# first. A macro flush with the north edge then lies less than 48 nm below it.
proc place {inst x y orientation} {
    set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set fine_line0 [find_macro u_fine_line0]
set fine_line1 [find_macro u_fine_line1]
set l1_line [find_macro u_l1_line]
set l2_line [find_macro u_l2_line]
set lap_delay0 [find_macro u_lap_delay0]
set lap_delay1 [find_macro u_lap_delay1]
set cdiff_line [find_macro u_cdiff_line]

# Fine lines in the west corners, facing the raw window
lassign [macro_size $fine_line0] width height
place $fine_line0 $core_left [expr {$core_top - $height}] MY
place $fine_line1 $core_left $core_bottom MY

# Level lines on the north and south edges at a third of the width, facing the coarse filters to their east
set level_x [expr {$core_left + 0.34 * $core_width}]
lassign [macro_size $l1_line] width height
place $l1_line $level_x [expr {$core_top - $height}] MY
place $l2_line $level_x $core_bottom MY

# The fine delay macros stand on the south edge with their pins facing each other across the fine filter's channel.
# A column is left east of them for the remosaic logic.
set delay_channel 40.0
set remosaic_column 20.0
lassign [macro_size $lap_delay1] width height
set delay1_x [expr {$core_right - $remosaic_column - $width}]
set delay0_x [expr {$delay1_x - $delay_channel - $width}]
place $lap_delay0 $delay0_x $core_bottom MY
place $lap_delay1 $delay1_x $core_bottom R0

# Colour difference lines in the north-east corner, facing the remosaic logic, above the output stream pins
lassign [macro_size $cdiff_line] width height
set y [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
place_macro -macro_name [$cdiff_line getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
$cdiff_line setPlacementStatus FIRM

# MACRO LEGALITY
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [ord::microns_to_dbu $core_left] || $y0 < [ord::microns_to_dbu $core_bottom] ||
        $x1 > [ord::microns_to_dbu $core_right] || $y1 > [ord::microns_to_dbu $core_top]} {
        error "floorplan: $name lies outside the core"
    }
    set grid [[$db getTech] getManufacturingGrid]
    if {$x0 % $grid || $y0 % $grid} {
        error "floorplan: $name is off the manufacturing grid"
    }
    foreach other $placed {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            error "floorplan: $name overlaps $other_name"
        }
    }
    lappend placed [list $name $x0 $y0 $x1 $y1]
}

# HALOS AND ROWS
# The halo is the keep-out around every macro, and rows are cut back to it. Rows shorter than 14 um would get no
# tap of their own in a useful place, so they are removed and their area blocked.
set halo 2.0
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

set short_row [ord::microns_to_dbu 14.0]
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $short_row} {
        odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbRow_destroy $row
        incr blocked
    }
}
puts "floorplan: $blocked short rows blocked"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Spans of an edge that no macro covers, as {begin end} in um along the edge
proc free_spans {edge begin end} {
    set spans [list [list $begin $end]]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set core [$block getCoreArea]
        switch $edge {
            top    { set touch [expr {[$box yMax] == [$core yMax]}]; set low [$box xMin]; set high [$box xMax] }
            bottom { set touch [expr {[$box yMin] == [$core yMin]}]; set low [$box xMin]; set high [$box xMax] }
            left   { set touch [expr {[$box xMin] == [$core xMin]}]; set low [$box yMin]; set high [$box yMax] }
            right  { set touch [expr {[$box xMax] == [$core xMax]}]; set low [$box yMin]; set high [$box yMax] }
        }
        if {!$touch} continue
        set low [expr {[ord::dbu_to_microns $low] - 2.0}]
        set high [expr {[ord::dbu_to_microns $high] + 2.0}]
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$high <= $a || $low >= $b} {
                lappend next $span
                continue
            }
            if {$low > $a} { lappend next [list $a $low] }
            if {$high < $b} { lappend next [list $high $b] }
        }
        set spans $next
    }
    return $spans
}

# The free span of an edge nearest its middle, cut to at most the given length around the middle
proc middle_span {edge begin end length} {
    set middle [expr {($begin + $end) / 2.0}]
    set best {}
    set best_distance 1e9
    foreach span [free_spans $edge $begin $end] {
        lassign $span a b
        set centre [expr {min(max($middle, $a + $length / 2.0), $b - $length / 2.0)}]
        if {$b - $a < $length} continue
        set distance [expr {abs($centre - $middle)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [expr {$centre - $length / 2.0}] [expr {$centre + $length / 2.0}]]
        }
    }
    if {$best eq ""} {
        error "floorplan: no free span of $length um on the $edge edge"
    }
    return [join [format "%.3f %.3f" {*}$best] -]
}

set stream_in [get_ports {s_axis_*}]
set stream_out [get_ports {m_axis_*}]
set clocks [get_ports {clk ctrl_clk}]
set test_and_reset [get_ports {rst_n scan_en scan_in[*] scan_out[*]}]

# The control reset enters among the AXI4-Lite ports. On the south edge its entry register stood far from every other
# ctrl_clk sink, at the end of a long leaf, and missed the clock slew limit at TT (136.8 ps against 60).
set control [get_ports {axil_* irq ctrl_rst_n}]

# Stream ports in the middle of the west and east edges, on M4 and M6
set_io_pin_constraint -pin_names $stream_in -region left:[middle_span left $core_bottom $core_top 24]
set_io_pin_constraint -pin_names $stream_out -region right:[middle_span right $core_bottom $core_top 24]

# AXI4-Lite and its reset along the north edge between the corner macros, on M5 and M7
set north [free_spans top $core_left $core_right]
set north_begin [lindex $north 0 0]
set north_end [lindex $north end 1]
set_io_pin_constraint -pin_names $control -region top:[format "%.3f-%.3f" $north_begin $north_end]

# Clocks in the middle of the south edge, resets and scan in the widest free stretch of it
set_io_pin_constraint -pin_names $clocks -region bottom:[middle_span bottom $core_left $core_right 4]
set widest {0 0}
foreach span [free_spans bottom $core_left $core_right] {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
        set widest $span
    }
}
set_io_pin_constraint -pin_names $test_and_reset -region bottom:[format "%.3f-%.3f" {*}$widest]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 4 -min_distance_in_tracks

write_db $flow_dir/floorplan.odb
