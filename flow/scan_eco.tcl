# Scan order at the routed repair

# Take each synchronizer's first stage off the lockup latches
# The stitcher orders each chain by clock branch, so a branch can end on a
# synchronizer's first stage, whose bit then passes to a lockup latch: a
# second data path out of a flop that may go metastable. The stage and the
# flop before it in the chain trade places, and the three scan nets that
# change lose their wires, so that the incremental route takes them again.
set swaps 0
foreach stage [$block getInsts] {
    if {![first_sync_stage $stage]} {
        continue
    }
    set stage_net [[$stage findITerm Q] getNet]
    set latch_pin NULL
    foreach iterm [$stage_net getITerms] {
        if {[string match u_scan_lockup_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            set latch_pin $iterm
        }
    }
    if {$latch_pin eq "NULL"} {
        continue
    }
    set stage_scan [$stage findITerm SCD]
    set before_net [$stage_scan getNet]
    set before [[$before_net getFirstOutput] getInst]
    if {[$before findITerm SCD] eq "NULL" || [first_sync_stage $before]} {
        error "scan order: [$stage getName] follows [$before getName], which cannot take its place"
    }
    set before_scan [$before findITerm SCD]
    set chain_net [$before_scan getNet]

    $stage_scan disconnect
    $stage_scan connect $chain_net
    $before_scan disconnect
    $before_scan connect $stage_net
    $latch_pin disconnect
    $latch_pin connect $before_net
    foreach net [list $chain_net $stage_net $before_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Scan order: [$stage getName] now follows the scan input of [$before getName], which feeds [[$latch_pin getInst] getName]"
    incr swaps
}
puts "Scan order: $swaps synchronizer first stages taken off lockup latches"
