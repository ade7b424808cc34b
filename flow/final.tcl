# ===========================================================================
# final.tcl   Extraction and final reports of a routed level
# ===========================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set out_dir [file dirname $::env(OUT_DB)]
set report_dir $out_dir/reports
file mkdir $report_dir
set out_root [file rootname $::env(OUT_DB)]

check_placement -verbose
report_design_area

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $::env(OUT_DB)
write_def $out_root.def
write_verilog $out_root.v

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $out_root.spef
read_spef $out_root.spef

# The constraints were read before extraction, so at_mean_arrival took each
# port budget's reference register from wires without parasitics. They are
# read again over the extracted wires, and the SPEF once more behind them,
# as sign-off reads them.
read_sdc -mode func $::env(SDC_FILE)
read_spef $out_root.spef

# ---------------------------------------------------------------------------
# Timing: setup at the slow corner, hold at the fast one
# ---------------------------------------------------------------------------

set slack_report $report_dir/final_slack.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 > $slack_report
report_tns -max -digits 1 >> $slack_report
report_worst_slack -min -digits 1 >> $slack_report
report_clock_skew -setup -digits 1 >> $slack_report
report_clock_skew -hold -digits 1 >> $slack_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $slack_report
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/final_hold.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/final_setup_ends.rpt

# ---------------------------------------------------------------------------
# Modes: each mode's worst setup at the slow corner and hold at the fast one
# ---------------------------------------------------------------------------

# Shift gets scenes of its own at both corners, with the extracted wires
# before its constraints take their references.
set shift_sdc [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(LIBS) $::env(MACRO_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $fast_macro_libs]
read_spef $out_root.spef
read_sdc -mode shift $shift_sdc
read_spef $out_root.spef
set_mode func

# One line a mode and check; the worst paths in full beside them
set modes_report [open $report_dir/final_modes.rpt w]
set mode_paths $report_dir/final_modes_paths.rpt
close [open $mode_paths w]
puts $modes_report [format "%-6s %-6s %-11s %9s  %s" mode check scene "slack, ps" "endpoint (startpoint)"]
foreach {mode check side scene} {func setup max slow func hold min fast
                                 shift setup max shift_slow shift hold min shift_fast} {
    set end [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    set line [format "%-6s %-6s %-11s %9.1f  %s (%s)" $mode $check $scene [get_property $end slack] \
        [get_full_name $endpoint] [get_full_name $startpoint]]
    puts $line
    puts $modes_report $line
    report_checks -path_delay $side -scenes $scene -from $startpoint -to $endpoint -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $mode_paths
}
close $modes_report

# ---------------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------------

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind logic
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match DECAP* $name] || [string match FILLER* $name]} {
        set kind fill
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    }
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) \
        + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set channel [open $report_dir/final_cells.rpt w]
dict for {kind count} $counts {
    set line [format "%-6s %7d cells %10.1f um2" $kind $count [dict get $areas $kind]]
    puts $line
    puts $channel $line
}
close $channel
