# Global and detailed routing, fill and the final views

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set step [flow_env FLOW_ROUTE_STEP global]
set start(global) 6_cts
set start(detailed) 7_1_grt
set start(finish) 7_route
set start(eco) 7_2_repair

# Read the design at both corners and in both modes
read_corner_libraries
read_db $results/$start($step).odb
set ::clock_tree_built 1
read_modes
source $rc_file
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/reports
source $reset_routing_hook

# Keep part of each layer for detailed routing
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.0
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and judge the result
# Usage above the kept-back share is allowed where free tracks remain; an
# edge without free tracks, or a route that ends congested, stops the run.
proc route_globally {label} {
    global results
    sta::with_output_to_variable text {
        global_route -allow_congestion -congestion_report_file $results/reports/7_1_congestion.rpt
    }
    puts $text
    set excess 0
    regexp {GRT-9010\] (\d+) gcell edges exceed} $text -> excess
    if {[regexp {GRT-0115} $text] || ([regexp {GRT-9010} $text] && ![regexp {all have free tracks} $text])} {
        stop "global route ($label) overflows; see $results/reports/7_1_congestion.rpt"
    }
    puts "Global route ($label): $excess gcell edges over the kept-back share, all with free tracks"
}

# Stop before detailed routing, keeping the failed state for a look
proc stop {message} {
    global results
    write_db $results/7_1_grt_failed.odb
    error $message
}

# Read a stage's extraction with the metal fill at both corners
proc read_fill_extraction {stage} {
    global results scenes
    foreach corner {slow fast} {
        scale_spef $results/reports/${stage}_fill.spef $corner $results/reports/${stage}_fill_$corner.spef
    }
    foreach {scene mode corner} $scenes {
        read_spef -corner $scene $results/reports/${stage}_fill_$corner.spef
    }
}

# Repair the nets that case analysis holds constant
# test_mode and scan_en are constant in both modes, so the timer gives the
# nets behind them, such as the test enable of every clock gate, no slew,
# and repairs rebuild them from the smallest cells on long wires. Sign-off
# still judges their slew, so they are repaired with that case analysis
# lifted, and the modes are read again afterwards.
proc repair_constant_nets {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {test_mode scan_en}]
    }
    repair_design
    read_modes
}

# Report slack on the global routes
proc report_slack {label} {
    estimate_parasitics -global_routing
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "Global route (%s): setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label $setup \
        [sta::total_negative_slack -max] $hold]
    return $setup
}

if {$step eq "global"} {
    # Route globally
    if {![check_routability -allow_congestion -report_file $results/reports/7_1_routability.rpt]} {
        stop "the placed design will not route; see $results/reports/7_1_routability.rpt"
    }
    route_globally first
    report_slack first

    # Repair limits and timing on the global routes
    # Setup repair keeps the logic and leaves cells where they stand, since
    # rebuilt cones and moved cells take detours through the crowded macro
    # gaps once they are routed. Those detours can take back what a round
    # gained, so rounds repeat until setup keeps the goal on the new routes.
    # Detailed routing takes about 0.3 ns, and a routed layout that misses
    # setup draws a large repair whose new wires then lose more.
    for {set round 1} {$round <= $route_repair_rounds} {incr round} {
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $route_setup_margin -skip_remap -skip_cell_moves
        repair_timing -hold -hold_margin $route_hold_margin
        detailed_placement
        global_route -end_incremental
        if {[report_slack "round $round"] >= $route_setup_goal} {
            break
        }
    }

    global_route -start_incremental
    repair_constant_nets
    detailed_placement
    global_route -end_incremental

    # Protect the gates against antennas
    set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
    global_connect
    check_placement
    set setup [report_slack repaired]
    puts "Antenna repair: $diodes diodes"
    report_design_area
    if {$setup < $route_setup_limit} {
        stop [format "setup slack %.3f ns on the global routes is below %.3f ns" $setup $route_setup_limit]
    }
    write_db $results/7_1_grt.odb
}

if {$step eq "detailed"} {
    # Route in detail
    detailed_route -output_drc $results/reports/7_route_drc.rpt -verbose 1
    puts "Detailed route: [detailed_route_num_drvs] router violations"
    write_db $results/7_route.odb
    write_def $results/7_route.def
}

if {$step eq "finish"} {
    # Time the routed wires with the GDS's metal fill
    # The fill is extracted as grounded wires, which bounds its load from
    # above, so the repair below also holds once the fill is drawn.
    read_fill_extraction 7_route
    puts [format "Routed: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

    # Repair limits, setup and hold on the routed wires
    # The few cells that this changes are routed incrementally.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $finish_setup_margin -skip_remap -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin
    repair_constant_nets
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/reports/7_2_repair_drc.rpt -verbose 1
    source $routed_repair_hook
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $results/reports/7_2_repair_antenna.rpt]
    puts [format "Repaired: setup %.3f ns, hold %.3f ns on the routed wires and estimates of the new ones" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    puts "Repaired: $violations router violations, $antennas antenna violations"
    write_db $results/7_2_repair.odb
    write_def $results/7_2_repair.def
}

if {$step eq "eco"} {
    # Time the repaired layout with the GDS's metal fill
    # The routed repair times its last wires on its own extraction, which
    # read up to 0.25 ns better at the slow corner than the extraction that
    # the reports and sign-off use, and the fill comes on top of that. This
    # step repairs on the repaired layout's own extraction with the fill.
    read_fill_extraction 7_2_repair
    puts [format "Repaired layout with fill: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

    # Repair the late paths, then mend hold
    # Logic is neither rebuilt nor copied, so that only the nets of the
    # changed, added and moved cells are routed again. Sizing and pin swaps
    # alone left the worst path 0.01 ns short on the layout of release 1.4.
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/reports/final_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $results/reports/final_antenna.rpt]
    puts [format "ECO: setup %.3f ns, hold %.3f ns on the extraction with fill and estimates of the changed nets" \
        [sta::worst_slack -max] [sta::worst_slack -min]]

    # Fill every empty site
    filler_placement $fill_cells
    global_connect
    check_placement

    # Write the final views
    write_db $results/final.odb
    write_def $results/final.def
    write_verilog -remove_cells $fill_cells $results/final.v

    # Write the spare-cell map from the final layout
    set map [open $results/spares.tsv w]
    puts $map "group\tinstance\tcell\tx_um\ty_um\torient"
    set spare_cells 0
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort -dictionary $names] {
        set inst [$block findInst $name]
        regexp {^(spare_\d+)_} $name -> group
        set box [$inst getBBox]
        puts $map [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $group $name [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
        incr spare_cells
    }
    close $map
    puts "Spare map: $spare_cells cells in $results/spares.tsv"

    # Report the routed layout
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && [$master getName] ni $fill_cells} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    puts [format "Final: %d router violations, %d antenna violations, %d cells of %.0f um2 without fill, %.1f%% of the core with the macros" \
        $violations $antennas $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
