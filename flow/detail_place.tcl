# ===========================================================================
# detail_place.tcl   Repair, legal placement and placed-design reports
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set out_dir [file dirname $::env(OUT_DB)]
set report_dir $out_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# Spare flops keep the size that their groups name: repair buffers their
# scan nets instead. They are released again before legalization, because
# the tree builder must reconnect their clock pins.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_flop [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend spare_flops $inst
    }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
foreach inst $spare_flops { $inst setDoNotTouch 0 }
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1 > $report_dir/place_slack.rpt
report_tns -max -digits 1 >> $report_dir/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/place_setup_ends.rpt

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------

# A trial global route, not kept in the database; its congestion table
# goes to the log.
global_route -allow_congestion -verbose

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set blocked 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set area [expr {([$box dx] + [$halo xMin] + [$halo xMax]) * double([$box dy] + [$halo yMin] + [$halo yMax]) / $dbu / $dbu}]
        }
        set blocked [expr {$blocked + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "Placed cells      %d, %.1f um2 with taps" $cells $cell_area]
set flavours [dict create]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
dict for {flavour count} $flavours {
    puts [format "Cells in %-8s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "Utilization       %.3f (free core %.1f um2, blocked %.1f um2)" \
    [expr {$cell_area / ($core_area - $blocked)}] [expr {$core_area - $blocked}] $blocked]
