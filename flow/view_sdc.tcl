namespace eval view_sdc {
    variable helper /opt/signoff/sdc.tcl
    variable kinds {ports pins clocks cells nets lib_cells}
    variable other_section {CASE ANALYSIS AND EXCEPTIONS}
    variable sections {
        create_clock CLOCKS create_generated_clock CLOCKS set_clock_uncertainty CLOCKS set_propagated_clock CLOCKS
        set_clock_latency CLOCKS set_clock_transition CLOCKS set_clock_groups CLOCKS
        set_timing_derate DERATES
        set_driving_cell {DRIVERS AND LOADS} set_load {DRIVERS AND LOADS} set_input_transition {DRIVERS AND LOADS}
        set_input_delay {PORT BUDGETS} set_output_delay {PORT BUDGETS}
    }
    variable lines {}
    variable references {}
}

# OBJECTS
# A collection in the replay is a list of {kind pattern} pairs, or {all command} for the all_* commands.
proc view_sdc::collect {kind args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        error "views: get_$kind $args is not handled by the view writer"
    }
    lmap pattern [lindex $args 0] { list $kind $pattern }
}

proc view_sdc::is_collection {word} {
    variable kinds
    if {[catch {llength $word} count] || $count == 0} {
        return 0
    }
    foreach item $word {
        if {[catch {llength $item} size] || $size != 2 || [lindex $item 0] ni [concat $kinds all]} {
            return 0
        }
    }
    return 1
}

proc view_sdc::format_word {word} {
    if {![is_collection $word]} {
        return [list $word]
    }
    set groups {}
    foreach item $word {
        lassign $item kind pattern
        if {[regexp {[\s{}\\"]} $pattern]} {
            error "views: can't write the pattern '$pattern'"
        }
        if {$kind ne "all" && [llength $groups] && [lindex $groups end 0] eq $kind} {
            lset groups end 1 "[lindex $groups end 1] $pattern"
        } else {
            lappend groups [list $kind $pattern]
        }
    }
    set parts [lmap group $groups {
        lassign $group kind patterns
        expr {$kind eq "all" ? "\[$patterns\]" : "\[get_$kind {$patterns}\]"}
    }]
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[concat [join $parts]\]"
}

# PORT BUDGETS
# The helper's reference pin is replaced by its rise arrival at this corner, late for -max and early for -min,
# which is how STA seeds an input delay with a reference pin. An output delay counts back from the same arrival.
proc view_sdc::at_mean_arrival {clock} {
    variable references
    set words [::at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        return $words
    }
    set name [lindex $words [lsearch -exact $words -clock]+1]
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "views: no clock arrival at [get_full_name $pin]"
    }
    dict set references $name [list [get_full_name $pin] $early $late]
    return [lreplace $words $at+1 $at+1 [list reference $name]]
}

proc view_sdc::budget {command arguments} {
    variable references
    set delay ""
    set reference ""
    set sides {}
    set words {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word eq "-reference_pin"} {
            set reference [lindex $arguments [incr i]]
        } elseif {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {$word eq "-clock"} {
            lappend words $word [lindex $arguments [incr i]]
        } elseif {$delay eq "" && [string is double -strict $word]} {
            set delay $word
        } else {
            lappend words $word
        }
    }
    if {$reference eq ""} {
        return [list [concat $command $arguments]]
    }
    if {[lindex $reference 0] ne "reference" || $delay eq ""} {
        error "views: can't resolve $command $arguments"
    }
    lassign [dict get $references [lindex $reference 1]] pin early late
    if {![llength $sides]} {
        set sides {max min}
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set commands {}
    foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        lappend commands [concat $command [format %.3f [expr {$delay + $sign * $arrival}]] -$side $words]
    }
    return $commands
}

proc view_sdc::record {command args} {
    variable lines
    variable sections
    variable other_section
    set section [expr {[dict exists $sections $command] ? [dict get $sections $command] : $other_section}]
    set commands [list [concat [list $command] $args]]
    if {$command in {set_input_delay set_output_delay}} {
        set commands [budget $command $args]
    } elseif {$command eq "set_driving_cell" && [lsearch -exact $args -library] < 0} {
        # One session holds one corner, so the driving cell's library is named to keep the view to that corner.
        set cell [lindex $args [lsearch -exact $args -lib_cell]+1]
        set library [lindex [split [get_full_name [lindex [get_lib_cells */$cell] 0]] /] 0]
        set commands [list [concat [list $command -library $library] $args]]
    }
    foreach command $commands {
        lappend lines [list $section [join [lmap word $command { format_word $word }]]]
    }
}

proc view_sdc::source_file {file} {
    variable helper
    if {[file normalize $file] ne [file normalize $helper]} {
        error "views: the view writer can't follow source $file"
    }
}

# WRITER
# The constraints are read a second time in a safe interpreter, whose object commands return names instead of
# objects. Every other SDC command lands in record, which writes it out with the port budgets resolved to numbers.
proc view_sdc::write {sdc mode corner file} {
    variable kinds
    variable lines
    variable references
    set lines {}
    set references {}

    set replay [interp create -safe]
    $replay eval [list set ::SIGNOFF_MODE $mode]
    $replay eval {set ::clock_tree_built 1}
    foreach kind $kinds {
        $replay alias get_$kind ::view_sdc::collect $kind
    }
    foreach command {all_inputs all_outputs all_clocks all_registers} {
        $replay eval [list proc $command {} [list return [list [list all $command]]]]
    }
    $replay alias source ::view_sdc::source_file
    $replay alias at_mean_arrival ::view_sdc::at_mean_arrival
    $replay alias mean_clock_arrival ::mean_clock_arrival
    $replay alias unknown ::view_sdc::record

    set input [open $sdc]
    set text [read $input]
    close $input
    $replay eval $text
    interp delete $replay

    set output [open $file w]
    set previous ""
    foreach line $lines {
        lassign $line section command
        if {$section ne $previous} {
            if {$previous ne ""} {
                puts $output ""
            }
            puts $output "# $section"
            if {$section eq "CLOCKS"} {
                puts $output "# Times are in ps and loads in fF, the units of the ASAP7 cell Liberty."
            }
            if {$section eq "PORT BUDGETS" && [dict size $references]} {
                puts $output "# The budgets count from the $corner arrival of each clock at the register nearest its\
                    mean insertion,"
                puts $output "# with the derates above. Input delays add that arrival and output delays subtract it,\
                    the late one for"
                puts $output "# -max and the early one for -min."
                dict for {clock reference} $references {
                    lassign $reference pin early late
                    puts $output "# $clock: $pin, [format %.3f $early] ps early and [format %.3f $late] ps late"
                }
            }
            set previous $section
        }
        puts $output $command
    }
    close $output
}
