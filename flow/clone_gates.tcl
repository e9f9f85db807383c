# CLOCK GATE CLONES
# Synthesis leaves one clock gate for each enable, and some drive several hundred registers across the die. The tree
# builder gives each such gate a deep tree of its own and then delays every other branch to match it, which set the
# insertion delay. Each gate with more than clone_limit sinks is split here into clones with the same clock, enable and
# test enable, one for each group of nearby sinks, so that every gated branch is shallow and starts near its registers.
# The groups come from halving the sinks along the longer side of their box until each holds at most clone_limit.
# A group is also halved while its box is longer than max_span (database units), where that is given.
proc split_sinks {sinks limit {max_span 0}} {
    if {[llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign $sink iterm x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] <= $limit && ($max_span <= 0 || max($span_x, $span_y) <= $max_span)} {
        return [list $sinks]
    }
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $max_span] \
        [split_sinks [lrange $sorted $half end] $limit $max_span]]
}

proc clone_clock_gates {limit} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    set split 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $gate} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {[llength $sinks] <= $limit} continue
        incr split
        set groups [split_sinks $sinks $limit]
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {$index == 0} {
                $gate setLocation $x $y
                incr index
                continue
            }
            set name "[$gate getName]_clone_$index"
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr index
            incr clones
        }
    }
    puts "clone_gates: $split of [llength $gates] clock gates split, $clones clones added"
}
