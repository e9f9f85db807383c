# Extracts the routed database that the ECO stage starts from, in a session of its own, and writes its SPEF.
# Extraction reorders the wires that it reads in the database (a routed net then reads as one path of vias), and the
# detailed router, given such a database, took the nets that the edits never touched for broken: 4,023 nets
# unconnected and 2 million violations after its first pass. So the ECO stage never extracts the database that it
# routes; it runs this script first and reads the SPEF.
source [file dirname [info script]]/load.tcl

read_db $::env(ECO_START)
prepare_design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
