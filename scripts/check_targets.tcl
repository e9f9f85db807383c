# Holds a database with its clock tree to the clock, utilisation and threshold-voltage targets of the specification.
# Run in OpenROAD: openroad -no_init -exit scripts/check_targets.tcl, with FLOW_DIR naming the flow's folder,
# CHECK_DATABASE optionally naming another database and CHECK_SPEF a slow-corner SPEF of it. A target that is missed
# must stand in signoff/pending under its own key, and a key there must name a target that is missed.

set script_dir [file dirname [info script]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$flow_dir/final.odb"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
foreach path [list $database $pending_file] {
    if {![file exists $path]} {
        puts "check_targets: FAIL no file at $path"
        exit 1
    }
}

# Slow corner alone, as in the flow's first scene
source $script_dir/../flow/load.tcl
source $script_dir/../flow/clock_latency.tcl
read_db $database
set block [ord::get_db_block]

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr clock_buffers
    }
}
if {$clock_buffers == 0} {
    puts "check_targets: FAIL $database has no clock tree"
    exit 1
}

# PARASITICS
# A SPEF from extraction is read where one is given; a routed database is otherwise extracted with the platform's
# rules, and a database routed only globally is estimated from its routes.
set ::clock_tree_built 1
suppress_message STA 1062
read_sdc $::env(SDC_FILE)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $database].check.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
} elseif {[grt::have_routes]} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "check_targets: $database, SS, parasitics $parasitics"

set results {}
proc result {key ok figure target} {
    lappend ::results [list $key $ok $figure $target]
}

# CLOCKS
# Insertion delay is the latest arrival at a register or macro clock pin at SS, and core skew the spread of clk
# arrivals over the same pins, gated branches included.
set limits {clk 350.0 ctrl_clk 420.0}
set arrivals [clock_latency::latencies]
foreach clock {clk ctrl_clk} {
    if {![dict exists $arrivals $clock]} {
        puts "check_targets: FAIL no register of $clock"
        exit 1
    }
    set values {}
    dict for {pin corners} [dict get $arrivals $clock] {
        lappend values [expr {1e12 * [dict get $corners ss]}]
    }
    set values [lsort -real $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set limit [dict get $limits $clock]
    result clock_insertion_$clock [expr {$high <= $limit}] \
        [format "%.1f ps latest, %.1f ps mean, %.1f ps earliest over %d pins, margin %.1f ps" $high $mean $low \
            [llength $values] [expr {$limit - $high}]] \
        [format "at most %.0f ps" $limit]
    set spread [expr {$high - $low}]
    if {$clock eq "clk"} {
        result clock_skew_clk [expr {$spread <= 80.0}] [format "%.1f ps, margin %.1f ps" $spread [expr {80.0 - $spread}]] \
            "at most 80 ps"
    } else {
        puts [format "check_targets: %s spread %.1f ps (no target of its own)" $clock $spread]
    }
}

# UTILISATION
# The outline was sized for 54% at the synthesised area, recorded by the floorplan stage. The figure after routing
# counts cells, taps and macros, and leaves out fill and decap.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set sized_cells [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set sized_macros [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
if {$sized_cells eq "NULL" || $sized_macros eq "NULL"} {
    puts "check_targets: FAIL the database carries no floorplan area"
    exit 1
}
set start [expr {100.0 * ([$sized_cells getValue] + [$sized_macros getValue]) / $core_area}]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set final [expr {100.0 * $area / $core_area}]
result utilisation [expr {abs($start - 54.0) <= 0.5}] \
    [format "%.1f%% at synthesis, %.1f%% now, of a %.1f um2 core" $start $final $core_area] "54% at the start"

# THRESHOLD VOLTAGE
set share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$share <= 32.0}] [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "at most 32%"

# PENDING ROWS
set pending {}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
        lappend pending $key
    }
}
close $handle

set failed 0
set missed 0
set keys {}
foreach entry $results {
    lassign $entry key ok figure target
    lappend keys $key
    if {$ok} {
        if {$key in $pending} {
            puts "check_targets: FAIL $key meets its target ($figure, $target) but stands in $pending_file"
            incr failed
        } else {
            puts "check_targets: pass $key ($figure, $target)"
        }
    } else {
        incr missed
        if {$key in $pending} {
            puts "check_targets: miss $key ($figure, $target), listed in $pending_file"
        } else {
            puts "check_targets: FAIL $key ($figure, $target) is missed and not listed in $pending_file"
            incr failed
        }
    }
}
if {$failed} {
    puts "check_targets: FAIL"
    exit 1
}
puts [expr {$missed ? "check_targets: OPEN, $missed missed and listed" : "check_targets: PASS"}]
