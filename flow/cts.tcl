# Clock trees and timing repair

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the design at both corners and in both modes
read_corner_libraries
read_db $results/5_1_spares.odb
read_modes
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
estimate_parasitics -placement

# Find the centre of some instances, in microns
proc centre {insts} {
    global dbu
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]]
}

# Drive some loads through a new buffer placed at their centre
proc buffer_between {name loads cell} {
    global block
    set pins [get_pins [lmap load $loads {lindex $load 1}]]
    set insts [lmap load $loads {lindex $load 0}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [centre $insts] \
        -buffer_name $name -net_name $name]
    return [$block findInst [get_full_name $buffer]]
}

# Read a pin's latest arrival over all scenes
proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Tell whether a buffer hangs on the clock pad through buffers alone
# The tree builder may start the tree with inverters, so pairs of them count
# as buffers, and a net behind an odd number is left out.
proc on_free_clock {inst} {
    global root_net
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set input [$inst findITerm A]
        set master [[$inst getMaster] getName]
        if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
        if {$net eq $root_net} {
            return [expr {!$inverted}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# Count the loads of a net
proc clock_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Average some values
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Build the output branch
# The out_clk divider and the output port flops share one ungated branch,
# split by height into leaves, so that the data and the forwarded clock
# leave on the same clock edge. The tree builder takes the branch's root for
# one sink and builds nothing below it.
set out_flops {}
foreach inst [$block getInsts] {
    if {[regexp $out_branch_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend out_flops $inst
    }
}
if {[llength $out_flops] != $out_branch_flops} {
    error "expected $out_branch_flops flops on the output branch, found [llength $out_flops]"
}
set out_flops [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $out_flops]
set count [llength $out_flops]
set leaves {}
for {set leaf 0} {$leaf < $out_branch_leaves} {incr leaf} {
    set part [lrange $out_flops [expr {$leaf * $count / $out_branch_leaves}] \
        [expr {($leaf + 1) * $count / $out_branch_leaves - 1}]]
    lappend leaves [buffer_between out_clock_leaf_$leaf \
        [lmap flop $part {list $flop "[$flop getName]/CLK"}] $branch_buffer]
}
set root [buffer_between out_clock_root [lmap leaf $leaves {list $leaf "[$leaf getName]/A"}] $branch_buffer]
set branch_nets {}
foreach buffer [concat $leaves [list $root]] {
    lappend branch_nets [[[$buffer findITerm X] getNet] getName]
    set_dont_touch [$buffer getName]
}
detailed_placement
set_cts_config -skip_nets $branch_nets
puts "Output branch: [llength $out_flops] flops on [llength $leaves] leaves"

# Take the test clock off the pixel clock mux
# The tree builder follows clk through the mux and would balance the pixel
# domain against the core tree. Without it the pixel domain gets a short
# tree of its own from the west pads; the test clock joins after the tree.
set pixel_mux [$block findInst u_core.u_clk_rst.u_pixel_clk_mux.u_cell]
set test_clock_pin [$pixel_mux findITerm A1]
$test_clock_pin disconnect

# Build the trees
# Copies of the pixel clock mux would each need the test clock again, so
# the builder makes no copies of gates. The leaves aim at the slew of the
# settings, not the libraries' sharper one.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -no_gate_clones \
    -max_slew $cts_leaf_slew

# Give the spare flops a tree of their own
# Spares on the functional tree would each take a balanced branch, or load
# a leaf with a long wire. Their own small tree hangs on a clock gate of its
# own behind a unit gate, with its enables on a tie-low cell, so that the
# spare tree stays still until an ECO ties the enable high.
set db [ord::get_db]
set unit_gate [$block findInst $spare_clock_unit_gate]
set unit_net [[$unit_gate findITerm GCLK] getNet]
set spare_gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate_cell] spare_clock_gate]
set spare_tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_clock_tie]
set enable_net [odb::dbNet_create $block spare_clock_enable]
set gated_net [odb::dbNet_create $block spare_clock_gated]
[$spare_tie findITerm L_LO] connect $enable_net
[$spare_gate findITerm GATE] connect $enable_net
[$spare_gate findITerm SCE] connect $enable_net
[$spare_gate findITerm CLK] connect $unit_net
[$spare_gate findITerm GCLK] connect $gated_net
$enable_net setDoNotTouch 1
set unit_box [$unit_gate getBBox]
set offset 0
foreach inst [list $spare_gate $spare_tie] {
    $inst setLocation [expr {[$unit_box xMax] + $offset}] [$unit_box yMin]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
}
global_connect

set spare_pins {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        [$inst findITerm CLK] connect $gated_net
        lappend spare_pins [$inst getName]/CLK
    }
}
set feed [buffer_between spare_clock [lmap pin $spare_pins {list $spare_gate $pin}] $spare_clock_buffer]
detailed_placement
clock_tree_synthesis -clk_nets [[[$feed findITerm X] getNet] getName] \
    -sink_clustering_size $cts_cluster_size -no_gate_clones
puts "Spare tree: [llength $spare_pins] spare flops from [$spare_gate getName], behind [$unit_gate getName], enable tied low"

# Time from the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Put the test clock back on the mux
# It takes a net of the ungated tree near the mux, one with room for a
# load, chosen so that in scan shift the pixel domain comes near the core's
# mean latency. The few closest by estimate are tried, each with its wire.
set mux_name [$pixel_mux getName]
set core_arrivals {}
set pixel_arrivals {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] findMTerm Q] eq "NULL"} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk" in $clocks} {
        lappend core_arrivals [get_property $pin arrival_max_rise]
    } elseif {"pix_clk" in $clocks} {
        lappend pixel_arrivals [get_property $pin arrival_max_rise]
    }
}
set core_mean [mean $core_arrivals]
set mux_delay [expr {[pin_arrival $mux_name/X] - [pin_arrival $mux_name/A0]}]
set below_mux [expr {[mean $pixel_arrivals] - [pin_arrival $mux_name/X]}]
set target [expr {$core_mean - $below_mux - $mux_delay}]

lassign [centre [list $pixel_mux]] mux_x mux_y
set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst findITerm X] eq "NULL" || ![on_free_clock $inst]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {[clock_loads $net] >= $cts_cluster_size} {
        continue
    }
    lassign [centre [list $inst]] x y
    if {hypot($x - $mux_x, $y - $mux_y) <= $test_clock_reach} {
        lappend candidates [list [expr {abs([pin_arrival [$inst getName]/X] - $target)}] $net]
    }
}
if {[llength $candidates] == 0} {
    error "no net of the ungated tree within $test_clock_reach um of the pixel clock mux"
}
set best {}
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    set net [lindex $candidate 1]
    $test_clock_pin connect $net
    estimate_parasitics -placement
    set shift_mean [expr {[pin_arrival $mux_name/A1] + $mux_delay + $below_mux}]
    set miss [expr {$shift_mean - $core_mean}]
    if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
        set best [list $miss $net]
    }
    $test_clock_pin disconnect
}
lassign $best miss test_clock_net
$test_clock_pin connect $test_clock_net
estimate_parasitics -placement
puts [format "Test clock from %s: pixel domain %+.3f ns off the core mean of %.3f ns in scan shift" \
    [$test_clock_net getName] $miss $core_mean]

# Repair setup, then hold
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Check the scan enable tree
# The test enable reaches every scan flop and clock gate, and sits under
# case analysis in both modes, so repair may leave a net of its tree over
# the fanout limit. Such a net hands its farthest loads to a new buffer.
proc scan_enable_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            lappend nets {*}[scan_enable_nets [$output getNet]]
        }
    }
    return $nets
}

proc split_net {net limit} {
    global block scan_splits
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set inst [$iterm getInst]
            lassign [centre [list $inst]] x y
            lappend loads [list $inst "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    if {[llength $loads] <= $limit} {
        return
    }
    lassign [centre [list $driver]] driver_x driver_y
    set far {}
    foreach load $loads {
        lassign $load inst pin x y
        lappend far [list [expr {hypot($x - $driver_x, $y - $driver_y)}] $inst $pin]
    }
    set moved [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {[llength $loads] - $limit}]]
    set name scan_enable_split_[incr scan_splits]
    set buffer [buffer_between $name [lmap load $moved {lrange $load 1 2}] sg13g2_buf_2]
    split_net [[$buffer findITerm X] getNet] $limit
}

set scan_splits 0
set scan_root [[[$block findInst u_core.u_clk_rst.u_test_enable_gate] findITerm X] getNet]
foreach net [scan_enable_nets $scan_root] {
    split_net $net $cts_cluster_size
}
if {$scan_splits > 0} {
    detailed_placement
}
set scan_fanout 0
set scan_pins 0
foreach net [scan_enable_nets $scan_root] {
    set loads [clock_loads $net]
    set scan_fanout [expr {max($scan_fanout, $loads)}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            incr scan_pins
        }
    }
}
puts "Scan enable tree: $scan_pins pins, at most $scan_fanout loads a net, $scan_splits nets split"
if {$scan_fanout > $cts_cluster_size} {
    error "the scan enable tree has a net of $scan_fanout loads"
}

# Report the result
report_cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Save the tree
write_db $results/6_cts.odb
