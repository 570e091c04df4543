# Set and reset nets that switching neighbours could flip

source flow/config.tcl
set_thread_count $threads

set corner [flow_env FLOW_REPORT_CORNER slow]
set mode func
set database [flow_env FLOW_REPORT_STAGE final]
set folder [flow_env FLOW_REPORT_FOLDER $results/reports]
set extraction $results/reports/${database}_fill.spef
set scaled_spef $folder/reset_crosstalk_${database}_$corner.spef
file mkdir $folder

# Read the final layout on the extraction with the metal fill
# The flow's last repair reads the same extraction, and the estimate on it
# named more nets than on the extraction without fill.
source [file join flow report_design.tcl]
set_dont_use $dont_use

set report [open $folder/reset_crosstalk_${database}_$corner.rpt w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Run the repair's estimate and read its warning
# laypnr's repair_design warns with RSZ-9971 and names only the worst net.
# A run without that warning has no flagged net; a warning that does not
# read as expected stops the report.
proc flagged_worst {} {
    sta::with_output_to_variable text {
        repair_design
    }
    if {![regexp {RSZ-9971} $text]} {
        return {}
    }
    if {![regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
            $text -> count name fraction]} {
        error "crosstalk: unread warning: [lindex [regexp -inline {[^\n]*RSZ-9971[^\n]*} $text] 0]"
    }
    return [list $count $name $fraction]
}

# Name the flagged nets one at a time
# Each named net's wires are taken out of this session, so that the next
# run names the next one; nothing is written back. The count and the worst
# figure are those of the first run, on the layout as routed.
say "Set and reset nets that switching neighbours could flip, $database layout with fill, $corner corner, mode $mode"
say [format "%-26s %8s %-14s %6s %10s %8s %8s" net figure driver loads "wire (um)" "HPWL" "pF"]
set block [ord::get_db_block]
set first {}
set names {}
while {[llength [set worst [flagged_worst]]]} {
    lassign $worst count name fraction
    if {$first eq ""} {
        set first $worst
    }
    if {$name in $names} {
        error "crosstalk: $name is named twice"
    }
    lappend names $name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "crosstalk: no net $name"
    }
    set driver "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / 1000.0}]
    set load [get_property [get_nets $name] capacitance]
    say [format "%-26s %8.2f %-14s %6d %10.0f %8.0f %8.3f" $name $fraction $driver \
        [expr {[$net getITermCount] - 1}] $length $span $load]
    # A repair after an unchanged timing graph estimates nothing, so the
    # net's load is set too, which marks the graph changed.
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set_load 0 [get_nets $name]
}
if {$first eq ""} {
    say "reset crosstalk: passed, no flagged net"
} else {
    lassign $first count name fraction
    say [format "reset crosstalk: failed, %d flagged nets, the worst %s at %.2f of the supply" $count $name $fraction]
}
close $report
if {$first ne ""} {
    exit 1
}
