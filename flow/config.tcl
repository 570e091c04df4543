# Layout settings by stage

# Run folders
proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set results [flow_env FLOW_RESULTS build/flow]
set netlist [flow_env FLOW_NETLIST build/synth/bwp_chip.v]
set sdc_file [flow_env FLOW_SDC constraints/func.sdc]
set top bwp_chip

# Threads
# Pinned so that runs repeat. Release 1.3 was laid out at four.
set threads [flow_env FLOW_THREADS 4]

# Kit views
set pdk [file join [flow_env PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set platform [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]

# The layout uses the open flow platform's technology, cell and pad views,
# which sign-off reads too, and the kit's timing of cells, pads and
# memories at every corner. The platform's copy of the cell timing is an
# earlier revision, about 0.25 ns faster on the worst paths.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set io_lef $platform/lef/sg13g2_io.lef
set bondpad_lef $platform/lef/bondpad_70x70.lef
set rc_file $platform/setRC.tcl

set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $pdk/sg13g2_sram/lef/$master.lef
}

# Read the technology, cell, pad, bond pad and memory views
proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::io_lef
    read_lef $::bondpad_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

set slow_libs [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
# The 12 macros take 1,502,579 um2: five 512x64 (150,102 each), two 256x32
# (49,489), four two-port 512x32 (150,650) and one 64x64 (50,489). The first
# synthesis gives 798,587 um2 of cells, 9,085 of them flops. Their scan twins
# add 14.5 um2 each, 131,871 um2 in all, and the clock tree and repair about
# 15% more, so the cells come to 1,070,027 um2. At 52% of the core for cells
# and macros the core is (1,502,579 + 1,070,027) / 0.52 = 4.95 mm2, 2.224 mm
# a side. In whole sites of 0.48 um and rows of 3.78 um the core is 2227.20
# um wide (4640 sites) and 2226.42 um high (589 rows), 51.9% full.
set core_width 2227.20
set core_height 2226.42

# The pad ring's outer edge is 140 um inside the die (70 um bond pad and 70 um
# to the seal ring), pads are 180 um deep, and 26 um between pads and core
# hold the core ring. The core corner lies on the site grid in x and on the
# row grid in y, counted from the die corner, so the tracks need no offset.
set sealring_offset 70
set bondpad_size 70
set pad_depth 180
set pad_offset [expr {$sealring_offset + $bondpad_size}]
set core_x 346.08
set core_y 347.76
set die_size 2920
set site CoreSite

# Signal tracks on the cells' pin grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Pad ring
# A side between the corner cells is 2280 um, room for 28 slots 81 um apart
# starting 6 um past the corner. The slots leave a gap of at least 1 um
# between pads, which takes an I/O filler, as two supply pads must not abut.
# Lists run west to east on north and south, south to north on west and east.
# The pixel pads take the upper west side, clear of the column-record block,
# and its supply pads the lower part.
set pad_slot_pitch 81
set pad_slot_start 6
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_corner sg13g2_Corner
set bondpad_master bondpad_70x70

set pads(west) {
    2 u_pad_iovdd_west    4 u_pad_vdd_west       6 u_pad_vss_west     8 u_pad_iovss_west
    10 u_pad_pix_lval    11 u_pad_pix_tag       12 u_pad_pix_data_0  13 u_pad_pix_data_1
    14 u_pad_pix_data_2  15 u_pad_pix_data_3    16 u_pad_pix_data_4  17 u_pad_pix_data_5
    18 u_pad_pix_data_6  19 u_pad_pix_clk       20 u_pad_pix_data_7  21 u_pad_pix_data_8
    22 u_pad_pix_data_9  23 u_pad_pix_data_10   24 u_pad_pix_data_11 25 u_pad_pix_data_12
    26 u_pad_pix_data_13 27 u_pad_pix_data_14
}
set pads(north) {
    0 u_pad_pix_data_15  1 u_pad_pix_data_16    2 u_pad_pix_data_17  3 u_pad_pix_data_18
    4 u_pad_pix_data_19  5 u_pad_pix_data_20    6 u_pad_pix_data_21  7 u_pad_pix_data_22
    8 u_pad_pix_data_23  10 u_pad_iovdd_north  11 u_pad_iovss_north 13 u_pad_vdd_north_0
    14 u_pad_vss_north_0 20 u_pad_vdd_north_1  21 u_pad_vss_north_1 24 u_pad_alarm
}
set pads(east) {
    3 u_pad_out_data_0   4 u_pad_out_data_1     5 u_pad_out_data_2   6 u_pad_out_data_3
    7 u_pad_iovss_east   8 u_pad_out_data_4     9 u_pad_out_data_5   10 u_pad_out_data_6
    11 u_pad_out_data_7  12 u_pad_vdd_east     13 u_pad_out_clk     14 u_pad_vss_east
    15 u_pad_out_valid   16 u_pad_out_data_8   17 u_pad_out_data_9  18 u_pad_out_data_10
    19 u_pad_out_data_11 20 u_pad_iovdd_east   21 u_pad_out_data_12 22 u_pad_out_data_13
    23 u_pad_out_data_14 24 u_pad_out_data_15
}
set pads(south) {
    1 u_pad_scan_in_0    2 u_pad_scan_out_0     4 u_pad_vdd_south_0  5 u_pad_vss_south_0
    7 u_pad_scan_in_1    8 u_pad_scan_out_1    10 u_pad_iovdd_south 11 u_pad_iovss_south
    12 u_pad_test_mode  13 u_pad_scan_en       15 u_pad_scan_in_2   16 u_pad_scan_out_2
    18 u_pad_vdd_south_1 19 u_pad_vss_south_1  21 u_pad_scan_in_3   22 u_pad_scan_out_3
    24 u_pad_clk         25 u_pad_rst_n
}

# Macros
# Offsets count from the core edge. Rows keep a strip of cells at least 20 um
# wide to the core edge and between macro rows that stand back to back, so
# that spare cells reach the far side of every macro. No signal layer crosses
# a macro upright, so the gaps between macros carry the buses between the
# macro rows, and a corridor west of CAL the pixel bus.
set macro_edge_strip 22.68
set macro_back_strip 30.24
set macro_gap 48.0
set west_corridor 96.0
set history_channel 120.96
set colrec_channel 173.88
set macro_halo 4.0
set row_min_width 16.0
set mouth_depth 30.0
set mouth_density 20.0

# Scan
set scan_chains 4
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_band 40.0
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

# Tell a synchronizer's first stage by its name
proc first_sync_stage {inst} {
    return [regexp {[./]stage1(\[|\$|$)} [$inst getName]]
}

# Power grid
# The workload power is only estimated so far: about 60 mW, 50 mA at 1.2 V.
# The limit is 1.6% of 1.2 V, 19.2 mV on each net. A square mesh fed at its
# edge drops about 0.074 * I * Rsq at its centre, with Rsq the sheet
# resistance along its lines: 6 um of TopMetal1 (0.021 ohm/sq) every 120 um
# gives 0.42 ohm/sq and TopMetal2 (0.0145 ohm/sq) 0.29, so the mesh drops
# about 1.3 mV. The ring takes each pad's 8.3 mA, and between two VDD pads up
# to 1.5 mm of 8 um ring carry half of it each way, 3.9 ohm and about 8 mV
# where the mesh shares none of it. Rails and via stacks add under 1 mV at
# this density, which leaves near half the limit for hot spots and a higher
# measured power.
set ring_width 8.0
set ring_spacing 5.0
set ring_core_offset 3.0
set mesh_width 6.0
set mesh_pitch 120.0
set mesh_offset 30.0
set rail_width 0.44
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# Placement
# The cells fill about a third of the free core. At a target density of 0.6
# the first global route overflowed round the column unit and between the
# history macros once the formatter had its second bank of means, so 0.5
# spreads each unit further. The column unit's late path then reads 0.2 to
# 0.3 ns worse after routing, which the ECO below takes back.
set place_density 0.50
set read_flop_rows 2
set place_pad_left 0
set place_pad_right 0

# Pixel input receivers
# The pixel inputs switch with every word, and a pad's power holds the
# wire that it drives to the first cell behind it. Each pixel data, line
# valid and tag pad drives one buffer in the core row nearest its pin, on a
# net that repair leaves alone, and the buffer drives the way to the capture
# flop. The pixel clock pad is left to the clock tree.
set receiver_pads {u_pad_pix_data_* u_pad_pix_lval u_pad_pix_tag}
set receiver_master sg13g2_buf_1
set receiver_reach 60.0
set signal_min_layer Metal2
set signal_max_layer Metal5
set clock_min_layer Metal3
set setup_margin 0.0

# Share of each layer kept back for detailed routing in the overflow estimate
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Reset trees
# Each synchronized reset is buffered by a tree of its own before repair,
# with at most eight loads a net, as the Liberty's fanout limit binds. A
# buffer takes the first cell whose load limit (pF) covers its net, about
# a tenth of the cell's max capacitance.
set reset_trees {
    core  u_core.u_clk_rst.u_core_rst_mux.u_cell
    pixel u_core.u_clk_rst.u_pixel_rst_mux.u_cell
}
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_2 0.06 sg13g2_buf_4 0.12 sg13g2_buf_8 0.25 sg13g2_buf_16 0.5}
set reset_tree_max_depth 6

# Release edge and depth of the reset trees
# The release edge from the reset mux spends the shift bound's slack from
# rst_n (8.5 ns), which was 4.033 ns at the slow corner in run r12 with a
# latest release edge of 2.627 ns after five levels. Less a margin of 1 ns,
# the edge may reach 5.66 ns. Recovery in func leaves more room (run r14:
# slack 4.016 ns at an edge of 3.434 ns), so the shift bound binds. The
# reset report judges the latest edge against that budget at each corner.
# The depth bound counts buffers from the mux to a sink, levels and
# repeaters together, as many as the budget allows at the slowest stage
# seen: the repeated tree of trial t5 in run r13 had 17 buffers, a latest
# edge of 2.964 ns and a slowest stage of 0.498 ns, so five more stages at
# that delay reach 5.454 ns and a sixth 5.952 ns. Until run r14 the bound
# took three of the five (20 stages, 4.46 ns) without a reason in the
# budget.
set reset_release_budget_ns 5.66
set reset_tree_max_stages 22

# Repeaters split every tree net so that no driver holds more than the
# reach of planned route, and the router keeps the upper nets within the
# bound below. The crosstalk estimate flagged reset nets from 900 um of
# wire up in run r11 (trial k9), but in run r13 it still flagged repeated
# nets of 600 um (trial t1) and of 300 um with weak drivers (trial t4).
# With a reach of 300 um and repeaters of at least sg13g2_buf_8 it flagged
# none (trial t5), and 450 um stays the bound on a routed upper net. The
# planned reach is 250 um, because near the history memories the router
# took a planned 300 um net round to 463 um.
set reset_tree_reach_um 250.0
set reset_tree_max_wire_um 450.0
set reset_tree_upper_nets {_reset_net_(repeater_\d+|[3-9]_\d+)$}
set reset_tree_repeater_cell sg13g2_buf_8
set reset_routing_hook tools/reset_routing.tcl

# Spare cells
# Groups stand along the long edges of every macro, which puts them in the
# strips and on both sides of each channel, and on a square grid over the
# logic areas. Grid points within the merge distance of an edge group are
# left out. Each group holds two of each gate and one flop, with their
# inputs on tie-low cells of at most eight loads each. The flops get a clock
# tree of their own in the tree stage, because a register without a clock
# fails the constraint check. That tree sits behind a clock gate whose
# enable is tied low, so that it draws no power until an ECO opens it.
set spare_grid_limit 250.0
set spare_reach 200.0
set spare_reach_margin 10.0
set spare_merge 125.0
set spare_edge_offset 10.0
set spare_row_margin 15.0
set spare_gates {nand sg13g2_nand2_2 2 nor sg13g2_nor2_2 2 inv sg13g2_inv_2 2 buf sg13g2_buf_2 2}
set spare_flop_master sg13g2_dfrbp_1
set spare_tie_master sg13g2_tielo
set spare_tie_loads 8
set spare_sample_step 10.0

# Clock trees and repair
# From the tree on, every stage loads both corners and both modes, so that
# repair meets setup at the slow corner and hold at the fast one, on the
# shift paths too. Hold into the SRAMs needs about 0.1 ns in hand at sign-off,
# so that margin holds for all ends. Setup reads worse on global routes than
# on placement estimates, so the tree stage keeps some in hand.
set shift_sdc_file [flow_env FLOW_SHIFT_SDC constraints/shift.sdc]
set fast_libs [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $pdk/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set scenes {func_slow func slow func_fast func fast shift_slow shift slow shift_fast shift fast}
set cts_cluster_size 8

# Aim the leaves at 0.15 ns at the slow corner
# That is about 0.10 ns at typical, against the sign-off limit of 150 ps
# there. The builder's own aim of about 0.09 ns at slow takes larger leaf
# buffers, which cost power.
set cts_leaf_slew 0.15

set branch_buffer sg13g2_buf_4
set out_branch_leaves 3
set out_branch_pattern {^u_core\.u_out\.(out_clk|out_valid|out_data)}
set out_branch_flops 18
set test_clock_reach 400.0
set spare_clock_unit_gate u_core.u_clk_rst.u_out_gate.u_cell
set spare_clock_gate_cell sg13g2_slgcp_1
set spare_clock_buffer sg13g2_buf_4
set cts_setup_margin 0.3
set hold_margin 0.1

# Read both corners' views
proc read_corner_libraries {} {
    global slow_libs fast_libs
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
}

# Read both modes, and name a scene for each mode and corner
proc read_modes {} {
    global sdc_file shift_sdc_file scenes slow_libs fast_libs
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
    if {![info exists ::scenes_defined]} {
        foreach {scene mode corner} $scenes {
            define_scene $scene -mode $mode -liberty [set ${corner}_libs]
        }
        set ::scenes_defined 1
    }
}

# Timing reports
# Each report session loads one corner and one mode, as sign-off does, since
# a forwarded clock's latency mixes corners in a session that holds several.
# Routed wires are extracted from the DEF with the platform's rules, and
# their capacitance is scaled for the corner as sign-off scales it.
set extraction_rules $platform/IHP_rcx_patterns.rules
array set corner_capacitance {slow 1.12 fast 0.88}
set report_paths 20

# Scale a nominal extraction for a corner
proc scale_spef {nominal corner scaled} {
    global corner_capacitance
    set in [open $nominal]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $corner_capacitance($corner) PF"
        }
        puts $out $line
    }
    close $in
    close $out
}

# Routing
# The rows take fill cells only, since the kit's decap cells break the
# Metal1 spacing rule M1.b. Global routing stops the run on any overflow,
# and on setup slack below the limit after its repair, so that no detailed
# route starts on a layout that cannot close. On the kit's current cell
# timing, extracted wires read 0.1 to 0.4 ns worse in setup than the global
# routes, and hold into the SRAMs loses up to 0.1 ns between them, so
# repair on the global routes keeps margins for both. Repair on the
# extracted wires keeps a smaller one.
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_setup_margin 0.5
set route_setup_goal 0.3
set route_hold_margin 0.15
set route_setup_limit -0.05
set route_repair_rounds 3
set finish_setup_margin 0.15

# Repair on extracted wires after the routed repair
# Grounded fill took 0.30 ns of setup slack at the slow corner on the
# layouts of the repeated reset trees, 3.5% of the period, which the fill
# share keeps in hand.
set routed_repair_hook tools/routed_repair.tcl
set routed_repair_rounds 3
set routed_repair_fill_share 0.035

# ECO on the repaired layout
# On the first layout of release 1.4 the routed repair read +0.30 ns at the
# slow corner, the reports' extraction +0.06 ns and the same with fill
# -0.14 ns. Repair on the extraction with fill aims for the same margin as
# the repair before it.
set eco_setup_margin 0.15

# Hand-off views
# Each corner's views come from a session that loads that corner alone, and
# from an SDC without the board's driving cells, which the timing model
# would otherwise fold into every input arc. The typical corner takes the
# extraction rules unscaled.
set corner_names(slow) slow_1p08V_125C
set corner_names(typ) typ_1p20V_25C
set corner_names(fast) fast_1p32V_m40C
set typ_libs [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
    lappend typ_libs $pdk/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set corner_capacitance(typ) 1.0
