# Alarm hold of 16 cycles

# The stretch counter of the output formatter gains a fifth bit, loaded with
# 16 in place of 8. In the 1.0.1 netlist the counter's four bits sit behind
# an inferred clock gate whose enable is (thin | count != 0), and the low
# bits already count down through zero as a five-bit counter needs. What
# changes, with z the low four bits at zero and s4 the new bit:
#   bit 3 loads 0:      d3  = !thin & ((s3 & s[2:0] != 0) | z)
#   new bit 4:          d4  = thin | (s4 & !z)
#   count not zero:     any = !z | s4    (alarm register, unit busy)
#   counter enable:     gate = thin | any
# The flop and six gates come from one spare group. The clock-gate enable
# keeps its NAND, whose input moves from z to (z & !s4). The old bit-3 NAND
# and the old inverter of z, which stands beside the alarm register far
# from the counter, are left with open outputs, and the group inverts z
# again where the new gates need it.

# Spare cells by role
# Group spare_56 stands on a macro edge that grid groups also cover, so the
# groups left unused still reach every core point within 200 um. Group
# spare_73, 340 um nearer the counter, would leave a point 245 um from the
# nearest unused group.
set eco_group spare_56
set eco_cells {
    stretch4 flop   sg13g2_dfrbp_1
    bit3     nor_0  sg13g2_nor2_2
    idle     nor_1  sg13g2_nor2_2
    any      inv_0  sg13g2_inv_2
    low_any  inv_1  sg13g2_inv_2
    keep4    nand_0 sg13g2_nand2_2
    bit4     nand_1 sg13g2_nand2_2
}

# Cells of the 1.0.1 netlist that the change touches
# Each is named with its cell and the function of its output, and the
# script stops if a name or cell does not match.
set eco_anchors {
    counter3  {u_core.u_out.stretch[3]$_DFFE_PN0P_} {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
    thin      _50566_ sg13g2_inv_1
    thin_n    _42672_ sg13g2_o21ai_1
    low_zero  _42671_ sg13g2_nor2_1
    low_any   _50572_ sg13g2_inv_1
    bit3_term _50573_ sg13g2_a21oi_1
    bit3_old  _50574_ sg13g2_nand2_1
    enable    _42673_ sg13g2_nand2_1
}
