# Layout picture

source [file join [file dirname [info script]] config.tcl]

# Read the layout
set def_file [flow_env FLOW_DEF $results/5_place.def]
set picture [flow_env FLOW_PICTURE $results/5_place.png]
set resolution [flow_env FLOW_PICTURE_RESOLUTION 5.0]
set area [flow_env FLOW_PICTURE_AREA ""]
read_views
read_def $def_file

# Draw macros, pads and the cell density
# Single cells are too small to be drawn at this scale, so a density map
# shows them; wires and tracks would hide it.
proc draw {} {
    global picture resolution area
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Placement GridX 10
    gui::set_heatmap Placement GridY 10
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    if {$area eq ""} {
        save_image -resolution $resolution $picture
    } else {
        save_image -resolution $resolution -area $area $picture
    }
}
gui::show draw false
puts "Wrote $picture"
