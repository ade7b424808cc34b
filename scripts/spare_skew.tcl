# ===========================================================================
# spare_skew.tcl   Clock skew with and without the spare flops
# ===========================================================================

foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SKEW_NETLIST)
link_design $::env(SKEW_TOP)
read_sdc $::env(SKEW_SDC)
read_spef $::env(SKEW_SPEF)

set prefix $::env(SKEW_PREFIX)
set limit  $::env(SKEW_LIMIT_PS)
set failed 0

# Skew here is the spread of the latest rising arrival over the clock pins
# of the kit's flops, so macros (banks, tiles) are left out.
foreach clock $::env(SKEW_CLOCKS) {
    set all {}
    set kept {}
    set spares 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match *DF* [get_property $cell ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "SKEW $clock: no arrival at [get_full_name $pin]"
            exit 1
        }
        lappend all $arrival
        if {[string match ${prefix}* [get_full_name $cell]]} {
            incr spares
        } else {
            lappend kept $arrival
        }
    }
    if {![llength $kept]} {
        puts "SKEW $clock: no flop found"
        exit 1
    }
    set all [lsort -real $all]
    set kept [lsort -real $kept]
    set with_spares [expr {[lindex $all end] - [lindex $all 0]}]
    set without [expr {[lindex $kept end] - [lindex $kept 0]}]
    set added [expr {$with_spares - $without}]
    set verdict [expr {$added > $limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "SKEW %-9s %5d flops, %2d spare: %6.1f ps, without spares %6.1f ps, spares add %5.1f ps (at most %.1f) %s" \
        $clock [llength $all] $spares $with_spares $without $added $limit $verdict]
}
exit $failed
