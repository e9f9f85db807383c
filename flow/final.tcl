source [file dirname [info script]]/load.tcl

# The second hold pass of the ECO stage writes the database that the final stage starts from.
read_db $flow_dir/eco2/eco.odb
prepare_design

# FILL
# Every free site gets a decap or filler cell, so that the wells and rails run unbroken. Each threshold voltage has
# its own implant layer, and a gap takes fill of its neighbours' kind.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# NET NAMES
# A net may carry the name of an instance (the ctrl_clk balance stages), which a Verilog reader refuses. Such a net
# gets a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# VIEWS
# The netlist leaves out the physical-only cells, which have no function.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_only {TAPCELL_ASAP7_75t_R}
foreach cell $fill_cells {
    lappend physical_only $cell
}
write_verilog -remove_cells $physical_only $flow_dir/final.v
