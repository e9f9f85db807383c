set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $::env(FLOW_DIR)/$stage.odb

# Cells, macros and pins without the power grid, at about 8 pixels a micron
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
if {$stage ne "place"} {
    gui::set_display_controls "Nets/Clock" visible true
}

# One colour for each region of the data flow
set regions {
    {u_stream_in u_fine_window u_white_plane u_reduce0}
    {u_level_window u_reduce1}
    {u_filter_coarse}
    {u_expand u_laplacian u_reconstruct}
    {u_filter_fine}
    {u_lap_delay}
    {u_remosaic u_stream_out}
    {u_csr}
}
set colour 0
foreach region $regions {
    foreach unit $region {
        select -type Inst -name "${unit}*" -highlight $colour
    }
    incr colour
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(FLOW_DIR)/reports/$stage.png
exit
