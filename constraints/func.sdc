# Functional mode

# The flow reads this file again after the clock tree, with clock_tree_built
# set to 1, so the same constraints serve before and after the tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]

# Pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# Output clock
# Create it on the output port, where the receiver sees it. On the divider
# flop's own output it would stop the clock tree builder.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

# Margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagate clocks through the built tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Hold scan test off, so that the pixel clock mux selects pix_clk, the reset
# synchronizers are in use and the scan outputs stay low. The board holds
# only test_mode, and scan_en reaches the flops and clock gates through the
# test enable cell, which test_mode low holds at 0.
set_case_analysis 0 [get_ports test_mode]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Pixel port
set pixel_inputs [get_ports {pix_lval pix_tag pix_data[*]}]
set_input_delay -clock pix_clk -min 0.0 $pixel_inputs
set_input_delay -clock pix_clk -max 4.5 $pixel_inputs

# Output port
set output_bus [get_ports {out_valid out_data[*]}]
set_output_delay -clock out_clk -min -1.0 $output_bus
set_output_delay -clock out_clk -max 7.7 $output_bus

# The port flops load only on the clk edge that raises out_clk, so each word
# has two clk periods to the next rising edge of out_clk. The testbench
# checks that the port changes on no other edge.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $output_bus

# Check hold against the out_clk edge that rises with the launch, where the
# setup multicycle alone would move it one clk period later.
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $output_bus

# Alarm
set_output_delay -clock clk -min 0.0 [get_ports alarm]
set_output_delay -clock clk -max 5.02 [get_ports alarm]

# The alarm is a level held for at least eight cycles and synchronized by
# the receiver, so its clock-to-out may take 12 ns, two cycles less the
# output delay.
set_multicycle_path -setup 2 -to [get_ports alarm]

# Check hold against the launching edge, as for a single-cycle path.
set_multicycle_path -hold 1 -to [get_ports alarm]

# Scan ports
# scan_en is free in functional use, and its only load, the test enable
# cell, is held at 0 by test_mode, so its delay times no path.
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk -max 4.25 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max 4.25 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, so its path gets a bound within one core period instead of a
# clock relation.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]

# Leave removal to the synchronizers, which release each domain's reset on
# its own clock.
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# pix_clk and clk are asynchronous. The write pointer and the overflow flag
# reach the core through two-flop synchronizers, and the FIFO words are read
# only once the synchronized pointer shows them, so these paths are bounded
# to one core period instead of being timed between the clocks.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]

# The read pointer, the read side's reset state and the core ready flag
# reach the pixel domain through two-flop synchronizers, so these paths are
# bounded to one core period instead of being timed between the clocks.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]

# Asynchronous clocks have no fixed edge pair on which to check hold.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]

# Asynchronous clocks have no fixed edge pair on which to check hold.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]
