# Macro placement

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $results/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

foreach {key unit name} {
    H0 col hist_ram0      H1 col hist_ram1      H2 col hist_ram2      H3 col hist_ram3
    C0 col colrec_ram0    C1 col colrec_ram1    C2 col colrec_ram2    C3 col colrec_ram3
    CAL cal cal_ram       LOG0 log log_ram0     LOG1 log log_ram1     CCL ccl ccl_ram
} {
    set macro($key) [find_macro "u_core\[./\]u_${unit}\[./\]u_${name}\[./\]u_mem$"]
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [array size macro]} {
    error "the netlist has $macro_count macros, the plan places [array size macro]"
}

# Core frame and grids
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
set site_width [expr {[$core_site getWidth] / double($dbu)}]

proc width {key} {
    global macro dbu
    return [expr {[[$macro($key) getMaster] getWidth] / double($dbu)}]
}

proc height {key} {
    global macro dbu
    return [expr {[[$macro($key) getMaster] getHeight] / double($dbu)}]
}

proc snap {value step origin direction} {
    set steps [expr {($value - $origin) / $step}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [expr {$origin + $steps * $step}]
}

proc put {key x y orient} {
    global macro dbu
    set inst $macro($key)
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Column-record block at the south-west corner
# C0 and C1 face up and C2 and C3 face down into the common channel.
set colrec_west [snap [expr {$core_x0 + $macro_edge_strip}] $site_width $core_x0 up]
set colrec_east_x [snap [expr {$colrec_west + [width C0] + $macro_gap}] $site_width $core_x0 up]
set colrec_low_y [snap [expr {$core_y0 + $macro_edge_strip}] $row_height $core_y0 up]
set colrec_high_y [snap [expr {$colrec_low_y + [height C0] + $colrec_channel}] $row_height $core_y0 up]
put C0 $colrec_west $colrec_low_y MX
put C1 $colrec_east_x $colrec_low_y MX
put C2 $colrec_west $colrec_high_y R0
put C3 $colrec_east_x $colrec_high_y R0
set colrec_x1 [expr {$colrec_east_x + [width C1]}]
set colrec_channel_y0 [expr {$colrec_low_y + [height C0]}]
set colrec_channel_y1 $colrec_high_y
set colrec_top [expr {$colrec_high_y + [height C2]}]

# Labeler memory on the column-record block, facing up to the labeler
# It stands east of the gap between C2 and C3, so that the gap opens straight
# on the logic above.
set ccl_x [snap [expr {$colrec_east_x}] $site_width $core_x0 up]
set ccl_y [snap [expr {$colrec_top + $macro_back_strip}] $row_height $core_y0 up]
put CCL $ccl_x $ccl_y MX

# Calibration and log memories in one row, pins down to their logic
# A corridor west of CAL carries the pixel bus from the lower west pads to
# the front end. The row's top edge is aligned.
set cal_x [snap [expr {$core_x0 + $west_corridor}] $site_width $core_x0 up]
set log0_x [snap [expr {$cal_x + [width CAL] + $macro_gap}] $site_width $core_x0 up]
set log1_x [snap [expr {$log0_x + [width LOG0] + $macro_gap}] $site_width $core_x0 up]

# History block in the north-east
# H0 and H1 face down and H2 and H3 face up into the common channel. The gap
# between H2 and H3 lines up with the one between LOG0 and LOG1, so buses
# from the channel run straight south.
set history_east_x $log1_x
set history_west [snap [expr {$history_east_x - $macro_gap - [width H0]}] $site_width $core_x0 down]
set history_high_y [snap [expr {$core_y1 - $macro_edge_strip - [height H0]}] $row_height $core_y0 down]
set history_low_y [snap [expr {$history_high_y - $history_channel - [height H2]}] $row_height $core_y0 down]
put H0 $history_west $history_high_y R0
put H1 $history_east_x $history_high_y R0
put H2 $history_west $history_low_y MX
put H3 $history_east_x $history_low_y MX
set history_x1 [expr {$history_east_x + [width H1]}]
set history_channel_y0 [expr {$history_low_y + [height H2]}]
set history_channel_y1 $history_high_y
if {$history_x1 > $core_x1 - $macro_edge_strip} {
    error "the history block leaves no strip to the east core edge"
}

set cal_row_top [snap [expr {$history_low_y - $macro_back_strip}] $row_height $core_y0 down]
put CAL $cal_x [expr {$cal_row_top - [height CAL]}] R0
put LOG0 $log0_x [expr {$cal_row_top - [height LOG0]}] R0
put LOG1 $log1_x [expr {$cal_row_top - [height LOG1]}] R0

# Check the macros against each other and the core
foreach key [array names macro] {
    set box [$macro($key) getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $key leaves the core"
    }
    foreach other [array names macro] {
        if {$other ne $key} {
            set obox [$macro($other) getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $key and $other overlap"
            }
        }
    }
}

# Keep cells off the macro edges
set halo [expr {round($macro_halo * $dbu)}]
foreach key [array names macro] {
    set box [$macro($key) getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cut the rows around the macros
# Row pieces too short for a cell are dropped, as the grid's straps might
# miss their rails.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Thin the cells at the channel mouths
# Buses leave both channels at their ends, so the placer keeps the cells
# there sparse and the routes room to turn.
proc mouth {x0 y0 x1 y1} {
    global block dbu mouth_density
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $mouth_density
}

mouth $history_west $history_channel_y0 [expr {$history_west + $mouth_depth}] $history_channel_y1
mouth [expr {$history_x1 - $mouth_depth}] $history_channel_y0 $history_x1 $history_channel_y1
mouth $colrec_west $colrec_channel_y0 [expr {$colrec_west + $mouth_depth}] $colrec_channel_y1
mouth [expr {$colrec_x1 - $mouth_depth}] $colrec_channel_y0 $colrec_x1 $colrec_channel_y1

# Keep the gaps between neighbouring macros for routes
foreach {left right} {H0 H1 H2 H3 C0 C1 C2 C3 CAL LOG0 LOG0 LOG1} {
    set left_box [$macro($left) getBBox]
    set right_box [$macro($right) getBBox]
    set y0 [expr {max([$left_box yMin], [$right_box yMin])}]
    set y1 [expr {min([$left_box yMax], [$right_box yMax])}]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] $y0 [$right_box xMin] $y1]
    $blockage setSoft
}

# Report the placement
foreach key {H0 H1 H2 H3 CAL LOG0 LOG1 CCL C2 C3 C0 C1} {
    set inst $macro($key)
    set box [$inst getBBox]
    puts [format "%-5s %-32s %-3s %9.2f %9.2f %9.2f %9.2f" $key [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "history channel %.2f um, column-record channel %.2f um" \
    [expr {$history_channel_y1 - $history_channel_y0}] [expr {$colrec_channel_y1 - $colrec_channel_y0}]]

# Save the placement
write_db $results/2_macros.odb
write_def $results/2_macros.def
