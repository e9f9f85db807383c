# Holds a placed database and the flow's settings to the floorplan and scan targets of the specification.
# Run in OpenROAD: openroad -no_init -exit scripts/check_floorplan.tcl, with FLOW_DIR naming the flow's folder and
# CHECK_DATABASE optionally naming another database.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$flow_dir/place.odb"}]
if {![file exists $database]} {
    puts "check_floorplan: FAIL no database at $database"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check_floorplan: pass $name ($detail)"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL $name ($detail)"
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# UTILISATION AND OUTLINE
# The die is sized for 54% at the synthesised area (flops counted as scan flops), which the floorplan stage records.
# Placement repair adds buffers on top, and a placed figure above 70% is taken as a floorplan that no longer holds
# the design.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set sized_cells [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set sized_macros [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
if {$sized_cells eq "NULL" || $sized_macros eq "NULL"} {
    result utilisation 0 "the database carries no floorplan area"
} else {
    set start [expr {100.0 * ([$sized_cells getValue] + [$sized_macros getValue]) / $core_area}]
    result utilisation [expr {abs($start - 54.0) <= 0.5}] [format "%.1f%% of the core at synthesis, 54%% planned" $start]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result placed_utilisation [expr {$placed <= 70.0}] [format "%.1f%% of the core as placed" $placed]

set aspect [expr {double([$die dx]) / [$die dy]}]
result aspect [expr {abs($aspect - 1.5) <= 0.02}] [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# MACROS
# Instance, pin edge and the core edges it must touch, from the floorplan plan
set plan {
    u_fine_line0 east {west north}
    u_fine_line1 east {west south}
    u_l1_line    east {north}
    u_l2_line    east {south}
    u_lap_delay0 east {south}
    u_lap_delay1 west {south}
    u_cdiff_line west {east north}
}
set tolerance [ord::microns_to_dbu 0.05]

proc pin_edge {inst} {
    set box [$inst getBBox]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set distances [list \
        west [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
        east [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}] \
        south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
        north [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros, 7 planned"

foreach {wrapper edge flush} $plan {
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])$wrapper\[./\]u_ram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        result macro_$wrapper 0 "[llength $found] instances found"
        continue
    }
    set inst [lindex $found 0]
    set facing [pin_edge $inst]
    result orientation_$wrapper [expr {$facing eq $edge}] "pins face $facing, [$inst getOrient], planned $edge"

    set box [$inst getBBox]
    set touching {}
    if {abs([$box xMin] - [$core xMin]) <= $tolerance} { lappend touching west }
    if {abs([$box xMax] - [$core xMax]) <= $tolerance} { lappend touching east }
    if {abs([$box yMin] - [$core yMin]) <= $tolerance} { lappend touching south }
    if {abs([$box yMax] - [$core yMax]) <= $tolerance} { lappend touching north }
    set missing {}
    foreach side $flush {
        if {$side ni $touching} { lappend missing $side }
    }
    result flush_$wrapper [expr {![llength $missing]}] "touches {$touching}, planned {$flush}"
    set macro_box($wrapper) $box
}

if {[info exists macro_box(u_lap_delay0)] && [info exists macro_box(u_lap_delay1)]} {
    set channel [um [expr {[$macro_box(u_lap_delay1) xMin] - [$macro_box(u_lap_delay0) xMax]}]]
    result delay_channel [expr {$channel >= 35.0 && $channel <= 45.0}] [format "%.2f um between the fine delay macros, about 40 planned" $channel]
}

# KEEP-OUTS
# Every macro carries a halo of at least 2 um, and no standard cell lies within it.
set keepouts {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result halo_[$inst getName] 0 "no halo"
        continue
    }
    set least [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    result halo_[$inst getName] [expr {$least >= [ord::microns_to_dbu 2.0]}] [format "%.2f um" [um $least]]
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            set example "[$inst getName] in the halo of $name"
        }
    }
}
result keepouts [expr {$intruders == 0}] [expr {$intruders ? "$intruders cells, $example" : "no cell in a halo"}]

set short 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < [ord::microns_to_dbu 14.0]} {
        incr short
    }
}
result rows [expr {$short == 0}] "$short rows shorter than 14 um"

# PINS
# Port group, edge, layers and whether it must sit in the middle third of its edge
set pin_plan {
    {s_axis_*}                    west  {M4 M6} 1
    {m_axis_*}                    east  {M4 M6} 1
    {axil_* irq ctrl_rst_n}       north {M5 M7} 0
    {clk ctrl_clk}                south {M5 M7} 1
    {rst_n scan_*}                south {M5 M7} 0
}
set grouped {}
foreach {patterns edge layers middle} $pin_plan {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match || [dict exists $grouped $name]} continue
        dict set grouped $name 1
        incr count
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend wrong "$name has [llength $pins] pins"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
            west  { set ok [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($centre_y - [$die yMin]) / [$die dy]}] }
            east  { set ok [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($centre_y - [$die yMin]) / [$die dy]}] }
            north { set ok [expr {[$box yMax] == [$die yMax]}]; set along [expr {double($centre_x - [$die xMin]) / [$die dx]}] }
            south { set ok [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($centre_x - [$die xMin]) / [$die dx]}] }
        }
        if {!$ok} {
            lappend wrong "$name off the $edge edge"
        } elseif {$layer ni $layers} {
            lappend wrong "$name on $layer"
        } elseif {$middle && ($along < 1.0 / 3 || $along > 2.0 / 3)} {
            lappend wrong "$name outside the middle third"
        }
    }
    set label [string map {* "" " " _} [lindex $patterns 0]]
    result pins_$label [expr {$count > 0 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 2] ", "] : "$count pins on the $edge edge, $layers"}]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
result pins_all [expr {[dict size $grouped] == $signal_ports}] "[dict size $grouped] of $signal_ports signal ports in a planned group"

# LAYERS
# Signals and clocks route on M1 to M7, and the grid's mesh and supply pins sit on M8 and M9.
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result signal_layers [expr {[$block getMaxRoutingLayer] <= [[$tech findLayer M7] getRoutingLevel]}] "signal routing up to $top_signal"

set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
            incr high_wires
        }
    }
}
result signal_wires [expr {$high_wires == 0}] "$high_wires signal wires above M7"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        result grid_$supply 0 "no net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    set missing {}
    foreach layer {M1 M2 M5 M8 M9} {
        if {![dict exists $layers $layer]} { lappend missing $layer }
    }
    result grid_$supply [expr {![llength $missing]}] "straps on [lsort [dict keys $layers]]"
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    result supply_pins_$supply [expr {[dict keys $pin_layers] eq "M9"}] "block pins on [dict keys $pin_layers]"
}

# SCAN
# Each register's clock port, through clock gates, buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The scan flops and ports that a net reaches through buffers and inverters
proc reached {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return [list $flops $ports]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match SDFH* [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {![string match ICG* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
result scan_flops [expr {![llength $plain_flops]}] \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, [lindex $plain_flops 0]" : "[dict size $scan_flops] flops, all SDFH"}]

set chain_count 0
for {set n 0} {$n < 16} {incr n} {
    set port [$block findBTerm "scan_in\[$n\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        result chain_$n 0 "scan_in\[$n\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set problem ""
    while {1} {
        lassign [reached $net] flops ports
        set scan_ports [lsearch -all -inline -glob $ports scan_out*]
        if {[llength $flops] == 0} {
            if {$scan_ports ne [list "scan_out\[$n\]"]} {
                set problem "chain ends at {$ports}"
            }
            break
        }
        if {[llength $flops] > 1 || [llength $scan_ports]} {
            set problem "branches after $length flops"
            break
        }
        set flop [lindex $flops 0]
        set name [$flop getName]
        if {[dict get $scan_flops $name]} {
            set problem "$name is in two chains or a loop"
            break
        }
        dict set scan_flops $name 1
        dict set domains [clock_source [$flop findITerm CLK]] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    set domain_list [dict keys $domains]
    if {$problem eq "" && ([llength $domain_list] != 1 || [lindex $domain_list 0] eq "")} {
        set problem "clock domains {$domain_list}"
    }
    if {$problem eq ""} {
        incr chain_count
    }
    result chain_$n [expr {$problem eq ""}] [expr {$problem eq "" ? "$length flops on $domain_list" : $problem}]
}
set unchained 0
dict for {name count} $scan_flops {
    if {!$count} { incr unchained }
}
result chain_cover [expr {$chain_count == 16 && $unchained == 0}] "$chain_count good chains, $unchained flops in none"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
