# Edge rates of the neighbours of reset nets

source flow/config.tcl
set_thread_count [flow_env GLITCH_THREADS 2]

set corner $::env(GLITCH_CORNER)
if {![info exists ${corner}_libs]} {
    error "glitch: no libraries for the corner $corner"
}

# Read the layout at one corner in the functional mode
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_views
read_def $::env(GLITCH_DEF)
set ::clock_tree_built 1
read_sdc $::env(GLITCH_SDC)
read_spef $::env(GLITCH_SPEF)

# Write the edges of each named net, rise then fall
# The fastest edge reads every pin of the net in both analyses, so it is
# the driver's own edge or sharper. The driver's edge is the one of the
# setup analysis at the output pin. A net that timing leaves without an
# edge is written as "none".
proc fastest {pins analyses edge} {
    set found {}
    foreach pin $pins {
        foreach analysis $analyses {
            set value [get_property $pin slew_${analysis}_$edge]
            if {$value ne "" && $value > 0} {
                lappend found $value
            }
        }
    }
    return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}]
}

set in [open $::env(GLITCH_NETS)]
set out [open $::env(GLITCH_SLEWS) w]
set count 0
while {[gets $in name] >= 0} {
    if {$name eq ""} {
        continue
    }
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "glitch: no net $name in the layout"
    }
    set pins [get_pins -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set drivers $pins
    }
    set edges [list [fastest $pins {min max} rise] [fastest $pins {min max} fall] \
        [fastest $drivers max rise] [fastest $drivers max fall]]
    puts $out "$name [join $edges] [llength $pins]"
    incr count
}
close $in
close $out
puts "glitch: $count neighbour edges at the $corner corner in $::env(GLITCH_SLEWS)"
