set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$flow_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/fowler_dnr/parasitics/SS.spef"}]
set report_file "$flow_dir/reports/broadcast.txt"
if {[info exists ::env(BROADCAST_REPORT)]} {
    set report_file $::env(BROADCAST_REPORT)
}

proc fail {message} {
    puts "report_broadcast: FAIL $message"
    exit 1
}

foreach path [list $database $spef] {
    if {![file exists $path]} {
        fail "no file at $path"
    }
}

# The report is timing queries alone, so it takes two threads unless the caller pins another count.
if {![info exists ::env(FLOW_THREADS)]} {
    set ::env(FLOW_THREADS) 2
}
source [file dirname [info script]]/../flow/load.tcl
read_db $database
set block [ord::get_db_block]

# SLOW CORNER
# Functional mode with scan_en held low and the extracted parasitics, as in the sign-off's SS scene
set ::clock_tree_built 1
suppress_message STA 1062
read_sdc $::env(SDC_FILE)
read_spef $spef

# NETLIST WALK
# Names in the database escape their brackets. Patterns are written as in the RTL and matched without the escapes.
proc plain {name} {
    string map {\\ {}} $name
}

proc glob_of {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    regexp {^ICG} [[$inst getMaster] getName]
}

proc sta_pin {iterm} {
    set pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pins] != 1} {
        fail "no timing pin for [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    return $pins
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc matching_flops {pattern} {
    set expression [glob_of $pattern]
    set found {}
    foreach inst [$::block getInsts] {
        set name [plain [$inst getName]]
        if {([string match $expression $name] || [string match "$expression\$_*" $name]) && [is_flop $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc matching_nets {pattern} {
    set expression [glob_of $pattern]
    set found {}
    foreach net [$::block getNets] {
        if {[string match $expression [plain [$net getName]]]} {
            lappend found $net
        }
    }
    return $found
}

# The first driver above a net that is not a buffer or inverter
proc source_of {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            fail "no driver on [plain [$net getName]]"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Scan-in pins are left out, and so is a branch that leads to them alone, because the chain is timed only in shift.
proc walk {net depth} {
    set nets {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} continue
        if {[is_buffer $inst]} {
            foreach output [output_iterms $inst] {
                lassign [walk [$output getNet] [expr {$depth + 1}]] below_nets below_sinks
                if {[llength $below_sinks]} {
                    lappend nets {*}$below_nets
                    lappend sinks {*}$below_sinks
                }
            }
        } else {
            lappend sinks [list $iterm $depth]
        }
    }
    return [list [linsert $nets 0 $net] $sinks]
}

# Length of the routed centre line. report_wire_length gives the same figure, but the logger stops repeating its
# message long before the last table lane.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "[plain [$net getName]] is not routed"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$last ne {}} {
                incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        }
    }
    return [expr {double($length) / [$::block getDbUnitsPerMicron]}]
}

# Names of the pins of a path, first to last
proc path_pins {end} {
    lmap point [get_property $end points] {get_full_name [get_property $point pin]}
}

# TREE FIGURES
# One row covers the trees below the given driver pins. Sinks and depth are the most in one tree, and the other
# figures the worst over all of them.
proc measure {label driver roots} {
    if {[llength $roots] == 0} {
        fail "$label: no driver matches $driver"
    }
    set most_sinks 0
    set depth 0
    set wire 0.0
    set slew 0.0
    set slew_pin ""
    set slack ""
    set worst_root ""
    foreach root $roots {
        lassign [walk [$root getNet] 0] nets sinks
        if {[llength $sinks] == 0} {
            fail "$label: [plain [[$root getInst] getName]] drives no sink"
        }
        set most_sinks [expr {max($most_sinks, [llength $sinks])}]
        foreach net $nets {
            set wire [expr {max($wire, [wire_length $net])}]
            foreach iterm [$net getITerms] {
                dict set ::tree_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $label
            }
        }
        foreach sink $sinks {
            lassign $sink iterm level
            set depth [expr {max($depth, $level)}]
            set sink_slew [get_property [sta_pin $iterm] slew_max]
            if {![string is double -strict $sink_slew]} {
                fail "$label: no slew at [plain [[$iterm getInst] getName]]"
            }
            if {$sink_slew > $slew} {
                set slew $sink_slew
                set slew_pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            }
        }
        set root_slack [get_property [sta_pin $root] slack_max]
        if {![string is double -strict $root_slack] || $root_slack > 1e6} {
            fail "$label: no setup path through [plain [[$root getInst] getName]]"
        }
        if {$slack eq "" || $root_slack < $slack} {
            set slack $root_slack
            set worst_root $root
        }
        dict lappend ::row_sinks $label {*}$sinks
    }
    set ends [find_timing_paths -through [sta_pin $worst_root] -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        fail "$label: no setup path through [plain [[$worst_root getInst] getName]]"
    }
    lappend ::rows [list $label $driver [llength $roots] $most_sinks $depth $wire $slew $slack]
    set pins [path_pins [lindex $ends 0]]
    lappend ::row_paths [list $label [lindex $pins 0] [lindex $pins end]]
    lappend ::slew_pins [list $label $slew $slew_pin]
    dict set ::row_roots $label $roots
}

# WORST PATHS OF THE BLOCK
set worst_paths {}
foreach end [find_timing_paths -path_delay max -group_path_count 10] {
    set pins [path_pins $end]
    lappend worst_paths [list [format %.1f [get_property $end slack]] $pins]
}
if {[llength $worst_paths] == 0} {
    fail "no setup path in the block"
}

set rows {}
set row_paths {}
set slew_pins {}
set row_sinks {}
set row_roots {}
set tree_pins {}

# STALL
foreach region {front coarse fine output} {
    set driver u_stream_out.ready_${region}_copy_q
    measure ready_$region $driver [concat {*}[lmap inst [matching_flops $driver] {output_iterms $inst}]]
}
foreach region {front coarse fine output} {
    set driver u_stream_in.valid_${region}_copy_q
    measure valid_$region $driver [concat {*}[lmap inst [matching_flops $driver] {output_iterms $inst}]]
}
foreach region {front coarse fine output} {
    set nets [matching_nets advance_$region]
    measure advance_$region "ready_${region}_copy_q & valid_${region}_copy_q" [lmap net $nets {source_of $net}]
}

# BROADCAST
# The reciprocal leaves its table one stage ahead and is registered once in each unit, so it is measured both into
# the unit registers and from them.
foreach filter {fine coarse} {
    # Bit 9 of R is always 1, so its copies load a tie cell, which has no path to report.
    set copies [matching_flops u_filter_${filter}.g_unit[*].recip_s2[*]]
    set sources {}
    foreach inst $copies {
        set source [source_of [[$inst findITerm D] getNet]]
        if {![regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
            lappend sources $source
        }
    }
    set sources [lsort -unique $sources]
    measure ${filter}_recip "u_filter_${filter}.u_variance_recip" $sources

    set driver u_filter_${filter}.g_unit[*].recip_s2[*]
    measure ${filter}_recip_copies $driver [concat {*}[lmap inst $copies {output_iterms $inst}]]

    set driver u_filter_${filter}.shift_s2[*]
    measure ${filter}_shift $driver [concat {*}[lmap inst [matching_flops $driver] {output_iterms $inst}]]
}

# The fine table is one bank, so each entry register drives its lane. The coarse filter picks one of its two banks
# with level[4], and the selected lanes are the broadcast.
set driver u_filter_fine.g_table[0].g_entry[*].entry_q[*]
measure fine_table $driver [concat {*}[lmap inst [matching_flops $driver] {output_iterms $inst}]]

set nets [matching_nets u_filter_coarse.active_table[*]]
measure coarse_table "bank select of u_filter_coarse.active_table" [lsort -unique [lmap net $nets {source_of $net}]]

set driver u_filter_coarse.level[4]
measure coarse_table_select $driver [concat {*}[lmap inst [matching_flops $driver] {output_iterms $inst}]]

# CLOCK-GATE AND SRAM ENABLES
# The combinational cone below each advance tree, up to the first flop, clock gate or macro pin
proc cone {sinks} {
    set seen {}
    set queue [lmap sink $sinks {lindex $sink 0}]
    set clock_gates {}
    set srams {}
    set registers 0
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_clock_gate $inst]} {
            if {$pin eq "ENA"} {
                lappend clock_gates $iterm
            }
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            if {$pin eq "ce_in"} {
                lappend srams $iterm
            }
            continue
        }
        if {[is_flop $inst]} {
            if {$pin eq "D"} {
                incr registers
            }
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [output_iterms $inst] {
            foreach load [[$output getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend queue $load
                }
            }
        }
    }
    return [list [lsort -unique $clock_gates] [lsort -unique $srams] $registers]
}

proc buffers_above {iterm} {
    set count 0
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $count
        }
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set enable_rows {}
set enable_worst ""
foreach region {front coarse fine output} {
    set label advance_$region
    lassign [cone [dict get $row_sinks $label]] clock_gates srams registers
    if {[llength $clock_gates] == 0} {
        fail "$label reaches no clock-gate enable"
    }
    set root [sta_pin [lindex [dict get $row_roots $label] 0]]
    set gate_pins [lmap iterm $clock_gates {sta_pin $iterm}]
    set depth 0
    set slew 0.0
    set slew_pin ""
    set earliest ""
    foreach iterm $clock_gates {
        set depth [expr {max($depth, [buffers_above $iterm])}]
        set gate_slew [get_property [sta_pin $iterm] slew_max]
        if {$gate_slew > $slew} {
            set slew $gate_slew
            set slew_pin [plain [[$iterm getInst] getName]]/ENA
        }
        set clock_pin [sta_pin [[$iterm getInst] findITerm CLK]]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    set ends [find_timing_paths -through $root -to $gate_pins -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        fail "$label: no setup path to a clock-gate enable"
    }
    set gate_slack [get_property [lindex $ends 0] slack]
    set sram_slack "-"
    if {[llength $srams]} {
        set sram_pins [lmap iterm $srams {sta_pin $iterm}]
        set ends [find_timing_paths -through $root -to $sram_pins -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            fail "$label: no setup path to an SRAM enable"
        }
        set sram_slack [format %.1f [get_property [lindex $ends 0] slack]]
    }
    set launch ""
    foreach copy [list ready_$region valid_$region] {
        set flop [[lindex [dict get $row_roots $copy] 0] getInst]
        set arrival [get_property [sta_pin [$flop findITerm CLK]] arrival_max_rise]
        if {$launch eq "" || $arrival > $launch} {
            set launch $arrival
        }
    }
    lappend enable_rows [list $label [llength $clock_gates] [llength $srams] $registers $depth $slew $launch $earliest \
        $gate_slack $sram_slack]
    lappend slew_pins [list "$label enables" $slew $slew_pin]
    if {$enable_worst eq "" || $gate_slack < [lindex $enable_worst 1]} {
        set enable_worst [list $root $gate_slack $gate_pins]
    }
}

# CROSSINGS
set worst_rows {}
foreach path $worst_paths {
    lassign $path slack pins
    set crossed {}
    foreach pin $pins {
        if {[dict exists $tree_pins $pin]} {
            lappend crossed [dict get $tree_pins $pin]
        }
    }
    set crossed [lsort -unique $crossed]
    lappend worst_rows [list $slack [lindex $pins 0] [lindex $pins end] \
        [expr {[llength $crossed] ? [join $crossed ,] : "-"}]]
}

# REPORT
set lines {}
lappend lines "Stall and broadcast nets, SS, functional mode"
lappend lines "database $database"
lappend lines "parasitics $spef"
lappend lines ""
lappend lines "TREES"
lappend lines [format "%-20s %6s %6s %6s %9s %9s %10s  %s" tree trees sinks depth "wire um" "slew ps" "slack ps" driver]
foreach row $rows {
    lassign $row label driver trees sinks depth wire slew slack
    lappend lines [format "%-20s %6d %6d %6d %9.1f %9.1f %10.1f  %s" $label $trees $sinks $depth $wire $slew $slack \
        $driver]
}
lappend lines ""
lappend lines "WORST PATH THROUGH EACH TREE"
foreach row $row_paths {
    lassign $row label start end
    lappend lines [format "%-20s %s -> %s" $label $start $end]
}
lappend lines ""
lappend lines "ENABLES BELOW THE ADVANCE TREES"
lappend lines [format "%-15s %5s %5s %9s %6s %8s %10s %10s %9s %9s" tree icg sram registers depth "slew ps" \
    "launch ps" "gate ps" "icg ps" "sram ps"]
foreach row $enable_rows {
    lassign $row label gates srams registers depth slew launch earliest gate_slack sram_slack
    lappend lines [format "%-15s %5d %5d %9d %6d %8.1f %10.1f %10.1f %9.1f %9s" $label $gates $srams $registers \
        $depth $slew $launch $earliest $gate_slack $sram_slack]
}
lappend lines ""
lappend lines "WORST SINK SLEW"
foreach row $slew_pins {
    lassign $row label slew pin
    lappend lines [format "%-24s %7.1f  %s" $label $slew $pin]
}
lappend lines ""
lappend lines "WORST SETUP PATHS OF THE BLOCK"
lappend lines [format "%9s  %-20s  %s" "slack ps" trees "startpoint -> endpoint"]
foreach row $worst_rows {
    lassign $row slack start end crossed
    lappend lines [format "%9s  %-20s  %s -> %s" $slack $crossed $start $end]
}
lappend lines ""
lappend lines "WORST PATH TO A CLOCK-GATE ENABLE"
lassign $enable_worst root gate_slack gate_pins
tee -quiet -variable path_report [list report_checks -through $root -to $gate_pins -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
if {![regexp {slack \((MET|VIOLATED)\)} $path_report]} {
    fail "the worst path to a clock-gate enable was not reported"
}
lappend lines [string trimright $path_report]

set text [join $lines \n]
puts $text
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle $text
close $handle
puts "report_broadcast: written to $report_file"
