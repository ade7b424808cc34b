# ===========================================================================
# ppe_top.tcl   Top layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site_name           asap7sc7p5t
set tile_master         ppe_tile
set tile_channel        10.0       ;# um between neighbouring tiles
set tile_edge           5.0        ;# um from the die edge to the tiles
set aspect              0.5        ;# die height over width
set core_margin         0.54       ;# um, die edge to core on every side
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25.0       ;# um between taps along a row
set tile_pitch_x        0.432      ;# um, tile x on the site and M5 grids
set row_height_grid     0.27       ;# um, tile y on the rows

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

set tile_halo_x         5.0        ;# um, half a channel
set tile_halo_y         2.0        ;# um towards the spine
set west_region_ports   {fft_valid fft_data[*] rng_valid rng_data[*]}
set west_region_width   20.0       ;# um, west port registers
# The core reset synchronizer drives the west gates' enables, which the
# west branch clocks some 550 ps ahead of the main tree, so it stands by them.
set west_region_cells   {u_core_reset.*}
set east_region_cells   {u_output_fifo.*}
set east_region_width   40.0       ;# um, output FIFO and stream registers

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set west_layer          M4
set east_layer          M4
set south_layer         M5
set pin_corner_keepout  10.0       ;# um from each corner
set pin_sides           {left {core_clk core_rst_n fft_* rng_*} right {m_axis_*} bottom {ring_* scan_*}}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width          0.018
set strap_m5_width      0.12
set strap_m5_spacing    0.072
set strap_m5_pitch      5.4
set strap_m5_offset     0.30
set strap_m6_width      0.288
set strap_m6_spacing    0.096
set strap_m6_pitch      5.4
set strap_m6_offset     0.513
set strap_m7_width      0.544
set strap_m7_spacing    0.128
set strap_m7_pitch      5.4        ;# um, so that no tile supply pin runs far to a strap
set strap_m7_offset     2.0
set mesh_m8_width       2.0        ;# um, M8 straps
set mesh_m8_spacing     2.5        ;# um between the VDD and VSS strap of a pair
set mesh_m8_pitch       12.5       ;# um, four pairs a bump row
set mesh_m9_width       2.0        ;# um, M9 straps, the widest the deck allows
set mesh_m9_spacing     2.0
set mesh_m9_pitch       8.333      ;# um, six pairs a bump column
set bump_pitch          50.0       ;# um, bumps alternate VDD and VSS
set bump_pad            20.0       ;# um, pad across, an assumption
set feed_step           4.0        ;# um between feed points along a pad's strap
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.55
set place_seed          1
set setup_margin        10.0       ;# ps kept in hand by the placement repair

# Spares: about 1% of the logic cells in groups, each of two NAND2, two
# NOR2, two inverters, an AO22 (the kit has no MUX2), a buffer, an AOI21 or
# OAI21 in turn, a scan flop and a tie cell that holds the inputs low.
set spare_prefix        spare_
# The top's repair and tree nearly double its cells after placement (11,027
# placed, 20,712 routed), so the groups are counted against twice the share.
set spare_share         0.019      ;# spare cells over placed logic cells
set spare_bin           10.0       ;# um, bins of the logic region
set spare_bin_fill      0.5        ;# of the mean bin count, for a bin of logic
set spare_cells         {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                         INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set spare_complex       {AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_leaf_reach    20.0       ;# um, spare flop to its leaf's nearest register
set spare_near          {arbiter     {u_arbiter.request* u_arbiter.grant* u_arbiter.above_mask* u_arbiter.state*}
                         ranging     {u_ranging.*}
                         ring_master {u_ring_master.*}
                         ring_node   {u_regs.*}}
set kept_cells          {u_regs.u_revision.*}  ;# REVISION ties and read terms

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Each core_clk chain runs through the seven core_clk chains of one tile,
# joined in the RTL, and then through a strip of the top's own core_clk
# registers, from the tile's last scan output. The strips are cut by x, west
# to east, two to a column of tiles, one for its north and one for its
# south tile.
# Chain 7 runs through the tiles' ring_clk chains, chain 9 through the
# top's own ring_clk registers, and the west port registers close chain 0.
set scan_chains         {core_clk {0 8 1 6 2 5 3 4} ring_clk {9}}
set scan_chain_heads    {0 {u_tile_0 scan_out[6]} 1 {u_tile_1 scan_out[6]} 2 {u_tile_2 scan_out[6]}
                         3 {u_tile_3 scan_out[6]} 4 {u_tile_4 scan_out[6]} 5 {u_tile_5 scan_out[6]}
                         6 {u_tile_6 scan_out[6]} 8 {u_tile_7 scan_out[6]}}
set scan_tail_ports     {fft_valid fft_data[*] rng_valid rng_data[*]}
set scan_band_height    4.0        ;# um, band of a chain's serpentine

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_wire_layer    M5
set clock_max_skew      40.0       ;# ps between registers of one clock
set west_tap_buffer     BUFx8_ASAP7_75t_L
set stage_tap_buffer    BUFx4_ASAP7_75t_L
set input_stage_share   0.8        ;# taps at these shares of the main insertion
set output_stage_share  0.5
set reset_tap_cells     u_core_reset.*
# Detailed routing takes up to 7 ps of hold from the global route's
# estimate, on the scan hops between gated leaves and between output FIFO
# entries, so repair keeps 22 ps for about 15 ps after routing.
set hold_margin         22.0       ;# ps kept at the fast corner
# Detailed routing took up to 26 ps of hold from port input paths, whose
# reference moves with the mean clock arrival (run K2).
set port_hold_margin    15.0       ;# ps more on the inputs below
set port_hold_inputs   {core_clk {m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8]}
                         ring_clk {ring_in_valid ring_in_data[*] scan_in[7] scan_in[9]}}
set slew_margin         10.0       ;# % of each slew limit kept in hand by repair
set case_held_ports    {scan_en scan_mode} ;# repaired with their case analysis lifted

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustment    0.25       ;# share of global-route capacity held back
set route_time_limit    3000       ;# s, detailed route
set decap_cells         {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*}
set filler_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules    $::env(PLATFORM_DIR)/rcx_patterns.rules
# ---------------------------------------------------------------------------
# Engineering change
# ---------------------------------------------------------------------------

# The routing section above ends without a blank line, as the routed
# releases were built from it, so that its stages do not run again.
set eco_fill_window     1.0        ;# um of fill cleared around a new cell
set eco_route_rounds    3          ;# detailed routes, the later ones after DRT-1231
