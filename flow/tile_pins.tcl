# ===========================================================================
# tile_pins.tcl   Signal pins on the south edge, by interface
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set centre [expr {$die_width / 2}]

# The clocks and resets stand at the middle of the edge. Ring and ranging
# ports go west, towards the ranging return at the west end of the spine,
# and results go east, towards the output FIFO.
set clock_ports [get_ports {core_clk core_rst_n ring_clk ring_rst_n}]
set west_groups [list \
    [get_ports {ring_in_valid ring_in_data[*]}] \
    [get_ports {scan_en scan_mode scan_in[*]}] \
    [get_ports {rgr_valid rgr_ready rgr_data[*]}] \
    [get_ports {in_valid in_data[*]}]]
set east_groups [list \
    [get_ports {res_valid res_ready res_data[*] res_last}] \
    [get_ports {scan_out[*]}] \
    [get_ports {ring_out_valid ring_out_data[*]}]]

# Each group takes a stretch of its half in proportion to its pin count.
set clock_span 4.0
set west_start $pin_corner_keepout
set west_end [expr {$centre - $clock_span / 2}]
set east_start [expr {$centre + $clock_span / 2}]
set east_end [expr {$die_width - $pin_corner_keepout}]

foreach {groups start end} [list $west_groups $west_start $west_end $east_groups $east_start $east_end] {
    set total 0
    foreach group $groups { incr total [llength $group] }
    set x $start
    foreach group $groups {
        set next [expr {$x + ($end - $start) * [llength $group] / $total}]
        set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $pin_edge $x $next]
        set x $next
    }
}
set_io_pin_constraint -pin_names $clock_ports -region [format "%s:%.3f-%.3f" $pin_edge $west_end $east_start]

place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $pin_corner_keepout \
    -exclude top:* -exclude left:* -exclude right:*

write_db $::env(OUT_DB)
