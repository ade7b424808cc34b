# ===========================================================================
# views.tcl   Hand-off abstract, netlists or timing view of a level
# ===========================================================================

# The timing view leaves out the port drivers, which would count into every
# arc, and times the level on its tree and its extracted wires.
set timing_model 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

# Abstract
if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# Netlists without and with supplies
if {[info exists ::env(OUT_NETLIST)]} {
    write_verilog $::env(OUT_NETLIST)
    write_verilog -include_pwr_gnd $::env(OUT_SUPPLY_NETLIST)
}

# Timing view of the one corner loaded
if {[info exists ::env(OUT_LIB)]} {
    read_spef $::env(SPEF_FILE)
    write_timing_model -library_name $::env(DESIGN) $::env(OUT_LIB)
}
