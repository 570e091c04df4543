# Parasitics of the routed layout

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set def_file [flow_env FLOW_DEF $results/final.def]
set shapes_file [flow_env FLOW_FILL_SHAPES ""]
set spef [flow_env FLOW_SPEF $results/reports/final.spef]

read_views
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the GDS's metal fill as the wires of a grounded special net
# The fill is drawn into the GDS after the last database, so the DEF holds
# none. Read back as grounded wires, it enters each signal wire's context.
# Grounded fill takes more capacitance than the chip's floating fill, so
# the result bounds the fill's load from above.
if {$shapes_file ne ""} {
    if {[$block getDefUnits] != 1000} {
        error "fill: the layout has [$block getDefUnits] database units a micron, the fill file 1000"
    }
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
}

# Extract as sign-off does
# The layout tool's own extractor counts the pad and bond pad pin shapes on
# each port's net, about 2 pF, which sign-off's extraction leaves out.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
file mkdir [file dirname $spef]
write_spef $spef
puts "Wrote $spef"
