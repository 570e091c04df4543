# Spare-cell groups

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the placed design
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the core and the macros
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# Index the row pieces by row
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
array set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([$box yMin] / double($dbu) - $core_y0) / $row_height))}]
    lappend row_pieces($index) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# Tell whether a group fits at a point
# The point needs a row piece with room on both sides, and the rows above
# and below as well, since a group takes a few rows once legalized.
proc row_has_room {index x} {
    global row_pieces spare_row_margin
    if {![info exists row_pieces($index)]} {
        return 0
    }
    foreach piece $row_pieces($index) {
        lassign $piece x0 x1
        if {$x >= $x0 + $spare_row_margin && $x <= $x1 - $spare_row_margin} {
            return 1
        }
    }
    return 0
}

proc fits {x y} {
    global core_y0 row_height
    set index [expr {int(floor(($y - $core_y0) / $row_height))}]
    foreach offset {-1 0 1} {
        if {![row_has_room [expr {$index + $offset}] $x]} {
            return 0
        }
    }
    return 1
}

# Find the nearest point with room, searching outward in rings
proc nearest_room {x y} {
    if {[fits $x $y]} {
        return [list $x $y]
    }
    set step 4.0
    for {set ring 1} {$ring <= 60} {incr ring} {
        set radius [expr {$ring * $step}]
        set count [expr {max(8, int(6.2832 * $radius / $step))}]
        for {set k 0} {$k < $count} {incr k} {
            set angle [expr {6.2832 * $k / $count}]
            set point_x [expr {$x + $radius * cos($angle)}]
            set point_y [expr {$y + $radius * sin($angle)}]
            if {[fits $point_x $point_y]} {
                return [list $point_x $point_y]
            }
        }
    }
    return {}
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc near_any {point spots limit} {
    foreach spot $spots {
        if {[distance $point $spot] < $limit} {
            return 1
        }
    }
    return 0
}

# Plan spots along the long edges of every macro
# A spot sits just outside the halo, every at most one grid step along the
# edge, where rows continue; this covers the strips and both sides of each
# channel.
set spots {}
foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    set count [expr {int(ceil(($x1 - $x0) / $spare_grid_limit))}]
    set step [expr {($x1 - $x0) / $count}]
    foreach y [list [expr {$y0 - $macro_halo - $spare_edge_offset}] [expr {$y1 + $macro_halo + $spare_edge_offset}]] {
        if {$y < $core_y0 || $y > $core_y1} {
            continue
        }
        for {set k 0} {$k < $count} {incr k} {
            set point [list [expr {$x0 + ($k + 0.5) * $step}] $y]
            if {[fits {*}$point] && ![near_any $point $spots [expr {$step / 2.0}]]} {
                lappend spots $point
            }
        }
    }
}
set edge_spots [llength $spots]

# Plan the grid over the logic areas
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_grid_limit))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_grid_limit))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set point [list [expr {$core_x0 + ($i + 0.5) * $pitch_x}] [expr {$core_y0 + ($j + 0.5) * $pitch_y}]]
        if {[near_any $point $spots $spare_merge]} {
            continue
        }
        set room [nearest_room {*}$point]
        if {$room ne "" && ![near_any $room $spots $spare_merge]} {
            lappend spots $room
        }
    }
}
puts [format "Planned %d spare groups: %d along macro edges, %d on the %.1f x %.1f um grid" \
    [llength $spots] $edge_spots [expr {[llength $spots] - $edge_spots}] $pitch_x $pitch_y]

# Make a group at a spot
# Cells start at the spot and the legalizer spreads them over the nearest
# free sites. The flop's clock stays open until the tree stage.
set groups {}
proc make_group {spot} {
    global block db dbu groups spare_gates spare_flop_master spare_tie_master spare_tie_loads
    set group [llength $groups]
    set prefix "spare_$group"
    set x [expr {round([lindex $spot 0] * $dbu)}]
    set y [expr {round([lindex $spot 1] * $dbu)}]
    set members {}
    set inputs {}
    foreach {kind master count} $spare_gates {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$k"]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] "${prefix}_flop"]
    lappend members $flop
    lappend inputs [$flop findITerm D] [$flop findITerm RESET_B]

    set tie_count [expr {int(ceil([llength $inputs] / double($spare_tie_loads)))}]
    for {set t 0} {$t < $tie_count} {incr t} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] "${prefix}_tie_$t"]
        set net [odb::dbNet_create $block "${prefix}_low_$t"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$t * $spare_tie_loads}] [expr {($t + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $tie
    }

    set offset 0
    foreach inst $members {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
    lappend groups [list $prefix $spot $members]
}

foreach spot $spots {
    make_group $spot
}
global_connect

# Legalize, then check the reach
# Every sample point of the core, macros included, must lie within reach of
# a group's centre, with a margin. Where one does not, a group goes at the
# nearest room to the worst point and the check repeats.
proc group_centre {members} {
    global dbu
    set x 0.0
    set y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $members]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc samples {low high} {
    global spare_sample_step
    set values {}
    for {set value $low} {$value < $high} {set value [expr {$value + $spare_sample_step}]} {
        lappend values $value
    }
    lappend values $high
    return $values
}

proc worst_point {} {
    global groups core_x0 core_y0 core_x1 core_y1
    set centres {}
    foreach group $groups {
        lappend centres [group_centre [lindex $group 2]]
    }
    set worst {0 {}}
    foreach x [samples $core_x0 $core_x1] {
        foreach y [samples $core_y0 $core_y1] {
            set nearest 1e9
            foreach centre $centres {
                set reach [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$reach < $nearest} {
                    set nearest $reach
                }
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest [list $x $y]]
            }
        }
    }
    return $worst
}

for {set round 0} {$round < 10} {incr round} {
    detailed_placement
    lassign [worst_point] reach point
    puts [format "Spare reach after round %d: %.1f um at (%.1f, %.1f)" $round $reach {*}$point]
    if {$reach <= $spare_reach - $spare_reach_margin} {
        break
    }
    make_group [nearest_room {*}$point]
}
if {$reach > $spare_reach} {
    error [format "a core point lies %.1f um from the nearest spare group" $reach]
}

# Hold the groups in place
# Gates and ties are kept from repair. The flop is not, since the tree
# builder stops at a register that it may not touch.
foreach group $groups {
    foreach inst [lindex $group 2] {
        $inst setPlacementStatus FIRM
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
}

# Write the spare-cell map
set map [open $results/spares.tsv w]
puts $map "group\tinstance\tcell\tx_um\ty_um\torient"
foreach group $groups {
    lassign $group prefix spot members
    foreach inst $members {
        set box [$inst getBBox]
        puts $map [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $prefix [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }
}
close $map
set cell_count 0
foreach group $groups {
    incr cell_count [llength [lindex $group 2]]
}
puts [format "Placed %d spare groups, %d cells; farthest core point %.1f um from a group" \
    [llength $groups] $cell_count $reach]

# Save the groups
check_placement
write_db $results/5_1_spares.odb
