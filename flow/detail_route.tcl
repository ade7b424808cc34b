# ===========================================================================
# detail_route.tcl   Detailed route
# ===========================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set out_dir [file dirname $::env(OUT_DB)]
set report_dir $out_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {^(\w+)-(\w+)$} $signal_layers -> bottom_layer top_layer

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_time_limit $route_time_limit -verbose 1

write_db $::env(OUT_DB)
