# ===========================================================================
# power_level.tcl   Power of one level under each activity file
# ===========================================================================

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
puts "layout: $::env(POWER_DEF)"

# A routed level has its clock tree, so its clocks are propagated.
set routed [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(POWER_SDC)

# Parasitics
if {$routed} {
    read_spef $::env(POWER_SPEF)
    puts "parasitics: extracted, $::env(POWER_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# Cells by their RTL-side name, without the netlist's escapes
set cells [dict create]
foreach cell [get_cells *] {
    dict set cells [string map {\\ {}} [get_full_name $cell]] $cell
}
set pins [dict create]

# ---------------------------------------------------------------------------
# Cell groups of the breakdown
# ---------------------------------------------------------------------------

# A cell without outputs would fall in the timer's clock group. It counts
# as combinational here, so that the clock tree holds driving cells only.
# Tap, decap and filler cells have no timing view and are left out.
set scene [sta::cmd_scene]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set members [dict create]
dict for {name cell} $cells {
    if {[get_property $cell liberty_cell] eq "NULL"} {
        continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        dict lappend members [list macro -] $cell
        continue
    }
    set threshold [dict get {SL SLVT L LVT R RVT} $suffix]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set clocked [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            set clocked 0
            break
        }
    }
    if {$clocked} {
        set group clock
    } elseif {[dict exists $registers [get_full_name $cell]]} {
        set group register
    } else {
        set group combinational
    }
    dict lappend members [list $group $threshold] $cell
}
set members [lsort -stride 2 -index 0 $members]
dict for {key list} $members {
    puts "breakdown group $key: [llength $list] cells"
}

# The kit's time unit is the picosecond
set period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]

# ---------------------------------------------------------------------------
# One report a scope and workload
# ---------------------------------------------------------------------------

foreach activity_file $::env(POWER_ACTIVITY) {
    set set_pins 0
    set missed_pins 0
    set channel [open $activity_file]
    while {[gets $channel line] >= 0} {
        lassign $line kind instance pin_name activity duty
        set density [expr {$activity / $period}]
        if {$kind eq "port"} {
            set port [get_ports -quiet $pin_name]
            if {$port ne "" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
                sta::set_power_input_port_activity $port $density $duty
                incr set_pins
            }
            continue
        }
        if {![dict exists $cells $instance]} {
            incr missed_pins
            continue
        }
        if {![dict exists $pins $instance]} {
            set instance_pins [dict create]
            foreach pin [get_pins -of_objects [dict get $cells $instance]] {
                dict set instance_pins [get_property $pin lib_pin_name] $pin
            }
            dict set pins $instance $instance_pins
        }
        if {![dict exists $pins $instance $pin_name]} {
            incr missed_pins
            continue
        }
        sta::set_power_pin_activity [dict get $pins $instance $pin_name] $density $duty
        incr set_pins
    }
    close $channel

    set name [file tail [file dirname $activity_file]].[file rootname [file tail $activity_file]]
    set report [file join $::env(POWER_OUT) $name]
    puts "$name: $set_pins pins annotated, $missed_pins not found"
    if {$missed_pins > 0} {
        error "$name: $missed_pins pins of $activity_file are not in the layout"
    }
    report_power -format json -digits 6 > $report.json
    report_power > $report.rpt

    # Breakdown by group and threshold class
    set parts [dict create]
    dict for {key list} $members {
        lassign $key group threshold
        set sums {0.0 0.0 0.0 0.0}
        foreach cell $list {
            set sums [lmap sum $sums value [sta::instance_power $cell $scene] {expr {$sum + $value}}]
        }
        lassign $sums internal switching leakage total
        dict lappend parts $group [format {"%s": {"cells": %d, "internal": %.6e, "switching": %.6e, "leakage": %.6e, "total": %.6e}} \
                                       $threshold [llength $list] $internal $switching $leakage $total]
    }
    # One line a group, so that the self-test can take one out
    set lines {}
    dict for {group entries} $parts {
        lappend lines [format {"%s": {%s}} $group [join $entries ", "]]
    }
    set channel [open $report.groups.json w]
    puts $channel "{[join $lines ",\n "]}"
    close $channel
}
