# ===========================================================================
# top_clock_tree.tcl   Top clock tree, west branch and stage taps
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/west_stages.tcl

set out_dir [file dirname $::env(OUT_DB)]
set report_dir $out_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# West registers and their neighbour stages
# ---------------------------------------------------------------------------

# The west port registers hang on a short branch of their own for pin
# timing, and the stages next to them on taps about halfway down the main
# tree, so that each step between branches carries half the skew. The tree
# is built for all of them first, so that each gate gets its own subtree,
# and the gates move to their branches after.
set west_registers [west_port_registers $west_region_ports]
set stage_registers [west_neighbour_registers $west_region_ports]
set west_gates [clock_gates_of $west_registers]
set stage_gates [clock_gates_of $stage_registers]

set reset_registers {}
foreach inst [$block getInsts] {
    if {![string match $reset_tap_cells [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    lappend reset_registers $inst
}

set tapped [dict create]
foreach inst [concat $west_registers $stage_registers $reset_registers] { dict set tapped $inst 1 }
foreach gate [concat $west_gates $stage_gates] {
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term getInst] ne $gate && ![dict exists $tapped [$term getInst]]} {
            error "[$gate getName] also clocks [[$term getInst] getName]"
        }
    }
}
puts "West branch: [llength $west_gates] gates, [llength $west_registers] registers and gates"
puts "Stage taps: [llength $stage_gates] gates, [llength $stage_registers] registers"
puts "Reset tap: [llength $reset_registers] registers"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The tiles' timing views give their own insertion, which the tree allows
# for at each tile's clock pin.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -no_gate_clones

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

# Buffers that the tree left driving nothing once a gate has moved
proc remove_dead_branch {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} return
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

proc clock_pins {registers} {
    get_pins [lmap inst $registers { expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : "[$inst getName]/CLK"} }]
}

# Nets of the ungated tree: the port's net and those of the buffers below
# it, never past a clock gate.
proc tree_nets {net} {
    set found [list [$net getName]]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            if {![string match BUF* [[[$term getInst] getMaster] getName]]} continue
            set out [[$term getInst] getFirstOutput]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend found [[$out getNet] getName]
            lappend queue [$out getNet]
        }
    }
    return $found
}

set main_registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $tapped $inst]} continue
    lappend main_registers $pin
}
set main_arrival [mean_arrival $main_registers]
puts [format "Main tree: %d registers, mean arrival %.1f ps" [llength $main_registers] $main_arrival]

# ---------------------------------------------------------------------------
# West branch
# ---------------------------------------------------------------------------

# The gates leave the tree, and the buffers that fed only them go.
set clock_port_net [[$block findBTerm core_clk] getNet]
set stage_of_gate [dict create]
foreach inst $stage_registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    dict lappend stage_of_gate [$driver getInst] $inst
}
foreach inst [concat $west_gates $stage_gates $reset_registers] {
    set term [$inst findITerm CLK]
    set net [$term getNet]
    $term disconnect
    remove_dead_branch $net
}

# One buffer beside the west gates, straight from the clock port
set west_master [[ord::get_db] findMaster $west_tap_buffer]
set west_tap [odb::dbInst_create $block $west_master west_clock_tap]
set west_net [odb::dbNet_create $block west_clock]
$west_net setSigType CLOCK
[$west_tap findITerm A] connect $clock_port_net
[$west_tap getFirstOutput] connect $west_net
set x 0
set y 0
foreach gate $west_gates {
    [$gate findITerm CLK] connect $west_net
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
}
$west_tap setLocation [expr {$x / [llength $west_gates]}] [expr {$y / [llength $west_gates]}]
$west_tap setPlacementStatus PLACED
estimate_parasitics -placement
set west_arrival [mean_arrival [clock_pins $west_registers]]
puts [format "West branch: mean arrival %.1f ps" $west_arrival]

# ---------------------------------------------------------------------------
# Stage taps
# ---------------------------------------------------------------------------

# Each stage gate, and the reset synchronizer, gets a buffer of its own
# beside it, on the tree net that brings its registers closest to a target
# share of the main insertion. The input stage feeds decision logic on the
# main tree, where hold padding would cost setup time, so its tap lies late
# and the plain copy from the port registers takes most of the skew. The
# output stage and the reset synchronizer, which feeds both the west gates'
# enables and the whole spine, take the middle.
set tap_groups [dict create]
foreach gate $stage_gates {
    dict set tap_groups [$gate getName] [list [list $gate] [dict get $stage_of_gate $gate]]
}
dict set tap_groups reset_synchronizer [list $reset_registers $reset_registers]

set stage_master [[ord::get_db] findMaster $stage_tap_buffer]
set candidates [tree_nets $clock_port_net]
set tap_report {}
set index 0
set input_stage [dict create]
foreach inst [west_neighbour_registers $west_region_ports input] { dict set input_stage $inst 1 }

dict for {name group} $tap_groups {
    lassign $group sinks members
    set target [expr {$output_stage_share * $main_arrival}]
    if {[dict exists $input_stage [lindex $members 0]]} {
        set target [expr {$input_stage_share * $main_arrival}]
    }
    set tap [odb::dbInst_create $block $stage_master stage_clock_tap_$index]
    set tap_net [odb::dbNet_create $block stage_clock_$index]
    $tap_net setSigType CLOCK
    [$tap getFirstOutput] connect $tap_net
    foreach sink $sinks {
        [$sink findITerm CLK] connect $tap_net
    }
    $tap setLocation {*}[[lindex $sinks 0] getLocation]
    $tap setPlacementStatus PLACED
    set tap_input [$tap findITerm A]

    set registers [clock_pins $members]
    set best ""
    foreach candidate $candidates {
        $tap_input connect [$block findNet $candidate]
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $registers] - $target)}]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $candidate $gap]
        }
        $tap_input disconnect
    }
    $tap_input connect [$block findNet [lindex $best 0]]
    estimate_parasitics -placement
    lappend tap_report [format "%-36s %-24s target %6.1f ps  registers %6.1f ps" $name \
        [lindex $best 0] $target [mean_arrival $registers]]
    incr index
}
puts [join $tap_report \n]
global_connect
detailed_placement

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

buffer_ports -inputs
estimate_parasitics -placement
# The test controls are constant in both modes, so the timer sees no slew
# on their buffer trees while the case analysis holds them.
foreach port $case_held_ports { unset_case_analysis [get_ports $port] }
repair_design -case_ports -slew_margin $slew_margin
foreach port $case_held_ports { set_case_analysis 0 [get_ports $port] }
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
puts $channel [format "main tree    %6.1f ps mean arrival, %d registers" [mean_arrival $main_registers] \
    [llength $main_registers]]
puts $channel [format "west branch  %6.1f ps mean arrival" [mean_arrival [clock_pins $west_registers]]]
puts $channel [join $tap_report \n]
set east_registers [lmap pin [get_fanin -to [get_ports m_axis_* -filter "direction == output"] -startpoints_only -flat] {
    expr {[$pin is_top_level_port] ? [continue] : [sta::sta_to_db_inst [$pin instance]]}
}]
set east_pins [clock_pins $east_registers]
puts $channel [format "east ports   %6.1f ps mean arrival, %d registers" [mean_arrival $east_pins] [llength $east_pins]]
foreach tile [get_cells -filter "ref_name == $tile_master"] {
    puts $channel [format "%-12s %6.1f ps at core_clk" [get_name $tile] \
        [get_property [get_pins [get_name $tile]/core_clk] arrival_max_rise]]
}
close $channel
report_clock_skew -setup -digits 1 >> $slack_report
report_clock_skew -hold -digits 1 >> $slack_report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/clock_tree_hold.rpt
report_design_area
