# ===========================================================================
# ppe_top.tcl   REVISION from 0x0103 to 0x0104
# ===========================================================================

# Each read term's A input moves to the other tie cell of its bit: bits 1:0
# from high to low and bit 2 from low to high.
foreach {bit tie} {0 u_tie_low 1 u_tie_low 2 u_tie_high} {
    set prefix "u_regs.u_revision.g_bit\[$bit\]"
    eco_move_load $prefix.u_read_term A $prefix.$tie
}
