# ===========================================================================
# tile_floorplan.tcl   Tile outline from the bank row and cell area
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} { set site $found }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Width from the bank row
# ---------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
set bank_count [llength $banks]
set bank [$db findMaster $bank_master]
set bank_width  [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

# Each pair is two banks with their pin edges facing a shared channel, and
# a halo on the outer edges. Pairs stand back to back across the row.
set pair_width [expr {2 * $bank_width + $bank_channel + 2 * $bank_halo_x}]
set core_width [expr {ceil($bank_count / 2 * $pair_width / $site_width) * $site_width}]

# ---------------------------------------------------------------------------
# Height from the cell area
# ---------------------------------------------------------------------------

# Flip-flops count at the area of their scan twins, which they become
# after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Taps stand at both ends of every row piece and, alternating between
# rows, every tap_distance um inside the full rows. The bank band holds one
# row piece in each channel.
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu) / $dbu}]
set band_height [expr {$bank_height + $bank_halo_y + $bank_pin_pitch}]
set band_rows [expr {int(ceil($band_height / $row_height))}]
set band_taps [expr {$band_rows * $bank_count}]
set taps_per_row [expr {2 + $core_width / (2 * $tap_distance)}]

# The banks, their halos and the band above them are not free core area.
set blocked [expr {$bank_count * ($bank_width + 2 * $bank_halo_x) * $band_height}]
set rows [expr {int(ceil(($cell_area / $utilization + $blocked) / $core_width / $row_height))}]
for {set pass 0} {$pass < 3} {incr pass} {
    set tap_count [expr {int($band_taps + ($rows - $band_rows) * $taps_per_row)}]
    set rows [expr {int(ceil((($cell_area + $tap_count * $tap_area) / $utilization + $blocked) / $core_width / $row_height))}]
}
set core_height [expr {$rows * $row_height}]

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set free_area [expr {$core_width * $core_height - $blocked}]
puts [format "Tile outline      %.3f x %.3f um (core %.3f x %.3f)" $die_width $die_height $core_width $core_height]
puts [format "Cell area         %.1f um2 scan-ready, %d taps (%.1f um2)" $cell_area $tap_count [expr {$tap_count * $tap_area}]]
puts [format "Utilization       %.3f of %.1f um2 free core" [expr {($cell_area + $tap_count * $tap_area) / $free_area}] $free_area]

write_db $::env(OUT_DB)
