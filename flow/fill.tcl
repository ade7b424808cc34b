# ===========================================================================
# fill.tcl   Decap and filler cells in every gap of the rows
# ===========================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

# Decap and fill go in ahead of detailed routing, so that the router keeps
# its wires clear of their metal. One call fills each gap, the widest
# decap cells first.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
