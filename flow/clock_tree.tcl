# ===========================================================================
# clock_tree.tcl   Clock tree, bank taps and repair at both corners
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set out_dir [file dirname $::env(OUT_DB)]
set report_dir $out_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Banks off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the banks on a macro tree of their own, clocked
# well apart from their registers, so their clock pins wait until it is built.
set bank_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set term [$inst findITerm $bank_clock_pin]
    dict set bank_taps [$inst getName] [[$term getNet] getName]
    $term disconnect
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The clock gates stay as the RTL built them, the root gate and one for each
# register group.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -no_gate_clones

# ---------------------------------------------------------------------------
# Banks back on the register tree
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival of the rising edge at the slow corner
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# Nets of the ungated tree below a bank's own clock net: that net and the
# nets of the buffers that the tree put under it, never past a clock gate.
proc tree_nets {net_name} {
    set found [list $net_name]
    set queue [list $net_name]
    while {[llength $queue]} {
        set net [[ord::get_db_block] findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            if {![string match BUF* [[[$term getInst] getMaster] getName]]} continue
            set out [[$term getInst] getFirstOutput]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend found [[$out getNet] getName]
            lappend queue [[$out getNet] getName]
        }
    }
    return $found
}

# Rising arrival at the driver of a net
proc net_arrival {net_name} {
    set driver [get_pins -of [get_nets $net_name] -filter "direction == output"]
    get_property [lindex $driver 0] arrival_max_rise
}

# Each bank's clock pin gets a buffer of its own beside it, so that its load
# stays off the tree, and the buffer goes on the tree net that brings the
# pin closest to its target advance over the bank's registers. The macro asks
# 50 ps of hold on every input at every corner, and its read path has room.
set tap_master [[ord::get_db] findMaster $bank_tap_buffer]
set tap_report {}
dict for {bank net_name} $bank_taps {
    set bank_pin [get_pins $bank/$bank_clock_pin]
    set inputs [get_pins -of [get_cells $bank] -filter "direction == input"]
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $pin is_register_clock] || [get_property [get_property $pin instance] is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend registers $pin }
    }
    set target [expr {[mean_arrival $registers] - $bank_clock_lead}]

    set bank_inst [$block findInst $bank]
    set term [$bank_inst findITerm $bank_clock_pin]
    set index [llength $tap_report]
    set tap [odb::dbInst_create $block $tap_master bank_clock_tap_$index]
    set tap_net [odb::dbNet_create $block bank_clock_$index]
    $tap_net setSigType CLOCK
    [$tap getFirstOutput] connect $tap_net
    $term connect $tap_net
    set pin_box [$term getBBox]
    $tap setLocation [$pin_box xCenter] [$pin_box yCenter]
    $tap setPlacementStatus PLACED
    set tap_input [$tap findITerm A]

    set candidates {}
    foreach candidate [tree_nets $net_name] {
        if {[net_arrival $candidate] < $target} { lappend candidates $candidate }
    }
    if {![llength $candidates]} { set candidates [list $net_name] }
    puts "$bank: [llength $candidates] of [llength [tree_nets $net_name]] tree nets ahead of [format %.1f $target] ps"
    set best ""
    foreach candidate $candidates {
        $tap_input connect [$block findNet $candidate]
        estimate_parasitics -placement
        set gap [expr {abs([get_property $bank_pin arrival_max_rise] - $target)}]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $candidate $gap]
        }
        $tap_input disconnect
    }
    $tap_input connect [$block findNet [lindex $best 0]]
    estimate_parasitics -placement
    lappend tap_report [format "%-36s %-28s registers %6.1f ps  bank %6.1f ps" $bank [lindex $best 0] \
        [mean_arrival $registers] [get_property $bank_pin arrival_max_rise]]
}
global_connect
detailed_placement
puts [join $tap_report \n]

# ---------------------------------------------------------------------------
# Port budgets after the tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Repair: setup at the slow corner, hold at the fast one
# ---------------------------------------------------------------------------

# The tree now drives the spare flops' clock pins, so from here on they
# keep the size that their groups name.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Inputs that meet logic get a buffer of their own. The test enable is
# constant in both modes, and its tree is repaired only when asked.
buffer_ports -inputs
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set slack_report $report_dir/clock_tree_slack.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 > $slack_report
report_tns -max -digits 1 >> $slack_report
report_worst_slack -min -digits 1 >> $slack_report
set channel [open $slack_report a]
puts $channel [join $tap_report \n]
close $channel
report_clock_skew -setup -digits 1 >> $slack_report
report_clock_skew -hold -digits 1 >> $slack_report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/clock_tree_hold.rpt
report_design_area
