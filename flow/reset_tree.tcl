# Reset trees

# Find a macro that stands between items above and below it
# Signal wires cross a macro only along Metal5, so a net with loads on both
# sides of one detours round its end. The macro that overlaps the items'
# span the most is returned as its lower and upper edge, or nothing.
proc blocking_macro {items} {
    global reset_tree_macros
    set xs [lmap item $items {lindex $item 1}]
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set best {}
    set best_overlap 0
    foreach box $reset_tree_macros {
        lassign $box x1 y1 x2 y2
        set overlap [expr {min($x2, $high_x) - max($x1, $low_x)}]
        if {$overlap <= $best_overlap} {
            continue
        }
        set below 0
        set above 0
        foreach item $items {
            lassign $item object x y
            if {$x >= $x1 && $x <= $x2} {
                if {$y < $y1} {
                    incr below
                } elseif {$y > $y2} {
                    incr above
                }
            }
        }
        if {$below && $above} {
            set best [list $y1 $y2]
            set best_overlap $overlap
        }
    }
    return $best
}

# Split located items into groups of at most the fanout
# Items are {object x y}. A set that a macro divides is first cut along
# that macro, each side into as many groups as it needs. Otherwise the set
# is cut across its longer side, in shares that fill whole groups.
proc split_groups {items groups} {
    global reset_tree_fanout
    if {$groups == 1} {
        return [list $items]
    }
    set macro [blocking_macro $items]
    if {$macro ne ""} {
        set cut [expr {([lindex $macro 0] + [lindex $macro 1]) / 2}]
        set low {}
        set high {}
        foreach item $items {
            if {[lindex $item 2] < $cut} {
                lappend low $item
            } else {
                lappend high $item
            }
        }
        set result {}
        foreach side [list $low $high] {
            set side_groups [expr {([llength $side] + $reset_tree_fanout - 1) / $reset_tree_fanout}]
            lappend result {*}[split_groups $side $side_groups]
        }
        return $result
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set count [llength $items]
    set low_groups [expr {$groups / 2}]
    set high_groups [expr {$groups - $low_groups}]
    set share [expr {round(double($count) * $low_groups / $groups)}]
    set share [expr {min($share, $low_groups * $reset_tree_fanout)}]
    set share [expr {max($share, $count - $high_groups * $reset_tree_fanout)}]
    return [concat [split_groups [lrange $items 0 [expr {$share - 1}]] $low_groups] \
        [split_groups [lrange $items $share end] $high_groups]]
}

# Take the buffers off a reset net
# Timing-driven placement buffers the reset nets as chains, so these are
# taken out and every sink goes back on the mux output.
proc unbuffer_net {root_net} {
    set buffers {}
    set sinks {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root_net} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return [llength $buffers]
}

# Build one tree, level by level from the sinks up
# Each buffer stands at the centre of the loads it drives, and the last
# one beside the mux.
proc build_reset_tree {name mux_name} {
    global block db reset_tree_fanout reset_tree_cells reset_tree_max_depth
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "no reset mux $mux_name"
    }
    set root_net [[$mux findITerm X] getNet]
    set removed [unbuffer_net $root_net]
    set items {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [list $iterm {*}[location [$iterm getInst]]]
        }
    }
    set sink_count [llength $items]
    set master [$db findMaster [lindex $reset_tree_cells 0]]
    set tree_buffers {}
    set counts {}
    set fanouts {}
    for {set level 1} {[llength $items] > 1 || $level == 1} {incr level} {
        if {$level > $reset_tree_max_depth} {
            error "the $name reset tree needs more than $reset_tree_max_depth levels"
        }
        set groups [expr {([llength $items] + $reset_tree_fanout - 1) / $reset_tree_fanout}]
        set split [split_groups $items $groups]
        set groups [llength $split]
        set next {}
        set sizes {}
        foreach group $split {
            set buffer_name ${name}_reset_${level}_[llength $next]
            set buffer [odb::dbInst_create $block $master $buffer_name]
            # A net named like its driver reads as open in sign-off's extraction
            set net [odb::dbNet_create $block ${name}_reset_net_${level}_[llength $next]]
            [$buffer findITerm A] connect $root_net
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach item $group {
                lassign $item iterm item_x item_y
                $iterm disconnect
                $iterm connect $net
                incr x $item_x
                incr y $item_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            if {$groups == 1} {
                lassign [location $mux] x y
            }
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            lappend tree_buffers $buffer
            lappend sizes [llength $group]
        }
        set items $next
        set low [tcl::mathfunc::min {*}$sizes]
        set high [tcl::mathfunc::max {*}$sizes]
        set counts [linsert $counts 0 $groups]
        set fanouts [linsert $fanouts 0 [expr {$low == $high ? $high : "$low-$high"}]]
    }
    set summary [format "Reset tree %s: %d sinks, %d buffers (%d removed), depth %d, buffers by level from the mux %s, loads %s" \
        $name $sink_count [llength $tree_buffers] $removed [expr {$level - 1}] [join $counts /] [join $fanouts /]]
    return [list $root_net $tree_buffers $summary]
}

# Build the trees
set reset_tree_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend reset_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set reset_nets {}
set reset_buffers {}
set reset_summaries {}
foreach {name mux_name} $reset_trees {
    lassign [build_reset_tree $name $mux_name] root_net buffers summary
    lappend reset_nets $root_net
    lappend reset_buffers {*}$buffers
    lappend reset_summaries $summary
}
global_connect
detailed_placement
estimate_parasitics -placement

# Size each buffer for its load, leaves first
foreach buffer $reset_buffers {
    set load [get_property [get_nets [[[$buffer findITerm X] getNet] getName]] capacitance]
    foreach {cell limit} $reset_tree_cells {
        if {$load <= $limit} {
            break
        }
    }
    $buffer swapMaster [$db findMaster $cell]
}
detailed_placement
estimate_parasitics -placement

# Keep the trees' nets from later repair
# Freed after the placement's repair, the nets were chained again by the
# later stages (35 buffers deep). Repair may still size the buffers. Kept
# buffers turned the clock tree builder to inverters, which the test clock
# hookup cannot follow.
foreach buffer $reset_buffers {
    lappend reset_nets [[$buffer findITerm X] getNet]
}
foreach net $reset_nets {
    $net setDoNotTouch 1
}

# Report the trees on placement estimates
foreach summary $reset_summaries {
    puts $summary
}
set cells {}
set worst_slew 0.0
foreach buffer $reset_buffers {
    dict incr cells [[$buffer getMaster] getName]
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
    }
}
puts [format "Reset trees: %s, slowest edge %.3f ns on placement estimates" \
    [join [lmap {cell count} [lsort -stride 2 $cells] {set cell "$count $cell"}] ", "] $worst_slew]
