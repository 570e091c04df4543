# Design of one stage at one corner in one mode, for the reports

# Read the design at one corner in one mode
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $results/$database.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
source $rc_file
set block [ord::get_db_block]

# Read the wires
# A placed stage is timed on estimates. A routed one reads the nominal
# extraction of its DEF, with the capacitance scaled for the corner.
if {[design_is_routed]} {
    if {![file exists $extraction]} {
        error "report: no extraction $extraction for the routed stage $database"
    }
    scale_spef $extraction $corner $scaled_spef
    read_spef $scaled_spef
} else {
    estimate_parasitics -placement
}
