# Floorplan and pad ring

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the netlist
read_views
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# Set die, core and rows
set core_box [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_size $die_size] -core_area $core_box -site $site

# Make tracks on the cells' pin grid
# The core corner lies on both pitches, so tracks from the die corner meet
# every cell pin.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# Join supply pins to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^(VDD|VDDARRAY)!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows
# The platform's pad views give the corner cell no site of its own size.
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset $pad_offset

# Place pads in their slots
set block [ord::get_db_block]
set slot_origin [expr {$pad_offset + $pad_depth + $pad_slot_start}]
foreach side {west north east south} {
    set row IO_[string toupper $side]
    foreach {slot name} $pads($side) {
        if {[$block findInst $name] eq "NULL"} {
            error "pad $name is not in the netlist"
        }
        place_pad -row $row -location [expr {$slot_origin + $slot * $pad_slot_pitch}] $name
    }
}

# Check that every pad has a slot
set pad_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
        if {![$inst isPlaced]} {
            error "pad [$inst getName] has no slot"
        }
        incr pad_count
    }
}
puts "Placed $pad_count pads"

# Fill the ring
place_corners $pad_corner
foreach side {WEST NORTH EAST SOUTH} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment

# Add bond pads outside the pad cells
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] u_pad_*
remove_io_rows

# Put the signal ports on the pads' Metal5
# The bond pads reach TopMetal2, where signal nets must not go, and touch the
# pads' pins on every layer, so a port on Metal5 at the pad pin is joined to
# its bond pad.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            set box [$iterm getBBox]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
    if {[llength [$port getBPins]] != 1} {
        error "port [$port getName] has no pad pin"
    }
}

# Save the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts [format "Die %.2f um square, core %.2f x %.2f um" $die_size $core_width $core_height]
report_design_area
