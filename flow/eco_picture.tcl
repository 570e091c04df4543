# Close-up of an ECO's routes

source [file join [file dirname [info script]] config.tcl]

# Read the layout and the nets that the ECO routed
set def_file [flow_env FLOW_DEF $results/eco.def]
set picture [flow_env FLOW_PICTURE $results/eco_routes.png]
set net_list [flow_env FLOW_ECO_NETS $results/reports/eco_nets.txt]
set margin 40.0
read_views
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
foreach name [split [string trim [read [open $net_list]]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}

# Frame the cells on those nets, leaving out long trunks
# A net with more than four pins, such as the reset net, reaches far
# beyond the change, so only its pins on the ECO's cells count.
set xs {}
set ys {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[llength [$net getITerms]] > 4 && ![string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
        lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# Draw the cells with the ECO's nets highlighted
# Other wires are left out, since at this scale they hide the change.
proc draw {} {
    global picture area nets
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach net $nets {
        select -type Net -name [$net getName] -highlight 0
    }
    save_image -resolution 0.25 -area $area $picture
}
gui::show draw false
puts [format "Wrote %s, %.0f x %.0f um around %d nets" $picture \
    [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}] [llength $nets]]
