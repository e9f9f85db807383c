source [file dirname [info script]]/load.tcl

read_db $flow_dir/floorplan.odb
prepare_design

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 that cross the macros, and a mesh on M8 and M9 that carries the block's pins. M6 and
# M7 carry straps between them: a via stack straight from M5 to a 1.6 um M8 strap leaves M6 and M7 pads 1.5 um long
# across their routing direction, which the kit's rules refuse (M6.W.2, V7.M7.EN.1), and the straps also shorten the
# path from the M5 straps to the mesh, which sets the drop at the macros. Every M5 strap meets an M6 strap within 4 um,
# and the mesh has a pin strap of each supply every 12 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 3.712 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays above M5 break the cut spacing rules of the kit, hence the wider cut pitches.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The fakeram supply pins are horizontal bars on M4, joined to the M5 straps that pass over each macro.
define_pdn_grid -name macro -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macro -layers {M4 M5}

pdngen

# SUPPLY CHECKS
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $flow_dir/pdn.odb
