# ===========================================================================
# global_place.tcl   Timing-driven global placement
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed
source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1

write_db $::env(OUT_DB)
