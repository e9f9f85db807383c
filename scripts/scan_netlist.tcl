set database $::env(SCAN_DATABASE)
set out_dir $::env(SCAN_OUT_DIR)
set chain_count 16

read_db $database
set block [ord::get_db_block]

# NETLIST
set skipped {}
set masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        if {[lsearch $skipped $master] < 0} {
            lappend skipped $master
        }
        continue
    }
    dict incr masters $master
}
write_verilog -remove_cells $skipped $out_dir/netlist.v
set report [open $out_dir/masters.txt w]
dict for {master count} $masters {
    puts $report "$master $count"
}
close $report

# CHAIN TRACE
# From a net, every scan input or scan port reachable through single-input buffers and inverters, with the number of
# inverters on the way.
proc scan_targets {net inverters depth} {
    set targets {}
    if {$depth > 12} {
        return $targets
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend targets [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend targets [list flop $inst $inverters]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output [$candidate getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} continue
            set step [expr {[string match *INV $kind] ? 1 : 0}]
            lappend targets {*}[scan_targets $output [expr {$inverters + $step}] [expr {$depth + 1}]]
        }
    }
    return $targets
}

set report [open $out_dir/chains.txt w]
for {set n 0} {$n < $chain_count} {incr n} {
    set net [[$block findBTerm "scan_in\[$n\]"] getNet]
    set length 0
    set inverters 0
    set end broken
    while {$net ne "NULL"} {
        set targets [scan_targets $net 0 0]
        if {[llength $targets] != 1} {
            set end "fans out to [llength $targets] scan inputs after $length flops"
            break
        }
        lassign [lindex $targets 0] kind target count
        incr inverters $count
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr length
        if {$length > 100000} {
            set end "loops"
            break
        }
        set net [[$target findITerm QN] getNet]
    }
    puts $report [format "%d %d %d %s" $n $length $inverters [string map {" " _} $end]]
}
close $report
