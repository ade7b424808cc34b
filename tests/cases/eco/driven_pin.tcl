# ===========================================================================
# driven_pin.tcl   ECO patch moving a driven load without a disconnect
# ===========================================================================

eco_connect {u_finalize.slot_odd$_DFF_P_} D [eco_net_of {u_finalize.slot_odd$_DFF_P_} QN]
