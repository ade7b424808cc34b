# ===========================================================================
# eco.tcl   Patch of a routed level at named points
# ===========================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set out_dir [file dirname $::env(OUT_DB)]
set report_dir $out_dir/reports
file mkdir $report_dir
set out_root [file rootname $::env(OUT_DB)]
set start_root [file rootname $::env(IN_DB)]
file delete $report_dir/eco.rpt

# ---------------------------------------------------------------------------
# Edits of the patch
# ---------------------------------------------------------------------------

# Each edit names its points, and a point that is not there stops the stage.
set ::eco_edits {}

proc eco_fail {message} {
    error "ECO: $message"
}

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        eco_fail "no net $name"
    }
    return $net
}

proc eco_pin {inst_name pin_name} {
    set inst [eco_instance $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        eco_fail "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    return $iterm
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    eco_fail "[$inst getName] has no output"
}

proc eco_is_tie {iterm} {
    return [expr {$iterm ne "NULL" && [string match CORE_TIE* [[[$iterm getInst] getMaster] getType]]}]
}

# Spares, their ties and the tie nets are dont_touch, which forbids any
# change of their pins (ODB-0370, ODB-0372), so the flags are lifted for
# one edit and set again after it.
proc eco_rewire {iterm net} {
    set objects [list [$iterm getInst]]
    foreach object [list [$iterm getNet] $net] {
        if {$object ne "NULL"} {
            lappend objects $object
        }
    }
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $objects flag $held {
        $object setDoNotTouch $flag
    }
}

proc eco_net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc eco_record {what inst_name pin_name old_net new_net} {
    lappend ::eco_edits [list $what $inst_name $pin_name [eco_net_name $old_net] [eco_net_name $new_net]]
}

# The net on a pin, for a point whose net has no stable name
proc eco_net_of {inst_name pin_name} {
    set net [[eco_pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        eco_fail "$inst_name/$pin_name is open"
    }
    return [$net getName]
}

# Loads of a net as pairs of instance and pin, for a patch that moves them
proc eco_loads {net_name} {
    set loads {}
    foreach iterm [[eco_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }
    }
    return $loads
}

# A new net for an output left open or a signal to be built
proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        eco_fail "net $name exists already"
    }
    odb::dbNet_create $block $name
    lappend ::eco_edits [list new_net - - - $name]
    return $name
}

# A pin that is open or tied goes onto NET. A pin on a driven signal must be
# taken off it with eco_disconnect first, so that no load is moved unseen.
proc eco_connect {inst_name pin_name net_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set net [eco_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL" && ![eco_is_tie [eco_driver $old]]} {
        eco_fail "$inst_name/$pin_name is on [$old getName], which no tie drives"
    }
    eco_rewire $iterm $net
    eco_record connect $inst_name $pin_name $old $net
}

proc eco_disconnect {inst_name pin_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        eco_fail "$inst_name/$pin_name is open already"
    }
    eco_rewire $iterm NULL
    eco_record disconnect $inst_name $pin_name $old NULL
}

# The load leaves its tie for TIE's output, which gets a net if it has none.
proc eco_move_load {inst_name pin_name tie_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![eco_is_tie [eco_driver $old]]} {
        eco_fail "$inst_name/$pin_name is not on a tie"
    }
    set tie [eco_instance $tie_name]
    if {![string match CORE_TIE* [[$tie getMaster] getType]]} {
        eco_fail "$tie_name ([[$tie getMaster] getName]) is no tie cell"
    }
    set output [eco_output $tie]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [eco_net [eco_new_net ${tie_name}_out]]
        eco_rewire $output $net
    }
    eco_rewire $iterm $net
    eco_record move_load $inst_name $pin_name $old $net
}

# The tool appends a number to the names given for the buffer and its net.
proc eco_insert_buffer {net_name master name} {
    eco_net $net_name
    set buffer [insert_buffer -buffer_cell $master -net $net_name -buffer_name $name -net_name ${name}_out]
    set inst [eco_instance [$buffer getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    lappend ::eco_edits [list insert_buffer [$inst getName] - [eco_net_name $input] [eco_net_name [[eco_output $inst] getNet]]]
    return [$inst getName]
}

# The spare of a pattern nearest a placed cell
proc eco_nearest {pattern inst_name} {
    set target [eco_instance $inst_name]
    lassign [$target getLocation] x y
    set best NULL
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        eco_fail "no instance matches $pattern"
    }
    return [$best getName]
}

# A cell moved to X Y (um, lower left) keeps its orientation until the
# legalizer gives it the row's.
proc eco_move {inst_name x y} {
    set inst [eco_instance $inst_name]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        eco_fail "$inst_name is [$inst getPlacementStatus], not a placed cell that may move"
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set old [lmap value [$inst getLocation] {format %.4f [expr {double($value) / $dbu}]}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend ::eco_edits [list move $inst_name - $old [format "%.4f %.4f" $x $y]]
}

proc eco_resize {inst_name master_name} {
    set inst [eco_instance $inst_name]
    set old [[$inst getMaster] getName]
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        eco_fail "no cell $master_name in the libraries"
    }
    set cells [get_cells [string map {[ \\[ ] \\]} $inst_name]]
    if {![replace_cell $cells $master_name]} {
        eco_fail "$inst_name ($old) cannot become $master_name, whose pins differ"
    }
    lappend ::eco_edits [list resize $inst_name - $old $master_name]
}

# A cell is removed only when no load hangs on its output, and its inputs
# are taken off their nets first.
proc eco_remove {inst_name} {
    set inst [eco_instance $inst_name]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > 0} {
            eco_fail "$inst_name still drives $loads loads on [$net getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            eco_disconnect $inst_name [[$iterm getMTerm] getName]
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    lappend ::eco_edits [list remove $inst_name - $master -]
}

# ---------------------------------------------------------------------------
# Connections and wires, for the comparison after the patch
# ---------------------------------------------------------------------------

proc eco_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            lappend pins [[$iterm getMTerm] getName] [eco_net_name [$iterm getNet]]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins \
                                            [eco_box $inst]]
    }
    return $cells
}

# Outline of a cell in um, as the report gives it
proc eco_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {double($value) / $dbu}]}]
}

proc eco_is_fill {master_name} {
    global decap_cells filler_cells
    foreach pattern [concat $decap_cells $filler_cells] {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

proc eco_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire getLength] [$wire count]]
        }
    }
    return $wires
}

proc eco_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Worst setup at the slow corner and hold at the fast one, in ps, of the
# level or of the paths through some pins
proc eco_slack {{pins {}}} {
    set through [expr {[llength $pins] ? [list -through $pins] : {}}]
    set slacks {}
    foreach {side scene} {max slow min fast} {
        set path [lindex [find_timing_paths {*}$through -path_delay $side -scenes $scene -group_path_count 1 \
                              -sort_by_slack] 0]
        lappend slacks [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
    return $slacks
}

# A patch names the pins whose paths it changes, and the report gives their
# slack before and after.
set ::eco_watched {}

proc eco_watch {inst_name pin_name} {
    eco_pin $inst_name $pin_name
    set name "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"
    set pins [get_pins $name]
    if {[llength $pins] != 1} {
        eco_fail "the timer finds no pin $name"
    }
    lappend ::eco_watched [list $inst_name/$pin_name $name [eco_slack $pins]]
}

# ---------------------------------------------------------------------------
# Timing of the start
# ---------------------------------------------------------------------------

foreach {corner spef} [list slow $start_root.spef fast $start_root.spef] {
    read_spef -corner $corner $spef
}
set slack_start_flow [eco_slack]

# The patch and any repair in it are timed on sign-off's own extraction of
# the start, which must be there: the flow's estimate is no stand-in.
foreach {corner spef} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
    if {![file isfile $spef]} {
        eco_fail "no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
}
set slack_start_signoff [eco_slack]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

set cells_before [eco_cells $block]
set wires_before [eco_wires $block]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

source $::env(ECO_PATCH)

# ---------------------------------------------------------------------------
# Placement of changed cells
# ---------------------------------------------------------------------------

# Cells that the patch added, resized or moved keep the place that it gave
# them, and only the fill in their way is taken out.
set cells_patched [eco_cells $block]
set placed_cells [dict create]
dict for {name cell} $cells_patched {
    lassign $cell master location orient
    if {![dict exists $cells_before $name]} {
        dict set placed_cells $name 1
        continue
    }
    lassign [dict get $cells_before $name] old_master old_location old_orient
    if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
        dict set placed_cells $name 1
    }
}
set cells_gone [expr {[llength [lmap name [dict keys $cells_before] {
    expr {[dict exists $cells_patched $name] ? [continue] : $name}}]] > 0}]

set window [expr {round($eco_fill_window * $dbu)}]
set fill {}
foreach inst [$block getInsts] {
    if {[eco_is_fill [[$inst getMaster] getName]]} {
        lappend fill $inst
    }
}
foreach name [dict keys $placed_cells] {
    set box [[eco_instance $name] getBBox]
    set x_low [expr {[$box xMin] - $window}]
    set x_high [expr {[$box xMax] + $window}]
    set y_low [expr {[$box yMin] - $window}]
    set y_high [expr {[$box yMax] + $window}]
    set kept {}
    foreach inst $fill {
        set fill_box [$inst getBBox]
        if {[$fill_box xMax] > $x_low && [$fill_box xMin] < $x_high
            && [$fill_box yMax] > $y_low && [$fill_box yMin] < $y_high} {
            odb::dbInst_destroy $inst
        } else {
            lappend kept $inst
        }
    }
    set fill $kept
}

# Every other cell is locked while the placed ones are legalized, so that
# a patch through spares keeps the base layers as they were.
if {[dict size $placed_cells]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $placed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst [$inst getLocation] [$inst getOrient]]
        }
    }
    detailed_placement
    set shifted {}
    foreach entry $locked {
        lassign $entry inst location orient
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend shifted [$inst getName]
        }
    }
    if {[llength $shifted]} {
        eco_fail "legalization moved [llength $shifted] locked cells: [lrange $shifted 0 4]"
    }
}

# Vacated sites and cleared fill are filled again ahead of the route, so
# that the router keeps its wires clear of the new fill's metal.
if {[dict size $placed_cells] || $cells_gone} {
    filler_placement -prefix ECO_FILL_ [concat $decap_cells $filler_cells]
    global_connect
}

file delete $report_dir/eco_placement.rpt
if {[catch {check_placement -verbose -report_file_name $report_dir/eco_placement.rpt} message]} {
    eco_fail "illegal placement: $message"
}
if {[file exists $report_dir/eco_placement.rpt] && [file size $report_dir/eco_placement.rpt] > 0} {
    eco_fail "illegal placement, faults in $report_dir/eco_placement.rpt"
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

set cells_after [eco_cells $block]
set changed_cells [dict create]
set fill_removed {}
set fill_placed {}
set touched_nets [dict create]

# A rewired cell touches the nets of the pins that changed. A cell that was
# added, removed, resized or moved touches the nets of all its pins.
dict for {name cell} $cells_after {
    lassign $cell master location orient pins box
    if {![dict exists $cells_before $name]} {
        if {[eco_is_fill $master]} {
            lappend fill_placed [list $name $master $box]
            continue
        }
        dict set changed_cells $name [list added $master $box]
        set touched $pins
    } else {
        lassign [dict get $cells_before $name] old_master old_location old_orient old_pins old_box
        if {$master ne $old_master} {
            dict set changed_cells $name [list resized $master $box $old_master $old_box]
            set touched [concat $old_pins $pins]
        } elseif {$location ne $old_location || $orient ne $old_orient} {
            dict set changed_cells $name [list moved $master $box {} $old_box]
            set touched [concat $old_pins $pins]
        } elseif {$pins ne $old_pins} {
            dict set changed_cells $name [list rewired $master $box]
            set touched {}
            foreach {pin net} $pins {
                set old_net [dict get $old_pins $pin]
                if {$net ne $old_net} {
                    lappend touched $pin $old_net $pin $net
                }
            }
        } else {
            continue
        }
    }
    foreach {pin net} $touched {
        dict set touched_nets $net 1
    }
}
dict for {name cell} $cells_before {
    lassign $cell master location orient pins box
    if {[dict exists $cells_after $name]} {
        continue
    }
    if {[eco_is_fill $master]} {
        lappend fill_removed [list $name $master $box]
        continue
    }
    dict set changed_cells $name [list removed $master $box]
    foreach {pin net} $pins {
        dict set touched_nets $net 1
    }
}

# Supply nets keep their special wiring.
set reroute {}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend reroute $net
    }
}
if {[dict size $changed_cells] == 0} {
    eco_fail "the patch changed no cell"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

regexp {^(\w+)-(\w+)$} $signal_layers -> bottom_layer top_layer

# A pin that the router finds no way into (DRT-1231) can stop an ECO route
# on a net that the patch never touched. The nets named in the message lose
# their wires too, and the route is run again.
for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
                     -top_routing_layer $top_layer -droute_time_limit $route_time_limit -verbose 1} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $round >= $eco_route_rounds} {
        eco_fail "detailed route, round $round: $message"
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s,;()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
            set pin [$block findITerm $word]
            if {$pin ne "NULL"} {
                set net [$pin getNet]
            }
        }
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $reroute $net] < 0} {
            lappend blocked $net
        }
    }
    if {[llength $blocked] == 0} {
        eco_fail "DRT-1231 names no net to route again: $message"
    }
    global_route -start_incremental
    foreach net $blocked {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend reroute $net
    }
    global_route -end_incremental
}

# The router leaves what it cannot mend in its report, which must be empty.
if {[file size $report_dir/eco_route_drc.rpt] > 0} {
    eco_fail "routing violations are left in $report_dir/eco_route_drc.rpt"
}

global_connect

write_db $::env(OUT_DB)

# ---------------------------------------------------------------------------
# Timing of the patched level
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $out_root.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_root.spef
}
set slack_patched [eco_slack]
set watched_patched [lmap watched $::eco_watched {eco_slack [get_pins [lindex $watched 1]]}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set wires_after [eco_wires $block]
set rerouted {}
dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        lappend rerouted $name
    }
}
foreach name [dict keys $wires_before] {
    if {![dict exists $wires_after $name]} {
        lappend rerouted $name
    }
}
set touched_names [lmap net $reroute {$net getName}]
set rerouted [lsort -unique [concat $rerouted $touched_names]]

set layers {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend layers {*}[eco_layers $net]
    }
}
set layers [lsort -dictionary -unique $layers]

set report [open $report_dir/eco.rpt w]
set lines {}
lappend lines "patch            $::env(ECO_PATCH)"
lappend lines "start            $::env(IN_DB)"
lappend lines "sign-off SPEF    $::env(ECO_SPEF_SLOW) (slow), $::env(ECO_SPEF_FAST) (fast)"
lappend lines ""
lappend lines "edits"
foreach edit $::eco_edits {
    lappend lines [format "  %-14s %-48s %-6s %s -> %s" {*}$edit]
}
lappend lines ""

# Every changed cell and fill cell with its outline (um: x0 y0 x1 y1), a
# moved or resized one also with its old master and outline
lappend lines "cells changed    [dict size $changed_cells]"
dict for {name change} $changed_cells {
    lassign $change state master box old_master old_box
    set line [format "  %-48s %-8s %-24s at %s" $name $state $master [join $box]]
    if {$old_box ne ""} {
        append line "  from [string trim "$old_master [join $old_box]"]"
    }
    lappend lines $line
}
foreach {label cells} [list "fill removed" $fill_removed "fill placed" $fill_placed] {
    lappend lines [format "%-16s %d" $label [llength $cells]]
    foreach cell [lsort -index 0 $cells] {
        lassign $cell name master box
        lappend lines [format "  %-48s %-24s at %s" $name $master [join $box]]
    }
}
set moved_nets [llength [lmap name $rerouted {expr {$name in $touched_names ? [continue] : $name}}]]
lappend lines "nets rerouted    [llength $rerouted] ([llength $touched_names] of the patch, $moved_nets moved by the router)"
foreach name $rerouted {
    lappend lines [format "  %-56s %s" $name [expr {$name in $touched_names ? "patched" : "moved by the router"}]]
}
lappend lines "layers touched   [join $layers { }]"
lappend lines ""
lappend lines [format "%-34s %12s %12s" "slack, ps" "setup (SS)" "hold (FF)"]
lappend lines [format "%-34s %12.1f %12.1f" "start, sign-off parasitics" {*}$slack_start_signoff]
lappend lines [format "%-34s %12.1f %12.1f" "start, flow extraction" {*}$slack_start_flow]
lappend lines [format "%-34s %12.1f %12.1f" "patched, flow extraction" {*}$slack_patched]
if {[llength $::eco_watched]} {
    lappend lines ""
    lappend lines "paths through the watched pins, ps: setup (SS) and hold (FF), start with sign-off parasitics, patched"
    lappend lines "with the flow's extraction"
    foreach watched $::eco_watched patched $watched_patched {
        lassign $watched label name start
        lappend lines [format "  %-50s %8s %8s   %8s %8s" $label {*}[lmap value [concat $start $patched] {
            expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]]
    }
}
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
