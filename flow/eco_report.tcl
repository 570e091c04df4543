# Timing of the ECO's paths at one corner in one mode

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set corner [flow_env FLOW_REPORT_CORNER slow]
set mode [flow_env FLOW_REPORT_MODE func]
set eco_dir [flow_env FLOW_ECO eco/alarm_hold]
set folder $results/reports
set name eco_paths_${corner}_$mode

# Read the ECO's layout and its wires
set database eco
set extraction $folder/eco.spef
set scaled_spef $folder/eco_paths_$corner.spef
source [file join [file dirname [info script]] report_design.tcl]
source $eco_dir/cells.tcl
source [file join [file dirname [info script]] eco_cells.tcl]

set report [open $folder/$name.rpt w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
say "ECO paths of $eco_dir at the $corner corner, mode $mode"

# Pins that the ECO connected
# These are the outputs of the spare cells it uses and every input that it
# moved to one of their nets.
set pins {}
foreach {role suffix master} $eco_cells {
    set inst [$block findInst ${eco_group}_$suffix]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            foreach load [eco_loads [$iterm getNet]] {
                if {![string match ${eco_group}_* [[$load getInst] getName]]} {
                    lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
                }
            }
        }
    }
}

# Report the worst path through each pin
proc clock_pin {pin} {
    set inst [get_property $pin instance]
    foreach name {CLK A_CLK B_CLK GATE_N} {
        set found [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}

set registers [list [get_pins ${eco_group}_flop/CLK]]
lappend pins ${eco_group}_flop/RESET_B
say ""
say "Worst paths through the ECO's pins (slack ns, startpoint, endpoint)"
foreach pin [lsort -unique $pins] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            say [format "  %-44s %-5s no timed path" $pin $check]
            continue
        }
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        say [format "  %-44s %-5s %7.3f  %s -> %s" $pin $check [get_property $path slack] \
            [get_full_name $start] [get_full_name $end]]
        foreach point [list $start $end] {
            set clock [clock_pin $point]
            if {$clock ne ""} {
                lappend registers $clock
            }
        }
    }
}

# Give the clock arrival at the flop and at the registers it talks to
say ""
say "Clock arrival (ns, latest rise) at the ECO's flop and the registers on those paths"
set flop_arrival [get_property [get_pins ${eco_group}_flop/CLK] arrival_max_rise]
set seen {}
foreach clock $registers {
    set clock_name [get_full_name $clock]
    if {[lsearch -exact $seen $clock_name] >= 0} {
        continue
    }
    lappend seen $clock_name
    set arrival [get_property $clock arrival_max_rise]
    say [format "  %-44s %7.3f  %+.3f against the ECO's flop" $clock_name $arrival [expr {$arrival - $flop_arrival}]]
}
close $report
puts "Wrote $folder/$name.rpt"
