# ===========================================================================
# removed_driver.tcl   ECO patch removing a cell whose output has loads
# ===========================================================================

eco_remove {u_finalize.slot_odd$_DFF_P_}
