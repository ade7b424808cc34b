# ===========================================================================
# top_floorplan.tcl   Top outline from two rows of four tiles
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set tile [$db findMaster $tile_master]
set tile_width  [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

set tile_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile} { incr tile_count }
}
set columns [expr {$tile_count / 2}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The width is a row of tiles with their channels and edge spacing, on the
# site grid; the height is half of it. The spine takes what the two rows
# leave.
set site_width  0.054
set row_height  0.27
set die_width [expr {$columns * $tile_width + ($columns - 1) * $tile_channel + 2 * $tile_edge}]
set die_width [expr {ceil($die_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {ceil(($die_width * $aspect - 2 * $core_margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set spine_height [expr {$die_height - 2 * ($tile_height + $tile_edge)}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
puts [format "Top outline       %.3f x %.3f um" $die_width $die_height]
puts [format "Tile              %.3f x %.3f um, %d tiles" $tile_width $tile_height $tile_count]
puts [format "Spine             %.3f um tall, %.1f um2 of cells" $spine_height $cell_area]

write_db $::env(OUT_DB)
