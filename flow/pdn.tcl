# Power grid

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $results/3_scan.odb

# Join supply pins to their nets
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring, rails and top mesh over the whole core
# The ring sits between the core and the pads and takes every pad's core
# supply pins. TopMetal2 wider than 5 um keeps 5 um to a long neighbour, so
# the ring's nets stand 5 um apart and the mesh's far more.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps over the SRAMs
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps
# cross them all and take the mesh's TopMetal1 from above.
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply net
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] -floorplanning
    }
}

# Save the grid
write_db $results/4_pdn.odb
write_def $results/4_pdn.def
