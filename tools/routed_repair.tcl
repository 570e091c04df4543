# Repair on extracted wires after the routed repair

# The routed repair times its new wires on placement estimates, and on the
# layouts of the repeated reset trees the final extraction then read up to
# 0.7 ns worse at the slow corner than that repair's own figure. laypnr's
# repair_routed_timing extracts, repairs, routes and extracts again, and
# takes back a round that loses. Its fill share keeps slack in hand for the
# metal fill, which this session's extraction leaves out.
set routed_repair_start [clock seconds]
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $finish_setup_margin \
    -hold_margin $hold_margin -fill_share $routed_repair_fill_share
puts [format "Routed repair on extracted wires: setup %.3f ns, hold %.3f ns, %d s" \
    [sta::worst_slack -max] [sta::worst_slack -min] [expr {[clock seconds] - $routed_repair_start}]]
