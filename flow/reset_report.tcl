# Reset tree report of one corner and mode

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set stage [flow_env FLOW_REPORT_STAGE final]
set corner [flow_env FLOW_REPORT_CORNER slow]
set mode [flow_env FLOW_REPORT_MODE func]
set folder [flow_env FLOW_REPORT_FOLDER $results/reports]
set name reset_${stage}_${corner}_$mode
file mkdir $folder

# Read the design and its wires
set database $stage
set extraction $results/reports/$stage.spef
set scaled_spef $folder/${name}.spef
source [file join [file dirname [info script]] report_design.tcl]

set report [open $folder/$name.rpt w]

# Print a line and keep it in the report
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Walk a reset net down through its buffers
# Sinks are kept with the number of buffers above them, buffers and load
# counts by level from the mux.
proc walk {net level start} {
    global sinks buffers loads stage
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr count
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        keep stage [expr {$arrival - $start}] $pin_name max
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend buffers($level) $inst
            walk [[$inst findITerm X] getNet] [expr {$level + 1}] $arrival
        } else {
            lappend sinks [list $pin_name [expr {$level - 1}]]
        }
    }
    lappend loads([expr {$level - 1}]) $count
}

# Keep the extreme of some values, with where it lies
proc keep {variable value where compare} {
    upvar $variable kept
    if {$kept eq "" || ($compare eq "max" ? $value > [lindex $kept 0] : $value < [lindex $kept 0])} {
        set kept [list $value $where]
    }
}

say "Reset trees of $stage at the $corner corner, mode $mode"
set failures {}
set repeater_floor [lsearch -exact $reset_tree_cells $reset_tree_repeater_cell]
foreach {tree mux_name} $reset_trees {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "reset report: no reset mux $mux_name"
    }
    set sinks {}
    array unset buffers
    array unset loads
    set stage {}
    walk [[$mux findITerm X] getNet] 1 [get_property [get_pins $mux_name/X] arrival_max_rise]
    if {[llength $sinks] == 0} {
        error "reset report: $mux_name drives no sinks"
    }

    # Count buffers and loads by level
    set counts {}
    set most {}
    set buffer_count 0
    set foreign 0
    for {set level 0} {[info exists loads($level)]} {incr level} {
        lappend most [tcl::mathfunc::max {*}$loads($level)]
        if {$level > 0} {
            lappend counts [llength $buffers($level)]
            incr buffer_count [llength $buffers($level)]
            foreach inst $buffers($level) {
                if {![string match ${tree}_reset_* [$inst getName]]} {
                    incr foreign
                }
            }
        }
    }

    # Time the release edge from the mux output to each sink
    set mux_late [get_property [get_pins $mux_name/X] arrival_max_rise]
    set mux_early [get_property [get_pins $mux_name/X] arrival_min_rise]
    set depth 0
    set kinds {}
    foreach extreme {earliest latest slowest recovery removal} {
        set $extreme {}
    }
    foreach sink $sinks {
        lassign $sink pin_name level
        set depth [expr {max($depth, $level)}]
        dict incr kinds [lindex [split $pin_name /] end]
        set pin [get_pins $pin_name]
        keep earliest [expr {[get_property $pin arrival_min_rise] - $mux_early}] $pin_name min
        keep latest [expr {[get_property $pin arrival_max_rise] - $mux_late}] $pin_name max
        keep slowest [get_property $pin slew_max] $pin_name max
        keep recovery [get_property $pin slack_max_rise] $pin_name min
        keep removal [get_property $pin slack_min_rise] $pin_name min
    }
    say ""
    say [format "%s tree from %s: %d sinks (%s), %d buffers, %d of them not the tree's own, depth %d" \
        $tree $mux_name [llength $sinks] [join [lmap {pin count} $kinds {set pin "$count $pin"}] ", "] \
        $buffer_count $foreign $depth]
    say "  buffers by level [join $counts /], most loads a net by level [join $most /]"
    say [format "  release edge from the mux output: min %.3f ns at %s, max %.3f ns at %s" {*}$earliest {*}$latest]
    say [format "  slowest edge at a sink %.3f ns at %s" {*}$slowest]
    say [format "  slowest stage %.3f ns, from the driver's input to %s" {*}$stage]
    say [format "  recovery slack %.3f ns at %s" {*}$recovery]
    say [format "  removal slack %.3f ns at %s" {*}$removal]

    if {$depth > $reset_tree_max_stages} {
        lappend failures "the $tree tree is $depth buffers deep, more than $reset_tree_max_stages"
    }
    if {[lindex $latest 0] > $reset_release_budget_ns} {
        lappend failures [format "the %s tree's latest release edge %.3f ns is over the budget of %.2f ns" \
            $tree [lindex $latest 0] $reset_release_budget_ns]
    }
    if {$foreign > 0} {
        lappend failures "the $tree tree holds $foreign buffers that are not its own"
    }
    if {[tcl::mathfunc::max {*}$most] > $reset_tree_fanout} {
        lappend failures "a net of the $tree tree drives more than $reset_tree_fanout loads"
    }

    # Check the repeaters' cells and the upper nets' wire
    # The router's length bound gives way where it cannot be held, and repair
    # may size a repeater down, so both are read off the layout.
    set weak {}
    set long {}
    set longest {0.0 -}
    set measured 0
    foreach level [array names buffers] {
        foreach inst $buffers($level) {
            set cell [[$inst getMaster] getName]
            if {[string match ${tree}_reset_repeater_* [$inst getName]]
                    && [lsearch -exact $reset_tree_cells $cell] < $repeater_floor} {
                lappend weak "[$inst getName] ($cell)"
            }
            set net [[$inst findITerm X] getNet]
            if {![regexp $reset_tree_upper_nets [$net getName]]} {
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                lappend failures "the $tree tree's net [$net getName] has no routed wire"
                continue
            }
            set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
            incr measured
            keep longest $length [$net getName] max
            if {$length > $reset_tree_max_wire_um} {
                lappend long [format "%s (%.0f um)" [$net getName] $length]
            }
        }
    }
    say [format "  longest upper net %.0f um at %s, bound %.0f um; repeaters below %s: %d" \
        {*}$longest $reset_tree_max_wire_um $reset_tree_repeater_cell [llength $weak]]
    if {$measured == 0} {
        lappend failures "the $tree tree has no upper net to measure"
    }
    if {[llength $long]} {
        lappend failures "the $tree tree has [llength $long] upper nets over [format %.0f $reset_tree_max_wire_um] um: [join $long {, }]"
    }
    if {[llength $weak]} {
        lappend failures "the $tree tree has [llength $weak] repeaters below $reset_tree_repeater_cell: [join $weak {, }]"
    }
}

# Summarize the asynchronous checks and the rest
say ""
foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -path_group asynchronous -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "reset report: no $check path"
    }
    set path [lindex $paths 0]
    say [format "worst %s slack %.3f ns, %s -> %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[get_property $path slack] < 0.0} {
        lappend failures "$check slack is negative"
    }
}
say [format "setup WNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Give the verdict
say ""
if {[llength $failures]} {
    foreach failure $failures {
        say "reset trees: FAIL $failure"
    }
    close $report
    exit 1
}
say "reset trees: passed, at most $reset_tree_max_stages buffers deep, release edges within [format %.2f $reset_release_budget_ns] ns, $reset_tree_fanout loads a net, no foreign buffer, upper nets within [format %.0f $reset_tree_max_wire_um] um, repeaters of at least $reset_tree_repeater_cell, no negative recovery or removal slack"
close $report
