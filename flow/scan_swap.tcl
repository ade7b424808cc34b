# ===========================================================================
# scan_swap.tcl   Flip-flops to their scan twins
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Reset synchronizers stay off the chains. Their clearing flops have no
# twin, and their delay stages are the flops whose D is one of those
# flops' outputs through buffers and inverters alone.
proc source_flop {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 3} { return "" }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match DFF* $name]} { return $inst }
        if {[regexp {^(INV|BUF)} $name]} { return [source_flop [$inst findITerm A] [expr {$depth + 1}]] }
    }
    return ""
}

set flops {}
set reset_stages [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} continue
    if {[scan_twin $name] eq ""} {
        dict set reset_stages $inst 1
    } else {
        lappend flops $inst
    }
}
foreach pass {1 2} {
    foreach inst $flops {
        set source [source_flop [$inst findITerm D] 0]
        if {$source ne "" && [dict exists $reset_stages $source]} { dict set reset_stages $inst 1 }
    }
}

# Each other flip-flop is replaced in place by its twin, under the same
# name and in the same placement group, with D, CLK and QN on the same nets
# and SE on scan_en. The scan inputs are joined when the chains are
# stitched after global placement.
set swapped 0
foreach inst $flops {
    if {[dict exists $reset_stages $inst]} continue
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $scan_flop }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
puts "Scan flops        $swapped swapped, [dict size $reset_stages] kept in reset synchronizers"
dict for {inst unused} $reset_stages {
    puts "  kept [$inst getName]"
}

write_db $::env(OUT_DB)
