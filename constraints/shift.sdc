# Scan shift mode

# The flow reads this file again after the clock tree, with clock_tree_built
# set to 1, so the same constraints serve before and after the tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Shift clock on the core clock pad, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# Pixel clock pad
# The test clock mux takes the pixel domain off this pad in scan test. The
# clock is declared at the shift rate only so that the pad is no loose input.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]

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
# Hold scan test on, so that the pixel domain runs on clk through the test
# clock mux, the reset synchronizers are bypassed and the scan outputs open.
set_case_analysis 1 [get_ports test_mode]

# Hold scan shift on, which selects each flop's scan input and opens the
# clock gates' test enables.
set_case_analysis 1 [get_ports scan_en]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Inputs against the shift clock
set shift_inputs [get_ports {pix_lval pix_tag pix_data[*] scan_in[*]}]
set_input_delay -clock clk -min 2.0 $shift_inputs
set_input_delay -clock clk -max 16.0 $shift_inputs

# Outputs against the shift clock
# out_clk is an ordinary output here, driven by the divider flop.
set shift_outputs [get_ports {out_clk out_valid out_data[*] alarm scan_out[*]}]
set_output_delay -clock clk -min 0.0 $shift_outputs
set_output_delay -clock clk -max 16.0 $shift_outputs

# Reset
# rst_n reaches every flop's reset through the synchronizer bypass and stays
# asynchronous to the shift clock, so its path gets a bound within one core
# period instead of a clock relation.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]

# Leave removal unchecked, as rst_n has no fixed edge against the shift
# clock and the tester holds it high while the chains shift.
set_false_path -hold -from [get_ports rst_n]
