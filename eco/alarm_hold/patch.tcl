# Alarm hold of 16 cycles, connections

source [file join [file dirname [info script]] cells.tcl]

eco_take_cells

# Find the nets of the 1.0.1 logic
set thin [eco_pin_net thin Y]
set thin_n [eco_pin_net thin_n Y]
set low_zero [eco_pin_net low_zero Y]
set bit3_term [eco_pin_net bit3_term Y]
set any_loads [eco_loads [eco_pin_net low_any Y]]

# Invert the low bits' zero beside the counter
set low_any [eco_net eco_stretch_low_any]
eco_connect [eco_cell low_any] A $low_zero
eco_connect [eco_cell low_any] Y $low_any

# Add the fifth bit
set stretch4 [eco_net {u_core.u_out.stretch[4]}]
set stretch4_next [eco_net eco_stretch4_next]
set keep4_n [eco_net eco_stretch4_keep_n]
eco_connect [eco_cell stretch4] Q $stretch4
eco_connect [eco_cell stretch4] D $stretch4_next
eco_flop_clock_reset [eco_cell stretch4] [eco_anchor counter3]
eco_connect [eco_cell keep4] A $stretch4
eco_connect [eco_cell keep4] B $low_any
eco_connect [eco_cell keep4] Y $keep4_n
eco_connect [eco_cell bit4] A $thin_n
eco_connect [eco_cell bit4] B $keep4_n
eco_connect [eco_cell bit4] Y $stretch4_next

# Count the fifth bit in the alarm, the unit's busy term and the enable
set idle [eco_net eco_stretch_idle]
set any [eco_net eco_stretch_any]
eco_connect [eco_cell idle] A $low_any
eco_connect [eco_cell idle] B $stretch4
eco_connect [eco_cell idle] Y $idle
eco_connect [eco_cell any] A $idle
eco_connect [eco_cell any] Y $any
foreach iterm $any_loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $any
}
if {[[[eco_anchor enable] findITerm A] getNet] ne $low_zero} {
    error "eco: the counter enable does not read the low bits' zero"
}
eco_connect [eco_anchor enable] A $idle
eco_connect [eco_anchor low_any] Y ""

# Load bit 3 with zero
set bit3_next [eco_net eco_stretch3_next]
eco_connect [eco_cell bit3] A $bit3_term
eco_connect [eco_cell bit3] B $thin
eco_connect [eco_cell bit3] Y $bit3_next
eco_connect [eco_anchor counter3] D $bit3_next
eco_connect [eco_anchor bit3_old] Y ""
