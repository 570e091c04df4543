# Scan flop swap

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $results/2_macros.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the test enable
# The flops' scan enables take the test enable cell's output, test_mode and
# scan_en together, so that scan_en has no effect while test_mode is low.
set test_enable_gate [$block findInst u_core.u_clk_rst.u_test_enable_gate]
if {$test_enable_gate eq "NULL"} {
    error "the test enable cell u_core.u_clk_rst.u_test_enable_gate is missing"
}
set test_enable [[$test_enable_gate findITerm X] getNet]
if {$test_enable eq "NULL"} {
    error "the test enable cell u_core.u_clk_rst.u_test_enable_gate drives no net"
}

# Swap each flop for its scan twin
# The twin keeps the name and the signal nets. SCE joins the test enable now,
# and SCD stays open until the chains are stitched after placement.
array set twin $scan_swap
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $test_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Open every inferred clock gate in scan shift
# Synthesis ties their test enables low; the unit gates already take the
# test enable.
set opened 0
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || ![string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$sce getNet] ne $test_enable} {
        $sce disconnect
        $sce connect $test_enable
        incr opened
    }
}
puts "Tied the test enable of $opened inferred clock gates"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] eq "NULL"
        && ![string match *gcp* [$master getName]]} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Save the netlist
global_connect
write_db $results/3_scan.odb
