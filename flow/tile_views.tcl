# ===========================================================================
# tile_views.tcl   Tile LEF and one corner's timing view
# ===========================================================================

# The views leave out the port drivers, which would count into every arc.
set timing_model 1
source $::env(FLOW_DIR)/open.tcl

if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN) $::env(OUT_LIB)
