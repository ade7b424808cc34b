# ===========================================================================
# global_route.tcl   Global route, repair on its wires, congestion
# ===========================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set out_dir [file dirname $::env(OUT_DB)]
set report_dir $out_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair: setup at the slow corner, hold at the fast one
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
# The test controls are constant in both modes, so the timer sees no slew
# on their buffer trees while the case analysis holds them.
foreach port $case_held_ports { unset_case_analysis [get_ports $port] }
repair_design -case_ports -slew_margin $slew_margin
foreach port $case_held_ports { set_case_analysis 0 [get_ports $port] }
repair_timing -setup -setup_margin $setup_margin

# Port budgets are referenced to the register nearest the mean clock
# arrival, which detailed routing moves. Hold repair therefore sees each
# listed input a little earlier, in this stage only, so that those paths
# keep port_hold_margin more than the rest.
dict for {clock ports} $port_hold_inputs {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$port_hold_margin}] -add_delay \
        [get_ports $ports]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

write_db $::env(OUT_DB)

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set slack_report $report_dir/global_route_slack.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 > $slack_report
report_tns -max -digits 1 >> $slack_report
report_worst_slack -min -digits 1 >> $slack_report
report_clock_skew -setup -digits 1 >> $slack_report
report_clock_skew -hold -digits 1 >> $slack_report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/global_route_hold.rpt
report_design_area
