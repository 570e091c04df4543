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

# Point at a distance along the planned route back from a load
# The route leaves the driver across, then runs up or down to the load, so
# walking back from the load takes the upright leg first.
proc route_point {from to distance} {
    lassign $from x1 y1
    lassign $to x2 y2
    set upright [expr {abs($y2 - $y1)}]
    if {$distance <= $upright} {
        return [list $x2 [expr {$y2 + ($y1 > $y2 ? $distance : -$distance)}]]
    }
    set across [expr {$distance - $upright}]
    return [list [expr {$x2 + ($x1 > $x2 ? $across : -$across)}] $y1]
}

proc in_macro {point} {
    global reset_tree_macros reset_tree_macro_halo
    lassign $point x y
    foreach box $reset_tree_macros {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $reset_tree_macro_halo && $x < $x2 + $reset_tree_macro_halo
                && $y > $y1 - $reset_tree_macro_halo && $y < $y2 + $reset_tree_macro_halo} {
            return 1
        }
    }
    return 0
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Corner of a detour round a macro that an upright leg would cross
# The route runs up or down at the load's x, and signal wires cannot run
# upright over a macro, so the router takes such a leg round the macro's
# nearer end. The corner beside that end at the load's height is returned,
# or nothing when the leg crosses no macro. An end whose own upright leg
# would cross another macro is taken only when no end is clear, since the
# router would take that leg round the other macro too.
proc detour_corner {from to} {
    global reset_tree_macros reset_tree_macro_halo
    lassign $from x1 y1
    lassign $to x2 y2
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    set best {}
    set best_clear {}
    foreach box $reset_tree_macros {
        lassign $box left bottom right top
        if {$x2 <= $left || $x2 >= $right || $high <= $bottom || $low >= $top} {
            continue
        }
        foreach side [list [expr {$left - 2 * $reset_tree_macro_halo}] [expr {$right + 2 * $reset_tree_macro_halo}]] {
            set length [expr {abs($x1 - $side) + abs($y1 - $y2) + abs($side - $x2)}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length [list $side $y2]]
            }
            if {![upright_crosses $side $low $high] && ($best_clear eq "" || $length < [lindex $best_clear 0])} {
                set best_clear [list $length [list $side $y2]]
            }
        }
    }
    if {$best_clear ne ""} {
        return [lindex $best_clear 1]
    }
    return [lindex $best 1]
}

# Whether an upright leg at x between two heights crosses a macro
proc upright_crosses {x low high} {
    global reset_tree_macros
    foreach box $reset_tree_macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $high > $bottom && $low < $top} {
            return 1
        }
    }
    return 0
}

# Spot for a repeater on the route, off the macros
# Cells cannot stand on a macro, so the spot moves back toward the load in
# steps until it is clear, or forward past the macro if that reaches the load.
# A route that lies over a macro all the way gets its repeater at the driver,
# with the whole edge below it.
proc repeater_spot {from to distance} {
    global reset_tree_step
    set length [distance $from $to]
    for {set at $distance} {$at > 0} {incr at -$reset_tree_step} {
        set point [route_point $from $to $at]
        if {![in_macro $point]} {
            return [list $at $point]
        }
    }
    for {set at $distance} {$at < $length} {incr at $reset_tree_step} {
        set point [route_point $from $to $at]
        if {![in_macro $point]} {
            return [list $at $point]
        }
    }
    return [list $length $from]
}

# Add a repeater that drives some pins from a spot
proc add_repeater {name spot pins} {
    global block db reset_tree_cells repeaters repeater_count
    set master [$db findMaster [lindex $reset_tree_cells 0]]
    set index [incr repeater_count($name)]
    set buffer [odb::dbInst_create $block $master ${name}_reset_repeater_$index]
    set net [odb::dbNet_create $block ${name}_reset_net_repeater_$index]
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    lassign $spot x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend repeaters $buffer
    return [$buffer findITerm A]
}

# Repeat a net so that no driver holds more than the reach of wire
# The loads are joined by a spanning tree of planned routes from the driver.
# Walking it from the far ends, a repeater goes on an edge where the wire
# below would pass the reach, and at a branch point where the branches
# together pass it. Returns the pins and wire that the parent still drives.
# A repeater that drives more than the reach, past a macro, is noted in
# long_edges with the planned wire below it.
proc repeat_node {name node} {
    global tree_nodes tree_children reset_tree_reach long_edges
    lassign [dict get $tree_nodes $node] point pin
    set pins [expr {$pin eq "" ? {} : [list $pin]}]
    set branches {}
    foreach child [dict get $tree_children $node] {
        lassign [repeat_node $name $child] child_pins wire
        set here [lindex [dict get $tree_nodes $child] 0]
        set edge [distance $point $here]
        while {$wire + $edge > $reset_tree_reach} {
            lassign [repeater_spot $point $here [expr {max($reset_tree_reach - $wire, 0)}]] moved spot
            if {$moved == 0 && $wire == 0} {
                break
            }
            set child_pins [list [add_repeater $name $spot $child_pins]]
            if {$wire + $moved > $reset_tree_reach} {
                lappend long_edges [list [expr {$wire + $moved}] [[[lindex $child_pins 0] getInst] getName]]
            }
            set wire 0
            set here $spot
            set edge [distance $point $here]
        }
        lappend branches [list [expr {$wire + $edge}] $child_pins]
    }
    set total 0
    foreach branch $branches {
        set total [expr {$total + [lindex $branch 0]}]
    }
    foreach branch [lsort -integer -decreasing -index 0 $branches] {
        lassign $branch wire branch_pins
        if {$total > $reset_tree_reach && $wire > 0} {
            set branch_pins [list [add_repeater $name $point $branch_pins]]
            set total [expr {$total - $wire}]
        }
        lappend pins {*}$branch_pins
    }
    return [list $pins $total]
}

proc repeat_net {name net} {
    global tree_nodes tree_children
    set driver [$net getFirstOutput]
    set tree_nodes [dict create 0 [list [location [$driver getInst]] ""]]
    set index 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set tree_nodes [incr index] [list [location [$iterm getInst]] $iterm]
        }
    }

    # Spanning tree from the driver, nearest first
    set tree_children [dict create 0 {}]
    set reached {0}
    set left [lrange [dict keys $tree_nodes] 1 end]
    while {[llength $left]} {
        set best {}
        foreach node $left {
            set point [lindex [dict get $tree_nodes $node] 0]
            foreach parent $reached {
                set length [distance [lindex [dict get $tree_nodes $parent] 0] $point]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $parent $node]
                }
            }
        }
        lassign $best length parent node
        dict lappend tree_children $parent $node
        dict set tree_children $node {}
        lappend reached $node
        set left [lsearch -all -inline -not -exact $left $node]
    }
    # Route edges round the macros that they would cross upright
    # Each such edge gets a node without a pin at the detour's corner, so
    # that its planned wire and its repeaters follow the detour.
    foreach parent [dict keys $tree_children] {
        set children {}
        foreach child [dict get $tree_children $parent] {
            set corner [detour_corner [lindex [dict get $tree_nodes $parent] 0] [lindex [dict get $tree_nodes $child] 0]]
            if {$corner ne ""} {
                set node [incr index]
                dict set tree_nodes $node [list $corner ""]
                dict set tree_children $node [list $child]
                set child $node
            }
            lappend children $child
        }
        dict set tree_children $parent $children
    }

    lassign [repeat_node $name 0] pins wire
    foreach iterm $pins {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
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

    # Legalize the levels before planning their routes
    # A buffer at the centre of its loads can stand over a macro. In run r13
    # the routes from two such points lay over u_colrec_ram3 all the way, so
    # core_reset_repeater_65 went to the driver with 539 um of wire below it.
    detailed_placement

    # Repeat the long nets, top level first
    global repeaters long_edges reset_tree_max_wire_um dbu
    set repeaters {}
    set long_edges {}
    foreach buffer [lreverse $tree_buffers] {
        repeat_net $name [[$buffer findITerm X] getNet]
    }
    set longest [lindex [lsort -real -decreasing -index 0 $long_edges] 0]
    set summary [format "Reset tree %s: %d sinks, %d buffers (%d removed), %d levels, buffers by level from the mux %s, loads %s, %d repeaters, %d of them past a macro over the reach" \
        $name $sink_count [llength $tree_buffers] $removed [expr {$level - 1}] [join $counts /] [join $fanouts /] [llength $repeaters] [llength $long_edges]]
    if {$longest ne ""} {
        lassign $longest wire repeater
        append summary [format ", the longest %s with %.0f um" $repeater [expr {$wire / double($dbu)}]]

        # Stop on a planned wire that the router's bound cannot hold
        if {$wire > $reset_tree_max_wire_um * $dbu} {
            error [format "the %s reset tree plans %.0f um of wire below %s, more than the route bound of %.0f um" \
                $name [expr {$wire / double($dbu)}] $repeater $reset_tree_max_wire_um]
        }
    }
    return [list $root_net [concat $tree_buffers $repeaters] $summary]
}

# Build the trees
set reset_tree_reach [expr {round($reset_tree_reach_um * $dbu)}]
set reset_tree_macro_halo [expr {round(5.0 * $dbu)}]
set reset_tree_step [expr {round(10.0 * $dbu)}]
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
# A repeater takes at least the repeater cell, because on its short net the
# driver's strength, more than the wire, holds the net against its
# neighbours.
set repeater_floor [lsearch -exact $reset_tree_cells $reset_tree_repeater_cell]
foreach buffer $reset_buffers {
    set load [get_property [get_nets [[[$buffer findITerm X] getNet] getName]] capacitance]
    foreach {cell limit} $reset_tree_cells {
        if {$load <= $limit} {
            break
        }
    }
    if {[string match *_reset_repeater_* [$buffer getName]]
            && [lsearch -exact $reset_tree_cells $cell] < $repeater_floor} {
        set cell $reset_tree_repeater_cell
    }
    $buffer swapMaster [$db findMaster $cell]
}
detailed_placement
estimate_parasitics -placement

# Keep the trees' nets from later repair
# Freed after the placement's repair, the nets were chained again by the
# later stages (35 buffers deep). Repair may still size the tree's levels.
# Keeping every buffer turned the clock tree builder to inverters (run r06),
# so only the repeaters are kept. Placement's repair had sized 128 of 145
# repeaters below the repeater cell in run r13.
foreach buffer $reset_buffers {
    lappend reset_nets [[$buffer findITerm X] getNet]
}
foreach net $reset_nets {
    $net setDoNotTouch 1
}
foreach buffer $reset_buffers {
    if {[string match *_reset_repeater_* [$buffer getName]]} {
        set_dont_touch [$buffer getName]
    }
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
