# Timing report of one corner and mode

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set stage [flow_env FLOW_REPORT_STAGE 6_cts]
set corner [flow_env FLOW_REPORT_CORNER slow]
set mode [flow_env FLOW_REPORT_MODE func]
# A stage may take its database from another, as final_fill does from final
set database [flow_env FLOW_REPORT_DB $stage]
set name ${stage}_${corner}_$mode
set folder $results/reports
file mkdir $folder

# Read the design and its wires
set extraction $folder/$stage.spef
set scaled_spef $folder/${stage}_$corner.spef
source [file join [file dirname [info script]] report_design.tcl]

# Average some values
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read a pin's latest arrival
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Find the registers on port paths, by clock
proc port_registers {} {
    set found {}
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name eq "rst_n"} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        }
        foreach end $ends {
            if {$direction eq "input"} {
                set pin [get_property $end endpoint]
                set clock [get_property $end endpoint_clock]
            } else {
                set pin [get_property $end startpoint]
                set clock [get_property $end startpoint_clock]
            }
            set inst [get_property $pin instance]
            if {$inst eq "" || $clock eq ""} {
                continue
            }
            set register [get_full_name $inst]
            foreach clock_pin {CLK A_CLK B_CLK GATE_N} {
                if {[llength [get_pins -quiet $register/$clock_pin]]} {
                    dict set found [get_name $clock] $register/$clock_pin 1
                    break
                }
            }
        }
    }
    return $found
}

# Open the report
set report [open $folder/$name.rpt w]

# Print a line and keep it in the report
proc say {text} {
    global report
    puts $text
    puts $report $text
}

say "Timing of $stage at the $corner corner, mode $mode"
say ""

# Summarize slack
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
say [format "setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
say [format "hold  WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]

# Measure the clock trees
foreach clock [all_clocks] {
    set values {}
    set earliest {}
    set latest {}
    set slowest {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]
            || [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] [get_name $clock]] < 0} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slowest eq "" || $slew > [lindex $slowest 0]} {
            set slowest [list $slew [get_full_name $pin]]
        }
        if {[string match spare_* [get_full_name $pin]]} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        lappend values $value
        if {$earliest eq "" || $value < [lindex $earliest 0]} {
            set earliest [list $value [get_full_name $pin]]
        }
        if {$latest eq "" || $value > [lindex $latest 0]} {
            set latest [list $value [get_full_name $pin]]
        }
    }
    if {[llength $values]} {
        say [format "clock %-8s %5d register pins but spares, latency mean %.3f ns, %.3f at %s, %.3f at %s" \
            [get_name $clock] [llength $values] [mean $values] {*}$earliest {*}$latest]
        say [format "clock %-8s slowest edge at a register, spares too, %.3f ns at %s" [get_name $clock] {*}$slowest]
    }
}
dict for {clock pins} [port_registers] {
    set values {}
    set names [dict keys $pins]
    foreach pin $names {
        lappend values [arrival $pin]
    }
    set centre [mean $values]
    set worst 0.0
    set worst_pin ""
    foreach pin $names value $values {
        if {abs($value - $centre) > abs($worst)} {
            set worst [expr {$value - $centre}]
            set worst_pin $pin
        }
    }
    say [format "clock %-8s %3d registers on port paths, mean latency %.3f ns, farthest %+.3f ns at %s" \
        $clock [llength $names] $centre $worst $worst_pin]
}

# Measure the output branch and the memories' early clocks
set branch {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp $out_branch_pattern [get_full_name [get_property $pin instance]]]} {
        lappend branch [get_property $pin arrival_max_rise]
    }
}
if {[llength $branch]} {
    say [format "output branch: %d flops, latency %.3f to %.3f ns" [llength $branch] \
        [tcl::mathfunc::min {*}$branch] [tcl::mathfunc::max {*}$branch]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {A B} {
        if {[$inst findITerm ${port}_CLK] eq "NULL"} {
            continue
        }
        set flops {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match ${port}_DOUT* [[$iterm getMTerm] getName]]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load getInst] ne $inst && [[$load getInst] findITerm CLK] ne "NULL"} {
                        lappend flops [arrival [[$load getInst] getName]/CLK]
                    }
                }
            }
        }
        if {[llength $flops]} {
            set clock_arrival [arrival [$inst getName]/${port}_CLK]
            say [format "memory %-34s %s_CLK %.3f ns, its %2d read flops %.3f ns later" [$inst getName] $port \
                $clock_arrival [llength $flops] [expr {[mean $flops] - $clock_arrival}]]
        }
    }
}
say ""

# Write the worst paths
sta::with_output_to_variable text {
    report_check_types -violators -max_slew -max_capacitance -max_fanout
    report_checks -path_delay max -group_path_count $report_paths -format end
    report_checks -path_delay min -group_path_count $report_paths -format end
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
    report_clock_skew
    report_clock_skew -hold
}
puts $report $text
close $report
puts "Wrote $folder/$name.rpt"
