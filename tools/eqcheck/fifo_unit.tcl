# FIFO unit synthesis for its equivalence job

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
unset_dont_use sg13g2_slgcp_1
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Keep registers by name, as the chip synthesis does
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Build without clocks, so that the written gates are the only ones
puts "fifo unit: reading [llength $rtl_files] source files"
read_rtl -top async_fifo -arrays bits {*}$rtl_files
synthesize
write_netlist $out_dir/net.v
puts "fifo unit: done, netlist $out_dir/net.v"
