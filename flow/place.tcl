# Placement, scan chains and timing repair

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read constraints and wire values
# The messages of the constraints are kept, so that a constraint that matches
# nothing fails the checks at the end.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# Find the rows beside a macro's pins
proc rows_facing {macro} {
    global block read_flop_rows
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    set facing {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_up} {
            set distance [expr {[$row_box yMin] - [$box yMax]}]
        } else {
            set distance [expr {[$box yMin] - [$row_box yMax]}]
        }
        if {$distance >= 0} {
            lappend facing [list $row $distance]
        }
    }
    set facing [lsort -integer -index 1 $facing]
    set nearest [lindex $facing 0 1]
    set rows {}
    foreach entry $facing {
        lassign $entry row distance
        if {$distance - $nearest < $read_flop_rows * [[$row getBBox] getDY]} {
            lappend rows $row
        }
    }
    return $rows
}

# Put each memory's read flops at its pins
# Every DOUT feeds one flop, and the memories' clock-to-output leaves the read
# path about 2 ns, so the flops take the rows beside the pins and hold them
# while the rest is placed. The nets between are kept from buffering.
set read_nets {}
set read_flop_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set flops {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop ne $macro && [[$flop getMaster] findMTerm SCD] ne "NULL"} {
                set pin_box [$iterm getBBox]
                lappend flops [list $flop [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
                lappend read_nets $net
            }
        }
    }

    set rows [rows_facing $macro]
    array unset row_end
    foreach entry [lsort -integer -index 1 $flops] {
        lassign $entry flop pin_x
        set width [[$flop getMaster] getWidth]
        set best {}
        foreach row $rows {
            set row_box [$row getBBox]
            set step [[$row getSite] getWidth]
            set x [expr {max($pin_x - $width / 2, [$row_box xMin])}]
            if {[info exists row_end($row)]} {
                set x [expr {max($x, $row_end($row))}]
            }
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $step - 1) / $step) * $step}]
            if {$x + $width > [$row_box xMax]} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $pin_x) + [lsearch $rows $row] * [$row_box getDY]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            error "no room for [$flop getName] beside [$macro getName]"
        }
        lassign $best cost row x
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        set row_end($row) [expr {$x + $width}]
        incr read_flop_count
    }
}
foreach net $read_nets {
    $net setDoNotTouch 1
}
puts "Placed $read_flop_count read flops at their memory pins"

# Put a receiver beside each pixel input pad
# The buffer takes the pad's loads and sits in the free row site nearest
# the pad's pin, among the rows within the receiver reach of the nearest
# row; the pad's net is kept from buffering, so that it stays that short.
# The centre of an instance or a pin
proc location {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

proc free_site_near {px py width taken} {
    global block dbu receiver_reach
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set x [expr {min(max($px - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
        set step [[$row getSite] getWidth]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $step) * $step}]
        set y_gap [expr {max([$row_box yMin] - $py, $py - [$row_box yMax], 0)}]
        lappend candidates [list [expr {abs($x + $width / 2 - $px) + $y_gap}] $row $x $step]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set reach [expr {[lindex $candidates 0 0] + round($receiver_reach * $dbu)}]
    set best {}
    foreach candidate $candidates {
        lassign $candidate cost row x step
        if {$cost > $reach} {
            break
        }
        set row_box [$row getBBox]
        set y0 [$row_box yMin]
        set y1 [$row_box yMax]
        # Walk along the row from the nearest site until a site is free
        for {set shift 0} {$shift <= round($receiver_reach * $dbu)} {incr shift $step} {
            set free 0
            foreach along [list [expr {$x + $shift}] [expr {$x - $shift}]] {
                if {$along < [$row_box xMin] || $along + $width > [$row_box xMax]} {
                    continue
                }
                set free 1
                foreach box $taken {
                    if {[overlaps $box $along $y0 [expr {$along + $width}] $y1]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set total [expr {$cost + $shift}]
                    if {$best eq "" || $total < [lindex $best 0]} {
                        set best [list $total $row $along]
                    }
                    break
                }
            }
            if {$free} {
                break
            }
        }
    }
    return $best
}

set receiver_cell [$db findMaster $receiver_master]
set receiver_width [$receiver_cell getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isPad]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set receiver_nets {}
foreach pad [$block getInsts] {
    set pad_name [$pad getName]
    set matched 0
    foreach pattern $receiver_pads {
        if {[string match $pattern $pad_name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set pad_pin [$pad findITerm p2c]
    set net [$pad_pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        error "the pad $pad_name drives nothing"
    }
    set name "pixel_receiver_[string range $pad_name [string length u_pad_] end]"
    set receiver [odb::dbInst_create $block $receiver_cell $name]
    # The net takes a name of its own, since a netlist may not give a wire
    # and a cell one name
    set receiver_net [odb::dbNet_create $block "${name}_out"]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $receiver_net
        }
    }
    [$receiver findITerm A] connect $net
    [$receiver findITerm X] connect $receiver_net

    lassign [location $pad_pin] px py
    set site [free_site_near $px $py $receiver_width $taken]
    if {$site eq ""} {
        error "no free site for $name within reach of $pad_name"
    }
    lassign $site cost row x
    set y [[$row getBBox] yMin]
    $receiver setOrient [$row getOrient]
    $receiver setLocation $x $y
    $receiver setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $receiver_width}] [[$row getBBox] yMax]]
    $net setDoNotTouch 1
    lappend receiver_nets $net
    puts [format "%s: %s at %.1f um of its pin" $pad_name $name [expr {$cost / double($dbu)}]]
}
if {[llength $receiver_nets] == 0} {
    error "no pad matches the receiver pads $receiver_pads"
}
puts "Placed [llength $receiver_nets] pixel input receivers beside their pads"

# Place globally
global_placement -density $place_density -routability_driven -timing_driven \
    -pad_left $place_pad_left -pad_right $place_pad_right

# Free the read flops and the receivers for legalization
foreach net [concat $read_nets $receiver_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Trace a flop's clock branch
# A branch is the first cell of the clock and reset unit, or the pad, met on
# the way back from a flop's clock pin, so that flops behind inferred gates
# join the unit gate above them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "port [$net getName]"
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isPad] || [string match *u_clk_rst* [$cell getName]]} {
            return [$cell getName]
        }
        set input NULL
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return [$cell getName]
        }
        set net [$input getNet]
    }
    return unknown
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops [list $inst {*}[location $inst]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "only $flop_count scan flops"
}

# Split the flops into balanced strips, west to east
# Chain i takes the i-th share of the flops by x, so that its strip lies over
# its own scan pads on the south side.
set flops [lsort -integer -index 1 $flops]
set strips {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    lappend strips [lrange $flops $first $last]
}

# Order a strip by clock branch, then by location
# Branches follow their centres from south to north, and each branch's flops
# run in a meander of horizontal bands, so consecutive flops sit close.
set band [expr {round($scan_band * $dbu)}]
proc order_strip {strip} {
    global band
    array set members {}
    foreach entry $strip {
        lappend members([clock_branch [lindex $entry 0]]) $entry
    }
    set branches {}
    foreach branch [array names members] {
        set sum 0
        foreach entry $members($branch) {
            incr sum [lindex $entry 2]
        }
        lappend branches [list $branch [expr {$sum / [llength $members($branch)]}]]
    }
    set ordered {}
    foreach pair [lsort -integer -index 1 $branches] {
        set keyed {}
        foreach entry $members([lindex $pair 0]) {
            lassign $entry inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set branch_order [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
        lappend ordered {*}[move_end_off_sync $branch_order]
    }
    return $ordered
}

# Keep a synchronizer's first stage off the end of a branch
# The end of a branch drives a lockup latch or the scan output port, a second
# path out of a flop that may go metastable.
proc move_end_off_sync {chain} {
    if {![first_sync_stage [lindex $chain end]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_sync_stage [lindex $chain $index]]} {
            set keeper [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $keeper]]
        }
    }
    error "a clock branch holds only synchronizer first stages"
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst neighbour} {
    lassign [location $neighbour] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc find_scan_out_gate {chain} {
    global block
    foreach inst [$block getInsts] {
        if {[regexp "u_scan_out_gate\\\[?$chain\\\]?\$" [$inst getName]]} {
            return $inst
        }
    }
    error "no scan output gate for chain $chain"
}

# Stitch the chains
# Where a chain passes from one clock branch to the next, a latch that is open
# while the launching clock is low holds the bit through the next high phase,
# so that a later branch still takes the right bit.
set lockup_cell [$db findMaster $lockup_master]
set tie_cell [$db findMaster $tie_high_master]
set chain_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [move_end_off_sync [order_strip [lindex $strips $chain]]]

    set previous_net [output_net [$block findInst u_pad_scan_in_$chain] p2c]
    set previous_flop NULL
    set lockups 0
    foreach flop $order {
        if {$previous_flop ne "NULL" && [clock_branch $previous_flop] ne [clock_branch $flop]} {
            set name "u_scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup_cell $name]
            set tie [odb::dbInst_create $block $tie_cell "${name}_tie"]
            place_beside $latch $previous_flop
            place_beside $tie $previous_flop
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie L_HI]
            set previous_net [output_net $latch Q]
            incr lockups
        }
        [$flop findITerm SCD] connect $previous_net
        set previous_net [output_net $flop Q]
        set previous_flop $flop
    }

    # Move the output gate's input from its tie to the chain's end
    set tail [[find_scan_out_gate $chain] findITerm B]
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set driver [driver_of $old_net]
        if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old_net
    }
    lappend chain_report [format "chain %d: %d flops, %d lockup latches, ends on %s" \
        $chain [llength $order] $lockups [[lindex $order end] getName]]
}
global_connect

# Record the chains
set chain_file [open $results/5_place_scan.rpt w]
foreach line $chain_report {
    puts $line
    puts $chain_file $line
}
close $chain_file

# Buffer the synchronized resets
source [file join [file dirname [info script]] reset_tree.tcl]

# Legalize and repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Save the placement
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

# Report timing at the slow corner
sta::with_output_to_variable timing_text {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
}
set report [open $results/5_place_timing.rpt w]
puts $report $timing_text
close $report
report_worst_slack -max
report_tns
report_design_area

# Estimate routing overflow
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.0
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $results/5_place_congestion.rpt

# Check legality and supplies
set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
        lappend failures "supply [$net getName] is not connected: $message"
    }
}

# Check the constraints
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

# A port that a generated clock is defined on carries that clock and no data,
# so it counts as no unconstrained endpoint.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
sta::with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set warning ""
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
        if {![regexp {unconstrained endpoint} $warning]} {
            lappend failures "timing setup: $warning"
        }
    } elseif {[regexp {^\s+(\S+)} $line -> item] && [regexp {unconstrained endpoint} $warning]} {
        if {$item ni $clock_sources} {
            lappend failures "unconstrained endpoint: $item"
        }
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "Placement checks passed"
