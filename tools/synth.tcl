# Chip synthesis

# Take the output folder, the constraints and the sources
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
file mkdir $out_dir

# Read the slow corner, cells first since they set the units
puts "synth: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef

# Keep the pads out of the logic, and allow the clock gate that the kit bars
set_dont_use sg13g2_IOPad*
unset_dont_use sg13g2_slgcp_1

set_thread_count $threads

# Keep registers as written for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
# Bits of unpacked arrays are named over the whole array (prev_right[42]), as
# the register-by-register comparison with the RTL names them, so that every
# flip-flop pairs with its RTL register by name.
puts "synth: reading [llength $rtl_files] source files"
read_rtl -top bwp_chip -arrays bits {*}$rtl_files

# Gate register enables with the kit's scan-ready gate
# The output port flops stay on the ungated branch beside the out_clk
# divider, where they are launched together with the clock they travel with.
set_clock_gating -cells sg13g2_slgcp_1 -except {u_core.u_out.out_valid* u_core.u_out.out_data*}

read_sdc $sdc_file

# Time the test and reset pins as plain inputs here
# With these pins under case analysis or a delay bound, synthesis takes the
# reset bypass for an untimed clear and keeps every enable multiplexer behind
# it, so no enable would become a clock gate.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock clk [get_ports {test_mode scan_en rst_n}]

# Keep the cells that the RTL places
# The scan input pads drive nothing until the chains are stitched.
set_dont_touch [get_cells {
    u_pad_*
    u_core.u_clk_rst.*.u_cell
    u_core.u_clk_rst.u_test_enable_gate
    u_core.u_scan_out_gate*
}]

# Build
puts "synth: synthesizing with $threads threads"
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/bwp_chip.v

# Report
report_results > $out_dir/bwp_chip.results.rpt
report_cell_usage -flat > $out_dir/bwp_chip.cells.rpt
report_checks -path_count 5 > $out_dir/bwp_chip.paths.rpt
report_estimate -path_count 4 > $out_dir/bwp_chip.estimate.rpt
write_register_record -flat $out_dir/bwp_chip.registers.tsv

# Find the cell that drives a net
proc driver_of {net} {
    set found ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            set found $pin
            break
        }
    }
    $pins finish
    return $found
}

# Tell whether a clock net comes through a clock gate
# The search passes buffers, inverters and the functional input of the pixel
# clock mux, and ends at a pad or a port.
proc behind_gate {net} {
    global behind
    set name [get_full_name $net]
    if {[info exists behind($name)]} {
        return $behind($name)
    }
    set result 0
    set pin [driver_of $net]
    if {$pin ne "" && ![$pin is_top_level_port]} {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {[string match *gcp_* $master]} {
            set result 1
        } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
            set wanted [expr {[string match sg13g2_mux2_* $master] ? "A0" : "A"}]
            set inputs [$cell pin_iterator]
            while {[$inputs has_next]} {
                set input [$inputs next]
                if {[$input port_name] eq $wanted} {
                    set result [behind_gate [$input net]]
                }
            }
            $inputs finish
        }
    }
    set behind($name) $result
    return $result
}

# Count cells for the labeler's sizing and flops for the idle target
array set count {all 0 buffers 0 ties 0 pads 0 macros 0 flops 0 gated 0 gates 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(all)
    switch -regexp -- $master {
        {^sg13g2_buf_} { incr count(buffers) }
        {^sg13g2_tie} { incr count(ties) }
        {^sg13g2_IOPad} { incr count(pads) }
        {^RM_IHPSG13_} { incr count(macros) }
        {gcp_} { incr count(gates) }
        {^sg13g2_s?dfr} {
            incr count(flops)
            set clocks [$cell pin_iterator]
            while {[$clocks has_next]} {
                set clock [$clocks next]
                if {[$clock port_name] eq "CLK"} {
                    incr count(gated) [behind_gate [$clock net]]
                }
            }
            $clocks finish
        }
    }
}
set logic [expr {$count(all) - $count(buffers) - $count(ties) - $count(pads) - $count(macros)}]
set share [expr {100.0 * $count(gated) / max(1, $count(flops))}]
puts [format "synth: %d cells, %d logic cells without buffers and ties, %d buffers, %d pads, %d macros" \
    $count(all) $logic $count(buffers) $count(pads) $count(macros)]
puts [format "synth: %d flops, %d behind a clock gate (%.1f%%), %d clock gates" \
    $count(flops) $count(gated) $share $count(gates)]
puts "synth: done, netlist $out_dir/bwp_chip.v"
