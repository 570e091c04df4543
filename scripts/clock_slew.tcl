# Clock-pin slew at the slow corner

source flow/config.tcl

# Read the layout and its constraints
foreach lib $slow_libs {
    read_liberty $lib
}
read_views
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Load the nets
# Without extracted parasitics the placement estimate serves, which reads
# low on routed clock nets.
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $rc_file
    estimate_parasitics -placement
    puts "clock slew: note, no extracted parasitics, so the placement estimate"
}

# Compare each register's clock pin with the limit
set limit $::env(CHECK_LIMIT)
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
puts [format "clock slew: %d clock pins, worst %.3f ns at %s, limit %.3f ns" $count $worst $worst_pin $limit]
if {$count == 0 || $over > 0} {
    puts "clock slew: $over clock pins over the limit"
    exit 1
}
