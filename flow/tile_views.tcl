# ===========================================================================
# tile_views.tcl   Tile LEF and one corner's timing view
# ===========================================================================

# The views leave out the port drivers, which would count into every arc.
# A routed tile is timed on its tree and its extracted wires.
set timing_model 1
set routed [info exists ::env(SPEF_FILE)]
set ::clock_tree_built $routed
source $::env(FLOW_DIR)/open.tcl

if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

if {[info exists ::env(OUT_LIB)]} {
    if {$routed} {
        read_spef $::env(SPEF_FILE)
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name $::env(DESIGN) $::env(OUT_LIB)
}
