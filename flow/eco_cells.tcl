# Spare-cell ECO steps

# A patch in eco/ names its spare group, the cells it takes by role and the
# cells of the frozen netlist that it touches, then connects them with the
# procs below. On the routed layout the roles take the group's spare
# cells; on the synthesized netlist, which has no spares, cells of the same
# names and masters are created, so that both netlists carry one change.
# Every net whose pins change is kept in ::eco_touched for rerouting.
set eco_touched {}
set eco_new_nets {}

proc eco_touch {net} {
    global eco_touched
    if {$net ne "NULL" && [lsearch -exact $eco_touched $net] < 0} {
        lappend eco_touched $net
    }
}

# Take the group's cells for their roles
proc eco_take_cells {} {
    global block db eco_mode eco_group eco_cells eco_role
    foreach {role suffix master} $eco_cells {
        set name ${eco_group}_$suffix
        set inst [$block findInst $name]
        if {$eco_mode eq "layout"} {
            if {$inst eq "NULL"} {
                error "eco: no spare cell $name"
            }
            if {[[$inst getMaster] getName] ne $master} {
                error "eco: spare cell $name is a [[$inst getMaster] getName], not a $master"
            }
            # Free the inputs from their tie cell
            # The spare gates and tie nets are held from repair, which also
            # bars these edits, so the hold is lifted for the cell and for
            # each tie net while its pin is taken off.
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
                    set net [$iterm getNet]
                    if {![string match ${eco_group}_low_* [$net getName]]} {
                        error "eco: spare input $name/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
                    }
                    eco_touch $net
                    $net setDoNotTouch 0
                    $iterm disconnect
                    $net setDoNotTouch 1
                }
            }
        } else {
            if {$inst ne "NULL"} {
                error "eco: the netlist already holds a cell $name"
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        set eco_role($role) $inst
    }
}

# Find a cell of the frozen netlist and check its master
proc eco_anchor {role} {
    global block eco_anchors
    foreach {key name masters} $eco_anchors {
        if {$key eq $role} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name ($role)"
            }
            if {[[$inst getMaster] getName] ni $masters} {
                error "eco: $name ($role) is a [[$inst getMaster] getName], not one of $masters"
            }
            return $inst
        }
    }
    error "eco: no anchor $role"
}

proc eco_cell {role} {
    global eco_role
    return $eco_role($role)
}

# Net on an anchor's pin
proc eco_pin_net {role pin} {
    set net [[[eco_anchor $role] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [[eco_anchor $role] getName]/$pin is not connected"
    }
    return $net
}

# Make a net of the change
proc eco_net {name} {
    global block eco_new_nets
    if {[$block findNet $name] ne "NULL"} {
        error "eco: a net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    lappend eco_new_nets $net
    eco_touch $net
    return $net
}

# Put a pin on a net, or leave it open with an empty net
# Reset tree, tie and spare nets are held from repair, which also bars
# these edits, so each hold is lifted for the edit and then put back.
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set held {}
    foreach object [list $inst [$iterm getNet] $net] {
        if {$object ne "" && $object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    eco_touch [$iterm getNet]
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect $net
        eco_touch $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Loads of a net, driver left out
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock and reset of a spare flop
# On the layout the flop keeps its branch of the spare tree, which the unit
# clock gate of its reference flop feeds. Every net of the reference's reset
# tree near the flop has its fanout limit of loads, so the reset comes from
# the net of that tree, at any level, whose nearest pin is closest to the
# flop among those below the limit. On the netlist both come from the nets
# that the tree stage buffers.
proc eco_flop_clock_reset {flop reference} {
    global block eco_mode spare_clock_gate reset_tree_fanout
    set reset [[$reference findITerm RESET_B] getNet]
    if {$eco_mode eq "netlist"} {
        set gate [$block findInst $spare_clock_gate]
        eco_connect $flop CLK [[$gate findITerm GCLK] getNet]
        eco_connect $flop RESET_B $reset
        return
    }
    if {[[$flop findITerm CLK] getNet] eq "NULL"} {
        error "eco: spare flop [$flop getName] has no clock"
    }
    if {![regexp {^(\w+_reset_net)_\d+_\d+$} [$reset getName] -> tree]} {
        error "eco: [$reset getName] is not a net of a reset tree"
    }
    set box [$flop getBBox]
    set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![regexp "^${tree}_\\d+_\\d+\$" [$net getName]] || [llength [eco_loads $net]] >= $reset_tree_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $flop_x) + abs(([$box yMin] + [$box yMax]) / 2 - $flop_y)}]
            if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$net getName] < [$best getName])} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no net of $tree has room for another load"
    }
    eco_connect $flop RESET_B $best
    puts [format "ECO: %s takes its reset from %s, %d loads before, nearest pin %.1f um away" \
        [$flop getName] [$best getName] [expr {[llength [eco_loads $best]] - 1}] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Remove nets that the change left empty
# A tie cell whose inputs were all taken keeps its output net, so that every
# cell of the layout stays connected.
proc eco_drop_empty_nets {} {
    global eco_touched
    set kept {}
    foreach net $eco_touched {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            puts "ECO: net [$net getName] is left empty and removed"
            odb::dbNet_destroy $net
        } else {
            lappend kept $net
        }
    }
    set eco_touched $kept
}
