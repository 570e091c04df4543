# Metal-only ECO on the routed layout

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set eco_dir [flow_env FLOW_ECO eco/alarm_hold]
set eco_mode layout

# Read the routed layout of the frozen release
read_db $results/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.0
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $results/reports

# Note every placement
# The check at the end stops the stage if any cell was added, removed,
# moved, turned or given another master.
set placement {}
foreach inst [$block getInsts] {
    lappend placement [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Connect the spare cells
global_route -start_incremental
source [file join [file dirname [info script]] eco_cells.tcl]
source $eco_dir/patch.tcl
eco_drop_empty_nets

# Route the changed nets again
# Their old wires are removed, so that the incremental route takes each one
# whole; every other wire stays as it is.
foreach net $eco_touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $eco_touched] nets to route, [llength $eco_new_nets] of them new"
global_route -end_incremental
detailed_route -output_drc $results/reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]

# Check that no cell changed
set after {}
foreach inst [$block getInsts] {
    lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $after] ne [lsort $placement]} {
    error "eco: the cells differ from the routed layout's"
}

# Write the layout and netlist
write_db $results/eco.odb
write_def $results/eco.def
write_verilog -remove_cells $fill_cells $results/eco.v

# List the changed nets for the report
set listing [open $results/reports/eco_nets.txt w]
foreach net $eco_touched {
    puts $listing [$net getName]
}
close $listing
puts [format "ECO: %d router violations, %d antenna violations, %d nets rerouted" \
    $violations $antennas [llength $eco_touched]]
