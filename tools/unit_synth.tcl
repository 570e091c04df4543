# Unit synthesis for equivalence

# Take the output folder, the unit, its clock period and the sources
# A period of "none" builds without clocks and without inferred gates, so
# that the gates written in the RTL are the only ones.
set out_dir [lindex $argv 0]
set unit [lindex $argv 1]
set period [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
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
puts "unit synth: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Allow the clock gate that the kit bars, as the chip synthesis does
unset_dont_use sg13g2_slgcp_1

set_thread_count $threads

# Keep registers as written, named as in the chip synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

puts "unit synth: reading [llength $rtl_files] source files for $unit"
read_rtl -top $unit -arrays bits {*}$rtl_files

# Build without clocks, or gate register enables with the chip's gate
# With a period, the unit builds on the chip's clock period, since it has
# no constraints of its own.
if {$period eq "none"} {
    puts "unit synth: synthesizing without clocks with $threads threads"
    synthesize
} else {
    set_clock_gating -cells sg13g2_slgcp_1
    puts "unit synth: synthesizing at $period ns with $threads threads"
    synthesize -period $period -stages $out_dir/stages
    write_hints $out_dir/hints
}
write_netlist $out_dir/$unit.v
write_register_record -flat $out_dir/$unit.registers.tsv
puts "unit synth: done, netlist $out_dir/$unit.v"
