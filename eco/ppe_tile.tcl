# ===========================================================================
# ppe_tile.tcl   Finalize slot load held off in reset
# ===========================================================================

# slot_load is arrival[2] | slot_odd, and synthesis spread it over the loads
# of both registers' inverted outputs (QN). At each of those loads the output
# is replaced by QN | rst, from a spare inverter and NAND2 of the group beside
# the registers, so that slot_load becomes (arrival[2] | slot_odd) & ~rst.
# Each register's scan input load stays on QN, so that shift is not gated.
set reset_n [eco_net_of {u_core_reset.rst$_DFF_P_} QN]

# Slot load paths, before and after
foreach register {{u_finalize.arrival[2]$_DFF_P_} {u_finalize.slot_odd$_DFF_P_}} {
    eco_watch $register QN
}
foreach nand {spare_01_nand2_0 spare_01_nand2_1} {
    eco_watch $nand Y
}

foreach {register inverter nand} {
    {u_finalize.arrival[2]$_DFF_P_} spare_01_inv_0 spare_01_nand2_0
    {u_finalize.slot_odd$_DFF_P_}   spare_01_inv_1 spare_01_nand2_1
} {
    set output [eco_net_of $register QN]
    set loads [eco_loads $output]
    set gated [eco_new_net ${nand}_gated]

    eco_connect $inverter A $output
    eco_connect $inverter Y [eco_new_net ${inverter}_true]
    eco_connect $nand A ${inverter}_true
    eco_connect $nand B $reset_n
    eco_connect $nand Y $gated

    foreach {inst pin} $loads {
        if {$pin ne "SI"} {
            eco_disconnect $inst $pin
            eco_connect $inst $pin $gated
        }
    }
}
