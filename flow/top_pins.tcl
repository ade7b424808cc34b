# ===========================================================================
# top_pins.tcl   West, east and south pins at the spine and channels
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set tile [$db findMaster $tile_master]
set tile_width  [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The spine's span on the west and east edges, clear of the tile halos
set spine_bottom [expr {$tile_edge + $tile_height + $tile_halo_y}]
set spine_top [expr {$die_height - $tile_edge - $tile_height - $tile_halo_y}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# ---------------------------------------------------------------------------
# West: FFT bus in, ranging return out, core clock at the middle
# ---------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] \
    -region [format "left:%.3f-%.3f" [expr {$spine_middle - 2}] [expr {$spine_middle + 2}]]
set_io_pin_constraint -pin_names [get_ports {fft_valid fft_data[*]}] \
    -region [format "left:%.3f-%.3f" [expr {$spine_middle + 2}] $spine_top]
set_io_pin_constraint -pin_names [get_ports {rng_valid rng_data[*]}] \
    -region [format "left:%.3f-%.3f" $spine_bottom [expr {$spine_middle - 2}]]

# ---------------------------------------------------------------------------
# East: AXI4-Stream results
# ---------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
    -region [format "right:%.3f-%.3f" $spine_bottom $spine_top]

# ---------------------------------------------------------------------------
# South: ring, ring clock and test, in the channels between tiles
# ---------------------------------------------------------------------------

# The south row leaves the die edge free only in its channels. The ring
# and its clock use the middle channel, below the ring master; the scan
# ports the west channel, nearest the first and last tile of each chain.
set south_edges {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile && [$inst getOrient] eq "MX"} {
        set box [$inst getBBox]
        lappend south_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set south_edges [lsort -real -index 0 $south_edges]
set channels {}
foreach west [lrange $south_edges 0 end-1] east [lrange $south_edges 1 end] {
    lappend channels [format "bottom:%.3f-%.3f" [expr {[lindex $west 1] + 0.5}] [expr {[lindex $east 0] - 0.5}]]
}
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}] \
    -region [lindex $channels [expr {[llength $channels] / 2}]]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}] \
    -region [lindex $channels 0]

place_pins -hor_layers [list $west_layer $east_layer] -ver_layers $south_layer \
    -corner_avoidance $pin_corner_keepout -exclude top:*

write_db $::env(OUT_DB)
