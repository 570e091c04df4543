# Spare-cell ECO on the synthesized netlist

source [file join [file dirname [info script]] config.tcl]

set eco_dir [flow_env FLOW_ECO eco/alarm_hold]
set eco_output [flow_env FLOW_ECO_NETLIST build/eco/synth/bwp_chip.v]
set eco_mode netlist

# Read the netlist
read_views
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the change and write the netlist
source [file join [file dirname [info script]] eco_cells.tcl]
source $eco_dir/patch.tcl
eco_drop_empty_nets
file mkdir [file dirname $eco_output]
write_verilog $eco_output
puts "ECO: [llength $eco_touched] nets changed, [llength $eco_new_nets] of them new, in $eco_output"
