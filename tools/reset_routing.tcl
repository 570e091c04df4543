# Length bound on the reset trees' upper nets

# The global router sent a repeated net of 300 um round the congested Metal4
# east of the column-record block, 1,346 um in all, which the crosstalk
# estimate then flagged. laypnr's set_net_routing routes nets with a length
# bound first and lets them give way last. It holds for one session, so each
# routing step sets it again.
set reset_routing_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp $reset_tree_upper_nets [$net getName]]} {
        lappend reset_routing_nets [$net getName]
    }
}
if {[llength $reset_routing_nets] == 0} {
    error "reset routing: no upper net of the reset trees"
}
set_net_routing -max_length $reset_tree_max_wire_um [get_nets $reset_routing_nets]
puts [format "Reset routing: %d upper nets at most %.0f um long" [llength $reset_routing_nets] $reset_tree_max_wire_um]
