# ===========================================================================
# tile_grid.tcl   Tile power grid: rails, straps and bank grid
# ===========================================================================

source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Cell grid
# ---------------------------------------------------------------------------

# M1 rails, doubled on M2 to land the via stacks, under M5 and M6 straps.
# The M6 straps are the tile's supply pins, for the top's M7 straps.
define_pdn_grid -name cell_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid cell_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid cell_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid cell_grid -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid cell_grid -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid cell_grid -layers {M1 M2}
add_pdn_connect -grid cell_grid -layers {M2 M5}
add_pdn_connect -grid cell_grid -layers {M5 M6}

# ---------------------------------------------------------------------------
# Bank grid
# ---------------------------------------------------------------------------

# M5 straps across each bank reach its M4 supply stripes.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro -cells $bank_master \
    -halo [list $bank_halo_x 0 $bank_halo_x 0]
add_pdn_stripe -grid bank_grid -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

pdngen

write_db $::env(OUT_DB)
