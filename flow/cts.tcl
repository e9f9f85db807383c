source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_latency.tcl

# FAST CORNER
# load.tcl reads the slow cells alone and without a corner, and define_corners is refused once Liberty is read, so the
# fast cells are read beside them and each corner becomes a scene of the one mode. The macros have a typical view only,
# which both scenes share, derated by the SDC.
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

read_db $flow_dir/place.odb
define_scene ss -mode [sta::cmd_mode_name] -liberty $slow_libs
define_scene ff -mode [sta::cmd_mode_name] -liberty $fast_libs
prepare_design
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

# Clock wires run on M5, whose resistance is well under the platform's estimate for clock nets.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $flow_dir/reports

# CLOCK GATE CLONES
source [file dirname [info script]]/clone_gates.tcl
clone_clock_gates 16
global_connect
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before their registers. Their clock pins
# leave the net for the build and are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# TREES
# SLVT clock buffers took 57 ps off the mean arrival at SS against LVT. No non-default rule goes on the trunks, because
# timing repair after the tree has stopped on them (ODB-0445).
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL -sink_clustering_enable \
    -apply_ndr none
puts "cts: tree took [expr {[clock seconds] - $start}] s"

# Port or clock gate at the head of a net, through buffers and inverters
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
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return [[$driver getInst] getName]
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
    error "cts: clock path from [$net getName] does not end"
}

# Each macro gets a buffer of its own beside its clock pin, fed from the nearest leaf net of its clock: a net that a
# clock buffer drives into the clock pins of scan flops or clock gates, ungated. The leaves of the tree above the
# clock-gate clones lie all over the die, so the feed wire stays short. The macros then arrive about a gate and a
# buffer ahead of the registers, and a chain of buffers at each pin makes up the rest once the tree is timed (below).
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {!$sinks || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves [clock_source $net] [list $net $x $y]
}

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_chains {}
set count 0
foreach entry $macro_clocks {
    lassign $entry pin root
    if {![dict exists $leaves $root]} {
        error "cts: no leaf net of $root for [[$pin getInst] getName]"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $root] {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    incr count
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_chains [list $pin $buffer $x $y]
    puts [format "cts: %s on %s from %s, %.1f um from its leaf buffer" [[$pin getInst] getName] [$net getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}

repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Lowest, mean and highest latency in ps at each corner, for registers and macros apart
proc report_latencies {title file} {
    set macro_masters [::clock_latency::macros]
    set found {}
    dict for {clock pins} [::clock_latency::latencies] {
        dict for {pin corners} $pins {
            set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macros" : "registers"}]
            dict for {corner seconds} $corners {
                dict lappend found [list $clock $corner $kind] [expr {$seconds * 1e12}]
            }
        }
    }
    set handle [open $file a]
    puts $handle $title
    puts $handle [format "%-10s %-6s %-10s %7s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
    foreach key [lsort [dict keys $found]] {
        set values [lsort -real [dict get $found $key]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "%-10s %-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
            [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
        puts $handle $line
        puts "cts: $line"
    }
    close $handle
}

# CONSTRAINTS AFTER THE TREE
# Clocks are propagated from here, and the port budgets count from the mean arrival at the registers.
# ctrl_clk is generated from the clk port but enters at a port of its own, so no path joins them and STA warns once
# timing runs with propagated clocks. The divider is outside the block, and its source latency is zero as the SDC
# means it.
set ::clock_tree_built 1
suppress_message STA 1062
read_constraints
check_constraints

# SLOW UNGATED LEAVES
# The ungated registers (stream ports, SRAM read flags, status) are few and spread over the die, so the tree builder
# gives their branch a few leaves that run across it, and the registers at the far ends saw a clock slew of up to
# 115 ps at TT against sign-off's 60 in the first pass. Every register of that branch whose slew at SS exceeds 50 ps
# on placement estimates moves, in groups of up to eight within 15 um, to a BUFx4 of its own on the nearest leaf that
# feeds the clock gates, whose leaves lie all over the die. Each group's chain is balanced with the macros' below.
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

estimate_parasitics -placement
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
        if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
        if {[get_property [pin_of $iterm] slew_max] <= 50.0} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend slow_sinks [list $iterm $x $y]
    }
}
if {![llength $gate_leaves]} {
    error "cts: no leaf net of clk feeds a clock gate"
}

set group_chains {}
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
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_ungated_$group_count]
    set group_net [odb::dbNet_create $block clknet_ungated_$group_count]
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
    lappend group_chains [list $buffer $group_net [lindex $group 0 0] $x $y]
}

# A branch buffer whose registers have all moved drives nothing, and the router stops on a pin that no guide visits
# (DRT-0222), so it goes, and so does any buffer above it that is left with no load.
proc remove_idle_buffers {patterns} {
    set block [ord::get_db_block]
    set dropped 0
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { set match 1 }
            }
            if {!$match} continue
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
    return $dropped
}

set dropped [remove_idle_buffers {clkbuf_*_clk_regs delaybuf_*}]
global_connect
puts "cts: $moved ungated registers in $group_count groups moved to the clock-gate leaves, $dropped idle buffers removed"
estimate_parasitics -placement

# FREE BRANCH TRIM
# The tree builder balances the ungated registers against the clock gates with a chain of delay buffers ahead of their
# branch, and overshot by 33 ps at SS. The ungated registers hold the stream ports and the SRAM read registers, and the
# macros hang on their branch. The chain is shortened one buffer at a time while the branch arrives more than half a
# buffer after the mean of clk at SS.
proc branch_latency {} {
    set macro_masters [::clock_latency::macros]
    set branch {}
    set all {}
    dict for {pin corners} [dict get [::clock_latency::latencies $macro_masters] clk] {
        set latency [expr {1e12 * [dict get $corners ss]}]
        lappend all $latency
        if {[string match *_clk_regs [[[sta::sta_to_db_pin $pin] getNet] getName]]} {
            lappend branch $latency
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$branch] / [llength $branch]}] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

# The delay buffer straight ahead of the branch's root buffer, or none
proc branch_delay_buffer {} {
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_regs_0_clk]
    if {$root eq "NULL"} {
        return ""
    }
    set net [[$root findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]] && [$net getITermCount] == 2} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set removed 0
set step 10.0
lassign [branch_latency] branch_mean clk_mean
puts [format "cts: ungated branch %.1f ps against a clk mean of %.1f ps" $branch_mean $clk_mean]
while {$branch_mean - $clk_mean > $step / 2} {
    set buffer [branch_delay_buffer]
    if {$buffer eq ""} break
    bypass_buffer $buffer
    incr removed
    estimate_parasitics -placement
    lassign [branch_latency] new_branch_mean clk_mean
    set step [expr {$branch_mean - $new_branch_mean}]
    set branch_mean $new_branch_mean
}
puts [format "cts: %d delay buffers taken out, ungated branch %.1f ps against a clk mean of %.1f ps" \
    $removed $branch_mean $clk_mean]

# CONTROL CLOCK BALANCE
# ctrl_clk has a small tree and arrives far ahead of clk, which every crossing between the domains pays for in setup or
# hold. A chain of buffers ahead of its root brings its mean arrival at SS to that of clk: one stage is measured, then
# the rest are added.
proc mean_latency {clock} {
    set macro_masters [::clock_latency::macros]
    set values {}
    dict for {pin corners} [dict get [::clock_latency::latencies $macro_masters] $clock] {
        lappend values [dict get $corners ss]
    }
    return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc add_clock_stage {port master index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    set stage [odb::dbInst_create $block $master ${port}_balance_$index]
    set out [odb::dbNet_create $block ${port}_balance_$index]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $out
    $stage setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $stage setPlacementStatus PLACED
}

set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clk_mean [mean_latency clk]
set ctrl_mean [mean_latency ctrl_clk]
add_clock_stage ctrl_clk $balance_master 1
estimate_parasitics -placement
set stage_delay [expr {[mean_latency ctrl_clk] - $ctrl_mean}]
set stages [expr {max(1, int(round(($clk_mean - $ctrl_mean) / $stage_delay)))}]
for {set index 2} {$index <= $stages} {incr index} {
    add_clock_stage ctrl_clk $balance_master $index
}
puts [format "cts: clk mean %.1f ps, ctrl_clk mean %.1f ps, %d stages of %.1f ps ahead of ctrl_clk" \
    $clk_mean $ctrl_mean $stages $stage_delay]

# MACRO CLOCK BALANCE
# Each macro is brought to within half a stage of the mean register arrival of clk at SS. An early macro gets one more
# buffer between its chain and its pin. A late one first loses a buffer that an earlier round added, and otherwise its
# chain moves up one level of the tree, to the net that feeds the buffer of its present leaf. In the second pass a
# macro hung on a leaf of the ungated branch arrived 30 to 40 ps after the mean, and set the latest arrival, the skew
# and five hold misses at FF. The tree is timed again after each round.
proc register_mean {clock} {
    set macro_masters [::clock_latency::macros]
    set values {}
    dict for {pin corners} [dict get [::clock_latency::latencies $macro_masters] $clock] {
        if {[[[$pin instance] cell] name] ni $macro_masters} {
            lappend values [dict get $corners ss]
        }
    }
    return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_arrival {pin} {
    return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
}

# The net ahead of the clock buffer that drives a net, or none at a port, a clock gate or an inverter
proc feed_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set input [[$inst findITerm A] getNet]
        return [expr {$input eq "NULL" ? "" : $input}]
    }
    return ""
}

estimate_parasitics -placement
set target [register_mean clk]
set half_stage 12.0
set added 0
set bypassed 0
set raised 0
for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    foreach entry $macro_chains {
        lassign $entry pin first x y
        set arrival [pin_arrival $pin]
        if {$arrival < $target - $half_stage} {
            incr changed
            incr added
            set previous [$pin getNet]
            set stage [odb::dbInst_create $block $macro_buffer clkbuf_macro_stage_$added]
            set net [odb::dbNet_create $block clknet_macro_stage_$added]
            $net setSigType CLOCK
            $pin disconnect
            [$stage findITerm A] connect $previous
            [$stage findITerm Y] connect $net
            $pin connect $net
            $stage setLocation $x $y
            $stage setPlacementStatus PLACED
        } elseif {$arrival > $target + $half_stage} {
            set driver ""
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne "" && [string match clkbuf_macro_stage_* [$driver getName]]} {
                bypass_buffer $driver
                incr bypassed
                incr changed
                continue
            }
            set leaf [[$first findITerm A] getNet]
            set upper [feed_net $leaf]
            if {$upper eq "" || [clock_source $upper] ne "clk"} {
                puts "cts: [[$pin getInst] getName] is late and its leaf [$leaf getName] has no clock buffer above it"
                continue
            }
            [$first findITerm A] disconnect
            [$first findITerm A] connect $upper
            incr raised
            incr changed
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
foreach entry $macro_chains {
    lassign $entry pin first x y
    puts [format "cts: %s clock at %.1f ps against a register mean of %.1f ps, fed from %s" \
        [[$pin getInst] getName] [pin_arrival $pin] $target [[[$first findITerm A] getNet] getName]]
}
puts "cts: macro clock chains got $added buffers, lost $bypassed and rose $raised levels"
# A leaf that a raised macro was the last load of
set dropped [remove_idle_buffers {clkbuf_* delaybuf_*}]
puts "cts: $dropped idle clock buffers removed after the macro balance"
global_connect

# Each moved group's chain gets one more buffer between it and its registers while its first register arrives more than
# half a stage before the register mean.
set group_added 0
for {set round 1} {$round <= 8} {incr round} {
    set late 0
    set next {}
    foreach chain $group_chains {
        lassign $chain last net sample x y
        if {[get_property [pin_of $sample] arrival_max_rise] >= $target - 12.0} {
            lappend next $chain
            continue
        }
        incr late
        incr group_added
        set stage [odb::dbInst_create $block $macro_buffer clkbuf_ungated_stage_$group_added]
        set stage_net [odb::dbNet_create $block clknet_ungated_stage_$group_added]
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
    set group_chains $next
    if {!$late} break
    global_connect
    estimate_parasitics -placement
}
foreach chain $group_chains {
    lassign $chain last net sample x y
    puts [format "cts: %s clock at %.1f ps against a register mean of %.1f ps" [[$sample getInst] getName] \
        [get_property [pin_of $sample] arrival_max_rise] $target]
}
puts "cts: $group_added buffers added to the moved registers' chains"

detailed_placement
estimate_parasitics -placement
read_constraints

file delete $reports/cts_clocks.txt
report_latencies "clock arrival before repair (ps)" $reports/cts_clocks.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR
# Setup is repaired first, at the slow scene where it binds, and hold then at both scenes. scan_en is free in the
# flow's timing, so the shift paths are repaired for hold too.
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: repair took [expr {[clock seconds] - $start}] s, $hold_buffers cells added by hold repair"

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_latencies "clock arrival after repair (ps)" $reports/cts_clocks.txt
report_clock_skew -setup >> $reports/cts_clocks.txt
report_clock_skew -hold >> $reports/cts_clocks.txt

set slack $reports/cts_slack.txt
report_worst_slack -max > $slack
report_tns -max >> $slack
report_worst_slack -min >> $slack
report_tns -min >> $slack
set handle [open $slack a]
puts $handle "hold repair cells: $hold_buffers"
close $handle
tee -file $slack -append report_design_area
foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $slack
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $slack
}
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/cts_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    >> $reports/cts_paths.txt

write_db $flow_dir/cts.odb
