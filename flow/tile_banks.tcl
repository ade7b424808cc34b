# ===========================================================================
# tile_banks.tcl   Bank row along the north edge, halos and taps
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top  [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# Banks by name, so that bank 0 stands at the west end
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        dict set banks [$inst getName] $inst
    }
}
set bank [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Bank row
# ---------------------------------------------------------------------------

# The pins are on each bank's west edge on M4. The left bank of a pair is
# mirrored (MY) so that both pin edges face the channel between them. The
# row sits against the north edge, with its y on the M4 track pitch so that
# every pin lies on a track.
set pair_width [expr {2 * $bank_width + $bank_channel + 2 * $bank_halo_x}]
set bank_y [expr {floor(($core_top - $bank_height) / $bank_pin_pitch) * $bank_pin_pitch}]

set index 0
foreach name [lsort -dictionary [dict keys $banks]] {
    set pair [expr {$index / 2}]
    set pair_left [expr {$core_left + $pair * $pair_width + $bank_halo_x}]
    if {$index % 2 == 0} {
        set x $pair_left
        set orientation MY
    } else {
        set x [expr {$pair_left + $bank_width + $bank_channel}]
        set orientation R0
    }
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation -exact
    puts [format "Bank %-40s %-2s at %8.3f %8.3f" $name $orientation $x $bank_y]
    incr index
}

# Halos, which also keep the rows clear of the banks
set halo_x [expr {int(round($bank_halo_x * $dbu))}]
set halo_y [expr {int(round($bank_halo_y * $dbu))}]
dict for {name inst} $banks {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

write_db $::env(OUT_DB)
