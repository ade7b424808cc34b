# ===========================================================================
# scan_stitch.tcl   Scan chains by location, one clock domain each
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set chain_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------

set domain_of [dict create]
dict for {clock chains} $scan_chains {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set domain_of $inst $clock
        }
    }
}

set loose {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    error "scan flops on no listed clock: [lrange $loose 0 9]"
}

# Port registers that must close a chain: their clock branch is taken apart
# from the main tree and lies early, with the stages next to them on taps
# halfway down. A chain may step from a later branch into an earlier one but
# never back without a lockup latch, so it ends with the stages and then
# the port registers.
set tail [dict create]
if {[llength $scan_tail_ports]} {
    source $::env(FLOW_DIR)/west_stages.tcl
    foreach inst [west_neighbour_registers $scan_tail_ports] { dict set tail $inst 0 }
    foreach inst [west_port_registers $scan_tail_ports] { dict set tail $inst 1 }
}

# The first stage of a synchronizer may not end a chain: its D comes from a
# register of another clock.
proc first_stage {inst} {
    global domain_of
    set clock [dict get $domain_of $inst]
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
        if {[$start is_top_level_port]} continue
        set source [sta::sta_to_db_inst [$start instance]]
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# A domain's flops are cut by x into one strip per chain, of equal counts.
# Each chain runs north through the west half of its strip and back south
# through the east half, in bands of band_height um, so that it starts and
# ends near the pins on the south edge.
proc order_strip {flops band_height dbu} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {1 -1} {
        set bands [dict create]
        foreach entry $part {
            dict lappend bands [expr {[lindex $entry 2] / int($band_height * $dbu)}] $entry
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction < 0} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set band [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} { set band [lreverse $band] }
            foreach entry $band { lappend ordered [lindex $entry 0] }
            set flip [expr {!$flip}]
        }
    }
    return $ordered
}

set chains [dict create]
dict for {clock indices} $scan_chains {
    set flops [lsort -integer -index 1 [lmap inst [dict keys [dict filter $domain_of value $clock]] {
        list $inst [lindex [$inst getLocation] 0]
    }]]
    set count [llength $flops]
    set strips [llength $indices]

    # The tail registers all close the first chain, whose strip is the
    # westmost, so that no other chain ends on a stage register that lies
    # off the main tree; that strip takes fewer of the others instead.
    set tail_flops [lmap entry $flops { expr {[dict exists $tail [lindex $entry 0]] ? [lindex $entry 0] : [continue]} }]
    set body_flops [lmap entry $flops { expr {[dict exists $tail [lindex $entry 0]] ? [continue] : [lindex $entry 0]} }]
    set taken 0
    set strip 0
    foreach index $indices {
        set share [expr {($strip + 1) * $count / $strips - $strip * $count / $strips}]
        if {$strip == 0} {
            set share [expr {$share - [llength $tail_flops]}]
        }
        set members [lrange $body_flops $taken [expr {$taken + $share - 1}]]
        if {$strip == 0} {
            lappend members {*}$tail_flops
        }
        incr taken $share
        set order [order_strip $members $scan_band_height $dbu]

        # Tail registers move to the end in their own order. The body runs
        # the other way round when that ends it nearer the tail, so that no
        # hop of the chain crosses the die.
        set body [lmap inst $order { expr {[dict exists $tail $inst] ? [continue] : $inst} }]
        set ends {}
        foreach rank {0 1} {
            lappend ends {*}[lmap inst $order { expr {[dict exists $tail $inst] && [dict get $tail $inst] == $rank ? $inst : [continue]} }]
        }
        if {[llength $ends] && [llength $body] > 1} {
            lassign [[lindex $ends 0] getLocation] tail_x tail_y
            lassign [[lindex $body 0] getLocation] first_x first_y
            lassign [[lindex $body end] getLocation] last_x last_y
            set first_distance [expr {abs($first_x - $tail_x) + abs($first_y - $tail_y)}]
            set last_distance [expr {abs($last_x - $tail_x) + abs($last_y - $tail_y)}]
            if {$first_distance < $last_distance} {
                set body [lreverse $body]
            }
        }
        set order [concat $body $ends]

        # A synchronizer's first stage gives the end to the nearest flop
        # before it that is none.
        set position [expr {[llength $order] - 1}]
        while {$position > 0 && [first_stage [lindex $order $position]]} {
            incr position -1
        }
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
        dict set chains $index [list $clock $order]
        incr strip
    }
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# The RTL ties each scan_out low. The tie goes, and a buffer on the last
# flop of each chain drives the port.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# A chain starts at its scan_in port, or where the settings name a block's
# scan output as its head, at that pin.
proc chain_head {block index} {
    global scan_chain_heads
    if {![info exists scan_chain_heads] || ![dict exists $scan_chain_heads $index]} {
        return [port_net $block "scan_in\[$index\]"]
    }
    lassign [dict get $scan_chain_heads $index] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "chain $index: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "chain $index: no pin $pin_name on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_head_${index}_net"]
        $iterm connect $net
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        error "chain $index: the head $inst_name/$pin_name already drives other loads"
    }
    return $net
}

set report [open [file dirname $::env(OUT_DB)]/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
dict for {index chain} $chains {
    lassign $chain clock order

    set previous [chain_head $block $index]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $output connect $previous
        }
        puts $report "$index\t$clock\t$position\t[$inst getName]"
        incr position
    }

    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other isSignal] && [$other getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $driver }
            }
        }
        odb::dbNet_destroy $tied
    }
    set out_net [odb::dbNet_create $block "scan_out_${index}_net"]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $chain_buffer "scan_out_${index}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    set length 0
    set last [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        lassign [$last getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        set last $inst
    }
    puts [format "Chain %2d  %-9s %5d flops  %8.0f um" $index $clock [llength $order] [expr {$length / double($dbu)}]]
}
close $report

global_connect

write_db $::env(OUT_DB)
