source [file dirname [info script]]/load.tcl

read_db $flow_dir/grt.odb
prepare_design

# DETAILED ROUTING
# The guides come from global routing in the database, on the same layers.
set_routing_layers -signal M2-M7 -clock M5-M7
set start [clock seconds]
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -save_guide_updates -drc_report_iter_step 5 -verbose 1
puts "route: detailed routing took [expr {[clock seconds] - $start}] s"

# ANTENNAS
# The technology LEF has no antenna rules, so this finds nothing to repair.
check_antennas -report_file $flow_dir/reports/route_antenna.txt

# NET NAMES
# A net may carry the name of an instance (the ctrl_clk balance stages), which a Verilog reader refuses. Such a net
# gets a suffix here, after routing, so that the routed database can be written as a netlist: the ECO's sign-off
# reads it as its start. The final stage does the same for any name that the ECO stage might add.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

write_db $flow_dir/route.odb
