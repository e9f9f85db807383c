# Scan insertion in two steps. The replace step runs as its own stage after the power grid. The placement stage sources
# this file with scan_step set to stitch and calls stitch_scan_chains after global placement.

if {![info exists scan_step]} {
    set scan_step replace
}

# The clock port behind a register's clock pin, through clock gates and single-input cells
proc clock_port {iterm} {
    set seen 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "scan: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                error "scan: clock of a register passes through $master [$inst getName]"
            }
            set iterm [lindex $inputs 0]
        }
        if {[incr seen] > 64} {
            error "scan: clock path loops at [$inst getName]"
        }
    }
}

# STITCH
proc stitch_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set flow_dir $::flow_dir

    # Flops by clock domain, each with its location
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [clock_port [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend domains $port [list $x $y [$inst getName] $inst]
    }
    set flop_total 0
    dict for {port flops} $domains {
        incr flop_total [llength $flops]
    }

    # Each domain gets chains in proportion to its flops, at least one
    set shares {}
    set assigned 0
    foreach port [lsort [dict keys $domains]] {
        set share [expr {max(1, int(round($chain_count * double([llength [dict get $domains $port]]) / $flop_total)))}]
        dict set shares $port $share
        incr assigned $share
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict incr shares $largest [expr {$chain_count - $assigned}]

    # Each chain takes a vertical stripe of its domain's flops and runs up its west half and down its east half, so that
    # it starts and ends near the south edge where the scan ports are.
    set chains {}
    dict for {port share} $shares {
        set flops [lsort -integer -index 0 [lsort -index 2 [dict get $domains $port]]]
        set count [llength $flops]
        for {set stripe 0} {$stripe < $share} {incr stripe} {
            set first [expr {$stripe * $count / $share}]
            set last [expr {($stripe + 1) * $count / $share - 1}]
            set members [lrange $flops $first $last]
            set half [expr {[llength $members] / 2}]
            set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
            set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
            set middle_x [lindex $members $half 0]
            lappend chains [list $middle_x $port [concat $up $down]]
        }
    }

    # Chains are numbered in the order of their stripes, west to east, and so are the scan port pairs along the south edge.
    set chains [lsort -integer -index 0 $chains]
    set pairs {}
    for {set n 0} {$n < $chain_count} {incr n} {
        set pin [lindex [[$block findBTerm "scan_in\[$n\]"] getBPins] 0]
        lappend pairs [list [[$pin getBBox] xMin] $n]
    }
    set pairs [lsort -integer -index 0 $pairs]

    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set lines {}
    foreach chain $chains pair $pairs {
        lassign $chain middle_x port flops
        set n [lindex $pair 1]
        set previous [[$block findBTerm "scan_in\[$n\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$n\]"]
            [$block findBTerm "scan_in\[$n\]"] connect $previous
        }
        foreach flop $flops {
            set inst [lindex $flop 3]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The port leaves the constant that the RTL tied it to, which may also feed logic or other ports, for a net
        # of its own. The constant's tie and net go once nothing else reads them, and a buffer drives the port from
        # the chain's last flop.
        set out_port [$block findBTerm "scan_out\[$n\]"]
        set constant [$out_port getNet]
        $out_port disconnect
        if {$constant ne "NULL" && [$constant getName] eq [$out_port getName]} {
            $constant rename "scan_out_constant_$n"
        }
        set out_net [odb::dbNet_create $block [$out_port getName]]
        $out_port connect $out_net
        if {$constant ne "NULL" && [$constant getBTermCount] == 0} {
            set readers 0
            set ties {}
            foreach iterm [$constant getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr readers
                } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                }
            }
            if {!$readers} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                if {![$constant getITermCount]} {
                    odb::dbNet_destroy $constant
                }
            }
        }
        set last [lindex $flops end 3]
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$n"]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect $out_net
        $driver setLocation {*}[$last getLocation]
        $driver setPlacementStatus PLACED

        lappend lines [list $n [format "%-6d %-9s %7d  %-48s %s" $n $port [llength $flops] [lindex $flops 0 2] [lindex $flops end 2]]]
    }
    set report [open $flow_dir/reports/scan_chains.txt w]
    puts $report [format "%-6s %-9s %7s  %-48s %s" chain domain length first last]
    foreach line [lsort -integer -index 0 $lines] {
        puts $report [lindex $line 1]
    }
    close $report
    global_connect
    puts "scan: $chain_count chains stitched over $flop_total flops"
}

if {$scan_step eq "replace"} {
    source [file dirname [info script]]/load.tcl
    read_db $flow_dir/pdn.odb
    prepare_design

    set block [ord::get_db_block]
    set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # REPLACE
    # SDFHx1 has the QN of DFFHQN, so the swap keeps every net. SI stays open until the chains are stitched.
    set replaced 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFFHQN* $master]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_flop $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        incr replaced
    }

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] &&
            ![string match ICG* $master]} {
            error "scan: [$inst getName] is a $master, which has no scan twin"
        }
    }
    global_connect
    puts "scan: $replaced flops replaced by SDFHx1"

    write_db $flow_dir/scan.odb
}

