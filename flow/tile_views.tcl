# ===========================================================================
# tile_views.tcl   Tile LEF and slow-corner timing view for the top
# ===========================================================================

# The views leave out the port drivers, which would count into every arc.
set timing_model 1
source $::env(FLOW_DIR)/open.tcl

write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN) $::env(OUT_LIB)
