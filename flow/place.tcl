source [file dirname [info script]]/load.tcl

read_db $flow_dir/scan.odb
prepare_design
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# Synthesis buffers are taken out first, as timing-driven placement would otherwise take them out one at a time in
# each of its design repairs: that took 15 of the stage's 18 minutes. Design repair buffers the nets again by location.
# A buffer at a port stays, held by dont-touch for the removal. Without it the tied scan outputs shared one constant
# net with the logic, and the chains were stitched onto that net.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getBTermCount]} {
            $inst setDoNotTouch 1
            lappend port_buffers $inst
            break
        }
    }
}
set start [clock seconds]
remove_buffers
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# SCAN CHAINS
set scan_step stitch
source [file dirname [info script]]/scan.tcl
stitch_scan_chains 16
check_constraints
write_db $flow_dir/global_place.odb

# TIE CELLS
# Synthesis leaves one tie cell for each constant of a module, so a tie net can cross the die with a slew that
# repair_design leaves alone. Every load gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic behind it; in the first pass ten ports met
# logic directly. Every port but the clocks gets one, which also puts a cell's delay between each reset port and its
# first register, which missed hold at FF by 4.2 ps there.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# REPAIR
# Design repair buffers in LVT. SLVT is released for timing repair alone, which swaps a cell only where a path needs it.
set start [clock seconds]
estimate_parasitics -placement
set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_SL DFFLQ*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_SL
              DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 10
puts "place: repair took [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
# optimize_mirroring is left out: it flipped a few cells differently between two runs of the same input.
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $flow_dir/reports
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
tee -file $reports/place_slack.txt -append report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/place_paths.txt

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
set handle [open $reports/place_slack.txt a]
puts $handle [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $handle

write_db $flow_dir/place.odb
