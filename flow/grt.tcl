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

read_db $flow_dir/cts.odb
define_scene ss -mode [sta::cmd_mode_name] -liberty $slow_libs
define_scene ff -mode [sta::cmd_mode_name] -liberty $fast_libs
prepare_design
# ctrl_clk enters at its own port, so STA finds no path from clk to it (STA-1062), as in the tree stage.
set ::clock_tree_built 1
suppress_message STA 1062
read_constraints

set reports $flow_dir/reports

# GLOBAL ROUTING
# M1 carries the cells' own pins and rails, so signals start on M2. Clock nets keep to M5 and up, where the tree's
# wire model was set.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
set start [clock seconds]
# Routing goes on past overflow, so that the congestion report shows where it lies.
global_route -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
puts "grt: global routing took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# REPAIR ON ROUTED ESTIMATES
# Slew and capacitance first, then setup at the slow scene and hold at both. Each step is followed by legalisation and
# an incremental route of the nets that it moved.
set block [ord::get_db_block]
set start [clock seconds]
# Extracted slews came out up to 14% above these estimates in the second pass (0.364 ns at FF on a select net of a
# fine weight unit), so slew and capacitance keep a margin of a fifth.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin 15
# Hold at FF came out up to 12 ps below these estimates once extracted (142 endpoints within 3 ps of a miss and a
# worst of -6.8 ps in the third pass, against +5.0 ps here), and the ECO stage buffers those. A margin of 15 ps found
# 7,703 endpoints, reached the 5% buffer cap after 5,118 buffers and stopped the stage (RSZ-0060).
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
# Setup repair can take out a buffer that the slew repair put in: in the second pass it left the reciprocal that the
# fine filter broadcasts to its eight weight units on one 49 fF net, with a slew of 419 ps at its far registers. Slew
# and capacitance are repaired once more at the end.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
puts "grt: repair took [expr {[clock seconds] - $start}] s, [expr {[llength [$block getInsts]] - $cells_before}] cells added"
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so the check is run and nothing is repaired.
check_antennas -report_file $reports/grt_antenna.txt

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
set slack $reports/grt_slack.txt
report_worst_slack -max > $slack
report_tns -max >> $slack
report_worst_slack -min >> $slack
report_tns -min >> $slack
foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $slack
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $slack
}
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/grt_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    >> $reports/grt_paths.txt
report_clock_skew -setup >> $slack
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $slack

write_db $flow_dir/grt.odb
