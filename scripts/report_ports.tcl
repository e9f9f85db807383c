# Prints what a top sees of the block through its hand-off views, at one corner in functional mode: the worst setup
# and hold slack from the input ports, to the output ports, and across the two clocks (ctrl_clk to clk and back),
# each with its start and end, and the worst of all endpoints as a cross-check against the sign-off's timing.
# It reads only the views of a build (netlist, the corner's SPEF and the functional view SDC, from make views) and the
# corner's cell Liberty beside the macros' typical views, in a session with that corner alone, as the views are
# written. It judges nothing: the sign-off's slack check does. A missing view, a warning while reading one, or a group
# with no path stops it with an error.
# Usage: CORNER=SS openroad -no_init -exit scripts/report_ports.tcl   (FLOW_HOME, FLOW_DIR, LIB_DIR, DESIGN_TOP set,
#        as make exports them; VIEWS_DIR defaults to $FLOW_DIR/views)
foreach variable {CORNER FLOW_HOME FLOW_DIR LIB_DIR DESIGN_TOP} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "report_ports: $variable is not set"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    error "report_ports: CORNER is '$corner', not SS, TT or FF"
}
set top $::env(DESIGN_TOP)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$::env(FLOW_DIR)/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $views/$top.v
set spef $views/${top}_$corner.spef
set sdc $views/${top}_func_$corner.sdc
foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        error "report_ports: missing view $file"
    }
}
set cell_libs [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_LVT_${corner}_*.lib \
                          $::env(LIB_DIR)/asap7sc7p5t_*_SLVT_${corner}_*.lib]]
if {[llength $cell_libs] != 10} {
    error "report_ports: [llength $cell_libs] cell Liberty files for $corner in $::env(LIB_DIR), not 10"
}

proc quietly {args} {
    tee -variable log $args
    if {[regexp -line {^\[WARNING[^\n]*} $log warning]} {
        error "report_ports: [lindex $args 0]: $warning"
    }
}

# OpenROAD links a Verilog netlist against the LEF's cells.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
source $platform/liberty_suppressions.tcl
foreach lib $cell_libs {
    read_liberty $lib
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
quietly read_verilog $netlist
quietly link_design $top
quietly read_spef $spef
# The generated ctrl_clk has no path from its master in the block (STA-1062), as in the sign-off's own log.
suppress_message STA 1062
quietly read_sdc $sdc

set clock_ports [get_ports {clk ctrl_clk}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ctrl_clk}} {
        lappend inputs $port
    }
}

# The worst path of a group, as "slack ps  start -> end"
proc worst {label side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        error "report_ports: no path for $label"
    }
    set end [lindex $ends 0]
    # The data path's start: an input port or a launching register's clock pin
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    puts [format "report_ports: %s %-24s %-5s %+8.1f ps  %s -> %s" $::corner $label $side \
              [expr {1e12 * [$end slack]}] $start $finish]
}

worst "inputs" max -from $inputs
worst "inputs" min -from $inputs
worst "outputs" max -to [all_outputs]
worst "outputs" min -to [all_outputs]
worst "ctrl_clk to clk" max -from [get_clocks ctrl_clk] -to [get_clocks clk]
worst "ctrl_clk to clk" min -from [get_clocks ctrl_clk] -to [get_clocks clk]
worst "clk to ctrl_clk" max -from [get_clocks clk] -to [get_clocks ctrl_clk]
worst "clk to ctrl_clk" min -from [get_clocks clk] -to [get_clocks ctrl_clk]
worst "all endpoints" max
worst "all endpoints" min
