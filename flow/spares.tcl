# ===========================================================================
# spares.tcl   Spare cell groups and kept constant cells
# ===========================================================================

# Sourced by the global placement stage, after the cells have their first
# places and before the scan chains are stitched.

set spare_dont_touch {}
set spare_report_rows {}

# ---------------------------------------------------------------------------
# Logic of the level
# ---------------------------------------------------------------------------

proc is_logic {inst} {
    global tap_master
    set master [$inst getMaster]
    return [expr {[string match CORE* [$master getType]] && [$master getName] ne $tap_master}]
}

set logic_cells 0
set bins [dict create]
set bin_dbu [expr {int($spare_bin * $dbu)}]
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    incr logic_cells
    lassign [$inst getLocation] x y
    dict incr bins [list [expr {$x / $bin_dbu}] [expr {$y / $bin_dbu}]]
}

# A bin belongs to the logic region when it holds a share of the cells
# that a bin of the mean density would hold.
set mean_count [expr {double($logic_cells) / [dict size $bins]}]
set logic_bins {}
dict for {bin count} $bins {
    if {$count >= $spare_bin_fill * $mean_count} {
        lassign $bin column row
        lappend logic_bins [list [expr {int(($column + 0.5) * $bin_dbu)}] [expr {int(($row + 0.5) * $bin_dbu)}]]
    }
}

set group_size [expr {[llength $spare_cells] + 3}]
set group_count [expr {max([dict size $spare_near], int(round($spare_share * $logic_cells / $group_size)))}]

# ---------------------------------------------------------------------------
# Register groups that a later change is likely to touch
# ---------------------------------------------------------------------------

# Each named group gets spares at its register nearest to the group's
# centroid, so that they lie among the registers also where a group is
# spread out.
set points {}
dict for {name patterns} $spare_near {
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend registers $inst
                break
            }
        }
    }
    if {![llength $registers]} { error "spares: no register matches $name ($patterns)" }

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set nearest ""
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    lappend points [list {*}[$nearest getLocation] $name [llength $registers]]
}

# ---------------------------------------------------------------------------
# Even spread over the logic
# ---------------------------------------------------------------------------

# Each further group takes the logic bin farthest from every group so far.
proc nearest_distance {x y points} {
    set best ""
    foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

while {[llength $points] < $group_count} {
    set far ""
    foreach bin $logic_bins {
        set distance [nearest_distance {*}$bin $points]
        if {$far eq "" || $distance > $far_distance} {
            set far $bin
            set far_distance $distance
        }
    }
    lappend points [list {*}$far spread 0]
}

# ---------------------------------------------------------------------------
# Gated leaves
# ---------------------------------------------------------------------------

# A spare flop takes the output of a clock gate whose registers lie on a
# scan clock, so that it counts as gated and joins that clock's chains.
set domain_of [dict create]
dict for {clock chains} $scan_chains {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_of [sta::sta_to_db_inst $cell] $clock
    }
}

# Gates of the west port registers and their stages hang on branches of
# their own, which take no other register.
set branch_gates [dict create]
if {[llength $scan_tail_ports]} {
    source $::env(FLOW_DIR)/west_stages.tcl
    set branch_registers [concat [west_port_registers $scan_tail_ports] [west_neighbour_registers $scan_tail_ports]]
    foreach gate [clock_gates_of $branch_registers] { dict set branch_gates $gate 1 }
}

# A leaf is judged by where its registers lie, not by its gate's place, so
# that a spare flop joins a cluster of the tree that already reaches it.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $branch_gates $inst]} continue
    set leaf [[$inst findITerm GCLK] getNet]
    if {$leaf eq "NULL"} continue
    set sinks {}
    set clock ""
    foreach sink [$leaf getITerms] {
        set register [$sink getInst]
        if {![dict exists $domain_of $register]} continue
        set clock [dict get $domain_of $register]
        lappend sinks {*}[$register getLocation]
    }
    if {[llength $sinks]} {
        lappend leaves [list $leaf $clock $sinks]
    }
}
if {![llength $leaves]} { error "spares: no clock gate drives a scan register" }

proc nearest_leaf {x y leaves} {
    set best ""
    foreach leaf $leaves {
        foreach {sink_x sink_y} [lindex $leaf 2] {
            set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    return [list {*}[lrange $best 0 1] $best_distance]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [$db findMaster $spare_tie]
set flop [$db findMaster $spare_flop]

set index 0
foreach point $points {
    lassign $point x y near registers
    set group [format "%s%02d" $spare_prefix $index]

    set low [odb::dbNet_create $block ${group}_low]
    set tie_cell [odb::dbInst_create $block $tie ${group}_tie]
    [$tie_cell findITerm L] connect $low
    lappend spare_dont_touch $tie_cell

    # Gates side by side in a row from the point; detailed placement
    # makes them legal.
    set cells [concat $spare_cells [list [lindex $spare_complex [expr {$index % [llength $spare_complex]}]]]]
    set cell_x $x
    set kinds [dict create]
    foreach master_name $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        regexp {^([A-Z]+[0-9]*)} $master_name -> kind
        set kind [string tolower $kind]
        set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$number + 1}]
        set gate [odb::dbInst_create $block $master ${group}_${kind}_$number]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $gate setLocation $cell_x $y
        $gate setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [$master getWidth]}]
        lappend spare_dont_touch $gate
    }
    $tie_cell setLocation $cell_x $y
    $tie_cell setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [$tie getWidth]}]

    # The flop stays free of dont_touch, so that the tree builder can
    # drive its clock pin.
    lassign [nearest_leaf $cell_x $y $leaves] leaf clock leaf_distance
    set spare_flop_cell [odb::dbInst_create $block $flop ${group}_flop]
    [$spare_flop_cell findITerm D] connect $low
    [$spare_flop_cell findITerm SE] connect $scan_enable
    [$spare_flop_cell findITerm CLK] connect $leaf
    $spare_flop_cell setLocation $cell_x $y
    $spare_flop_cell setPlacementStatus PLACED

    $low setDoNotTouch 1
    set leaf_distance [expr {$leaf_distance / double($dbu)}]
    if {$leaf_distance > $spare_leaf_reach} {
        puts "spares: ${group}_flop lies [format %.1f $leaf_distance] um from the nearest register of a gated leaf"
    }
    lappend spare_report_rows [format "%s\t%.2f\t%.2f\t%s\t%d\t%s\t%s\t%.2f" $group [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $near $registers $clock [$leaf getName] $leaf_distance]
    incr index
}

foreach inst $spare_dont_touch {
    $inst setDoNotTouch 1
}
global_connect

# ---------------------------------------------------------------------------
# Kept cells
# ---------------------------------------------------------------------------

# Cells that the RTL instantiates for a later metal-only change keep their
# places and nets. A tie that drives nothing stands beside its pair, where
# that change would move the load to it.
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $kept_cells {
        if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    $inst setDoNotTouch 1
    incr kept
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [string match TIE* [[$inst getMaster] getName]]} {
            $net setDoNotTouch 1
        }
    }
}
if {[llength $kept_cells] && !$kept} { error "spares: no cell matches the kept cells $kept_cells" }

set paired 0
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || ![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    set parent [string range [$inst getName] 0 [string last . [$inst getName]]]
    set partner ""
    foreach other [$block getInsts] {
        if {$other ne $inst && [string match TIE* [[$other getMaster] getName]] &&
            [string equal -length [string length $parent] $parent [$other getName]] &&
            [string first . [$other getName] [string length $parent]] < 0} {
            set partner $other
        }
    }
    if {$partner eq ""} { error "spares: [$inst getName] has no tie beside it to stand by" }
    lassign [$partner getLocation] x y
    $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr paired
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open [file dirname $::env(OUT_DB)]/spares.tsv w]
puts $report "group\tx_um\ty_um\tnear\tregisters\tclock\tleaf\tleaf_register_um"
foreach row $spare_report_rows { puts $report $row }
close $report

puts [format "Spare groups      %d of %d cells (%d logic cells, %.2f%%), %d at register groups" \
    [llength $points] $group_size $logic_cells \
    [expr {100.0 * [llength $points] * $group_size / $logic_cells}] [dict size $spare_near]]
puts "Kept cells        $kept, $paired unused ties placed beside their pairs"
