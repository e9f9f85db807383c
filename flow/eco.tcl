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

# The stage reads the routed database and writes eco.odb beside it. The short branch tests (scripts/eco_branches.sh)
# point it at a copy of a database instead, with ECO_START and ECO_OUT.
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$flow_dir/route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$flow_dir/eco.odb"}]
set eco_dir [file dirname $eco_out]
set stage_start [clock seconds]
read_db $eco_start
define_scene ss -mode [sta::cmd_mode_name] -liberty $slow_libs
define_scene ff -mode [sta::cmd_mode_name] -liberty $fast_libs
prepare_design
set ::clock_tree_built 1
suppress_message STA 1062
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set reports $eco_dir/reports
file mkdir $reports

# PARASITICS
# The routed wires are extracted with the platform's rules, as sign-off does, by flow/eco_extract.tcl in a session of
# its own: extraction reorders the wires of the database that it reads, which then no longer routes incrementally.
set extract_start [clock seconds]
exec env ECO_START=$eco_start ECO_SPEF=$eco_dir/eco_before.spef \
    openroad -no_init -exit -log $eco_dir/eco_extract.log [file dirname [info script]]/eco_extract.tcl >@ stdout 2>@ stderr
puts "eco: extraction took [expr {[clock seconds] - $extract_start}] s"
read_spef $eco_dir/eco_before.spef

set slack $reports/eco_slack.txt
set handle [open $slack w]
puts $handle "before the ECO, extracted:"
close $handle
report_worst_slack -max >> $slack
report_worst_slack -min >> $slack
report_check_types -max_slew -max_capacitance -violators >> $slack

# Cells and where they stand before the edits, so that only new, moved and resized cells are placed and routed
set before {}
set status {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# INCREMENTAL GLOBAL ROUTE
# With ECO_ROUTE=incremental (ROUTING below) it is opened before the first edit, so that the router hears of every
# cell and connection that the edits make, and closed after the last. The build routes in full and opens none.
set_global_routing_layer_adjustment M2-M7 0.25
if {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "incremental"} {
    puts "eco: routing in full; no incremental global route is opened"
} else {
    global_route -start_incremental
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
# The block keeps hold_window ps of hold slack at every corner, so that the top's flat timing, which can read hold
# inside a block 4 to 6 ps worse than the block alone (sign-off manual, closing notes, section on the kit at 20,000
# cells and more), still meets hold. The rule:
# - Every endpoint whose extracted hold slack, at FF or SS, is under hold_window gets delay between its net and its
#   pin: a BUFx2, placed at the endpoint's pin (by its load), so that only the short new net and the driver's net
#   change. Its need is hold_target minus its slack; a BUFx2 gives about 9 ps at FF.
# - After every endpoint has its buffer, each is timed again. One still under hold_target gets a second BUFx2 in
#   series, and so on up to hold_stages buffers.
# - A buffer is kept only where the endpoint's setup slack at SS stays at least setup_floor ps (the block's aim of
#   10 ps): the delay is judged by the setup that the endpoint has, not by a fixed setup bar. An endpoint whose setup
#   can't pay for its first buffer is listed in eco_hold_left.txt with its figures; one that can't pay for a further
#   stage keeps the stages it has and is listed too.
# Why endpoints fall short: the global-route stage repairs hold to 5 ps of margin on global-route estimates (its
# report in the signoff-3 build: worst hold 5.00 ps). The extracted wires of the routed block read less delay: the
# same build entered this stage at -7.5 ps. Of the 374 endpoints that sign-off then found under 6 ps, 322 were scan-data
# pins (SI), each fed by the chain's previous flop a few microns away, 47 register data pins and 5 macro inputs, and
# every one had over 30 ps of setup at SS. The cause lies upstream of this stage, whose work is to restore the margin
# once the wires are real. The kit's HB hold cells are left out as in every other stage (set_dont_use on *xp*, for
# their pin access); BUFx2 in series serves instead.
# The window: the build's first pass routes the whole block again (ROUTING below), and the new wires move the hold of
# endpoints that it left alone. In eco-6 (a window of 8 ps, target 12 ps) that move reached -7.5 ps (one endpoint in a
# hundred moved by more than -1.7 ps), and 5 endpoints that had stood at 8 to 12 ps ended under 6 ps at FF, while every
# buffered endpoint ended above 6 ps. So the first pass takes every endpoint under 14 ps (the goal of 6 ps and the
# largest move seen, 7.5 ps, rounded up). The second pass (ECO_ROUTE=incremental, window 7 ps, see the Makefile) then
# buffers any endpoint that the reroute still brought under the goal, and routes only those nets.
# The endpoints are gathered before any other timing query, which would free the paths that STA has handed out (a
# trial stopped on an assertion in STA).
set hold_window [expr {[info exists ::env(ECO_HOLD_WINDOW_PS)] ? $::env(ECO_HOLD_WINDOW_PS) : 14.0}]
set hold_target 12.0
set hold_stages 3
set setup_floor 10.0
set hold_candidates {}
foreach scene {ff ss} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $hold_window] {
        set name [get_full_name [[$path_end path] pin]]
        set slack [expr {1e12 * [$path_end slack]}]
        if {![dict exists $hold_candidates $name] || $slack < [dict get $hold_candidates $name]} {
            dict set hold_candidates $name $slack
        }
    }
}
puts "eco: [dict size $hold_candidates] endpoints under $hold_window ps of hold at FF or SS"

proc hold_of {name} {
    return [get_property [get_pins $name] slack_min]
}
proc setup_of {name} {
    return [get_property [get_pins $name] slack_max]
}
proc add_hold_buffer {name} {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr ::hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
        -buffer_name eco_hold_buffer_$::hold_buffers -net_name eco_hold_net_$::hold_buffers
    return eco_hold_buffer_$::hold_buffers
}
proc take_out_buffer {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no buffer $inst_name to take out"
    }
    # The buffer's input net keeps its driver; the endpoint goes back onto it.
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr ::hold_buffers_removed
}

set hold_buffers 0
set hold_buffers_removed 0
set hold_left {}
# endpoint -> list of its buffers, in the order added
set hold_chain {}
set hold_before {}
dict for {name slack} $hold_candidates {
    dict set hold_before $name [list $slack [setup_of $name]]
}
set round_pins [dict keys $hold_candidates]
for {set stage 1} {$stage <= $hold_stages && [llength $round_pins]} {incr stage} {
    foreach name $round_pins {
        dict lappend hold_chain $name [add_hold_buffer $name]
    }
    set next {}
    foreach name $round_pins {
        set setup [setup_of $name]
        set hold [hold_of $name]
        if {$setup < $setup_floor} {
            # The last buffer costs more setup than the endpoint has: it comes out again.
            set chain [dict get $hold_chain $name]
            take_out_buffer [lindex $chain end]
            dict set hold_chain $name [lrange $chain 0 end-1]
            dict set hold_left $name [format "stage %d refused: hold %.1f ps, setup %.1f ps with it" $stage $hold $setup]
            continue
        }
        if {$hold < $hold_target} {
            lappend next $name
        }
    }
    puts "eco: hold stage $stage: [llength $round_pins] buffers, [llength $next] endpoints still under $hold_target ps"
    set round_pins $next
}
foreach name $round_pins {
    dict set hold_left $name [format "still %.1f ps of hold after %d buffers, setup %.1f ps" \
                                  [hold_of $name] $hold_stages [setup_of $name]]
}
set handle [open $reports/eco_hold.txt w]
puts $handle "# endpoint\thold before (ps)\tsetup before (ps)\tbuffers\thold after (ps, unrouted)\tsetup after (ps, unrouted)"
dict for {name figures} $hold_before {
    lassign $figures hold setup
    puts $handle [format "%s\t%.2f\t%.2f\t%d\t%.2f\t%.2f" $name $hold $setup \
                      [llength [dict get $hold_chain $name]] [hold_of $name] [setup_of $name]]
}
close $handle
set handle [open $reports/eco_hold_left.txt w]
dict for {name why} $hold_left {
    puts $handle "$name\t$why"
}
close $handle
puts "eco: [expr {$hold_buffers - $hold_buffers_removed}] hold buffers on [dict size $hold_candidates] endpoints,\
    [dict size $hold_left] endpoints listed in eco_hold_left.txt"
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
set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}

# PASS-THROUGH
# With no cell new or moved, the routed wires stand as they are, and the database goes on to the final stage without a
# detailed route.
proc write_summary {lines} {
    set handle [open $::reports/eco_summary.txt w]
    foreach line $lines {
        puts $handle $line
        puts "eco: $line"
    }
    close $handle
}
set edits "port buffers $count, slew buffers $slew_buffers, clock-pin buffers $clock_buffers,\
    hold buffers [expr {$hold_buffers - $hold_buffers_removed}], SLVT swaps $swapped"
if {![llength $changed]} {
    if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"} {
        global_route -end_incremental -allow_congestion
    }
    write_summary [list $edits "no cell new or moved: the routed wires pass through unchanged; 0 nets rerouted" \
                       "stage time [expr {[clock seconds] - $stage_start}] s"]
    write_db $eco_out
    exit
}

foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
# In an incremental route the cells around an edit keep their wires and their pins' access points, and a new cell
# that abuts a flop can take the access of a pin that the edits never touched: eco-5 stopped on DRT-1231 at the
# scan-enable pin of a flop beside a new buffer. So new cells keep one site free on each side there.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"} {
    set new_cells {}
    foreach inst $changed {
        if {![dict exists $before [$inst getName]]} {
            lappend new_cells [$inst getName]
        }
    }
    if {[llength $new_cells]} {
        set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed_names $name] && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "eco: legalisation moved $moved cells that stood before the edits"
}

# ROUTING
# Two ways, chosen by ECO_ROUTE:
# - full (the build's): every signal and clock wire is taken up and the block is routed again from a fresh global
#   route, as in release 1.0. Placement, pins and outline stay as signed off; the wires do not.
# - incremental: only the nets whose pins the edits changed or moved lose their wires (every net of a new, moved or
#   resized cell). The incremental global route, opened before the first edit, gives them guides around the edits,
#   and the detailed router, finding every other net routed, routes in its first passes only the nets without wires
#   and then repairs violations as usual, which may touch a neighbour's wire beside an edit.
# Why the build routes in full (release 1.1's trials, "Release 1.1"): release 1.0's comment recorded an incremental
# attempt with 2.4 million violations after the router's first pass. Its cause was an extraction in the same session,
# which reorders the wires of the database (PARASITICS above): the first trial, which still extracted here, repeated
# it with 2.4 million violations and 4,026 nets unconnected, while the router on the routed database as written found
# nothing to do and no violation. With the extraction moved out, the incremental route ran its first passes cleanly
# (2,120 violations, then 304), but each of its first three passes sweeps the whole block (8 to 10 minutes each, after
# 8 minutes of pin access), so it costs as much as a full route here, and its third pass stopped on DRT-1231 at a
# scan-enable pin that the edits never touched, beside a new buffer. Its retry would have doubled the time.
# A pin that the router finds no access point for (DRT-1231) or that no guide visits (DRT-0222) stops the detailed
# route. The router's messages are kept in eco_route_N.log; the nets that they name, or that own the pins they name,
# then lose their wires too, and the detailed route runs once more: in full mode after a fresh global route of the
# whole block, in incremental mode after another incremental global route of those nets.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$route_mode ni {full incremental}} {
    error "eco: ECO_ROUTE is '$route_mode', not full or incremental"
}
proc nets_of_changed {changed} {
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
proc all_routed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    return $nets
}
proc take_up_wires {nets} {
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
# Names that the router's messages give for DRT-1231 and DRT-0222: nets, or pins as INSTANCE/PIN, whose nets are then
# taken. Only the words of those messages are read.
proc nets_named_in {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {DRT-(1231|0222)\]?(.*)$} $line -> code rest]} continue
        foreach word [regexp -all -inline {[^\s,;:'"()]+} $rest] {
            set net [$block findNet $word]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
                continue
            }
            if {[string first / $word] < 0} continue
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return $nets
}

if {$route_mode eq "full"} {
    set reroute [all_routed_nets]
    set taken [take_up_wires $reroute]
    puts "eco: full route: every signal and clock net, $taken of them with wires"
    set route_start [clock seconds]
    pin_access
    global_route -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose
} else {
    set reroute [nets_of_changed $changed]
    set taken [take_up_wires $reroute]
    puts "eco: incremental route: [dict size $reroute] nets of new, moved or resized cells, $taken of them with wires"
    set route_start [clock seconds]
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt -verbose
}
if {[info exists ::env(ECO_KEEP_EDITS)]} {
    write_db $eco_dir/eco_edits.odb
}
# ECO_FAULT=retry makes the first detailed route stop as if on DRT-1231 at the first pin of one net of the edits, so
# that the retry branch can be seen to work (scripts/eco_branches.sh); it is never set in a build.
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/eco_route_$attempt.log
    if {$fault eq "retry" && $attempt == 1} {
        set sample [dict get [nets_of_changed $changed] [lindex [dict keys [nets_of_changed $changed]] 0]]
        set sample_iterm [lindex [$sample getITerms] 0]
        set text "\[ERROR DRT-1231\] Pin [[$sample_iterm getInst] getName]/[[$sample_iterm getMTerm] getName]\
            does not have access point (injected by ECO_FAULT)"
        set handle [open $route_log w]
        puts $handle $text
        close $handle
        puts $text
        set caught 1
        set message DRT-1231
    } else {
        set caught [catch {tee -file $route_log \
                               [list detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]} \
                        message]
        set handle [open $route_log]
        set text [read $handle]
        close $handle
    }
    if {!$caught} break
    if {$attempt > 1 || ![regexp {DRT-(1231|0222)} "$message $text"]} {
        error "eco: detailed routing stopped: $message"
    }
    set named [nets_named_in $text]
    if {![dict size $named]} {
        error "eco: detailed routing stopped ($message) and its messages name no net"
    }
    puts "eco: detailed routing stopped ($message); [dict size $named] named nets lose their wires and are routed again:\
        [join [dict keys $named] {, }]"
    if {$route_mode eq "full"} {
        take_up_wires [all_routed_nets]
        global_route -congestion_report_file $reports/eco_congestion_retry.rpt -allow_congestion -verbose
    } else {
        global_route -start_incremental
        # Each named net has a pin taken off and put back, which marks it for the incremental global route.
        dict for {name net} $named {
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        take_up_wires $named
        set reroute [dict merge $reroute $named]
        global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_retry.rpt \
            -verbose
    }
}
set route_time [expr {[clock seconds] - $route_start}]
puts "eco: routing took $route_time s in $attempt attempts"
check_antennas -report_file $reports/eco_antenna.txt
set handle [open $reports/eco_rerouted.txt w]
foreach name [lsort [dict keys $reroute]] {
    puts $handle $name
}
close $handle

# AFTER
# The routed result is written first, and then extracted and timed at both scenes, so that the stage's summary gives
# the figures that sign-off will judge. The extraction reorders the wires in this session only.
write_db $eco_out
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/eco_after.spef
read_spef $eco_dir/eco_after.spef
proc count_under {side scene limit} {
    return [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $limit]]
}
set after {}
foreach scene {ff ss} {
    lappend after [format "%s: under 4 ps %d, under 6 ps %d, under 10 ps %d" $scene \
                       [count_under min $scene 4.0] [count_under min $scene 6.0] [count_under min $scene 10.0]]
}
set handle [open $reports/eco_slack.txt a]
puts $handle "after the ECO, extracted:"
close $handle
report_worst_slack -max >> $reports/eco_slack.txt
report_worst_slack -min >> $reports/eco_slack.txt
write_summary [list $edits \
                   "[llength $changed] cells new, moved or resized; $route_mode route of [dict size $reroute] nets\
                    (eco_rerouted.txt) in $attempt attempts; routing $route_time s" \
                   "hold endpoints after routing, extracted: [join $after {; }]" \
                   "stage time [expr {[clock seconds] - $stage_start}] s"]
