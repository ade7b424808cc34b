# ===========================================================================
# ci_checks.tcl   Constraint, macro and supply checks of a placed level
# ===========================================================================

# Queries that match nothing are faults here, not warnings. Each query of
# the constraints goes through a wrapper that notes an empty result.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_as_read
    proc $query {args} [format {
        set found [%1$s_as_read {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries [concat %1$s $args]
        }
        return $found
    } $query]
}

set sdc_modes [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
source $::env(FLOW_DIR)/open.tcl

set faults 0
proc fault {text} {
    global faults
    puts "FAULT: $text"
    incr faults
}

foreach query $empty_queries {
    fault "constraint matches nothing: $query"
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

# An endpoint counts as constrained if either mode times it.
estimate_parasitics -placement
set report_file [file rootname $::env(OUT_REPORT)].setup
set untimed [dict create]
foreach mode [dict keys $sdc_modes] {
    set_mode $mode
    check_setup -verbose -unconstrained_endpoints > $report_file.$mode
    set listed [open $report_file.$mode]
    foreach line [split [read $listed] "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> endpoint]} { dict lappend untimed $endpoint $mode }
    }
    close $listed
}
dict for {endpoint modes} $untimed {
    if {[llength $modes] == [dict size $sdc_modes]} { fault "unconstrained endpoint: $endpoint" }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro not fixed: $name ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro outside the core: $name"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fault "macro off the manufacturing grid: $name"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fault "macros overlap: $name and [$other getName]"
        }
    }
    lappend macros $inst
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} {
    fault "$open_supplies supply pins are on no net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
        fault "supply net [$net getName] is not connected: $message"
    }
}

# ---------------------------------------------------------------------------
# Netlist and layout for the later checks
# ---------------------------------------------------------------------------

write_def $::env(OUT_DEF)

# The equivalence check compares the netlist with scan held off, so the
# chain outputs, which the RTL ties low, leave its copy.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(OUT_NETLIST)

set summary [open $::env(OUT_REPORT) w]
puts $summary "faults $faults"
close $summary
puts "CI checks: $faults faults"
if {$faults} { exit 1 }
