# ===========================================================================
# missing_instance.tcl   ECO patch naming a cell that is not there
# ===========================================================================

eco_connect spare_99_inv_0 A [eco_net_of {u_finalize.slot_odd$_DFF_P_} QN]
