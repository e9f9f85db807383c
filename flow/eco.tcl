source [file dirname [info script]]/load.tcl

# FAST CORNER
# As in the tree stage, the fast cells are read beside the slow ones and each corner is a scene of the one mode.
set slow_libs {}
foreach lib [get_libs *] {
    lappend slow_libs [get_name $lib]
}
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_FF_*.lib $lib_dir/asap7sc7p5t_*_SLVT_FF_*.lib]] {
    read_liberty $lib
}
set fast_libs $macros
foreach lib [get_libs *] {
    if {[get_name $lib] ni $slow_libs} {
        lappend fast_libs [get_name $lib]
    }
}

read_db $flow_dir/route.odb
define_scene ss -mode [sta::cmd_mode_name] -liberty $slow_libs
define_scene ff -mode [sta::cmd_mode_name] -liberty $fast_libs
prepare_design
set ::clock_tree_built 1
suppress_message STA 1062
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set reports $flow_dir/reports

# PARASITICS
# The routed wires are extracted with the platform's rules, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco_before.spef
read_spef $flow_dir/eco_before.spef

set slack $reports/eco_slack.txt
report_worst_slack -max > $slack
report_worst_slack -min >> $slack
report_check_types -max_slew -max_capacitance -violators >> $slack

# Cells and where they stand before the edits, so that only new, moved and resized cells are rerouted
set before {}
set status {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic behind it. The placement stage buffers every
# port but the clocks; any port that still meets a cell other than a buffer here (after a hand edit, say) gets one.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare || [llength [$net getITerms]] == 0} continue
    set name [$bterm getName]
    incr count
    set buffer [odb::dbInst_create $block $port_buffer eco_port_buffer_$count]
    set inner [odb::dbNet_create $block eco_port_net_$count]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
puts "eco: $count port buffers"

# SLEW
# The scan enable into the clock-gate clones came within 4 ps of the slew limit. Timing repair is left out here: with
# the extracted parasitics read from SPEF the resizer has no estimate of its own and times wires as zero (EST-0027),
# which made up 2,118 hold misses that sign-off does not see.
repair_design -slew_margin 10

# UNGATED CLOCK LEAVES
# A few leaves of the ungated branch run across the die, and the registers at their far ends saw a clock slew of up
# to 115 ps at TT against sign-off's 60 (the SRAM read flags, the status and stream registers). Every register of
# that branch whose slew at SS exceeds 58 ps (about 53 at TT) is moved, in groups of up to eight registers within 15 um, to
# a buffer of its own on the nearest leaf that feeds the clock gates. Each group's chain is then lengthened one buffer
# at a time until it arrives within half a stage of the register mean, on placement estimates.
source [file dirname [info script]]/clone_gates.tcl
source [file dirname [info script]]/clock_latency.tcl

proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set gate_leaves {}
set slow_sinks {}
foreach net [$block getNets] {
    set driver ""
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr gates
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {$gates && [clock_source $net] eq "clk"} {
        lassign [[$driver getInst] getLocation] x y
        lappend gate_leaves [list $net $x $y]
    }
    if {![string match clkbuf_*_clk_regs [[$driver getInst] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[get_property [pin_of $iterm] slew_max] <= 58.0} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend slow_sinks [list $iterm $x $y]
    }
}

set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chains {}
set moved 0
set group_count 0
foreach group [split_sinks $slow_sinks 8 [ord::microns_to_dbu 15.0]] {
    if {![llength $group]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best ""
    set best_distance 1e18
    foreach leaf $gate_leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    incr group_count
    set buffer [odb::dbInst_create $block $clock_buffer eco_clkbuf_$group_count]
    set group_net [odb::dbNet_create $block eco_clknet_$group_count]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
        incr moved
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chains [list $buffer $group_net [lindex $group 0 0] $x $y]
}
# A branch buffer whose registers have all moved drives nothing now, and the router stops on a pin that no guide
# visits (DRT-0222), so it goes, and so does any buffer above it that is left with no load.
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_clk_regs [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        incr dropped
    }
}
global_connect
puts "eco: $moved ungated registers in $group_count groups moved to the clock-gate leaves, $dropped idle buffers removed"

# Mean register arrival of clk and the arrival of each chain, on placement estimates
estimate_parasitics -placement
set values {}
dict for {pin corners} [dict get [::clock_latency::latencies] clk] {
    lappend values [dict get $corners ss]
}
set target [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
set added 0
for {set round 1} {$round <= 8} {incr round} {
    set late 0
    set next {}
    foreach chain $chains {
        lassign $chain last net sample x y
        if {[get_property [pin_of $sample] arrival_max_rise] >= $target - 12.0} {
            lappend next $chain
            continue
        }
        incr late
        incr added
        set stage [odb::dbInst_create $block $clock_buffer eco_clkbuf_stage_$added]
        set stage_net [odb::dbNet_create $block eco_clknet_stage_$added]
        $stage_net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $last} {
                $iterm disconnect
                $iterm connect $stage_net
            }
        }
        [$stage findITerm A] connect $net
        [$stage findITerm Y] connect $stage_net
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        lappend next [list $stage $stage_net $sample $x $y]
    }
    set chains $next
    if {!$late} break
    global_connect
    estimate_parasitics -placement
}
foreach chain $chains {
    lassign $chain last net sample x y
    puts [format "eco: %s clock at %.1f ps against a register mean of %.1f ps" [[$sample getInst] getName] \
        [get_property [pin_of $sample] arrival_max_rise] $target]
}
puts "eco: $added buffers added to the moved registers' chains"

# LEGALISATION
# Cells that stand as they stood are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
check_placement -verbose

# ROUTING
# An incremental route of the changed nets alone left 2.4 million violations after the router's first pass, so every
# signal and clock wire is taken up and the block is routed again from a fresh global route, as in the route stages.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [llength $changed] cells new, moved or resized; $rerouted nets routed again"
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose
set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "eco: detailed routing took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/eco_antenna.txt

write_db $flow_dir/eco.odb
