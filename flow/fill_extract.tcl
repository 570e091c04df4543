# Parasitics of the routed layout with the GDS's metal fill
#
# The metal fill is added to the GDS after the last database, so the
# extraction of the DEF does not see it. Here the fill's boxes are read back
# into the routed layout as the wires of one grounded special net, which the
# extractor then counts in each signal wire's context. Fill that is
# grounded takes more capacitance than the floating fill of the GDS, so the
# figure is a bound: the truth lies between the extraction without fill
# and this one.

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set def_file [flow_env FLOW_DEF $results/final.def]
set shapes_file [flow_env FLOW_FILL_SHAPES $results/fill_shapes.txt]
set spef [flow_env FLOW_SPEF $results/reports/final_fill.spef]

read_views
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDefUnits] != 1000} {
    error "fill: the layout has [$block getDefUnits] database units a micron, the fill file 1000"
}

# Read the fill as the wires of a grounded special net
set net [odb::dbNet_create $block FILL_GROUNDED]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set in [open $shapes_file]
set counts [dict create]
set layers [dict create]
while {[gets $in line] >= 0} {
    if {[llength $line] != 5} {
        error "fill: unread line in $shapes_file: $line"
    }
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "fill: no layer $name in the technology"
        }
        dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    dict incr counts $name
}
close $in
if {[dict size $counts] == 0} {
    error "fill: no fill boxes in $shapes_file"
}
dict for {name count} $counts {
    puts "Fill $name: $count boxes"
}

# Extract at the nominal rules, as for the layout without fill
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
file mkdir [file dirname $spef]
write_spef $spef
puts "Wrote $spef"
