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
    set tied 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            set tied 1
        } elseif {![string match BUF* $master]} {
            set bare 1
        }
    }
    # A constant output switches nothing and keeps its tie cell.
    if {!$bare || $tied || [llength [$net getITerms]] == 0} continue
    set name [$bterm getName]
    puts "eco: port $name meets [llength [$net getITerms]] cells with no buffer"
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

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc place_near {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# SLEW
# Judged on the extracted wires, at both scenes. A net with a load pin within 5% of its limit gets a BUFx6f at
# the middle of its loads, so that the driver sees one short wire and the loads a strong edge. Design repair is not
# used here: with parasitics read from SPEF it judges wires by wire load models (EST-0027), and on the signoff-2
# database it found none of the 20 pins that sign-off reported.
# Every cell of the kit has the same limit, which STA gives as that of its worst slew check.
set limit [sta::max_slew_check_limit]
if {$limit <= 0} {
    error "eco: no slew limit from the libraries"
}
set slew_nets {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= 0.95 * $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {![dict exists $slew_nets [$net getName]]} {
        dict set slew_nets [$net getName] [format "%.1f of %.1f ps" $slew $limit]
    }
}
set slew_buffers 0
dict for {name figure} $slew_nets {
    set net [$block findNet $name]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads [pin_of $iterm]
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]
    incr slew_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts "eco: net $name, load slew $figure, buffered at its [llength $loads] loads"
}
puts "eco: $slew_buffers slew buffers"

# CLOCK PINS
# A register whose clock arrives with a slew over 80 ps at SS (sign-off allows 60 at TT, which is about 75 at SS) gets
# a BUFx4 of its own beside it, so that the long leaf wire ends on the buffer's input and the register sees the
# buffer's edge. In the second pass this was the control clock's reset register (137 ps at TT).
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [pin_of $iterm] slew_max]
    if {$slew <= 80.0} continue
    incr clock_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [pin_of $iterm]] -location [place_near $inst] \
        -buffer_name eco_clkpin_buffer_$clock_buffers -net_name eco_clkpin_net_$clock_buffers
    # insert_buffer appends a number to the net name that it is given, so the new net is found through the pin.
    [$iterm getNet] setSigType CLOCK
    puts [format "eco: %s clock slew %.1f ps at SS, buffered" [$inst getName] $slew]
}
puts "eco: $clock_buffers clock pins buffered"

# HOLD
# Endpoints within 3 ps of a hold miss at FF get a BUFx2 between them and their net, placed by their driver, unless
# their setup slack at SS is under 30 ps. In the second pass five data pins of one delay-line macro missed by up to
# 4.1 ps; a BUFx2 adds more than twice that at FF.
# The endpoints are gathered before any other timing query, which would free the paths that STA has handed out (a
# trial stopped on an assertion in STA).
set hold_buffers 0
set hold_candidates {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 3.0] {
    dict set hold_candidates [get_full_name [[$path_end path] pin]] [expr {1e12 * [$path_end slack]}]
}
set hold_pins {}
dict for {name slack} $hold_candidates {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < 30.0} {
        puts [format "eco: %s is %.1f ps from a hold miss but has %.1f ps of setup; left alone" $name $slack $setup]
        continue
    }
    lappend hold_pins $name
}
foreach name $hold_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            set driver [[sta::sta_to_db_pin $other] getInst]
        }
    }
    # A pin that a port drives directly has no driving cell: the buffer then goes by the endpoint's own cell.
    if {$driver eq "" || $driver eq "NULL"} {
        set driver [[sta::sta_to_db_pin $pin] getInst]
    }
    incr hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location [place_near $driver] \
        -buffer_name eco_hold_buffer_$hold_buffers -net_name eco_hold_net_$hold_buffers
    puts "eco: hold buffer on $name"
}
puts "eco: $hold_buffers hold buffers"
global_connect

# SETUP
# Every LVT cell on a path within 15 ps of a setup miss at SS becomes its SLVT twin, which has the same footprint and
# pins, so the wires stay as they are and the margin of 10 ps that the block keeps is reached without a reroute. In
# the second pass the worst setup path (a stream width register into the address of the colour-difference line) met
# by 0.4 ps.
# The swaps come last, after every timing query, and the cells are gathered before the first swap.
set near_critical {}
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 15.0] {
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        dict set near_critical [[$iterm getInst] getName] 1
    }
}
set swapped 0
foreach name [dict keys $near_critical] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(SDF|ICG|TIE|DECAP|FILL)} $master]} continue
    set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "eco: $swapped cells swapped to SLVT on paths within 15 ps of a setup miss"

# LEGALISATION
# Cells that stand as they stood are locked, so that only new and resized cells move. A swap to a twin of the same
# footprint leaves the cell where it stood.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $before $name] location master
    if {$location ne [$inst getLocation] || [[[ord::get_db] findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells new, moved or resized"

# PASS-THROUGH
# With no cell new or moved, the routed wires stand as they are, and the database goes on to the final stage unrouted
# again.
if {![llength $changed]} {
    puts "eco: nothing to place or route; the routed database passes through with $swapped threshold swaps"
    set handle [open $reports/eco_summary.txt w]
    puts $handle "port buffers $count, slew buffers $slew_buffers, clock-pin buffers $clock_buffers, hold buffers $hold_buffers, SLVT swaps $swapped"
    puts $handle "no cell new or moved: the routed wires pass through unchanged"
    close $handle
    write_db $flow_dir/eco.odb
    exit
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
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
# A pin that the router finds no access point for (DRT-1231) or that no guide visits (DRT-0222) stops it; the wires
# of the nets named are then taken up with the rest and the route is run once more from a fresh global route.
proc take_up_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set rerouted [take_up_wires]
puts "eco: $rerouted nets routed again"
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} break
    if {$attempt > 1 || ![regexp {DRT-(1231|0222)} $message]} {
        error "eco: detailed routing stopped: $message"
    }
    puts "eco: detailed routing stopped ($message); the wires are taken up and the block is routed again"
    take_up_wires
    global_route -congestion_report_file $reports/eco_congestion_retry.rpt -allow_congestion -verbose
}
puts "eco: detailed routing took [expr {[clock seconds] - $start}] s in $attempt attempts"
check_antennas -report_file $reports/eco_antenna.txt

set handle [open $reports/eco_summary.txt w]
puts $handle "port buffers $count, slew buffers $slew_buffers, clock-pin buffers $clock_buffers, hold buffers $hold_buffers, SLVT swaps $swapped"
puts $handle "[llength $changed] cells new, moved or resized; $rerouted nets routed again in $attempt attempts"
close $handle
write_db $flow_dir/eco.odb
