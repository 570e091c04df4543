# Hand-off views at one corner

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set corner [flow_env VIEW_CORNER typ]
set def_file [flow_env VIEW_DEF $results/final.def]
set view_sdc [flow_env VIEW_SDC build/release/timing_model.sdc]
set folder [flow_env VIEW_DIR build/views]
set name $corner_names($corner)
file mkdir $folder

# Read the layout with this corner's libraries alone
read_views
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $def_file
source $rc_file

# Read the wires
# The kit gives one set of extraction rules, so a routed layout has one
# nominal SPEF, and that file is handed on. The slow and fast models read a
# scratch copy with the capacitance scaled for the corner, as sign-off
# scales it. A layout that is only placed is timed on estimates.
set nominal_spef [flow_env VIEW_SPEF ""]
set scratch [flow_env VIEW_SCRATCH build/release/views]
if {$nominal_spef ne "" && $corner_capacitance($corner) == 1.0} {
    read_spef $nominal_spef
    puts "Read $nominal_spef unscaled"
} elseif {$nominal_spef ne ""} {
    file mkdir $scratch
    set spef $scratch/$top.$name.spef
    set in [open $nominal_spef]
    set out [open $spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $corner_capacitance($corner) PF"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        error "no capacitance unit line in $nominal_spef"
    }
    read_spef $spef
    puts "Read $nominal_spef with its capacitance times $corner_capacitance($corner)"
} else {
    estimate_parasitics -placement
    puts "No extraction: timing on placement estimates"
}

# Constrain the built clock tree
set ::clock_tree_built [design_is_routed]
read_sdc $view_sdc

# Write the timing model
set liberty $folder/$top.$name.lib
write_timing_model -library_name ${top}_$name -cell_name $top $liberty
puts "Wrote $liberty"

# Report the worst paths behind the model
report_checks -path_delay min_max -format end -group_path_count 5

# Write the abstract with the typical corner
if {$corner eq "typ"} {
    set lef $folder/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "Wrote $lef"
}
