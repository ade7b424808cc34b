# ===========================================================================
# top_grid.tcl   Top power grid: spine rails, tile straps, M8 and M9 mesh
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ---------------------------------------------------------------------------
# Spine and mesh
# ---------------------------------------------------------------------------

# The spine's M1 rails, doubled on M2, rise through M5 and M6 straps to
# M7. M7 runs over the whole die, M8 and M9 carry power alone, in pairs of
# VDD and VSS straps under each row and column of bumps.
define_pdn_grid -name spine_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid spine_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid spine_grid -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid spine_grid -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid spine_grid -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset

set mesh_offset [expr {$bump_pitch / 2 - ($mesh_spacing + $mesh_width) / 2 - $mesh_width / 2}]
add_pdn_stripe -grid spine_grid -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $bump_pitch -offset $mesh_offset
add_pdn_stripe -grid spine_grid -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $bump_pitch -offset $mesh_offset

add_pdn_connect -grid spine_grid -layers {M1 M2}
add_pdn_connect -grid spine_grid -layers {M2 M5}
add_pdn_connect -grid spine_grid -layers {M5 M6}

# The kit's deck wants wider cut spacing than pdngen's default between M6
# and M7 and between M8 and M9.
add_pdn_connect -grid spine_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid spine_grid -layers {M7 M8}
add_pdn_connect -grid spine_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---------------------------------------------------------------------------
# Tile grid
# ---------------------------------------------------------------------------

# The M7 straps land on each tile's M6 supply pins.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells $tile_master -grid_over_pg_pins
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

# Bumps stand on a bump_pitch grid over the whole die, VDD and VSS in turn.
# Each lands on the nearest M9 strap of its own net; the list gives these
# feed points for the IR analysis.
set strap_x [dict create]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend strap_x $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
}

set bumps [open [file dirname $::env(OUT_DB)]/bumps.tsv w]
puts $bumps "net\tlayer\tx_um\ty_um"
for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
        set x [expr {($column + 0.5) * $bump_pitch}]
        set y [expr {($row + 0.5) * $bump_pitch}]
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set nearest ""
        foreach candidate [dict get $strap_x $net_name] {
            if {$nearest eq "" || abs($candidate - $x) < abs($nearest - $x)} { set nearest $candidate }
        }
        puts $bumps [format "%s\tM9\t%.3f\t%.3f" $net_name $nearest $y]
    }
}
close $bumps

write_db $::env(OUT_DB)
